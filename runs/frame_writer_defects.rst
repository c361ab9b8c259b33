Frame and writer defects
========================

Two defects of the frame builder and the writer, a dummy-cell value set by
the standard, a route gate that did not see the route the router gets, and
hand-off views at nominal capacitance were mended together. Both revisions
were then laid out once more from a clean build folder with the mended RTL
and flow, and signed off again.

Frames with C_P2 zero
---------------------

The commit rules accept ``C_P2`` 0 with ``N_L1`` 0, but the frame builder
loaded its P2 cell count with ``C_P2 - 1`` at the frame start and at each
new P2 symbol. For ``C_P2`` 0 the count wrapped to 32,767, so the channel
sent one P2 symbol of 32,768 cells and never reached its data symbols. A
frame with ``C_P2`` 0 now starts at its first data symbol (3e53287). Every
other count that is loaded as its value less one was checked: each is
refused at the commit (``L_DATA``, ``C_DATA``), guarded by a test for zero
(closing symbol, P2 count), or a constant.

The case ``no_p2`` (frames of 120 cells, or 110 with a closing symbol of
30 cells, ``P2_SHAPE`` 0 to 3) joins the drops run. Before the mend the run
failed at output cell 40 of every channel (``expected ... ss 1, got ... ss
0``). After it the case passes in all four rotations.

Filler cells and order errors
-----------------------------

An out-of-order cell with an early last-cell flag started a short FEC block,
and its filler cells waited for places that only the next frame's reads
free, while that frame waited for cells held behind the fillers. The writer
held a waiting filler whatever the order-error condition said, so the
channel stopped until ``rst_core_n``. The interface specification (Order
errors) now makes this an order error: the channel sets ``STATUS`` bit 2,
counts one drop, stops filling, and keeps the FEC block open at its count
for the PLP's next cell. The writer drops the waiting filler without
popping the input (6f5ec48), and the model follows. The Murphi model of the
input order has no FEC-block count and no filler cells, so its rules do not
change.

The case ``filler_order`` joins the order run. Before the mend the run ended
at the bench's watchdog (channel 0 stopped at 3,200 of 9,600 cells). After
it the case passes in all four rotations, with ``DROPS`` 1,014 (the stopped
fillers once, and 1,013 cells of the next TI-block that then had no open
TI-block), ``FILLERS`` 1,012 and ``STATUS`` bit 2.

