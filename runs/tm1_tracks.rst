TopMetal1 tracks and the sixth routed pass
==========================================

Sixth pass of the base (774cc5d onward) and the final revision's third
pass, from the fifth pass's router report. Times are slow-corner slack in
ns with 5% OCV, on the global route's parasitics with the fitted layer
values.

Cause
-----

Of the fifth pass's 3,661 router violations, 2,050 are on TopMetal1 and
1,380 on Metal5, nearly all over rows B and C (runs: detours round the
bank rows). The router's report lists the TopMetal1 spacing markers as
0.64 um wide between wires 2.28 um apart, on neighbouring tracks: the
technology gives TopMetal1 a pitch of 2.28 um, but a width of 1.64 um
and a spacing of 1.64 um, so two wires need 3.28 um. The floorplan took
the technology's pitch. The router then drew wires on neighbouring tracks
and could not clear the markers. Global route, for its part, counted
1.44 times the tracks that the layer holds. The Metal5 markers are taken
up under Detailed route below.

First fix: legal tracks for both routers (774cc5d)
--------------------------------------------------

The floorplan now makes TopMetal1 tracks 3.28 um apart. Global routing
then sees two TopMetal1 tracks in a 7.2 um gcell instead of three. Over
the banks TopMetal1 is the only upright layer (Metal2 to Metal4 are the
SRAM's and the Metal4 obstruction's), and the router, whose edge cost
rises steeply as free tracks fall, left it empty there: in a column of
gcells at x = 1,000 um over rows B and C, 0 of 2 tracks used against 1 of
3 in the fifth pass. The nets between bands S and N went round through
the channel again, up to six times their half perimeter (net36647:
1,065 um half perimeter, 6,660 um of guides, 4,378 um of them Metal5;
606 nets with more than twice their half perimeter plus 500 um).

=============================== ======== ========
figure                           base     final
=============================== ======== ========
overflow                         153      93
setup before repair              -5.505   -6.639
setup after the design repair    -2.177   -1.798
setup after two repair rounds    stopped  -0.701
hold after repair, slow / fast   stopped  0.120 / 0.028
global-route stage time          stopped  3,448 s
=============================== ======== ========

The base's run was stopped in its first timing repair round, after
about 40 minutes.

Second fix: global route on the technology's pitch (this pass)
--------------------------------------------------------------

The global-route stage makes its route on tracks at the technology's
pitch (2.28 um, three to a gcell), which the global router uses as in
the fifth pass, and puts the floorplan's 3.28 um tracks back before the
database is written, so that the detailed router draws only on tracks
that keep the spacing rule. Where the global route put three wires in a
gcell over the banks (1,892 of the 81,314 gcells over the banks in the
fifth pass, and 45 with four), the router has to move one to a neighbouring gcell.

============================== ============== ============== ==============
figure                          fifth pass     base, sixth    final, third
============================== ============== ============== ==============
commit                          8653074        0a767d7        0a767d7
overflow (3D total)             0              0              0
2D cells over capacity          28             112            87
setup before repair             -0.123         -0.139         -0.142
setup after repair              +0.202         +0.214         +0.092
hold after repair, slow / fast  0.146 / 0.051  0.126 / 0.050  0.163 / 0.050
stage time                      701 s          642 s          450 s
============================== ============== ============== ==============

The congestion report lists the gcells whose summed capacity is exceeded
before layer assignment (218 of the 227 by one track, 7 by two, 2 by
three); the layer-by-layer total is zero in all three.

Detailed route
--------------

Both routers ran from these databases with the stage's limit
(``-droute_end_iter 12``, iterations 0 to 12), the base on 9 threads and
the final on 6. Violations after
each iteration, against the fifth and fourth passes (base, 9 threads)::

    iteration       0       1       2       3      4      5      6
    sixth, base     52,880  17,963  16,762  3,494  2,291  2,099  1,908
    third, final    52,445  15,878  15,786  2,497  1,764  1,687  1,573
    fifth, base     59,978  21,806  22,111  8,381  7,025  6,287  5,736
    fourth, base    71,259  16,843  15,119  2,505  1,528  1,133  825

    iteration       7       8       9       10     11     12
    sixth, base     1,800   1,725   1,308   1,014  890    791
    third, final    1,447   1,418   1,290   1,185  1,162  1,113
    fifth, base     5,541   5,349   4,930   4,218  3,864  3,661
    fourth, base    608     373     287     153    81     67

