Eighth pass to sign-off, and the final revision's fourth pass
=============================================================

The base's eighth pass (the sixth pass's placement with the clock-gate
balance, runs: channel buffers) carried from its global route through
detailed route, antennas, ECO and the final stage to a recorded sign-off,
and the final revision's fourth pass on the same flow. Times are
slow-corner slack in ns with 5% OCV unless named otherwise.

Flow changes before these runs
------------------------------

Router iterations (1d95070). The route stage and the ECO stage's main
route stop after iteration 11 instead of 12. On the sixth pass, the
route stage's iteration 12 took 53 of its 155 minutes for 890 -> 791
violations, and the ECO stage's iteration 12 took 51 minutes for
464 -> 432, while a restart of the router on the routed database clears
violations faster (the antenna stage's reroute: 9,907 -> 526 in nine
iterations of 1 to 5 minutes; runs: TopMetal1 tracks).

ECO margins (1d95070). repair_design gets 20% slew and capacitance
margin and setup repair 0.1 ns, for the nets that the router reroutes
after the repair.

ECO estimates (f710e70). The ECO stage read the antenna stage's SPEF and
nothing else, so the repairs had no estimate for the nets that they make
(EST-0027 "no estimated parasitics"): setup repair could only size
(RSZ-0075 "makeBufferedNet failed" for every buffering move) and new nets
counted as wireless. The stage now runs estimate_parasitics -placement
first and reads the SPEF over it, so extracted nets keep their extracted
values and the nets that the repairs change are estimated. Trial on the
sixth pass's antenna-stage database and SPEF, one thread, own script,
same repair commands as the stage (with the margins above)::

    step                       SPEF only (sixth pass ECO)   estimate, then SPEF (trial)
    before repair              -0.611 / hold +0.051,-0.019  -0.611 / +0.051,-0.019 (same)
    repair_design              38 buffers in 64 nets        126 buffers in 298 nets
    slew+cap pins left         not reported                 19 (75 before)
    setup repair               33 resized, 0 buffers,       30 resized, 9 buffers,
                               RSZ-0075 on each buffering   2 removed, no RSZ-0075
    setup after repair         +0.007                       +0.110
    hold after repair          +0.100 fast (327 buffers)    +0.100 fast (333 buffers)

The 19 pins left are nets that the router took far round: _226415_
drives one pin 484 um away over 983 um of wire at 2.86 ns slew against
2.51, and the placement estimate of its Steiner tree shows no miss, so
repair_design leaves it. Only a shorter route mends those.

The sixth pass's sign-off listed SRAM data inputs over the SRAM's slew
limit at the typical and fast corners. The same pins are over the SRAM's
slow-corner limit (0.595 ns) in the flow's own report before the ECO
(bank 6 A_DIN[10] 0.71 ns); the slow limit is the tighter of the three
once the corners' slews are scaled, so the slow-corner repair covers
them.

Base, eighth pass: routing and ECO (flow of f710e70)
----------------------------------------------------

Started from the eighth pass's global route (83b96d7: overflow 0, setup
+0.217 ns, hold +0.127 / +0.051 ns after repair; runs: channel buffers),
which these flow changes leave as it was. 9 router threads.

Router violations after each iteration::

    iteration      0       1       2       3      4      5      6      7      8      9      10     11
    route stage    53,656  17,623  16,873  3,328  2,194  1,909  1,750  1,500  1,237  1,004  730    524
    sixth pass     52,880  17,963  16,762  3,494  2,291  2,099  1,908  1,800  1,725  1,308  1,014  890

The route stage took 4,547 s (sixth pass 9,285 s to iteration 12, 791).
Of the 524 left, 416 are on Metal5 and 95 on TopMetal1, and 467 lie at
x = 1,000 to 1,400 um over and beside rows B and C (router report binned
by 200 um, own script), as in the sixth pass.

- Antenna stage: 385 nets over the ratio, 543 diodes and 5 jumpers,
  7 nets left; its reroute 9,492 -> 384 after iteration 8 (1,009 s).
- ECO stage: extracted before it, setup -0.529 ns (TNS -110.1), hold
  +0.008 slow / -0.053 fast. repair_design found 250 slew and 79
  capacitance misses (with the margins) and put 131 buffers in 310
  nets; setup repair 32 resized and 10 buffers; hold repair 68 buffers.
  Estimated after the repairs: setup +0.037 ns, hold +0.186 / +0.100 ns.
  Its route 6,159 -> 334 after iteration 11. The antenna round (13 nets,
  16 diodes) restarted the router at 1,249 and ended at 621 after
  iteration 8; 1 antenna net left (cumulative ratio 332.9 against 200).
  2,891 s.
