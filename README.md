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

*Routed layout of the database rebuilt at f960174 (flow of 4441f84), drawn
from its GDS by `flow/scripts/route_picture.py` (`make routed-picture`):
SRAMs grey-blue, the block's own wires over them, Metal3 light blue, Metal4
light green, Metal5 red, TopMetal1 orange. Bands S, N and W are the red
strips of Metal5 between the bank rows, and the channels through rows B and
C and through row D carry the crossbar on Metal4 (green). The placed
picture with the module colours is in doc/images/layout_placed.png.*

Two revisions share one outline and one pin list: `base`, and `final`,
which adds type-2 PLPs with sub-slicing as a patch in `eco/final/`. Neither
is signed off. The base has one routed database with a full sign-off run
(f960174), which fails on routing, shorts, antennas, slew and timing, all
listed in `signoff/pending`. At RTL freeze (0363435) the outline was frozen
at the specification's goal, and a third routed pass in that outline
(309e521) did not finish detailed routing. The final revision has its
specification, model, cases and a first RTL patch, and has not been run
through the flow.

## Targets and results

Figures come from the runs named in the last column. A commit named there
is the one that the run was made at. "CI" means the CI script run on a
clean clone of commit 6162f3a (passed, about 15 minutes). "Sign-off" means the complete sign-off run
with `--record` on the database rebuilt at commit f960174, whose flow is
that of 4441f84 (runs: first routed database). Its figures are in
`runs/signoff.csv`.

| target (specification) | measured | run |
|---|---|---|
| `clk_core` 100.571 MHz, setup at the slow corner, 5% OCV, extracted | -5.785 ns, 1,350 endpoints (placed with the tree: -0.024 ns, estimated) | sign-off; clock tree at 29926f7 |
| hold at the slow and fast corners, extracted | -0.035 ns slow, -0.263 ns fast (140 endpoints) | sign-off |
| throughput: one cell per 11 cycles per channel, four channels | 11.000 cycles per cell (worst channel) | bench workload run, CI |
| read latency, request to output register, at most 7 cycles | 5 cycles, held by an RTL assertion on every read | every bench run |
| bench, coverage 90% lines and branches | 12 of 12 runs pass; 99.1% lines, 97.6% branches | sign-off bench and coverage, CI |
| mutants | 29 of 30, 20 of 20 control | sign-off mutants at 946e55e |
| gate-level simulation, RTL and netlist equivalence | pass (synthesized and final netlists) | sign-off |
| about 61,000 logic cells base, 65,000 final (estimate, corrected at the first synthesis), PLP_DEPTH 4 to 8 | 60,933 logic cells after synthesis, 84,290 routed (fill aside), at PLP_DEPTH 4 | synthesis at f098ce5 (runs: sizing); own floorplan check on the routed database of f960174 |
| utilization 48% for the base (52% for the final revision) over the L less the SRAMs | 44.2% placed in the frozen outline; bands S 51.3%, N 51.1%, W 49.6%, notch strip 52.2%. Routed at f960174 (old outline): 51.2%, notch strip 63.8% | own floorplan check, placement at 309e521; routed database of f960174 |
| outline: 3:2 box, northeast notch 45% by 40%; die box at most 8,755,000 um2 (goal) | 3624.00 x 2415.42 um die, 8,753,482 um2, ratio 1.500, notch 44.9% by 39.9% | own floorplan check, placement at 309e521 |
| no overflow at the bank-row crossings (review R7) | 35 at global route, band N (band S cleared); 1,178 at f960174 | global route at 309e521 (runs: frozen outline); 29926f7 |
| SRAM clock about 0.9 ns ahead of the bank-port registers (review R10) | 0.92 to 1.18 ns slow, 0.39 to 0.56 ns fast | clock report at 29926f7 (runs: clock tree) |
| port registers within the sign-off skew bound | -0.10 to +0.25 ns of the mean, slow; sign-off clocks check passes skew, fails clock slew at 3 pins | clock report at 29926f7; sign-off |
| static IR drop 3% per rail | pass | sign-off |
| scan: eight chains by domain | 7 on `clk_core` (1,348 to 1,353 flops), 1 on `clk_ring` (141), all 9,602 scan flops on chains | own floorplan and scan shift checks, CI and the routed database of 4441f84 |
| constraints, crossings, structure | pass in both modes | sign-off |
| routing, antennas, DRC, LVS | 7,443 router violations left, shorts; 443 antenna nets; LVS 16 shorts; rule deck 100,578 markers, 99.7% of them minimum area | sign-off |

