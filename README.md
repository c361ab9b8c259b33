# Hagetmau-TIFB

Hagetmau-TIFB is the four-channel DVB-T2 time interleaver and frame builder of
a cable headend exciter, in IHP SG13G2 at 100.571 MHz. Each channel takes
rotated, cell-interleaved cells from the BICM mapper, time-interleaves every
PLP in place in a shared store of 16 single-port 1024x64 SRAM banks, and
builds T2 frames (L1, common and type-1 PLPs, auxiliary and dummy cells) for
the frequency interleaver. A register ring on its own 25 MHz clock configures
the PLP tables and frame parameters. The block is flat, one level named
`tifb`, in an L-shaped outline.

![Routed layout](doc/images/layout_routed.png)

*Routed layout of the base (layout run of 75d8719, signed off with the
routing, LVS, rule deck, antenna and clock-slew items open), drawn from its
GDS by `flow/scripts/route_picture.py` (`make routed-picture`): SRAMs
grey-blue, the block's own wires over them, Metal3 light blue, Metal4
light green, Metal5 red, TopMetal1 orange. Bands S, N and W are the red
strips of Metal5 between the bank rows. The nets between bands S and N
cross rows B and C in the channel between the pairs and on TopMetal1 over
the banks. The placed picture with the module colours
(doc/images/layout_placed.png) is release 1.0's.*

Two revisions share one outline and one pin list: `base`, and `final`,
which adds type-2 PLPs with sub-slicing as a patch in `eco/final/`.