While this rule was checked, a second fault of the same condition was found.
The frame builder took the order-error state without waiting for the
reader, so a write that waited on the frame's last read could be dropped
before that read's grant reached the writer, although the specification
takes the condition only on settled state. The condition now needs the
reader to be idle (fc515e2). The case ``exact_fill`` (one common PLP whose
TI-blocks fill frames of one data symbol exactly, legal order) is played
ahead of the workload case at the workload pace. Before the mend channels 2
and 3 lost the last cell of a TI-block (output cell 6,194 held the next
TI-block's first cell) and channel 0 stopped at 6,195 of 8,260 cells. After
it the case passes and the workload figure stays 11.000 cycles per cell.
The fault shows only at the workload pace.

Dummy cells
-----------

The specification fixed every dummy cell at 2048 + 0j. EN 302 755 gives
dummy cells the BB scrambling sequence as BPSK, restarted at each T2-frame.
The clause's text could not be read with the tools here. The rule as built
is that of two public modulators that agree to the bit: the DVB common
simulation platform's frame builder and GNU Radio's DVB-T2 frame mapper.
Both load the scrambler's register with 100101010000000 at every frame,
step it once per dummy cell (in the order of the frame's data cells,
dummy cells inside the frame included) and send +1 for a 0 and -1 for a 1.
The frame builder does the same (6be9a20), with I = 2048 or -2048. A
substitute for a rejected L1 or auxiliary cell is no dummy cell of the
standard, so it keeps 2048 + 0j and does not step the sequence. Every case
was regenerated. On the RTL before the change the shapes and workload runs
failed at the first negative dummy cell (``expected e000000, got
2000000``).

Route gate after repair
-----------------------

The global-route stage counted the congested gcells of its first route
only. The incremental routes after ``repair_design`` and the two
timing-repair rounds ran with ``-allow_congestion``, and their reports were
never read, so the route that the detailed router receives was not the one
gated. Each of the four routes is now held to ``ROUTE_OVERFLOW_LIMIT``
(1c266be), and the stage stops at the first congested one.

A trial of that gate showed a second blind spot. OpenROAD 26Q2 writes the
report of every route of a session to the file named at the first route,
and ignores ``-congestion_report_file`` on an incremental route. On a copy
of the base's tree database, with 1,500 band N cells moved into band S
just before the last repair's legalization, the stage of 1c266be passed:
the last route ended with GRT-0115 and 20,000 markers in
``congestion_groute.rpt``, while the gate read
``congestion_repair_timing2.rpt`` as missing and so clear. Every route now
reports to one file, which the gate moves to a name of its own after each
route before it counts it (485d8f9). The first route of a trial with a
tighter grid stopped the stage with 481 congested cells (``Error:
global_route.tcl, 116 global route leaves 481 congested cells``).

The layout below ran with the gate of 1c266be. None of its routes wrote a
report: ``congestion_groute.rpt``, to which every route of the session
writes, is absent after the stage in both revisions, so all four routes of
each were clear.

Hand-off views
--------------

The views were written from one extraction at nominal capacitance, read at
every corner, while sign-off scales it by 1.12 (slow) and 0.88 (fast). The
slow and fast SPEF are now the extraction with ``*C_UNIT`` scaled by the
factors of ``flow/scripts/parasitics.tcl``, each timing model is written in
a session of its own from its corner's file, the SDC's reference lookup
reads the slow file, and the clock-to-output check compares the slow model
with OpenSTA on the slow file (2e2873e). No routed database of this RTL
existed when the change was made, so the scripts were run on the base's
global-route database with the route's estimated parasitics in place of
the extraction: every check passed, the slow model's clock-to-output was
3.040 ns against OpenSTA's 2.979 ns, and the models written at nominal
capacitance for every corner gave 2.973 ns (slow) and 1.338 ns (fast)
where the corner files gave 3.040 and 1.308 ns. The SPEF check failed on a
slow file left at nominal capacitance and on one with a single capacitance
changed. The views of a routed database are given under the layout
below.

Layout of both revisions
------------------------

Both revisions were laid out from an empty build folder with
``make -j2 gds final-gds`` on a clean clone of 768d870 (the RTL of fc515e2,
the views and the route gate of 1c266be, router threads 9 and 6 as the
Makefile fixes). The commits after 768d870 change cases, bench run lists,
the route gate's report reading (485d8f9, above), documents and records.
The final revision's detailed route was held stopped for 26 minutes
(17:36 to 18:02 UTC) while the base's router and the function groups of
a CI dry run shared the machine, so its stage time is longer than its
work.

Synthesis gives 62,592 logic cells for the base (61,782 at f347eaf,
+1.3%). The L1 skid buffers of channels 2 and 3 now lie more than 2.5 mm
from their frame builders in both revisions (base 2,794 and 3,816 um), so
both revisions move them, where before only the final revision's moved.

============================================= ========== ==========
stage (times in s, slack in ns)               base       final
============================================= ========== ==========
synthesis                                     363        390
global placement                              425        511
clock tree                                    1,073      976
clock tree, setup after repair                -0.049     -0.093
clock tree, hold after repair (fast)          +0.045     +0.050
global route, congested gcells on each route  0          0
global route, setup before repair             -2.223     -1.862
global route, setup after repair              -0.036     +0.091
global route, hold after repair (fast)        +0.039     +0.050
global route                                  873        1,177
detailed route, violations by iteration 11    11         14
detailed route                                6,908      9,530
antenna stage                                 stopped    stopped
============================================= ========== ==========

The base's router went 45,741, 12,232, 11,642, 1,210, 565, 449, 314, 266,
168, 99, 20 and 11 over its iterations, in 115 minutes on 9 threads beside
the final's route and the CI run (the previous RTL's chain: 5 in 33
minutes). The final revision's router went 50,523, 15,447, 14,691, 1,248, 672,
501, 395, 356, 266, 108, 27 and 14, in 143 minutes of routing on 6
threads (the previous RTL's chain with the skid move: 114 after iteration
11 in 104 minutes). Its routed database has 402 nets over the antenna
ratio before the antenna stage, the base's 337.

The base's antenna stage put in 483 diodes and 5 jumpers (337 nets over
the ratio) and restarted the router on the whole die. The restart's
iterations 0 to 3 took 4.2, 3.6, 0.8 and 0.9 minutes on 9 threads (4,856,
497, 360 and 84 violations); iteration 4 took 25.3 minutes with 26.7
minutes of processor time, so on one thread (84 -> 54), and iteration 5
was as slow. The stage had run 61 minutes when it was stopped at the end
of the session. The final revision's antenna stage was stopped with it, 12
minutes in, after the restart's iteration 0 (7,167 violations).

