ECO parasitics against sign-off's, and the router's repeated markers
====================================================================

Why the ECO stage's repaired setup (+0.037 ns estimated on the eighth
pass) came out at -0.598 ns at sign-off, what the flow changed for it, and
a correction to the reading of the router's counts after the ECO's
antenna round. Times are slow-corner slack in ns with 5% OCV unless named
otherwise. Every trial below ran on the eighth pass's databases of the
flow of 207c5b1 (antenna stage, ECO and final stage; runs: eighth pass),
in OpenROAD sessions of their own (own scripts, not committed).

Router counts after a second route in one session
-------------------------------------------------

The ECO stage routes twice in one session (its main route, then the
antenna round's reroute). The antenna round's report lists every marker
of the main route again, each once more, with the reroute's own markers.
Counted from the router's reports (own script; a marker is its type,
sources and box)::

    run                      ECO route   antenna round   distinct   of them in
                             markers     markers         markers    the ECO route
    base, f710e70            334         621             424        334
    base, 207c5b1            245         485             299        245
    final, f710e70           176         350             205        176

The first route of a session lists no marker twice (route stage 524 of
524, antenna stage 384 of 384, f710e70). So the antenna round does not
double the ECO route's count, as the eighth-pass record read it: it
added at most 90, 54 and 29 markers, and the repeated ones may include
markers that the reroute removed. Sign-off's routing check is the
measure: 232 markers (base, 207c5b1) and 166 (final, f710e70).

Where the routing markers are
-----------------------------

Of the ECO route's 245 markers (base, 207c5b1), 198 lie at x = 1,200 to
1,300 um, at the pin edges of banks 5 and 9 (y = 550 to 650 um and
1,150 to 1,250 um). Two nets take part in 90 of them: net37935 (64
markers) and net30626 (26). Both cross rows B and C upright on Metal5 in
short jogs (net37935: 1,663 um of Metal5, 513 um of TopMetal1), and each
jog crosses the horizontal Metal5 wires at the pin edge. This is the
shortfall of TopMetal1 tracks over the banks in these columns
(runs: TopMetal1 tracks; channel buffers).

What the setup misses are made of
---------------------------------

The final database timed with sign-off's slow SPEF and the flow's
constraints (both modes' paths; sign-off's func mode counts 550) misses
at 655 endpoints, -0.598 ns. 459 of them are on paths with a net from
band S to band N, and 597 of those 802 crossings lie at x = 1,200 to
1,400 um. The nets on most paths::

    driver -> load             endpoints   wire delay   routed
    place32737 -> wire37922    207         0.505 ns     Metal4 974, Metal5 667,
                                                        Metal3 138 um, 70 vias
    place27605 -> wire36890    207         0.024 ns     TopMetal1 701 um
    wire38089 -> _129227_      86          0.231 ns     Metal4 897, Metal5 218,
                                                        Metal3 203 um
    place27608 -> wire36889    86          0.035 ns     TopMetal1 753 um
    wire37685 -> wire37684     21          0.791 ns
    place29632 -> wire37549    16          0.853 ns
    place28534 -> wire37125    16          0.688 ns

A crossing on TopMetal1 costs 0.02 to 0.04 ns; one that goes round
through the channel on Metal3 to Metal5 costs 0.2 to 0.9 ns. The global
route already sent net32737 round: its guides hold 1,313 um of Metal4
and 810 um of Metal5 and reach x = 1,713 um, for pins 730 um apart at
x = 1,310 um.

What the ECO stage saw
----------------------

Sign-off's SPEF against the flow's. Sign-off's slow SPEF of this
database equals an extraction by the flow's rules to the byte, except
the date and the unit of capacitance: ``*C_UNIT 1.12 PF`` at the slow
corner, 0.88 at the fast and 1 at the typical (sign-off's maximum and
minimum RC). The flow read its SPEF into both corners at 1.

