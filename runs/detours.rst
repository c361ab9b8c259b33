Detours round the bank rows and the fifth routed pass
=====================================================

The fourth pass (run record: band N and the fourth routed pass) met setup
at global route (+0.005 ns after repair) and missed it by 2.477 ns once
the routed database was extracted. This record finds the cause of that gap
and follows the fix through the flow.

Where the extracted miss comes from
-----------------------------------

We read the antenna stage's database at 2f1f912 with its SPEF in both
corners and reported the worst paths. The worst one runs from channel 2's
cell input (``g_stream[1].read_slot``) to a register in band S, and most
of its 11.7 ns is two wire delays::

    Fanout  Cap    Slew   Delay  Time    Description
         1  0.920  0.232  0.270   4.792  wire37911/X (sg13g2_buf_8)
                   2.661  1.400   6.192  wire37910/A (sg13g2_buf_8)
         1  1.144  0.142  0.227   9.750  wire36655/X (sg13g2_buf_8)
                   3.234  1.708  11.458  wire36654/A (sg13g2_buf_16)

The net from ``wire37911`` has two pins 1,104 um apart (half perimeter),
one at the north edge of row C and one at the south edge of row B, and its
routed wire is 6,264 um long: 3,878 um on Metal5, 1,503 um on TopMetal1
and 868 um on Metal4. The global route's guides give the same way
(7,106 um), so the detour is the global router's. It leaves band N
northwards, runs east over row D to the channel, down the channel to
row A, west over row A to the die's west edge and back east through
band S. Of the 86,597 routed nets, 289 are longer than twice their half
perimeter plus 500 um, with 559 mm of wire beyond it, and the 40 worst all
join band N to band S over the west pair of rows B and C.

TopMetal1 over rows B and C is nearly empty (13 of 217 tracks used across
x = 800 to 1,300 um), so the detour does not come from the vertical
crossing. It comes from the horizontal step that each net also needs: the
global route's usage of Metal3 and Metal5 (after derating) is 85 to 93% in
bands S and N between x = 800 and 2,000 um, and 75% over the banks, where
the SRAM grid and the other buses take Metal5. The router finds
horizontal room only over row A and row D, so it goes there. The overflow
count (23) does not show this, because every detour removes an overflow.

A second global route without the resistance-aware option, and a third
with 10% of the nets routed first as critical, gave the same routes and
the same timing to the picosecond.

Why the global route's timing missed it
---------------------------------------

The platform's layer values come from a correlation on small designs that
barely use Metal5. We fitted the capacitance and resistance per unit
length of each layer by least squares to the SPEF of the antenna stage
(5,928 two-pin nets longer than 100 um, median error of the total
capacitance 12%):

=========== ============== ============== ============== ==============
layer       C platform     C fitted       R platform     R fitted
            (fF/um)        (fF/um)        (ohm/um)       (ohm/um)
=========== ============== ============== ============== ==============
Metal2      0.169          0.108          2.54           0.49
Metal3      0.183          0.182          1.54           0.77
Metal4      0.166          0.179          0.63           0.80
Metal5      0.086          0.189          0.68           0.83
TopMetal1   0.111 (LEF)    0.099          0.013 (LEF)    0.12
=========== ============== ============== ============== ==============

The fitted TopMetal1 resistance is ten times the sheet value, most likely
because nets that use TopMetal1 also carry the most vias and the fit puts
their resistance there. We kept the fitted values, which err on the
pessimistic side for TopMetal1.

On the same tree database, the global route's setup estimate before repair
was -2.230 ns with the platform's values and -5.067 ns with the fitted ones.
The extracted figure of the fourth pass, after a repair that had seen only
the first estimate, was -2.477 ns; the first pass's sign-off, without any
repair after the tree, read -5.785 ns.

Derating of the horizontal layers
---------------------------------

The global-route stage held back 30% of Metal3 and 5% of Metal5, chosen in
the first pass to help the detailed router at the channel's west mouth.
Since the bands' horizontal tracks are what the detours avoid, we routed
the same tree database (fourth pass, 98f5491) with less derating, each
route alone on 4 threads with the fitted layer values:

=============================== =========== =========== ===========
figure                          M3 30%,     M3 15%,     M3 0%,
                                M5 5%       M5 0%       M5 0%
