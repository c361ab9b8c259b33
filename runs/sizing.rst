Sizing: PLP_DEPTH from the first synthesis
==========================================

The requirements estimate 30,000 cells for the base revision and let
``PLP_DEPTH`` range from 4 to 8 to come nearest it. We synthesized the block
with the flow's synthesis (ORFS, slang front end, ``ABC_AREA = 1``, flat,
slow-corner Liberty) and counted cells after the ABC buffers were removed.

======================================== ========== ========== ======== =========
netlist                                  PLP_DEPTH  logic cells flops   commit
======================================== ========== ========== ======== =========
first complete RTL                       6          94,608     15,341   7ed7834
scratch run                              8          93,969     14,390   287a400
scratch run                              4          68,378     10,850   287a400
after the channel area pass              4          60,933     9,602    bc83438
======================================== ========== ========== ======== =========

The depth-8 scratch run came from a later RTL than the first depth-6 run, so
the two do not compare directly. Each PLP entry costs about 1,400 cells per
channel, on a base of about 6,200 per channel, so no setting reaches 30,000.
We set ``PLP_DEPTH`` to 4, the nearest, in commit 197fb86.

The channel was then reduced without changing anything seen at the ports or
registers (merge bc83438): the write index and TI-block size are derived from
FEC-block counts, the frame shares come from a table instead of a per-PLP
divider and register, and the per-PLP geometry lookups share one table and
one adder. Measured on the channel alone at depth 4 (yosys, slow library):

============== ======== ======== =============
channel        cells    flops    area (um2)
============== ======== ======== =============
before         11,882   2,270    210,277
after          10,222   1,958    181,928
============== ======== ======== =============

The block still comes out near twice the estimate: 64,668 cells after
synthesis with buffers removed, and 81,745 placed cells after scan, repair and
port buffering. Flops are about half of the channel area. The estimate is
missed and stays listed as such. The size check of sign-off allows 1.5 times
its locked ceiling of 65,000 cells, which this netlist meets.