**Neither revision is signed off.** Main's state is given under "Release
1.1, in progress on main" below. In release 1.0's release run, `make -j2
signoff` from a clean clone (runs: release 1.0 run), both revisions end
SIGNOFF OPEN: every group passes except routing, the rule deck and LVS,
which were open and listed in `v1.0`'s `signoff/pending` with their
figures and cause. The release run rebuilt the recorded passes below to
the byte, and its figures are those in `v1.0`'s `runs/signoff.csv` (main's `runs/signoff.csv` now holds those of the sign-off of the layout run of 75d8719):

| revision, run | verdict | open |
|---|---|---|
| base, tenth pass (flow of ce6a064) | release run: SIGNOFF OPEN, 26 groups pass; setup +0.076 ns, hold +0.079 ns. (Its first recorded run, before the pending rows of setup and antennas were removed: SIGNOFF FAIL on those two rows only.) | routing 125 markers, rule deck 18, LVS 8 shorts |
| final, sixth pass (flow of ce6a064) | release run and recorded run: SIGNOFF OPEN, 27 groups pass, `[frozen]` pins, pin order and outline among them; setup +0.157 ns, hold +0.038 ns | routing 204 markers, rule deck 34, LVS 10 shorts |

What remained in release 1.0 was one class: the detailed router does not
finish where the nets between bands S and N cross the bank rows on
TopMetal1, which the
global route counts at three tracks to a gcell over the banks where the
router can use 2.19. The router leaves shorts of these wires with the
power grid's stripes and with upright Metal5 jogs; the rule deck's
spacing markers and the LVS shorts sit on the same wires. Six
attempts on it are recorded (see "What is closed and open"); the markers
fell from 405 (sixth pass) to 125 (base) and 204 (final), and none
reached zero.

Release 1.0 is tagged `v1.0`, with the open class listed (see "Release
1.0" below).

## Release 1.1, in progress on main

Main carries the work of release 1.1, which cuts the nets that cross bank
rows B and C at their cause. It is not released, and `v1.0` stays the
last release. What has changed since `v1.0`:

- RTL (after freeze, for the crossing count): the request registers of the
  eight store ports sit in the hub, one copy per band of banks, with
  registered grants back to the generators; each band registers its merged
  return, so read latency is 6 cycles (specification: at most 7).
  Bench 16 of 16 runs at 11.000 cycles per cell, coverage 99.1% lines and
  97.6% branches, mutants 30 of 30 (function sign-off groups at f347eaf).
- The global route counts TopMetal1 at its legal pitch (3.28 um), and the
  global-route stage stops on any congested gcell, in its first route or
  in the incremental route after any of its repairs. Release 1.0's zero
  overflow was counted on 2.28 um tracks, about 37% more upright capacity
  over the banks than the router can use, so R7's fix is withdrawn
  (design review, "Crossing the bank walls").
- The block is placed freely, with rows B and C level as in release 1.0.
  Holding every unit to one side of the rows (with the east pair 98 um
  higher) and holding TopMetal1 to the plan's budget were tried and
  withdrawn: on the same netlist they overflowed by 25,213, against 0
  placed freely (runs: crossing trials).
- During global placement band N is held to 45% over 400 um east of the
  channel's north mouth, where the final revision's route overflowed.
- After global placement, an L1 skid buffer that lies more than 2.5 mm from
  its frame builder moves beside it with the gates that it drives there.
  The frame builder reads the buffer's head in the same cycle, and in the
  final revision channel 3's read crossed the die and back (0.71 ns short
  at the tree). Only the final revision's channels 2 and 3 move; the
  base's placement is unchanged (md5).
- A reroute stage after the ECO lets the router resume on the routed
  database for the markers that the ECO's route left.
- Tools of the project: `make crossings` (nets across every wall by unit
  pair, per mouth, channel and TopMetal1 window, with a gate) and `make
  congestion-picture`.
- Defects mended, each with a bench case that fails before the mend and
  passes after it (runs: frame and writer defects): a frame with `C_P2` 0
  is its data symbols alone, where the P2 count wrapped to 32,767
  (`no_p2`); a filler cell that waits on a blocked frame is an order error,
  where the channel hung behind its own fillers (`filler_order`); the
  order-error condition waits for the reader to be idle, as its settled
  state requires, where a frame filled exactly lost a cell at the workload
  pace (`exact_fill`).
- Dummy cells carry the BB scrambling sequence as BPSK, restarted at every
  frame (EN 302 755, insertion of dummy cells), where they were all 2048 +
  0j.
- The hand-off views come per corner at sign-off's capacitance (SPEF times
  1.12 slow and 0.88 fast), and each timing model, the SDC's reference
  lookup and the clock-to-output check (`make views-c2q`, within 0.1 ns of
  OpenSTA) read their corner's file. Built from the base's final
  database of the layout below: slow clock-to-output 3.761 ns against
  OpenSTA's 3.694 ns, typical 2.375 ns, fast 1.617 ns. The final
  revision's views stop at their SPEF check on net31373, which the
  extraction reaches only in part (see below).
- The routes of the antenna, ECO and reroute stages stop short of the
  router's guide-tile iterations (antenna restart and both ECO routes
  after iteration 3, reroute after iteration 5). Those iterations route
  along the guides of the nets in the markers, here the long nets across
  the bank rows, and ran on one thread for 25 to 45 minutes each.
- CI runs the function groups and the four-state check of both revisions
  (passed at 9a48e3f in 24 minutes on a clean clone).

**Both revisions laid out and signed off again, open.** The layout run of
75d8719 (runs: frame and writer defects) took both revisions from the
768d870 run's detailed route, whose stages it kept because their inputs
were unchanged (global route rebuilt identical by md5), through the
antenna, ECO, reroute and final stages, and `signoff run --record` judged
each. Global route: 0 congested gcells on all four routes of both
revisions. The router left 33 markers on the base and 274 on the final
revision.

| revision | verdict | open |
|---|---|---|
| base | SIGNOFF OPEN, 24 groups pass; every item that fails is on the pending list | routing 30 markers and 19 shorts, LVS 7 shorts, rule deck 8 markers (5 TM1.b, 3 M5.b), 1 net over the antenna ratio (net30169, 461 against 200), clock slew 257.6 ps on 4 pins of the ring-domain reset synchronisers (typical corner, limit 150 ps) |
| final | SIGNOFF OPEN, 26 groups pass, `[frozen]` pins, pin order and outline among them; every item that fails is on the pending list | routing 264 markers and 126 shorts (199 of the router's markers east of the channel's north mouth), LVS 8 shorts (one joins VDD and VSS), rule deck 18 markers (11 M5.b, 5 TM1.b, 1 M4.b, 1 M2.b), net31373 partly unextracted (likely an open pin) |

Setup and hold pass in both revisions (base setup +0.237 ns and hold
+0.061 ns, final +0.083 ns and +0.070 ns, the worst at the slow and fast
corners); so do the electrical rules, IR drop, power, equivalence,
gate-level simulation, crossings and mutants. The
base's pending row on clock-tree fanout is gone: no buffer is over the
limit in this layout. Against the previous RTL's base (chain of 28e63e2:
11 routing markers, LVS 4 shorts) this layout is worse, because its routes
stop short of the guide tiles; release 1.0's recorded runs had 125 (base)
and 204 (final) markers.

**The own floorplan check fails on both routed databases.** The
`signoff-base` and `signoff-final` targets run it after sign-off, with
the scan shift and four-state checks, which pass. The requirements ask
for 52% utilization for the final revision and the plan for at most 60%
routed in every band; the check counts standard cells over the L less
the SRAMs:

| database | utilization | band S | band N | band W | notch strip |
|---|---|---|---|---|---|
| base, placed | 46.0% | 53.9% | 52.9% | 51.9% | 54.5% |
| base, routed | 50.3% | 59.3% | 57.7% | 56.5% | 60.0%, counted above 60% |
| final, placed | 48.3% | 55.8% | 55.4% | 54.6% | 57.4% |
| final, after the clock tree | 52.2% | 60.7% | 59.8% | 58.9% | 61.8% |
| final, routed | 53.0%, above 52% | 61.9% | 60.6% | 59.5% | 62.8% |

(Own floorplan check, `make flow-check` on each stage's database of the
layout run of 75d8719.) The final revision misses the requirements' 52%
by 1.0 point, and three of its bands pass 60%. Release 1.0's final read
46.2% placed and 50.5% routed: this RTL places 2.1 points higher, and the
clock tree and its repairs add 3.9 points, global route's repairs 0.3 and
the ECO 0.5. Not mended.

**The crossing plan's gate fails in both revisions.** The crossing count
on the global-route databases of the layout run of 75d8719 (`make
crossings`, runs: frame and writer defects) has 30 findings in the base
and 37 in the final revision. Both channels and row D's north mouth are
within budget. Not met: the mouths of rows B and C (base south 260 nets
against a budget of 22, north 263 against 61; final 299 against 11 and 319
against 42) and row D's south mouth (214 against 134; 264 against 77),
where the bands are placed at 62.7 to 70.8% and the other nets' guides
take most of the Metal3 and Metal5 tracks, 25 and 32 TopMetal1 windows
over the banks (the fullest 29 and 28 wires against 13), and 159 and 173
nets on TopMetal1 within 400 um of a mouth. Not mended.

![Congestion at global route, base, 5f5e6eb](doc/images/congestion_groute.png)

*Global route of the base at 5f5e6eb, drawn by `make congestion-picture`:
every gcell coloured by its worse direction against the tracks left after
supplies and the route's layer adjustments, as the project counts them.
The router finished the TopMetal1 that the picture shows at and over 100%
above the west pair of rows B and C, so the project's track count is
stricter than the router's there.*

## Targets and results

The tables below are release 1.0's (`v1.0`, 9d25de3), apart from rows marked
*main*. Figures come from the runs named in the last column, each made at
the commit named there.

- "CI" is the CI script run on a clean clone of main (passed at 9a48e3f
  in 24 minutes; the later commits change records and documents only).
- "Sign-off of the layout run of 75d8719" is `signoff run --record` (the
  `signoff-base` and `signoff-final` targets) on both revisions' routed
  databases and GDS of that run: stages to detailed route from the 768d870
  run (same RTL and scripts; global route rebuilt identical by md5), the
  antenna, ECO, reroute and final stages with the scripts of 75d8719 (runs:
  frame and writer defects). The run that finished, the rule deck
  included, was made from a clean clone of 9f9e24d (documents and records
  changed since 75d8719), with every stage up to date: 2 h 10 min (base)
  and 2 h 17 min (final) side by side, of which the rule deck took 2 h 05
  min and 2 h 12 min. Its figures are in `runs/signoff.csv`.
- "Sign-off of the tenth pass" is the complete sign-off run with
  `--record` on the GDS of the base's tenth pass: synthesis, placement
  (the clock-gate balance of 83b96d7) and clock tree as in the eighth
  pass, whose databases the tenth pass's stages wrote again to the byte,
  then global route (repairs on sign-off's parasitics), detailed route,
  antenna, ECO and final stages with the flow of ce6a064. Run in a work
  tree at 4305989 (whose flow is that of ce6a064), recorded at a0f6477
  (runs: global route with sign-off's parasitics).
- "Sign-off of the final's sixth pass" is the same for the final
  revision, from the tree database of its fourth pass; recorded at
  417ef01.
- "Eighth pass" and "final's fourth pass" are the earlier recorded
  sign-offs (ECO stages of 810e964 and 75ad7b0; runs: ECO parasitics).
  "Sign-off of f960174" is the first recorded run (runs: first routed
  database).
- "Final timing" is the flow's own timing of a routed database from its
  extracted SPEF at sign-off's corner factors (`make final-timing`); it
  read sign-off's slow-corner setup to within 0.03 ns on the runs checked
  (tenth pass +0.076 against +0.076, sixth pass +0.130 against +0.157).

### Base revision

| target (specification) | measured | run |
|---|---|---|
| `clk_core` 100.571 MHz, setup at the slow corner, 5% OCV, extracted | *main*: +0.237 ns, met. Release 1.0: +0.076 ns, met (worst from channel 2's `wr_req` to channel 0's read generator `ctx_cell[47]`); the ECO stage repaired -0.781 ns extracted at sign-off's slow-corner capacitance (TNS -6.2). Earlier: eighth pass -0.290 ns at 27 endpoints; f960174 -5.785 ns | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the tenth pass; eighth pass; f960174 |
| hold at the slow and fast corners, extracted | *main*: +0.061 ns (fast corner), both modes. Release 1.0: +0.079 ns (fast corner, `ch2_out_ready` to `out_valid`), both modes. Eighth pass +0.040 ns; f960174 -0.263 ns | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the tenth pass; eighth pass; f960174 |
| throughput: one cell per 11 cycles per channel, four channels | 11.000 cycles per cell (worst channel) | bench workload run, CI |
| read latency, request to output register, at most 7 cycles | 5 cycles in release 1.0; *main*: 6 cycles (registered return merge per band), held by an RTL assertion on every read | every bench run |
| bench, coverage 90% lines and branches | *main*: 12 of 12 runs pass; 99.1% lines, 97.7% branches. Release 1.0: 12 of 12; 99.1%, 97.5% | CI |
| mutants | *main*: 30 of 30, 20 of 20 control. Release 1.0: 29 of 30 | CI |
| gate-level simulation, RTL and netlist equivalence | pass (synthesized and final netlists) | sign-off of the tenth pass |
| about 61,000 logic cells base (estimate, corrected at the first synthesis), PLP_DEPTH 4 to 8 | *main*: 62,592 logic cells after synthesis at PLP_DEPTH 4. Release 1.0: 60,933 | *main*: layout run of 768d870 (runs: frame and writer defects); release 1.0: f098ce5 (runs: sizing), repeated at 98f5491 |
| utilization 48% over the L less the SRAMs, 60% per band | *main*: 46.0% placed, 50.3% routed; notch strip 60.0% routed, which the check counts above 60% (not met), the other bands at most 59.3%. Release 1.0: 44.7% placed; bands S 51.8%, N 52.2%, W 49.6%, notch strip 52.3%. Routed: 48.9%; bands S 56.8%, N 57.1%, W 54.6%, notch strip 56.6% | own floorplan check on the placement of 51d1705, CI; on the routed database of the tenth pass; *main*: own floorplan check on the databases of the layout run of 75d8719 (runs: frame and writer defects) |
| outline: 3:2 box, northeast notch 45% by 40%; die box at most 8,755,000 um2 (goal) | 3624.00 x 2415.42 um die, 8,753,482 um2, ratio 1.500, notch 44.9% by 39.9% | own floorplan check, fourth pass and tenth pass |
| no overflow at the bank-row crossings (review R7) | *main*: 0 congested gcells on the legal TopMetal1 pitch on all four routes of the global-route stage, both revisions. Release 1.0: not met, its 0 was counted on TopMetal1 tracks 2.28 um apart, where the router can use 3.28 um (b3 on the legal pitch: 57,457) | *main*: layout run of 768d870 (runs: frame and writer defects); tenth pass (ce6a064); runs: congestion |
| nets across the bank walls within the plan's budgets per mouth, channel and TopMetal1 window | *main*: not met, 30 findings: mouths of rows B and C 260 and 263 nets against 22 and 61, row D south 214 against 134, 25 TopMetal1 windows over half their tracks, 159 TopMetal1 nets within 400 um of a mouth; both channels within budget | *main*: own crossing count on the global route of the layout run of 75d8719 (runs: frame and writer defects) |
| detailed route converges in about an hour | *main* (base): 11 violations after iteration 11 in 115 min on 9 threads beside the final's route and a CI run; 33 left after the antenna, ECO and reroute stages, whose routes stop short of the guide tiles; final 14 after iteration 11 in 143 min on 6 threads, 274 after the reroute. Previous RTL (28e63e2): 5 after iteration 11 in 33 min, 9 after the reroute stage. Release 1.0 did not converge: tenth pass 174 after iteration 11 in 57 min, 48 after the antenna stage, 184 after the ECO's route | *main*: layout runs of 768d870 and 75d8719 (runs: frame and writer defects); 28e63e2 (runs: crossing trials); tenth pass (ce6a064; runs: global route with sign-off's parasitics) |
| SRAM clock about 0.9 ns ahead of the bank-port registers (review R10) | 0.67 (bank 4) to 1.34 ns (bank 12) slow, 0.30 to 0.57 ns fast | final timing's clock report, tenth pass |
| port registers within the sign-off skew bound (0.5 ns) | 0.378 ns, pass (the clock-gate balance of 289fa21). Sixth pass: 1.271 ns | sign-off of the tenth pass; of the sixth pass (ed0ab19) |
| clock slew at the register pins, 150 ps typical | *main*: not met, 257.6 ps at the typical corner on 4 pins (the ring-domain reset synchronisers at the south edge, on a leaf 1.1 mm away). Release 1.0: pass, 78 ps (3 pins at 252 ps at f960174) | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the tenth pass; of f960174 |
| slew, capacitance and fanout within the libraries' limits | *main*: pass (no clock buffer over the fanout limit). Release 1.0: pass. Eighth pass, 207c5b1: 24 slew and 32 capacitance pins at the slow corner; f960174: 823 and 270 | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the tenth pass; eighth pass (207c5b1); f960174 |
| static IR drop 3% per rail | 0.25% VDD, 0.19% VSS (estimate, typical SRAM power) | sign-off of the tenth pass |
| power | *main*: 83.1 mW. Release 1.0: 78.6 mW; workload run, typical corner | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the tenth pass |
| scan: eight chains by domain | *main*: 7 on `clk_core` (1,467 to 1,469 flops), 1 on `clk_ring` (141), all 10,422 scan flops on chains; shift through every chain of the routed netlist passes. Release 1.0: 7 on `clk_core` (1,349 to 1,352), 1 on `clk_ring` (141), 9,602 flops; shift passes | *main*: own floorplan and scan shift checks on the routed base of the layout run of 75d8719; release 1.0: the same checks, CI and the tenth pass |
| constraints, crossings, structure | pass in both modes | sign-off of the tenth pass |
| antennas | *main*: not met, 1 net (net30169, ratio 461 against 200), left by the reroute stage. Release 1.0: pass, 0 nets (23 diodes in the ECO's antenna round). Eighth pass: 4 nets; f960174: 443 | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the tenth pass; eighth pass; f960174 |
| routing, DRC, LVS | *main*: open: 30 routing markers and 19 shorts, rule deck 8 markers (5 TM1.b, 3 M5.b), LVS 7 shorts. Release 1.0: open: 125 routing markers (59 TopMetal1 and 45 Metal5 shorts, 21 spacing), 18 rule-deck markers (10 TM1.b, 6 M5.b, 2 M2.b), LVS 8 shorts. Eighth pass: 385, 45, 5; f960174: 100,578 rule-deck markers, LVS 16 shorts | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the tenth pass; eighth pass; f960174 |

### Final revision

| target (specification) | measured | run |
|---|---|---|
| throughput with type-2 PLPs on all four channels, at most 11.0 cycles per cell | *main*: 11.000, also with all eight ports on one bank (`one_bank`, no missed sink slot). Release 1.0: 11.000 | *main*: function sign-off groups of `tifb_final` in `make ci`, CI run at 1103bc2; release 1.0: the same groups on the pipelined read generator (abd580b, runs: final revision, second pass) and the sign-off of the final's sixth pass |
| bench and coverage, 90% lines and branches | *main*: 12 of 12 runs pass, `one_bank`, `walls`, `filler_order` and `no_p2` among them; 99.2% lines, 97.8% branches. Release 1.0: 12 of 12 without those two cases; 99.2%, 97.7% | same |
| mutants | *main*: 30 of 30, 20 of 20 control. Release 1.0: 29 of 30 (the survivor argued equivalent), 20 of 20 control | same |
| about 65,000 logic cells (estimate) | 64,126 (64,312 before the read generator's pipeline stage); PLP table, reader and frame builder +12.5% against the plan's 8% at 3e055cc | synthesis at a97e705 (runs: final revision, second pass) |
| utilization 52% over the L less the SRAMs, 60% per band | *main*: not met: 48.3% placed, 52.2% after the clock tree, 53.0% routed; bands S 61.9%, N 60.6%, W 59.5%, notch strip 62.8% routed. Release 1.0: 46.2% placed; bands S 53.2%, N 55.0%, W 50.8%, notch strip 53.4%. Routed: 50.5%; bands S 58.5%, N 59.9%, W 55.2%, notch strip 58.0% | own floorplan check on the placement of a97e705; on the routed database of the final's sixth pass; *main*: own floorplan check on the databases of the layout run of 75d8719 (runs: frame and writer defects) |
| nets across the bank walls within the plan's budgets | *main*: not met, 37 findings: mouths of rows B and C 299 and 319 nets against 11 and 42, row D south 264 against 77, 32 TopMetal1 windows over half their tracks, 173 TopMetal1 nets within 400 um of a mouth; both channels within budget | *main*: own crossing count on the global route of the layout run of 75d8719 (runs: frame and writer defects) |
| same outline, pins and pin order as the base | `[frozen]` pass: pins, pin order and outline equal to the base's routed database | sign-off of the final's sixth pass |
| setup at the slow corner, hold, extracted | *main*: setup +0.083 ns, hold +0.070 ns (fast corner). Release 1.0: setup +0.157 ns (worst from channel 3's `wr_req` to channel 0's `work_addr[9]`), hold +0.038 ns (fast corner, `ch0_out_valid` output). The ECO repaired -0.704 ns extracted (TNS -3.4); final timing +0.130 ns. Fourth pass: -0.186 ns, hold +0.042 ns | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the final's sixth pass; final's fourth pass |
| clocks: port-register skew, clock slew | pass: 0.389 ns, 88 ps | sign-off of the final's sixth pass |
| slew, capacitance, fanout; IR drop; power | pass; 0.21% VDD, 0.14% VSS; 81.5 mW (workload with type-2 PLPs, typical corner). *main*: electrical rules and IR drop pass; 89.3 mW | sign-off of the final's sixth pass; *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects) |
| antennas | *main*: pass, 0 nets. Release 1.0: pass, 0 nets (28 diodes in the ECO's antenna round); fourth pass: 1 net | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the final's sixth pass; fourth pass |
| routing, DRC, LVS | *main*: open: 264 routing markers and 126 shorts, rule deck 18 markers (11 M5.b, 5 TM1.b, 1 M4.b, 1 M2.b), LVS 8 shorts (one joins VDD and VSS); parasitics open on net31373 (partly unextracted). Release 1.0: open: 204 routing markers (125 TopMetal1 and 32 Metal5 shorts, 47 spacing and cut), 34 rule-deck markers (27 TM1.b, 5 M5.b, 2 TV1.a), LVS 10 shorts. Router 197 after iteration 11 (58 min on 6 threads), 187 after the antenna stage, 224 after the ECO's route. Fourth pass: 182, 31, 11 | *main*: sign-off of the layout run of 75d8719 (runs: frame and writer defects); sign-off of the final's sixth pass; runs: global route with sign-off's parasitics; fourth pass |

## What is closed and open

Closed: specification, reference model and cases, Murphi models of the
store ordering, full RTL at PLP_DEPTH 4, the top-level bench with mutants and
coverage, constraints of both modes with their crossings, synthesis,
floorplan, power grid (static IR drop passes), scan, placement, clock trees
by band with the SRAM clock lead, global route without overflow. For the
final revision: its specification, model, cases, RTL (with the pipelined
read generator) and bench patches. In the recorded sign-offs of both
revisions (base tenth pass, final sixth pass): setup and hold at every
corner in both modes, antennas, port-register skew, clock slew, the
electrical rules, IR drop, power, equivalence, crossings, gate-level
simulation, mutants, scan shift and the band densities after routing
(own checks), the four-state check (own check); for the final, the
`[frozen]` comparison of pins, pin order and outline with the base. The
hand-off views of both revisions build (`make views`) from these two
routed databases.

The block is flat, one level, so there is no separate flat timing across a
hierarchy and no IR-drop budget shared between levels.

Open on main, each with its figure and cause in `signoff/pending`
(sign-off's items under their check's key, the project's own checks under
keys without a colon):

- From the sign-off of the layout run of 75d8719: routing, LVS and the
  rule deck of both revisions (base 30 routing markers and 19 shorts, LVS
  7 shorts, 8 rule-deck markers; final 264 markers and 126 shorts, LVS 8
  shorts, one of them between the supplies, 18 rule-deck markers), the
  base's antenna net (net30169) and its clock slew on four ring-domain
  reset synchroniser pins, and the final revision's net31373, which the
  extraction reaches only in part.
- Own checks on the same layout: the floorplan check on both routed
  databases (final utilization 53.0% against the requirements' 52%, its
  bands S, N and the notch strip above 60%, and the base's notch strip at
  60.0%), the crossing count on both global routes (30 and 37 findings),
  and the final revision's hand-off views, which stop on net31373. Scan
  shift and the four-state check pass in both revisions.

Both revisions' routes now stop short of the router's guide-tile
iterations; the previous RTL's base reached 11 routing markers with the
routes run to iteration 11. Also open: a release run from an empty build
folder and the `v1.1` tag. The rest of this
section is release 1.0's account.

Open in release 1.0: detailed routing of both revisions (review R7), and
with it the rule deck and LVS. The router stopped at 125 (base) and 204
(final) markers in sign-off's
routing check where the nets between bands S and N cross the bank rows
on TopMetal1 (base: x = 2,800 to 3,200 um over the east end of rows B
and C, and x = 1,200 to 1,400 um at the pin edges of banks 5 and 9;
final: over the west pair, x = 200 to 600 um, and the east pair). Global
routing counts three TopMetal1 tracks in a 7.2 um gcell over the banks
where the router can use 2.19, and the router moves the excess onto
upright Metal5 jogs beside the grid's stripes. Attempts, each recorded
with its figures:

1. a taller band N and detours round the bank rows (runs: band N and the
   fourth routed pass; detours round the bank rows);
2. TopMetal1 at its legal tracks for both routers (runs: TopMetal1 tracks
   and the sixth routed pass);
3. buffer pairs at the channel's mouths for the nets that can cross there
   (runs: channel buffers and the seventh routed pass): overflow-free
   global route, but the router 20 to 40% worse on the base;
4. TopMetal1 derated over the banks, and guides moved to free legal
   columns (runs: channel buffers and the seventh routed pass): the global
   router leaves the layer and detours (-7.2 ns before repair);
5. restarts of the router and antenna rounds to iteration 11 (runs:
   TopMetal1 tracks and the sixth routed pass; eighth pass to sign-off);
6. repairs at global route on sign-off's parasitics, so that the ECO
   after routing changes fewer nets (runs: global route with sign-off's
   parasitics): sign-off's routing markers 385 -> 125 (base), LVS 5 -> 8
   shorts, rule deck 45 -> 18; final 182 -> 204.

Not tried in release 1.0: a wider outline (the die is at the
specification's goal, 8,753,482 of 8,755,000 um2), TopMetal2 for signals
(left to the chip by the specification), and a scripted ECO that rips up
and reroutes only the nets in the markers. Release 1.1 removed the cause
instead (see "Release 1.1, in progress on main"); its reroute stage
resumes the router, because a rip-up of the marker nets made them worse
(runs: crossing trials).

## Release 1.0

Tagged `v1.0` on the commit that records its run (runs: release 1.0 run).
The release run was `make -j2 signoff SIGNOFF_ARGS=--record` once from a
clean clone into an empty build folder: 5 h 08 min on this machine (06:52
to 12:00 UTC, with other runs beside it for part of the time) for both
revisions side by side, from synthesis to the end of both sign-offs and
the own checks. Its databases are identical to the byte to those of the
recorded runs above, and its sign-off figures equal those in
`runs/signoff.csv`.

What the release holds:

- Both revisions, `base` and `final` (type-2 PLPs with sub-slicing, built
  from `eco/final/`), in one outline with identical pins (`[frozen]`
  passes).
- Timing closed at the slow corner with 5% OCV and extracted parasitics in
  both modes: setup +0.076 ns (base) and +0.157 ns (final), hold +0.079
  and +0.038 ns; antennas, electrical rules, clocks, IR drop, power,
  equivalence, gate-level simulation, bench, coverage and mutants pass.
- Hand-off views of both revisions, built with `make views` from the
  same databases (outside the release run; built outputs, not
  committed).

What it does not hold, and why:

- Sign-off: SIGNOFF OPEN for both revisions, not SIGNOFF PASS. The open
  class is routing, with the rule deck and LVS on the same wires: base 125 routing markers, 18 rule-deck
  markers, 8 LVS shorts; final 204, 34, 10. Each is in `signoff/pending`
  with its cause. The block is therefore not ready for tape-out as it
  stands; the shorts must be cleared first.

Next: the routing class at its cause (the TopMetal1 tracks over the
banks), for example a scripted ECO that rips up the nets in the markers
and reroutes them off TopMetal1, then a new release run.

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT`). `make model` also needs rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state check and sign-off of lock, design, bench, coverage and mutants for both revisions, the base's flow through detailed placement, early sign-off, floorplan check and scan shift check (about 40 minutes) |
| `make model` | the Murphi models of the store ordering (about 2 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | the flow through placement, with timing, congestion and the layout picture |
| `make views` | the hand-off views of both revisions from their routed databases: LEF abstract, pin file, netlist, a SPEF and a timing model per corner, and the SDC of both modes |
| `make final-src` | the final revision's sources: copies `rtl/` and `tb/` to `build/final/src` and applies `eco/final/` |
| `make eco` | the base flow through detailed route, antenna repair and the post-route ECO stage (`ROUTE_THREADS` sets the router's threads: 9 for the base and `FINAL_ROUTE_THREADS` 6 for the final revision by default, the recorded runs' counts; the router's result depends on the count) |
| `make final-timing` | the flow's own timing of the routed database from its extracted SPEF at sign-off's corner factors (part of `make gds`) |
| `make signoff` | both revisions: clock tree, routing, GDS, the full sign-off run and the own checks on each routed database (scan shift, floorplan and utilization, four-state check); `make signoff-base` or `make signoff-final` for one (several hours each). `make -j2 signoff` builds the two revisions side by side on 9 and 6 router threads (5 h 08 min in the release run) |

Build outputs go to `build/`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `eco/` | the final revision's RTL patch, its design file and make fragment |
| `tests/` | generated cases, the four-state check and the scan shift check |
| `formal/` | Murphi models and their results |
| `flow/` | constraints, synthesis settings and the flow's stages |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | plan, interface specification, verification plan, integration notes, design review |
| `runs/` | run table and records |