The views were built once, in a scratch folder, from the base's
detailed-routed database (``10_route.odb``, before its antenna stage) with
``make views-one`` and ``make views-c2q`` of a1de764. Every check passed,
``tifb_slow.spef`` and ``tifb_fast.spef`` carry ``*C_UNIT`` 1.12 and 0.88
against 1 in the typical file, and the slow model's clock-to-output
(``clk_core`` to ``ch0_out_valid``) is 3.154 ns against OpenSTA's 3.086 ns
on the slow SPEF (within the check's 0.1 ns), with 1.995 ns typical and
1.359 ns fast.

The session of that run ended there, before the ECO, reroute and final
stages. The next section takes the same layout on.

Layout to sign-off
------------------

A clean clone of main (b222af0) was given the build folder of the 768d870
run, and ``make -j2 signoff SIGNOFF_ARGS=--record`` was started in it. The
stage rule compares the content of each stage's inputs, so synthesis to
clock tree and the detailed route were kept, and the global-route stage
ran again with main's gate (485d8f9). Its databases are identical by md5
to the 768d870 run's in both revisions (base ``7274f6f1``, final
``fb119a92``), and the gate, now reading each route's own report, found 0
congested gcells on all four routes of both revisions (727 s and 935 s).

The antenna stage then started as in 768d870 and was stopped a few
minutes in, to stop its routes short of the guide tiles. Below about 100
violations the router turns to guide tiles, where each worker is the
global-route guide of a net in a marker. Of the 84 markers that the base's
restart leaves after iteration 3, 72 are shorts and 12 spacing, nearly all
on Metal5 in two clusters (x = 1,880 to 2,010 um, y = 300 to 340 um, and
x = 2,150 to 2,250 um, y = 1,200 to 1,250 um), and their nets are long
ones that cross the bank rows and got a diode in the stage: net37241 (in
22 markers, a guide of 691 um on TopMetal1), net38150 and net37581 (guides
of 763 and 670 um on Metal4). A worker along such a guide takes in every
net beside it, and the workers overlap, so they run one after another. The
antenna stage's restart and the ECO stage's two routes now stop after
iteration 3 (6a7c251, 75d8719), and the reroute stage after iteration 5,
so that it alone gives the router up to two guide-tile iterations.

The base's ECO stage was started again four minutes in with the script of
75d8719 (``make signoff-base``), and the final revision's chain ran on in
the first ``make`` with the scripts of 75d8719 from its ECO stage on. The
antenna stage of 6a7c251 has the script of 75d8719. Every database of the
run is therefore what a clean build of 75d8719 makes, stage by stage.

============================================= ========== ==========
stage (times in s, slack in ns)               base       final
============================================= ========== ==========
antenna stage: nets over the ratio            337        402
antenna stage: diodes, jumpers                483, 5     593, 4
antenna stage: restart, iterations 0 to 3     4,856,     7,167,
                                              497, 360,  770, 572,
                                              84         153
antenna stage: nets over the ratio after      15         10
antenna stage                                 1,195      1,822
ECO: extracted, slow setup                    +0.055     +0.104
ECO: extracted, fast hold                     -0.044     -0.050
ECO: buffers (slew and capacitance, hold)     271, 53    356, 73
ECO: cells changed, nets rerouted             1,087,     1,253,
                                              1,176      1,292
ECO: route, iterations 0 to 3                 6,269,     9,518,
                                              979, 828,  1,486,
                                              114        1,233, 366
ECO: antenna round, nets, diodes              18, 22     15, 22
ECO: antenna round's route, iterations 0-3    875, 273,  1,070, 760,
                                              253, 209   742, 717
ECO stage                                     2,445      4,177
reroute, iterations 0 to 5                    95, 95,    351, 351,
                                              95, 35,    351, 349,
                                              34, 33     301, 274
reroute stage                                 8,001      1,837
antenna nets after the reroute                1          0
final timing, slow setup                      +0.133     +0.083
final timing, fast hold                       +0.061     +0.070
============================================= ========== ==========