The base's iteration 12 ended at 791 after 53 minutes; the stage took
9,285 s and saved its database. Iterations 0 to 3 took 7.5 to 9 minutes
each, iterations 4 to 11 4 to 14 minutes while using two to three of the
nine threads, and iteration 12 used about one and a half: a few hard
regions hold each iteration's end. The routed database has 415 nets over
the antenna ratio (check_antennas, before any repair). After iteration 7
the base's violations were 1,556 Metal5 shorts and spacing, 153 TopMetal1, 166
Metal4 and 156 Metal2 (router log). TopMetal1 is no longer the problem;
Metal5 is.

In the fifth pass's report, 1,156 of the Metal5 markers are shorts
between signal wires over the banks, 975 of them exactly 0.20 by 0.20 um:
an upright Metal5 segment crossing another net's horizontal Metal5 wire.
884 lie more than 1 um from any TopVia1, so they are not the via pads'
doing. Over the banks the global route has TopMetal1 as its only upright
layer: Metal2 to Metal4 there are the SRAM's (its Metal4 is 2.29 um
obstruction strips every 5.62 um with a 2.81 um supply pin in each 3.33 um
gap, and global routing counts 15 of 15 Metal4 tracks used in every gcell
over rows B and C, in a scratch global route without the flow's Metal4
obstruction as with it). With the global route on three TopMetal1
tracks to a gcell and the router on the 2.19 that the layer holds, the router runs the remaining upright
stretches on Metal5 against the preferred direction.

The base's 791 violations left after iteration 12 (router report, binned
by an own script into 200 um squares): 568 on Metal5, 143 on TopMetal1,
71 on Metal4 (60 of them shorts to SRAM supply pins), 9 others; 94
involve a supply net. 507 of the 538 Metal5 shorts between signal nets
are again 0.20 by 0.20 um crossings of an upright jog. The Metal5
markers lie along the pin edges of the banks next to the channel's west
mouth: of the 568, 357 within y = 1,150 to 1,250 um (row C's north edge,
band N), 191 within y = 550 to 650 um (row B's south edge, band S), and
540 at x = 1,000 to 1,400 um; the worst 200 um square (x 1,200 to 1,400,
y 1,200 to 1,400) holds 226. The east pair's squares hold 41 or fewer.

The final revision's router ended at 1,113; the stage took 11,149 s,
its iteration 12 alone 1 h 24 min. Its violations sit elsewhere: 576 on
TopMetal1 and 411 on Metal5, most over the west pair of rows B and C at
x = 400 to 600 um (666 in three 200 um squares) and 181 at x = 2,600 um.
341 nets are over the antenna ratio.

Antenna stage (base)
--------------------

The antenna stage (51d1705) ran on the base's routed database with
every placed cell locked while the diodes went in:

=========================== ============ ============
figure                      round 1      round 2
=========================== ============ ============
nets over the ratio before  415          8
diodes, jumpers             564, 3       11, 0
cells moved                 125 diodes   6 diodes
router, iteration 0         9,907        1,724
router, iteration 8         526          974
nets over the ratio after   8            4
=========================== ============ ============

Round 1 went below the first route's 791 in its fifth iteration and
ended at 526; its iterations took 1 to 5 minutes each, against 4 to 53
minutes for the first route's iterations 4 to 12: a restart from the
routed database begins again with the router's small, fast clips. Round
2, after only 11 diodes, started at 1,724 and ended at 974, worse than
round 1; the stage keeps the last round's database (2,099 s, 974
violations, 4 antenna nets). Of the 974, 637 are Metal5 (602 shorts)
and 221 TopMetal1, again at x = 1,000 to 1,400 um by rows B and C. Two
changes follow: the stage should keep the better round, and round 2's
start from 1,724 after 11 diodes is not understood. The ECO stage was
started on this database after the record was written.

Count of the crossing (sixth pass's global-route database, own script):
1,217 signal nets have pins both south of row B (y < 560 um) and north of
row C (y > 1,240 um), 1,133 of them driven by repeaters and flat logic.
By the mean x of their pins: 477 west of x = 1,600 um, 310 between 1,600
and 2,000 um (the channel), 430 east of it. West of the channel, rows B
and C offer about 410 TopMetal1 tracks at 3.28 um (1,550 um of width, less
two tracks at each of the 31 supply stripes), fewer than the nets that
would cross there; the channel takes the rest by Metal2 and Metal4. The
shortfall is therefore in the floorplan's upright capacity over the bank
rows, not in a router setting: fewer nets across rows B and C (the bank
returns merged by bank group before the channel, an RTL change with a
read latency of 6) or more upright room beside the banks is the next
step.

What the crossing nets carry (same database, own script that follows
each net back through repeaters, delay cells and repair buffers to the
first other cell):

=================================== ======= ===================
source                              nets    west of x = 1,600
=================================== ======= ===================
bank ports' returns (16 ports)      256     74
channels' write data (4 x 28 bits)  286     133
channels' read and write addresses  90      90
register block's write data         40      10
PLP tables' read data and fields    97      12
other sources, 12 nets or fewer     448     158
total                               1,217   477
=================================== ======= ===================

Each channel's 28-bit write data crosses rows B and C 2.4 to 3 times
(66 to 85 nets): the buffer trees that carry the broadcast to the 16 bank
ports cross the bank rows more than once per bit (where they branch was
not traced). The hub's RTL (``tifb_mem_hub``) gives every bank port all
four channels' write data (112 bits) and all eight port addresses (72
bits); the addresses cross about once per bit (90 nets), the write data
286 times for 112 bits. The eight bank ports south of row B return 28
data bits and a 4-bit channel mark each to the hub's return select in
band N: 8 x 32 = 256 nets, as counted.