Timing in the extracting session. Timed in the session that extracted
the wires, the final stage read +1.437 ns of setup; a fresh session that
reads sign-off's slow SPEF into both corners reads -0.598 ns, sign-off's
figure to the picosecond.

Via resistance. The platform's RC script sets 2 ohms a via (Via1 to
Via4; TopVia1 0.4, TopVia2 0.22), and the databases carry that value on
their cut layers. The via definitions of the kit's technology LEF give
20 ohms (4.0 and 2.2), and extraction counts those: an extraction with
the cut layers set back to the LEF's values wrote the same SPEF.

Estimates against extraction. The antenna stage's database and SPEF,
slow-corner setup::

    parasitics                                            WNS      TNS
    extracted, capacitance at 1                           -0.530   -110.3
    extracted, capacitance at 1.12 (as sign-off)          -1.089   -516.8
    global route, layer values of the flow, 2-ohm vias    +0.218   0
    global route, 20-ohm vias                             +0.044   0
    global route, 20-ohm vias, fitted scale               -0.654   -129.7
    global route, as above and capacitance at 1.12        -1.350   -775.9

The fitted scale comes from flow/scripts/rc_fit.py, which compared the
global route's estimate (20-ohm vias) with the extracted SPEF over the
8,837 nets of at least 0.05 pF: median extracted/estimated 1.197 for
capacitance and 0.758 for resistance. For net32737 the estimate was
0.327 pF and 2.05 kohm, extracted 0.420 pF and 2.19 kohm.

So the ECO stage of 207c5b1 repaired against a view 0.56 ns better than
sign-off's on the nets it left alone, and estimated the nets it changed
from placement, which draws net32737 straight over the banks.

Flow changes
------------

- ECO stage (810e964 and 75ad7b0, with the steps f114792, 2308179 and
  05b98d8): the
  incremental global route starts before the repairs, and the nets that
  the repairs change are estimated from it (estimate_parasitics
  -global_routing) instead of from placement; the estimates take the
  LEF's via resistance, read from the LEF, and the layer values scaled by
  the fitted 0.758 (resistance) and 1.197 (capacitance); each corner's
  estimates and SPEF take sign-off's capacitance factor (1.12 slow, 0.88
  fast); setup margin 0.1 ns; setup repair without buffer removal (in the
  first run of 05b98d8 on the final revision, buffer removal stopped the
  incremental global route with GRT-0013 when it merged two nets); the
  routed database saved before the antenna round (12_eco_route.odb); and
  the guides that repair_antennas marks congested made again unmarked
  before the antenna round's route (75ad7b0). In the final revision's run
  of 810e964 the incremental global route ended with congestion (allowed,
  GRT-0115), the first route took it, and the antenna round's route then
  stopped at once with DRT-0352 ("Input route guides are congested")
  after 55 minutes of the stage; 657 guides were marked. The base's run
  of 810e964 met no congestion (no GRT-0115) and does not reach that
  code. The runs of f114792 and 2308179 were stopped in their first
  minutes, when the next cause was found; they gave no result.
- Final stage and final timing (015e70e): the final stage writes its
  extracted SPEF, and the final timing reads it with the corner factors
  in a session of its own (flow/scripts/final_timing.tcl, make target
  final-timing, part of gds). On the eighth pass it read -0.598 ns slow,
  hold +0.067 ns fast, as sign-off's slow figure.

Not changed: the global route stage and the stages before it still
estimate with the platform's 2-ohm vias and the capacitance at 1 at the
slow corner. Changing them means routing both revisions again.

Base, eighth pass, ECO stage of 810e964
---------------------------------------