- Final stage 74 s, then the GDS.
- Clock report of the final stage (own script): registers 1.889 to
  2.604 ns slow (mean 2.318); port registers -0.315 to +0.285 ns of the
  mean (408 registers; the shadow registers behind clock gates are not
  among them); SRAM lead 0.558 (bank 4) to 1.142 ns slow.

The final stage's own timing summary (+1.437 ns setup, -0.225 ns hold
slow) does not agree with sign-off: it read the same +1.437 ns on the
sixth pass, where sign-off found -0.677 ns. Its single-corner extraction
is not applied to both corners as the summary assumes; the summary is not
used as a figure here and is listed as a weakness.
Correction (runs: ECO parasitics): timing in the extracting session is
wrong; a fresh session that reads the SPEF gives sign-off's figure, and
the final timing is now read that way.

The router's antenna rounds stop after iteration 8, and in every ECO
stage so far the antenna round has doubled what the ECO's own route left
(sixth pass 432 -> 831, eighth 334 -> 621, final revision 176 -> 350),
while that route still gained most in its iterations 9 to 11 (eighth:
449 -> 356 -> 334; final: 288 -> 216 -> 196 -> 176) and the antenna
round had levelled off (final: 354, 352, 351, 351, 351, 350). Not changed
in these runs.

Correction (runs: ECO parasitics): the antenna round's report lists every
marker of the ECO's own route again, so its count does not double what
that route left; the distinct markers were 424 (eighth), 205 (final).

Final revision, fourth pass (flow of f710e70)
---------------------------------------------

From the third pass's placement (the final's placement stages are
unchanged since), with the clock-gate balance; 6 router threads.

- Clock-tree stage: setup -0.689 ns before repair, -0.042 ns after (TNS
  -0.085), hold +0.053 / +0.050 ns (512 s).
- Global route: overflow 0; setup -0.140 ns before repair, +0.201 ns
  after; hold +0.163 / +0.050 ns (449 s).
- Route stage: 53,522 -> 113 after iteration 11 (4,142 s; third pass
  1,113 after iteration 12 in 11,149 s)::

    iteration   0       1       2       3      4      5    6    7    8    9    10   11
    fourth      53,522  16,336  15,545  1,682  1,151  989  832  688  537  297  142  113

  The 113 are 58 on TopMetal1 and 55 on Metal5, 87 of them at
  x = 2,600 to 2,800 um over the east pair of rows B and C.
- Antenna stage: 369 nets, 536 diodes and 18 jumpers, 9 nets left;
  reroute 7,640 -> 191 after iteration 8 (1,043 s).
- ECO stage: extracted before it, setup -1.053 ns (TNS -40.1), hold
  +0.027 slow / -0.037 fast. repair_design 219 buffers in 365 nets
  (278 slew and 96 capacitance misses with the margins), setup repair 10
  buffers, hold repair 250 buffers; estimated after: setup +0.067 ns,
  hold +0.166 / +0.100 ns. Its route 7,810 -> 176; the antenna round
  (18 nets, 27 diodes) 934 -> 350; 1 antenna net left
  (rd_ret_data[33]). 2,876 s. Of the 350, 224 are on TopMetal1 and 126
  on Metal5, at x = 2,600 to 2,800 um and 400 to 600 um over rows B and C.
- Clock report of the final stage: port registers -0.265 to +0.324 ns
  of the mean (408 registers).

Sign-off of the eighth pass (flow of f710e70)
---------------------------------------------

`signoff run --record` on the eighth pass's GDS and database (about 54
minutes beside the final revision's runs): SIGNOFF FAIL, 22 groups
pass; failed: antenna, clocks (only because the pending row for the
port-register skew no longer matches a miss); open: routing, drc, lvs,
slack, electrical. runs/signoff.csv holds its figures. Against the
sign-off of the sixth pass (flow of ed0ab19)::

    figure                        sixth pass      eighth pass
    setup, slow corner            -0.677 ns       -0.637 ns
      endpoints missing           722             550
    hold, worst                   +0.039 ns       +0.029 ns (fast)
    port-register skew            1.271 ns (fail) 0.377 ns (pass)
    clock slew                    pass            pass, 78 ps
    slew, slow corner (pins)      89              23
    capacitance, slow (pins)      47              31
    SRAM inputs over their limit  8 typ / 3 fast  0
    antenna nets                  0               1 (ratio 332.9)
    router violations at the end  831             621
    routing markers               405             291 (181 Metal5 shorts,
                                                  42 TopMetal1 shorts, 12
                                                  Metal4 shorts with supply
                                                  pins, 1 Metal2 short, 39
                                                  TopMetal1 and 16 Metal5
                                                  spacing)
    rule deck markers             37              38 (24 TM1.b, 14 M5.b)
    LVS shorts                    5               7
    wire length                   8.63 m          8.60 m
    power                         78.61 mW        78.60 mW

