Final revision, second pass
===========================

The first pass of the final revision (run record: final revision, first
pass) overflowed at global route and missed setup by 2 ns after the tree
on channel 2's read generator. This pass takes the read generator's
pipeline stage and the base's new global-route settings (run record:
detours round the bank rows) through the flow, in ``build/final/flow``, on
4 threads up to global route and 6 in the router.

Read generator
--------------

In the first final RTL a grant selected the reader's move to the next PLP,
and the move reloaded every working register and reset ``work_sum``, so
channel 1's read request reached channel 2's ``work_sum`` through the
bank arbiter, the grant OR over 16 banks, the segment-end compare and the
14-bit add (29 logic cells in the synthesized netlist). The reader now
decides a read's segment end when it issues the read, loads the next PLP
in the cycle after the grant, and adds each read to ``work_sum`` a cycle
after its issue, from a sum registered in two 7-bit halves. Read latency
(5 cycles) and the read order are unchanged; a change of PLP costs the
reader one cycle. The interface specification (sub-slice arithmetic)
describes it.

=========================================== ========== ==========
path in the synthesized netlist (logic      first      second
cells, no buffers)                          pass       pass
=========================================== ========== ==========
into channel 2's ``work_sum``, longest      29         12
from another channel or the hub into it     29         none
segment-end compare and add                 26         14
any other channel into channel 2's reader   30         27
=========================================== ========== ==========

The function groups of ``tifb_final`` on the new patch (abd580b) passed:
12 of 12 runs, ``FIGURE cycles_per_cell`` 11.000, lines 99.2%, branches
97.7%, mutants 29 of 30 and 20 of 20. The sign-off's mutants did not land
in the new registers, so we changed them by hand on a scratch copy (lost
carry, ignored sub-slice end, accumulator that never takes a read): each
fails all four type-2 runs, and a ``STATUS`` bit 6 that is never set fails
the drops run.

Implementation
--------------

======================================== ================ ================
figure                                   first pass       second pass
                                         (3e055cc)        (a97e705)
======================================== ================ ================
logic cells after synthesis              64,312           64,126
flip-flops                               10,070           10,138
utilization at placement                 47.1%            46.2%
band S / N / W / notch strip             52.1 / 56.7 /    53.2 / 55.0 /
                                         51.9 / 56.2%     50.8 / 53.4%
tree: slow setup WNS after repair        -2.062 ns        -0.009 ns
global route overflow                    1,682            0
setup WNS at global route, before repair -5.666 ns        -0.182 ns
setup WNS at global route, after repair  (stopped)        +0.203 ns
hold WNS after repair, slow / fast       (stopped)        +0.134 / +0.051 ns
======================================== ================ ================

The first pass used the platform's layer values and Metal3 derated 30%,
the second the fitted values and 15%, so the global-route rows compare
both changes together.

The detailed route (6 threads, pin access complete) went 63,473, 23,883,
23,581, 9,601, 8,389, 7,989, 7,508, 7,046, 6,788, 6,609, 6,139 and 5,795
over iterations 0 to 11, and was still running at the end of the session,
like the base's fifth pass (run record: detours round the bank rows).

Not done: antennas, ECO, GDS, views, layout sign-off and the ``[frozen]``
comparison of pins.