From the same antenna-stage database as the flow of 207c5b1 (antenna
stage unchanged), 9 router threads, 5,816 s::

    step                               207c5b1            810e964
    extracted before the repairs       -0.530 (cap. 1)    -1.089 (cap. 1.12)
    repair_design                      131 buffers,       475 buffers in 476
                                       310 nets           nets, 39 resized
    setup repair                       32 resized,        161 resized,
                                       10 buffers         43 buffers
    hold repair                        68 buffers         12 buffers
    estimated after the repairs        +0.037             +0.100
    cells changed / nets rerouted      1,008 / 905        1,518 / 1,916
    ECO route, after iteration 11      245                490
    antenna round                      18 diodes, 13      19 diodes, 15
                                       nets; 485 listed   nets; 893 listed
                                       (299 distinct)     (652 distinct)
    antenna nets left                  2                  4
    final timing, slow setup           -0.598 (sign-off)  -0.290, TNS -1.761
    final timing, fast hold            +0.067             +0.074
    slow slew / capacitance pins       24 / 32 (sign-off) 0 / 0 (final timing);
                                                          2 pins at fanout 9

The final timing is the flow's own (flow/scripts/final_timing.tcl at
015e70e, sign-off's corner factors). Setup improved from -0.598 to
-0.290 ns and its total from -135.8 to -1.8 ns; the worst path is local
to channel 2's write generator (fill_active to sel_index). Routing got
worse: the ECO changed twice as many nets, its route ended at 490 instead
of 245, 401 of the 652 distinct markers lie at x = 1,200 to 1,400 um, and
4 antenna nets are left.

Final revision, fourth pass, antenna stage of 207c5b1 and ECO stage of 75ad7b0
------------------------------------------------------------------------------

From the fourth pass's routed database (route stage of f710e70, 113
violations), 6 router threads. The antenna stage ran again on the flow of
207c5b1 (rounds to iteration 11): 369 nets over the ratio, 10 left after
its diodes, and its reroute ended at 84 violations (191 on the flow of
f710e70), in 1,372 s. Then the ECO stage of 75ad7b0, 3,947 s::

    step                               f710e70            75ad7b0
    extracted before the repairs       -1.053 (cap. 1)    -1.705 (cap. 1.12)
    repair_design                      252 buffers,       522 buffers in 525
                                       365 nets           nets, 46 resized
    setup repair                       -> +0.067 est.     165 resized, 103
                                                          buffers; -0.248 est.
                                                          (82 endpoints)
    hold repair                        254 buffers        127 buffers
    cells changed / nets rerouted      1,159 / 1,240      1,702 / 2,309
    ECO route, after iteration 11      176                227
    antenna round                      27 diodes, 18      37 diodes, 28
                                       nets; 350 listed   nets; 418 listed
                                       (205 distinct)     (270 distinct)
    antenna nets left                  1                  1
    final timing, slow setup           -0.819 (sign-off)  -0.186, TNS -0.306
    final timing, fast hold            n/a                +0.070
    slow slew / capacitance pins       5 / 31 (sign-off)  0 / 0 (final
                                                          timing); fanout:
                                                          one pin at 13,
                                                          two at 9

The incremental global route ended with congestion here (GRT-0115), and
the antenna round's route ran after 657 guides were made again
(75ad7b0). The markers lie over the west pair of rows B and C
(x = 200 to 600 um, 118) and the east pair (x = 2,600 to 2,800 um, 75).

Sign-off of the eighth pass with the ECO stage of 810e964
---------------------------------------------------------

