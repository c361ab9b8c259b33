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

*Routed layout of the database rebuilt at f960174 (flow of 4441f84, the outline before the freeze), drawn
from its GDS by `flow/scripts/route_picture.py` (`make routed-picture`):
SRAMs grey-blue, the block's own wires over them, Metal3 light blue, Metal4
light green, Metal5 red, TopMetal1 orange. Bands S, N and W are the red
strips of Metal5 between the bank rows, and the channels through rows B and
C and through row D carry the crossbar on Metal4 (green). The placed
picture with the module colours is in doc/images/layout_placed.png.*

Two revisions share one outline and one pin list: `base`, and `final`,
which adds type-2 PLPs with sub-slicing as a patch in `eco/final/`.
**Neither revision is signed off.** The last complete sign-off run is of
the base's first routed database (f960174, old outline), which fails on
routing, shorts, antennas, slew and timing, all listed in
`signoff/pending`. A fourth routed pass of the base in the frozen outline
(98f5491, row D lifted) routed to 67 router violations in 12 iterations,
but its antenna and ECO stages brought violations back (runs: band N), and
it has no sign-off run yet. The final revision passes its function
sign-off groups and has been placed, but its global route overflows (runs:
final revision, first pass).

## Targets and results

Figures come from the runs named in the last column, each made at the
commit named there. "CI" means the CI script run on a clean clone of commit
e122d95 (passed, 13 minutes). "Sign-off" means the complete sign-off run
with `--record` on the database rebuilt at commit f960174, whose flow is
that of 4441f84 (runs: first routed database); its figures are in
`runs/signoff.csv`. "Fourth pass" is the base flow at 98f5491 to 2f1f912
in the frozen outline (runs: band N).

### Base revision

| target (specification) | measured | run |
|---|---|---|
| `clk_core` 100.571 MHz, setup at the slow corner, 5% OCV, extracted | -2.477 ns extracted on the routed database, -1.132 ns after the ECO's sizing (estimates for changed nets); sign-off of f960174: -5.785 ns | fourth pass (ECO stage); sign-off |
| hold at the slow and fast corners, extracted | +0.038 ns slow, -0.192 ns fast before the ECO, +0.100 ns after its hold repair (estimated); sign-off of f960174: -0.035 / -0.263 ns | fourth pass (ECO stage); sign-off |
| throughput: one cell per 11 cycles per channel, four channels | 11.000 cycles per cell (worst channel) | bench workload run, CI |
| read latency, request to output register, at most 7 cycles | 5 cycles, held by an RTL assertion on every read | every bench run |
| bench, coverage 90% lines and branches | 12 of 12 runs pass; 99.1% lines, 97.5% branches | CI |
| mutants | 29 of 30, 20 of 20 control | CI |
| gate-level simulation, RTL and netlist equivalence | pass (synthesized and final netlists) | sign-off |
| about 61,000 logic cells base (estimate, corrected at the first synthesis), PLP_DEPTH 4 to 8 | 60,933 logic cells after synthesis at PLP_DEPTH 4 | synthesis at f098ce5 (runs: sizing), repeated at 98f5491 |
| utilization 48% over the L less the SRAMs, 60% per band | 44.7% placed; bands S 51.9%, N 52.3%, W 49.5%, notch strip 52.2%. Routed at f960174 (old outline): 51.2%, notch strip 63.8% | own floorplan check, fourth pass placement; routed database of f960174 |
| outline: 3:2 box, northeast notch 45% by 40%; die box at most 8,755,000 um2 (goal) | 3624.00 x 2415.42 um die, 8,753,482 um2, ratio 1.500, notch 44.9% by 39.9% | own floorplan check, fourth pass |
| no overflow at the bank-row crossings (review R7) | 23 at global route (35 in the third pass, 1,178 at f960174) | fourth pass; frozen outline; congestion |
| detailed route converges in about an hour | 67 violations after 12 iterations, 55 min on 9 threads; 1,347 after two antenna rounds; 196 after the ECO's 20 iterations, 309 after 16 iterations of its last antenna round's reroute (still running) | fourth pass |
| SRAM clock about 0.9 ns ahead of the bank-port registers (review R10) | 0.62 (bank 4) to 1.20 ns slow, 0.28 to 0.52 ns fast | clock report at global route, fourth pass |
| port registers within the sign-off skew bound | -0.29 to +0.39 ns of the mean, slow | clock report at global route, fourth pass |
| static IR drop 3% per rail | 0.18% VDD, 0.22% VSS (estimate, typical SRAM power) | sign-off |
| scan: eight chains by domain | 7 on `clk_core` (1,349 to 1,352 flops), 1 on `clk_ring` (141), all 9,602 scan flops on chains | own floorplan and scan shift checks, CI |
| constraints, crossings, structure | pass in both modes | sign-off |
| routing, antennas, DRC, LVS | sign-off of f960174: 7,443 router violations, 443 antenna nets, LVS 16 shorts, 100,578 rule-deck markers. Fourth pass: 4 antenna nets after repair, router violations above | sign-off; fourth pass |

