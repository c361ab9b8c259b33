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

Not run in this session: the ECO, reroute and final stages of either
revision and their sign-off. The pending rows of both revisions say so.