`signoff run --record` on the GDS of that run (about 54 minutes; the
final revision's sign-off ran beside it for its last 23 minutes): SIGNOFF
FAIL, 23 groups pass. Its only failed item is the pending row of the
electrical rules, which no longer fails and is removed; every other miss
is on the pending list. This is the base's recorded run in
runs/signoff.csv from now on::

    figure                        207c5b1          810e964
    setup, slow corner            -0.598 ns        -0.290 ns (27 endpoints,
                                  (550 endpoints)  -1.758 ns in all)
    hold, worst                   +0.029 ns        +0.040 ns
    port-register skew            0.378 ns         0.374 ns
    clock slew                    79 ps            78 ps
    electrical rules              24 slew, 32 cap  pass
                                  pins (slow)
    antenna nets                  2                4 (ratios 598.8, 245.6,
                                                   206.0 and one more)
    routing markers               232              385 (241 Metal5, 57
                                                   TopMetal1, 12 Metal4 and
                                                   1 TopVia1 shorts; 53
                                                   TopMetal1, 21 Metal5
                                                   spacing)
    rule deck markers             23               45 (29 TM1.b, 16 M5.b)
    LVS shorts                    7                5
    cell area                     1.431 mm2        1.441 mm2
    wire length                   8.61 m           8.58 m

The flow's final timing (-0.290 ns) equals sign-off's slow-corner setup.
Own checks on the same database pass: scan shift through 8 chains,
floorplan (utilization 48.8%; bands S 56.7, N 57.1, W 54.5, notch strip
56.5%) and the four-state check.

Sign-off of the final revision's fourth pass with the ECO stage of 75ad7b0
--------------------------------------------------------------------------

`signoff run --record` on the GDS of that run (about 54 minutes, its
first 23 beside the base's sign-off): SIGNOFF FAIL, 24 groups pass,
`[frozen]` among them (pins, pin order and outline against the base's
routed database of 810e964). Its only failed item is the pending row of
the electrical rules, which no longer fails and is removed::

    figure                        f710e70          75ad7b0
    setup, slow corner            -0.819 ns        -0.186 ns (3 endpoints,
                                  (567 endpoints)  -0.306 ns in all)
    hold, worst                   +0.035 ns        +0.042 ns
    port-register skew            0.389 ns         0.360 ns
    clock slew                    94 ps            94 ps
    electrical rules              5 SRAM inputs,   pass
                                  31 cap pins
    antenna nets                  1 (ratio 317.1)  1 (rd_ret_data[33],
                                                   ratio 268.9)
    routing markers               166              182 (99 TopMetal1 and
                                                   48 Metal5 shorts; 18
                                                   TopMetal1, 17 Metal5
                                                   spacing)
    rule deck markers             35               31 (16 TM1.b, 15 M5.b)
    LVS shorts                    9                11
    cell area                     1.479 mm2        1.488 mm2
    wire length                   8.61 m           8.60 m

The flow's final timing (-0.186 ns) equals sign-off's slow-corner setup.
Own checks on the same database pass: scan shift through 8 chains,
floorplan (utilization 50.4% against the specification's 52%; bands
S 58.5, N 59.9, W 55.2, notch strip 57.9%) and the four-state check.

What is left
------------

Setup is down to 27 (base) and 3 (final) endpoints, and the electrical
rules pass on both revisions. Routing is what remains, and the ECO made
it worse on the base (232 -> 385 markers): it changed and rerouted 1,916
nets (905 before), and the markers sit in the same columns where
TopMetal1 is short.

Trial: the global route with -critical_nets_percentage 10, so that the
nets between bands S and N that carry critical paths would get the
TopMetal1 tracks first, on the eighth pass's tree database (own script,
the global-route stage's settings up to its first global route). Its log
and result equal those without the option: the same guides for
net32737, net38081, net27605 and net27608 (net32737 still 1,313 um of
Metal4 and 810 um of Metal5 round through the channel) and the same
setup estimate before repair (-0.154 ns). Not pursued.

Trial: the same global route (no repair) estimated two ways. With the
stage's values (layer_rc.tcl, the platform's 2-ohm vias, capacitance at 1)
slow-corner setup reads -0.154 ns (TNS -0.35); with the kit's vias, the
fitted scale and sign-off's corner factors, as the ECO stage now
estimates, it reads -1.644 ns (TNS -1,283). The global-route stage
repairs against the first view, so most of the repair falls to the ECO
stage, which must reroute every net that it changes.

Not tried: the global-route stage with the ECO stage's estimates, so that
the repairs happen before detailed routing and leave the ECO less to
reroute (it means routing both revisions again); and a floorplan or
netlist change that takes nets off the banks at x = 1,200 to 1,400 um.