The base's reroute went from 209 to 95 in its iteration 0, stayed there
in iterations 1 and 2, and its guide-tile iteration 3 took 45 minutes on
one thread (95 -> 35). Iterations 4 and 5 were guide tiles too, 42 and
30 minutes (34, 33), so the stage took 133 minutes. The 33 markers left
are 22 shorts and 11 spacing, 16 on Metal5 and 17 on TopMetal1, none more
than three in one 100 um square. One net (net30169, at ``wire36679/A``) is
over the antenna ratio after the reroute.

The final revision's 274 markers are 250 shorts and 24 spacing, 230 of
them on Metal5, and 199 lie in one band: x = 2,100 to 2,600 um, y = 1,200
to 1,300 um, east of the channel's north mouth, where band N is held to
45% during placement. One of the base's antenna-stage clusters above lies
in the same band.
The routes that stop after iteration 3 leave more than the stages to
iteration 11 did (the previous RTL's chain: 13 after the antenna stage, 30
after the ECO, 9 after the reroute), and the final revision's reroute,
whose count never fell below 100, ran no guide-tile iteration.

The final revision's views stop at their SPEF check: the driver
``place31373/X`` (net31373) reaches ``_177476_/A2``, 19 um away, in the
netlist but not in the extraction, so the net is partly unannotated.
The net is in no router marker.

Sign-off of the layout run of 75d8719
-------------------------------------

``make signoff-base SIGNOFF_ARGS=--record`` and ``make
signoff-final SIGNOFF_ARGS=--record`` were run side by side on the
databases above, from a clone beside the project's other folders so that
the lock is compared. The first run, from a clone of 75d8719, ran every
group but the rule deck, whose front-end part (``extra0``, 181 rules on
one thread) had not finished after 85 minutes in either revision when it
was stopped. The run was then repeated from a clean clone of 9f9e24d,
whose commits after 75d8719 change documents, records and the pending
rows only: each target found every stage up to date (content stamps) and
ran the sign-off to its end, with the pending rows of 9f9e24d, and the
own checks. It took 7,798 s (base) and 8,234 s (final); the rule deck
alone 7,483 s and 7,901 s. Every figure below is from the second run.
Its items equal the first run's in every group that both ran; the first
also failed the base's stale pending row on clock fanout, since removed.
The run wrote ``runs/signoff.csv``; the DRC rows of ``signoff/pending``
are written from it.