### Final revision

| target (specification) | measured | run |
|---|---|---|
| throughput with type-2 PLPs on all four channels, at most 11.0 cycles per cell | 11.000 | function sign-off groups of `tifb_final`, main at 3e055cc |
| bench and coverage, 90% lines and branches | 12 of 12 runs pass; 99.1% lines, 97.7% branches | same |
| mutants | 29 of 30 (the survivor argued equivalent), 20 of 20 control | same |
| about 65,000 logic cells (estimate) | 64,312; PLP table, reader and frame builder +12.5% against the plan's 8% | synthesis at 3e055cc (runs: final revision, first pass) |
| utilization 52% over the L less the SRAMs, 60% per band | 47.1% placed; bands S 52.1%, N 56.7%, W 51.9%, notch strip 56.2% | own floorplan check at 3e055cc |
| same outline, pins and pin order as the base | same scripts and frozen outline; the `[frozen]` check has not run | none |
| setup, hold, routing, layout sign-off | tree setup -2.062 ns, global-route overflow 1,682; not routed | runs: final revision, first pass |

## What is closed and open

Closed: specification, reference model and cases, Murphi models of the
store ordering, full RTL at PLP_DEPTH 4, the top-level bench with mutants and
coverage, constraints of both modes with their crossings, synthesis,
floorplan, power grid (static IR drop passes), scan, placement, clock trees
by band with the SRAM clock lead. For the final revision: its
specification, model, cases, RTL and bench patches, and its function
sign-off groups.

The block is flat, one level, so there is no separate flat timing across a
hierarchy and no IR-drop budget shared between levels.

Open:
- base detailed routing: the fourth pass converged to 67 violations in an
  hour, most of them Metal4 shorts to the SRAMs' upright supply pins over
  banks 7 and 11. Each antenna round and the ECO's reroute brought the count
  back up (1,347 after the antenna stage), because diodes and repair
  buffers moved cells on routed nets. Next step: a Metal4 routing
  obstruction over the SRAMs for the router (it leaves global route
  unchanged: 23 overflow either way) and antenna diodes placed before
  detailed routing;
- base setup after routing: -2.477 ns extracted, against +0.005 ns at
  global route. The ECO's setup repair could only size cells, because the
  extracted SPEF gives no estimate for new buffers (`makeBufferedNet
  failed`), and left -1.132 ns;
- base sign-off of the frozen outline, the rule deck, LVS, the band check
  after routing and `runs/signoff.csv` for it: not run;
- final revision: its global route overflows by 1,682 at the channel's east
  side and its setup misses by 2 ns after the tree on channel 2's
  write-to-read path, so the read generator's type-2 arithmetic needs a
  pipeline stage. Detailed routing, its views, sign-off and the `[frozen]`
  comparison of pins are not done;
- release 1.0 is not tagged.

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT`). `make model` also needs rumur (Debian package).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, four-state check, sign-off of lock, design, bench, coverage and mutants, the flow through detailed placement, early sign-off, floorplan check and scan shift check (about 20 minutes) |
| `make model` | the Murphi models of the store ordering (about 2 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | the flow through placement, with timing, congestion and the layout picture |
| `make views` | the hand-off views of both revisions from their routed databases: LEF abstract, pin file, netlist, SPEF, a timing model per corner and the SDC of both modes |
| `make final-src` | the final revision's sources: copies `rtl/` and `tb/` to `build/final/src` and applies `eco/final/` |
| `make eco` | the base flow through detailed route, antenna repair and the post-route ECO stage (`ROUTE_THREADS` sets the router's threads, 12 by default) |
| `make signoff` | both revisions: clock tree, routing, GDS, the full sign-off run and the own checks on each routed database (scan shift, floorplan and utilization, four-state check); `make signoff-base` or `make signoff-final` for one (several hours each) |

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
