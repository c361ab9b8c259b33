# Hagetmau-TIFB

Hagetmau-TIFB is the four-channel DVB-T2 time interleaver and frame builder of
a cable headend exciter, in IHP SG13G2 at 100.571 MHz. Each channel takes
rotated, cell-interleaved cells from the BICM mapper, time-interleaves every
PLP in place in a shared store of 16 single-port 1024x64 SRAM banks, and
builds T2 frames (L1, common and type-1 PLPs, auxiliary and dummy cells) for
the frequency interleaver. A register ring on its own 25 MHz clock configures
the PLP tables and frame parameters. The block is flat, one level named
`tifb`, in an L-shaped outline.

![Placed layout](doc/images/layout_placed.png)

*Placed layout at commit 7d37179 (rerun at f098ce5): SRAM banks in
blue-grey with their keep-outs, the notch at the top right, the routing
channels through the rows in white, channels 0 to 3 in red, yellow, green and
blue, the hub in grey, and global-route overflow in magenta.*

This revision is the base revision through placement, with a first clock-tree
pass. It is not routed and not signed off.

## Targets and results

Figures come from the runs named in the last column. A commit named there
is the one that the run was made at. "CI" means the CI script run on a
clean clone of commit 98384e9.

| target (specification) | measured | run |
|---|---|---|
| `clk_core` 100.571 MHz, placed setup WNS within 5% of the period (no worse than -0.50 ns), slow corner, 5% OCV, ideal clocks | -0.053 ns, TNS -0.246 ns | placement at f098ce5 (runs: congestion) |
| hold at placement, slow corner | +0.283 ns | placement at f098ce5 |
| setup after the first clock tree, slow corner | -0.454 ns (fast hold -0.012 ns) | clock tree pass at 8465497 on the placement before the routing channels (runs: route first pass) |
| throughput: one cell per 11 cycles per channel, four channels | 11.000 cycles per cell (worst channel) | bench workload run, CI |
| read latency, request to output register, at most 7 cycles | 5 cycles, held by an RTL assertion on every read | every bench run |
| bench, coverage 90% lines and branches | 12 of 12 runs pass; 98.0% lines, 96.7% branches | sign-off bench and coverage, CI |
| mutants: 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | sign-off mutants, CI |
| about 30,000 cells (estimate), PLP_DEPTH 4 to 8 | 60,933 logic cells after synthesis (131,170 with ABC buffers), 81,138 placed, at PLP_DEPTH 4 | synthesis and placement at f098ce5 (runs: sizing) |
| utilization 48% for the base over the L less the SRAMs | 47.2% total; bands S 54.1%, N 53.4%, W 53.5%, notch strip 56.7% | floorplan check at f098ce5 |
| outline: 3:2 box, northeast notch 45% by 40% | 3576.48 x 2388.96 um die, ratio 1.497, notch 44.9% by 39.9% | floorplan at f098ce5 |
| no overflow at the bank-row crossings (review R7) | 3,934 (was 26,817), at the channel's west mouth | report stage at f098ce5 (runs: congestion) |
| SRAM clock about 0.9 ns ahead of the bank-port registers (review R10) | 0.80 to 1.50 ns slow, 0.54 to 0.81 ns fast | clock report at 8465497, same placement |
| port registers within the sign-off skew bound (500 ps of the mean with macros) | -0.18 to +0.24 ns slow | clock report at 8465497, same placement |
| scan: eight chains by domain | 7 on `clk_core` (1,348 to 1,353 flops), 1 on `clk_ring` (141); every chain shifts a pattern through | floorplan check and scan shift check, CI |
| constraints: no unconstrained endpoint, no unmatched name, exceptions with reasons | early sign-off: lock, sdc, constrained, exceptions pass in both modes | `signoff run --early` on the placed database, CI |
| static IR drop 3% per rail | not run | |
| DRC, LVS, antennas, extracted timing at both corners | not run | |

## What is closed and open

Closed at placement: specification, reference model and cases, Murphi models
of the store ordering, full RTL at PLP_DEPTH 4, the top-level bench with
mutants and coverage, constraints of both modes, synthesis, floorplan, power
grid, scan insertion and placement, with placed timing inside the target.

Open:
- global-route overflow of 3,934 at the crossbar channel, so detailed routing
  has not been started;
- the clock tree and its global route ran only on the placement before the
  routing channels, where the route overflowed by 44,879; they are still to
  be run on the current placement;
- the clock tree's setup of -0.454 ns at the slow corner;
- routing, GDS, the full sign-off run and the hand-off views;
- the cell count, about twice the estimate (runs: sizing);
- the final revision (type-2 PLPs), not started.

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
| `make signoff` | clock tree, routing, GDS and the full sign-off run (hours) |

Build outputs go to `build/`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | generated cases, the four-state check and the scan shift check |
| `formal/` | Murphi models and their results |
| `flow/` | constraints, synthesis settings and the flow's stages |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | plan, interface specification, verification plan, integration notes, design review |
| `runs/` | run table and records |