============================= ======================== ========================
group                         base                     final
============================= ======================== ========================
verdict                       OPEN, 24 groups pass     OPEN, 26 groups pass
setup, worst (slow corner)    +0.237 ns                +0.083 ns
hold, worst (fast corner)     +0.061 ns                +0.070 ns
routing (router's checker)    30 markers: 12           264 markers: 209 Metal5,
                              TopMetal1 and 10 Metal5  28 TopMetal1, 7 Metal4
                              shorts, 5 TopMetal1 and  and 1 Metal2 shorts,
                              3 Metal5 spacing         19 spacing
routing, shorts between nets  19                       126
LVS                           7 shorts                 8 shorts (one joins VDD
                                                       and VSS)
rule deck                     8: 5 TM1.b, 3 M5.b       18: 11 M5.b, 5 TM1.b,
                                                       1 M4.b, 1 M2.b
antenna                       1 net (net30169, ratio   pass
                              461 against 200)
clocks                        clock slew 257.6 ps on   pass
                              4 of 10,422 pins
                              (typical corner, both
                              modes)
parasitics                    pass                     net31373 partly
                                                       unannotated at all three
                                                       corners
electrical                    designs' items pass; the pass
                              pending row on clock
                              fanout has nothing
                              under it
============================= ======================== ========================

Every other group passes in both: lock, design, placement, bench, size,
structure, coverage, grid, macros, crossings, equivalence, corners,
slack, exceptions, constraints, SDC, gate-level simulation, mutants,
power, IR drop, RTL and goals; the final revision's ``[frozen]`` pins, pin
order and outline too. Power: 83.1 mW (base) and 89.3 mW (final).

The rule deck's markers lie where the router's checker finds shorts. In
the base, seven of the eight (3 M5.b, 4 TM1.b) lie at x = 1,031 to 1,033
um, y = 650 to 851 um, along net37241's shorts, and one TM1.b over the
west pair (x = 436 um, y = 801 um). In the final revision, ten (5 M5.b,
5 TM1.b) lie over the west pair (x = 403 to 438 um, y = 604 to 1,163 um),
where net38587 runs, and eight (6 M5.b, 1 M4.b, 1 M2.b) east of the
channel's north mouth (x = 2,155 to 2,452 um, y = 1,230 to 1,246 um).

The own checks after sign-off: scan shift through all eight chains and the
four-state check pass in both revisions; the floorplan check fails in
both, so both make targets end in an error. The check was also run on
each stage's database (``make flow-check FLOW_CHECK_ODB=...``):

================================ ======= ======= ======= ======= =======
database                         all     band S  band N  band W  notch
================================ ======= ======= ======= ======= =======
base, placed (7_place)           46.0%   53.9%   52.9%   51.9%   54.5%
base, clock tree (8_cts)         49.6%   58.2%   57.1%   55.9%   58.9%
base, detailed route (10_route)  49.9%   58.9%   57.4%   56.2%   59.1%
base, ECO and final              50.3%   59.3%   57.7%   56.5%   60.0%
final, placed (7_place)          48.3%   55.8%   55.4%   54.6%   57.4%
final, clock tree (8_cts)        52.2%   60.7%   59.8%   58.9%   61.8%
final, detailed route (10_route) 52.5%   61.4%   60.2%   59.2%   62.1%
final, ECO and final             53.0%   61.9%   60.6%   59.5%   62.8%
================================ ======= ======= ======= ======= =======

The check fails the base's notch strip (printed 60.0%, above the 60%
limit by less than 0.05 points), and the final revision's utilization
(53.0% against the requirements' 52%) and bands S, N and the notch strip.
The antenna stage's database reads as the detailed route's. Release
1.0's final read 46.2% placed and 50.5% routed; this RTL places 2.1 points higher,
and the clock-tree stage, with its repairs, adds 3.9 points. Not mended.

The flow's own final timing read the base's setup at +0.133 ns, 0.104 ns
below sign-off's +0.237 ns (final revision: +0.083 ns against +0.083 ns).

The four slow clock pins are the two stages of each ring-domain reset
synchroniser (``u_ring_reset``, ``u_ring_node.u_core_reset``), placed at
the south edge by their reset pins (x = 1,785 to 1,824 um, y = 4 um). They
hang on leaves of the ``clk_ring`` tree about 1.1 mm away
(``clkbuf_5_24_0_clk_ring`` at x = 2,803 um, y = 442 um, whose other loads
are three ring-node registers beside it). The clock tree is that of the
768d870 run's clock-tree stage; the last sign-off of a routed base
(previous RTL) passed this check.

The base's clock-tree fanout of the previous sign-off (two buffers of
channel 2's table gate at 16 loads) does not recur: no pin is over the
fanout limit, and the pending row is removed.

The base's views were built from this database (``make views-one`` at
75d8719): every check passes, and the slow model's clock-to-output is
3.761 ns against OpenSTA's 3.694 ns on the slow SPEF, 2.375 ns typical and
1.617 ns fast. The routed picture in the README is drawn from the base's
GDS of this run.

Wall crossings of this layout
-----------------------------

The crossing count (``make crossings`` at 74a548d, whose script is that of
75d8719) was run on both revisions' global-route databases of this layout,
after the sign-off. Its gate fails in both:

=============================================== ============ ============
item (nets or wires against budget)             base         final
=============================================== ============ ============
mouth of rows B and C, south                    260 / 22     299 / 11
mouth of rows B and C, north                    263 / 61     319 / 42
mouth of row D, south                           214 / 134    264 / 77
mouth of row D, north                           215 / 364    264 / 366
channel through rows B and C                    265 / 1,491  321 / 1,491
channel through row D                           215 / 468    264 / 468
TopMetal1 windows over half their tracks        25           32
fullest window (wires / budget)                 29 / 13      28 / 13
TopMetal1 nets within 400 um of a mouth (B, C)  91           103
TopMetal1 nets within 400 um of a mouth (D)     68           70
gate findings                                   30           37
=============================================== ============ ============

The budgets at the mouths of rows B and C are small because the bands
there are placed at 62.7 to 66.1% (base) and 65.0 to 70.8% (final), and
the global route's other nets take most of the Metal3 and Metal5 tracks
across them: at the south mouth of rows B and C, 891 (base) and 907
(final) of 923 tracks, leaving 32 and 16. In the base the failing windows
lie over rows B and C (22) and row D (3); in the final revision over rows
B and C (20), row A (7) and row D (5). The previous RTL's base (chain of
28e63e2, with the limit in band N) had 22 findings, with budgets of 75
and 140 at the mouths of rows B and C. Nothing was changed on this count;
its findings stand in the pending list.