## What is closed and open

Closed: specification, reference model and cases, Murphi models of the
store ordering, full RTL at PLP_DEPTH 4, the top-level bench with mutants and
coverage, constraints of both modes with their crossings, synthesis,
floorplan, power grid (static IR drop passes), scan, placement, clock trees
by band with the SRAM clock lead, and a first routed database with GDS.

The block is flat, one level, so there is no separate flat timing across a
hierarchy and no IR-drop budget shared between levels.

A third pass in the frozen outline (309e521: band S four rows taller, the
SRAM Metal5 stripe kept 30 um off the pin edge, clock gates copied per
band) cut global-route overflow to 35, none of it at band S's west mouth,
and the router's pin-access report shows every pin reachable. Setup after
repair at global route was -0.813 ns, and detailed routing fell to 1,076
violations in 15 iterations but was stopped after 3 hours 40 minutes, so
that pass has no routed database either (runs: frozen outline). The flow
now has an antenna stage and a scripted post-route ECO stage (`make eco`),
which have not run yet.

A second pass (commit e2cf075: Metal3 derated 30%, resistance-aware global
route, repair on the global route) took global route to 122 overflow and
met setup (+0.006 ns) and hold (+0.050 ns) with the global route's
parasitics. Its detailed route fell to 626 violations in 13 iterations and
was then stopped, about two hours in, so it has no routed database and no
sign-off run yet (runs: first routed database).

Open (each stands in `signoff/pending` with its figure and cause, from the
sign-off of f960174):
- global route leaves overflow (R7): 1,178 at f960174, 122 (194 after
  repair) at e2cf075, 35 at 309e521 in band N. In the sign-off database the
  nets it detours break slew, capacitance and setup (-5.785 ns);
- detailed routing does not converge in the hour that the plan allows:
  7,443 violations left after ten iterations at f960174, 626 after 13 at
  e2cf075 and 1,076 after 15 at 309e521, each stopped;
- antenna repair and the post-route ECO (slew, capacitance, setup, hold)
  are in the flow but have never run on a routed database;
- the notch strip's density on the routed database of f960174 (63.8%) is
  above the plan's 60%; at placement in the frozen outline it is 52.2%,
  not yet checked after routing;
- the rule deck's minimum-area markers came from the final stage, which
  extracted parasitics before it wrote the database and so dropped the
  router's patches (fixed in the flow after f960174);
- the final revision: the interface specification, review entries F1 to
  F5, the model with its revision switch and the type-2 cases are done;
  the RTL patch (`eco/final/rtl.patch` at 17eaddc, applied by
  `make final-src`) and the bench patch passed 12 of 12 runs with
  `FIGURE cycles_per_cell` 11.000, 99.1% lines, 97.7% branches and 28 of 30
  mutants (20 of 20 control) in a scratch run of `signoff/tifb_final.toml`'s
  function groups. The bench's refused-commit check (7b1de16) answers the
  survivor in the PLP table's geometry check, giving 29 of 30 with the same
  figures otherwise; the one left is equivalent. Neither run was repeated on
  main. Synthesis gives 64,312 logic cells (base
  60,933), under the 65,000 planned, but the PLP table, reader and frame
  builder grow 12.5%, over the plan's 8%. Its flow and sign-off have not
  run. The
  hand-off views are built by `make views` from the base's routed
  database, which is not signed off.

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
| `make views` | the hand-off views from the routed database: LEF abstract, netlist, SPEF, a timing model per corner and the SDC of both modes |
| `make final-src` | the final revision's sources: copies `rtl/` and `tb/` to `build/final/src` and applies `eco/final/` |
| `make eco` | the flow through detailed route, antenna repair and the post-route ECO stage |
| `make signoff` | clock tree, routing, GDS, the full sign-off run and the own checks on the routed database: scan shift, floorplan and utilization, four-state check (about three hours) |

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
