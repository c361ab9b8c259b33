Frozen outline and the third routed pass
========================================

This pass took the synthesized netlist of f960174 through the floorplan,
placement, tree and global route of commit 309e521, with the outline frozen
at RTL freeze, and started detailed routing. The router was stopped in its
16th iteration, so the pass has no routed database and no sign-off run.

Nets and tracks at the channel's west mouth
-------------------------------------------

We counted the global-route guides of the second pass (e2cf075, tree
database of f960174) that cross a vertical cut at x = 1,550 um, 24 um west
of the channel, inside band S (y = 340 to 548 um). 820 nets cross it
horizontally, 211 of them more than once. Tracing each net back through
its buffers to the driving cell, 634 come from flat crossbar logic (bank
request selects, arbiters, the return select), and the rest from the write
and read address buses of all four channels, the register bus
(``cfg_wdata``, ``cfg_rdata``), the clock trunk and ``scan_en``. Band S
offered 495 Metal3 and 495 Metal5 tracks at that cut, 816 after derating,
and the router listed gcells of 25 to 27 tracks with one too many. The same
cut in band N crossed about 800 nets, and about 800 nets went north through
the channel. Over the banks, TopMetal1 was used at 25 to 30% and Metal5 at
20 to 30%.

The overflow was thus a shortfall of a few percent of band S's horizontal
tracks, at the point where the buses of rows A and B turn into the channel.

Fix
---

- The outline takes the specification's goal for the die's box (at most
  8,755,000 um2): 3624.00 by 2415.42 um (8,753,482 um2), 3:2, from
  3576.48 by 2388.96 um. The figures are written in the floorplan stage, so
  the final revision gets the same outline.
- The extra height goes to band S, which is four rows taller than half of
  the bottom arm's spare height (223.0 um; band N 211.6 um). The extra
  width goes to the channel (476.5 um from 429.0 um).
- The SRAM Metal5 grid had a VDD stripe 6 um from row B's pin edge, where
  the router found gcells of 5 tracks (``capacity:5 usage:6`` at
  (1548.0, 554.4) um). Each orientation now has its own macro grid, with
  that stripe 30 um from the pin edge in R0 and 27.5 um in MX.
- Each shadow-register clock gate is copied into every band that holds its
  leaves (``clock gate u_channel0.u_plp_table.u_shadow_gate.u_gate_west: 149
  leaves in band west``), and a gate with no leaves in its own band is moved
  to them (channel 1's).

Results
-------

================================ ============= =============
figure                           e2cf075       309e521
================================ ============= =============
die                              3576 x 2389   3624 x 2415
band S at placement              54.1%         51.3%
band N at placement              53.4%         51.1%
band W at placement              53.5%         49.6%
notch strip at placement         56.7%         52.2%
tree: slow setup WNS             -0.024 ns     -0.005 ns
tree: hold WNS slow / fast       0.051 ns      0.055 / 0.050 ns
global route overflow            122           35
overflow in band S               106 cells     2 cells
setup WNS at global route        -1.047 ns     -3.016 ns
setup WNS after repair           +0.006 ns     -0.813 ns
hold after repair, fast          +0.050 ns     -0.011 ns
================================ ============= =============

The 35 overflow are Metal3 (15) and Metal5 (20), one track each, in band N
at x = 1,030 to 1,080 um (east of row D's channel) and x = 1,430 to
1,590 um (the main channel's west mouth). So the target of no overflow is
still not met. The worst setup path after repair runs from channel 2's
frame builder (``aux_gap[0]``) through a net of 0.556 pF, with 0.54 ns of
clock skew against it (launch 2.994 ns, capture 2.450 ns). The tree's
arrivals spread from 1.72 to 3.48 ns at the slow corner. Repair used only
sizing and pin swaps, to keep the route, and left 112 endpoints.

Detailed route
--------------

The pin-access report shows every pin reachable, the SRAM pins too::

    #stdCellPinNoAp        = 0
    #macroGenAp            = 11756
    #macroValidPlanarAp    = 9248
    #macroNoAp             = 0

The violations fell as follows (12 threads)::

    iteration    0       1       2      3      4      5      6      7
    violations   76,528  21,084  19,242 5,685  4,369  3,874  3,342  2,882
    iteration    8       9       10     11     12     13     14     15
    violations   2,539   2,231   1,690  1,366  1,315  1,183  1,108  1,076

Iterations 12 to 15 took 20 to 44 minutes each, and the run was stopped
in iteration 16, after 3 hours 40 minutes. The router's database is written
only when it stops, so nothing of this run was kept. It did not converge
within the hour that the closure plan asks for.

Not done in this pass: the antenna stage, the ECO stage, the final stage
and GDS, sign-off, and the band check after routing. Their scripts are in
the flow (``make eco``, ``make gds``) but have not run.
