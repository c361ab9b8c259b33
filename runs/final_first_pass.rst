Final revision, first pass
==========================

The final revision (type-2 PLPs, ``eco/final/`` at commit 3e055cc) went
through synthesis, placement, the clock trees and global route with the
base's scripts and frozen outline, in ``build/final/flow``, on 3 threads
up to the tree and 6 after it. Global route overflowed, and the run was
stopped during its timing repair, so there is no routed database of the
final revision and no layout sign-off.

Function
--------

``signoff run signoff/tifb_final.toml --only lock,design,bench,coverage,mutants``
on main at 3e055cc passed every group: 12 of 12 bench runs,
``FIGURE cycles_per_cell`` 11.000, lines 99.1% (1,158 of 1,168), branches
97.7% (464 of 475), mutants 29 of 30 (97%, two proved equivalent, two set
aside) and 20 of 20 in control logic. The one survivor is the hub's
return-data register, which has no reset, argued equivalent in the
verification plan.

Implementation
--------------

======================================== ================ ================
figure                                   base (98f5491)   final (3e055cc)
======================================== ================ ================
logic cells after synthesis              60,933           64,312
utilization at placement                 44.7%            47.1%
band S / N / W / notch strip             51.9 / 52.3 /    52.1 / 56.7 /
                                         49.5 / 52.2%     51.9 / 56.2%
tree: slow setup WNS after repair        -0.005 ns        -2.062 ns
global route demand                      1,267,429        1,529,972
global route overflow                    23               1,682
setup WNS at global route, before repair -2.109 ns        -5.666 ns
======================================== ================ ================

Both stay under the specification's 52% utilization and the plan's 60%
per band at placement. The final's overflow sits at the east side of the
channel through rows B and C and the foot of the notch strip (x = 2,000 to
2,200 um, y = 1,000 to 1,600 um: 401 horizontal overflow in one 200 um
square), where channels 2 and 3 meet the hub, and Metal5 demand is 37%
above the base's. The worst path after the tree runs from channel 2's
write address (``u_channel2.u_wr_agen.wr_addr[0]``) into the read
generator's work sum (``u_channel2.u_rd_agen.work_sum[4]``) through about
30 cells, with the capture clock 0.77 ns earlier than the launch clock and
one AOI cell driving 0.18 pF at 2.3 ns slew. The read generator's type-2
arithmetic thus needs another pipeline stage or a shorter path from the
write side, and the east mouth of the channel needs room, before the
final revision can route.

Not done: detailed route, antennas, ECO, GDS, layout sign-off and views
of the final revision.