The worst setup path runs from `u_regs.cfg_addr[5]` to channel 1's
PLP-table read data: a nand4_1 drives 126 fF at 2.25 ns slew (2.13 ns of
delay) and a buf_2 drives 451 fF (0.90 ns). Of the 550 endpoints that
miss, most end in the read and write generators (channel 0's read
generator 207, channel 1's 84, channel 2's write generator 77, channel
0's PLP table 39, by the endpoints' module in the slow corner's report). The ECO stage had estimated +0.037 ns after its
repairs; its route and its antenna round restart the router, which
reroutes the whole die, and the nets that it repaired come out longer.
Own checks on the same database: scan shift through all eight chains
passes, the floorplan check passes (utilization 48.5%; bands S 56.3, N
56.5, W 54.3, notch strip 56.5%), and the four-state check passes. The
hand-off views of this pass (abstract, pin file, netlist, SPEF, timing
models of three corners, each in its own session, and both SDCs) were
built from it by `make views-one` in about five minutes.

Sign-off of the final revision's fourth pass (flow of f710e70)
--------------------------------------------------------------

`signoff run signoff/tifb_final.toml --record` on the fourth pass's GDS
and database. A first start beside the base's sign-off and the base's
antenna-stage router was ended by the machine's out-of-memory killer
(the sign-off process at 10 GB); it was started again alone once the
base's sign-off had ended. SIGNOFF FAIL, 24 groups pass, among them
`[frozen]` (pins, pin order and outline equal to the base's routed
database), clocks (port-register skew 0.389 ns, clock slew 94 ps), hold
(+0.035 ns), IR drop, power (81.5 mW), gate-level simulation and
mutants. Failed::

    group        figure
    slack        setup -0.819 ns, 567 of 22,280 endpoints (worst from
                 u_regs.cfg_addr[2] to channel 2's PLP-table read data)
    routing      166 markers (92 TopMetal1 and 33 Metal5 shorts, 23
                 TopMetal1 and 18 Metal5 spacing): 65 at x = 2,600 to
                 2,800 um, 85 at x = 200 to 800 um
    drc          35 (19 TM1.b, 16 M5.b)
    lvs          9 shorts
    antenna      1 net (rd_ret_data[33], ratio 317.1)
    electrical   slow: 5 SRAM data inputs over 0.595 ns (worst 0.614),
                 31 pins over capacitance; typical: 8 over capacitance

Own checks on the same database: scan shift through all eight chains
passes (chains of 1,423 to 1,429 flops and 141), the floorplan check
passes (utilization 50.1% against the specification's 52%; bands S
57.9, N 59.6, W 54.9, notch strip 57.8%), the four-state check passes.
The views of the final revision were built by `make views-final` from
this database (about five minutes).

Antenna rounds to iteration 11 (207c5b1)
----------------------------------------

The change named above was made after the eighth pass's sign-off and
run on the same routed database (route stage unchanged), 9 threads::

    stage                        f710e70          207c5b1
    antenna stage, reroute       384 (it. 8)      212 (it. 11); 8 nets left
    ECO route                    334              245
    ECO antenna round            1,249 -> 621     1,155 -> 485 (it. 11)
    antenna nets after the ECO   1                2
    stage times                  1,009 s, 2,891 s 1,878 s, 3,400 s

The antenna round's restart levels off from its iteration 5 (495, 489,
488, 487, 486, 485, 485) instead of gaining in iterations 9 to 11 as
the full routes do; it ends 240 above the ECO's own route.

Sign-off of the eighth pass on the flow of 207c5b1
--------------------------------------------------

`signoff run --record` on the GDS of that run (about 54 minutes, alone
but for the CI check): SIGNOFF OPEN, 23 groups pass, and every miss is
on the pending list. This is the base's recorded run in
runs/signoff.csv from now on::

    figure                        f710e70          207c5b1
    setup, slow corner            -0.637 ns        -0.598 ns (550 endpoints)
    hold, worst                   +0.029 ns        +0.029 ns
    port-register skew            0.377 ns         0.378 ns
    clock slew                    78 ps            79 ps
    slew / capacitance, slow      23 / 31 pins     24 / 32 pins
    capacitance, typical          6 pins           6 pins
    antenna nets                  1                2 (ratios 332.9, 587.4)
    routing markers               291              232 (164 Metal5, 22
                                                   TopMetal1, 14 Metal4
                                                   shorts; 20 TopMetal1,
                                                   12 Metal5 spacing)
    rule deck markers             38               23 (14 TM1.b, 9 M5.b)
    LVS shorts                    7                7
    wire length                   8.60 m           8.61 m

Own checks on the same database pass (scan shift, floorplan with the
same band densities, four-state). The views of the base were built from
the f710e70 run's database before this run replaced it.