Two changes follow from the count, neither tried in this pass:

- physical, no RTL change: one buffer per write-data bit for the bank
  ports of band S, placed at the channel's south mouth by query before
  the design repair, so that each bit crosses once (about 170 nets fewer);
- RTL, with the congestion count as its reason: the returns of the banks
  south of row B merged by channel before the channel and registered at
  its mouth (4 x 28 data bits and 4 valid bits in place of 256; read
  latency 6 of the 7 allowed), with specification, model, assertion and
  bench updated (about 140 nets fewer).

Together they would bring the nets across rows B and C from 1,217 to
about 900.

ECO, final stage and sign-off of the sixth pass
-----------------------------------------------

The ECO stage and the final stage of ed0ab19 ran on the antenna stage's
database (974 router violations, 4 antenna nets). The ECO stage read the
antenna stage's SPEF, repaired on it and rerouted 802 nets round 990
changed cells::

    before the ECO (extracted)
    slow setup WNS -0.611 TNS -105.834 hold WNS 0.051 TNS 0.000
    fast setup WNS 2.901 TNS 0.000 hold WNS -0.019 TNS -0.022
    after the ECO (new nets estimated, before routing)
    slow setup WNS 0.007 TNS 0.000 hold WNS 0.185 TNS 0.000
    fast setup WNS 2.902 TNS 0.000 hold WNS 0.100 TNS 0.000

Its router went 3,560 -> 432 in 13 iterations. Nine nets were then over
the antenna ratio, and the stage's antenna round put 9 diodes in without
locking the placed cells; its restart went 1,148 -> 831. The stage took
5,970 s. The extracted setup before the ECO (-0.611 ns) compares with
-2.477 ns in the fourth pass, where global route still sent these nets
round the bank rows.

``signoff run --record`` on the GDS (about 65 minutes, the rule deck
ending 3,899 s after the start) gave SIGNOFF FAIL with 22 groups passing:

============================== ================= ===========================
check                          f960174           sixth pass (ed0ab19)
============================== ================= ===========================
setup, slow corner             -5.785 ns, 1,350  -0.677 ns, 722 endpoints
hold, worst of both modes      -0.263 ns         +0.039 ns
antennas                       443 nets          pass
clock slew                     3 pins (252 ps)   pass
port-register skew             pass              1.271 ns (limit 0.5)
slew / capacitance, slow       823 / 270 pins    89 / 47 pins
router markers in sign-off     7,443 (router)    405
rule deck                      100,578           37
LVS                            16 shorts         5 shorts
band densities, routed         notch strip 63.8% S 56.8, N 57.1, W 54.7, notch strip 57.0%
============================== ================= ===========================

The worst setup path runs from ``u_regs.cfg_addr[3]`` to channel 0's
PLP-table read data and spends 0.66 ns on ``wire37551``, the driver of
``net37543``, which the router moved about 170 um east over row C (see
Detailed route above)::

     1  380.1313    0.1794    0.1794    8.4897 v wire37551/X (sg13g2_buf_8)
     2  108.4664    0.1105    0.6649    9.1546 v wire37550/X (sg13g2_buf_8)

The port-skew miss is new. The shadow registers of channel 0's PLP table
clock at 1.559 ns against a mean of 2.83 ns, because the shadow-register
clock gates hang near the top of their band's tree (on a first-level net)
and the tree builder does not balance the gates' subtrees against the
band's. The clock slew that the per-band gate copies were made for
(309e521) passes. The rule deck's minimum-area markers are gone with the
final stage that writes the database before extracting. What is left of
the rule deck, routing and LVS comes from the router's unfinished
regions, and the electrical misses at the typical and fast corners are
SRAM data inputs whose own slew limit (0.476 ns typical) is tighter than
any the flow repairs to.
