Placement: first runs on the real RTL
=====================================

The flow was taken through synthesis, floorplan, scan replacement, power grid,
global placement with scan stitching, repair and detailed placement, on the L
outline sized from the synthesized area (outline calculation in the floorplan
report). Timing is at the slow corner (slow_1p08V_125C) with 5% OCV, the
specification's uncertainty and ideal clocks, with the SRAM clock lead taken as
0.9 ns on ``A_CLK``.

================================ ========= ========= ======== ========= ====================
run (commit)                     setup WNS setup TNS hold WNS cells     note
================================ ========= ========= ======== ========= ====================
553cfdf, PLP_DEPTH 6             -5.412    -8.759    0.283    102,235   first placement
553cfdf, PLP_DEPTH 4             -0.204    -4.792    0.267    90,200    depth from sizing
bc83438, area pass merged        -0.871    -23.596   0.283    81,745    new share sum path
092abe2, rebuffer chains removed -0.36     -22.5     0.283    81,745
7d5c510, sizing after legalizing -0.039    -0.580    0.283    81,745    within -0.50 ns
================================ ========= ========= ======== ========= ====================

Two causes were found in the paths. After the channel area pass, repair_timing
strung long chains of ``rebuffer`` cells on side branches of a few
high-fanout enables and then failed on them. The repair stage now removes those
chains by name and repairs again by sizing, which took WNS from -0.87 to
-0.36 ns. Detailed placement then moved cells on the repaired paths, so the
paths that legalization breaks are sized and legalized again (-0.36 to
-0.04 ns).

The worst remaining paths run from ``u_channelN.u_frame_builder.aux_gap`` to
the frame builder and ``l1_ready`` registers, and from a channel's read request
through the bank arbiter to another channel's reader context, all between
-0.039 and -0.020 ns.

At 7d5c510 the floorplan check reads 47.8% utilization over the L less the
SRAMs, with bands S 48.6%, N 48.8%, W 46.5% and the notch strip 49.3%. Eight
chains hold all 9,602 scan flops (seven on ``clk_core`` of 1,349 to 1,352,
one on ``clk_ring`` of 141). ``signoff run --early`` on this database passes
lock, sdc, constrained and exceptions in both modes.

Not met: the global route of the report stage overflows by 26,817 (Metal4
10,481, TopMetal1 10,421, Metal5 4,402), over rows B and C and the west part of
row D, where the crossbar crosses the macros. Fast-corner hold was not run.