=============================== =========== =========== ===========
overflow                        22          0           0
total wire (global route)       11.11 m     10.34 m     (not read)
40 worst nets, guide length     148 mm      82 mm       (not read)
setup WNS before repair         -5.067 ns   -0.129 ns   -0.136 ns
fast hold WNS before repair     -0.168 ns   -0.050 ns   -0.049 ns
=============================== =========== =========== ===========

At 15% the usage of Metal3 and Metal5 in bands S and N between x = 800
and 2,000 um falls to 72 to 88%, and the longest detour (``wire37911``'s
net) to 3.2 mm. We took 15%, which is the kit notes' setting for a design
without Metal5 stripes over the cells, and kept 0% in reserve.

Fix
---

- Metal3 derated 15% and Metal5 not at all in the global route.
- The global-route and ECO stages read the fitted layer values, so that
  the repair on the global route sees the detours at their extracted cost.
- Setup is repaired on the global route in two rounds, each followed by an
  incremental route, with 0.2 ns of margin for the estimate's error.
- A Metal4 obstruction over every SRAM keeps the detailed router off the
  banks' Metal4 supply pins (51 of the fourth pass's 67 violations, and
  823 of the antenna stage's 1,347). The global route counted that Metal4
  as blocked already, and the router's pin access with it showed no pin
  without access (scratch run).

The remaining detours (the longest 3.2 mm for a 1.1 mm net) need more
horizontal tracks in bands S and N west of the channel, or fewer wires
there, which is a floorplan or RTL change (review R7).

Fifth pass: global route
------------------------

The global-route stage at 8653074 ran on the fourth pass's tree database
(the tree stage's inputs did not change) in 701 s on 8 threads:

=============================== ============== ==============
figure                          fourth pass    fifth pass
=============================== ============== ==============
overflow                        23             0
total wire                      11.16 m        10.46 m
setup WNS before repair         -2.109 ns (*)  -0.123 ns
setup WNS after repair          +0.005 ns (*)  +0.202 ns
slow hold WNS after repair      +0.030 ns (*)  +0.146 ns
fast hold WNS after repair      -0.015 ns (*)  +0.051 ns
buffers from ``repair_design``  363            363
=============================== ============== ==============

(*) with the platform's layer values, which read the fourth pass's
extracted -2.477 ns as met.

The clock at the registers arrives between 1.464 and 3.325 ns (slow), the
port registers sit -0.300 to +0.418 ns about the mean, and the SRAM clocks
lead the bank-port registers by 1.07 to 1.15 ns at the slow corner.

Fifth pass: detailed route
--------------------------

The router (9 threads, started at 22:53) had pin access for every pin
(``stdCellPinNoAp`` and ``macroNoAp`` both 0) but did not converge::

    iteration    0       1       2       3      4      5      6
    fifth        59,978  21,806  22,111  8,381  7,025  6,287  5,736
    fourth       71,259  16,843  15,119  2,505  1,528  1,133  825
    iteration    7       8       9       10     11
    fifth        5,541   5,349   4,930   4,218  3,864
    fourth       608     373     287     153    81

Its iterations took 7 to 15 minutes, and the last one (iteration 12)
75; the stage ended after 13,457 s with 3,661 violations and saved its
database. The final revision's router, with the same settings on 6
threads, stood at 5,795 after iteration 11.

The router's report puts 3,482 of the 3,661 over rows B and C, 174 north
of band N and 5 in the bands:

======================== ======
type and layer           count
======================== ======
spacing, TopMetal1       1,572
short, Metal5            1,194
short, TopMetal1         478
short, Metal4            187
spacing, Metal5          186
others (TopVia1, Via4)   44
======================== ======

The worst 200 um squares are over the east pair of rows B and C (x = 2,800
to 3,200 um, 239 to 305 each) and over the west pair at x = 1,200 um. 383
involve the supply nets. So the bands, where Metal3 lost its derating, are
clean, and the router fails where the nets that no longer detour now cross
the banks on TopMetal1 and Metal5. TopMetal1's tracks are 2.28 um apart,
while its minimum width and spacing (1.64 um each) need 3.28 um, so the
global route's three tracks per gcell promise half as much again as the
router can draw, and Metal5 over the banks also carries the SRAM grid.

Not done in this pass: the antenna and ECO stages, GDS and sign-off. The
trade between detours (timing) and the router's room (convergence) is
open. The next step is a global route that derates TopMetal1 by about 30%
(2.28 against 3.28 um) and keeps Metal5's 5% over the banks, judged at
global route for detours and timing before the router is started.
