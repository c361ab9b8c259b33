Band N and the fourth routed pass
=================================

This pass starts from the synthesized netlist of the base revision at
commit 98f5491 and takes it through the flow to a routed, repaired and
streamed database. It follows the third pass in the frozen outline (run
record: frozen outline), whose router was stopped after 15 iterations with
1,076 violations.

Where the router's violations were
----------------------------------

We repeated the third pass's detailed route on its global-route database
with the router's report written after every iteration, on the same 12
threads (the counts repeated exactly: 76,528, 21,084, 19,242). Binned in
200 um squares, the violations after iteration 2 gathered in band N::

    x (um)          800    1,000  1,200  1,400  1,600
    y 1,200-1,400   768    1,048  991    911    286
    y 400-600       -      445    509    244    -

Band N (y = 1,236 to 1,448 um) between x = 800 and 1,600 um is where the
west half of band N and the nets from band W, through row D's channel, turn
east towards the channel through rows B and C. The global route's 35
overflow cells of the third pass sat there too. Band S west of the channel
came second. Band W, above row D, had no violations to speak of.

A global route with the derating that the kit notes give for faster
detailed routing (Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1 0.15) on the
same tree database overflowed by 9,800, with the worst squares in the same
region (horizontal 1,187 at x = 1,000 to 1,200 um, y = 1,200 to 1,400 um).
The tracks there are short, not merely badly shared.

Fix
---

Row D moves up, so that band N is taller west of the notch strip and band W
gives up the height. We compared two heights at global route, each from a
fresh placement:

=============================== =========== =========== ===========
figure                          third pass  8 rows up   12 rows up
=============================== =========== =========== ===========
band N west of the notch strip  211.6 um    241.8 um    257.0 um
band W                          290.9 um    260.7 um    245.6 um
band N at placement             51.1%       52.5%       52.3%
band W at placement             49.6%       49.6%       49.5%
tree: slow setup WNS            -0.005 ns   +0.004 ns   -0.005 ns
global route overflow           35          65          23
setup WNS after repair          -0.813 ns   -2.120 ns   +0.005 ns
hold WNS after repair, fast     -0.011 ns   +0.042 ns   -0.015 ns
=============================== =========== =========== ===========

With 8 rows the overflow moved to the channel's west mouth (x = 1,500 to
1,600 um, 45 of 65), and its last incremental route after repair left a
NAND2 driving 0.36 pF (3.3 ns slew) on the worst path. With 12 rows the
overflow fell to 23, spread over band S (x = 1,300 um) and the east end of
band N. We took 12 rows (45.36 um). Both variants also let setup repair on
the global route insert buffers, not only size cells and swap pins.

Detailed route
--------------

The router ran 12 iterations on 9 threads in 55 minutes (3,292 s) and
saved its database. Every pin had access (``stdCellPinNoAp`` and
``macroNoAp`` both 0)::

    iteration    0       1       2       3      4      5      6
    violations   71,259  16,843  15,119  2,505  1,528  1,133  825
    iteration    7       8       9       10     11
    violations   608     373     287     153    81     67

against 76,528, 21,084 and 19,242 for the first three iterations of the
third pass, which had 1,076 left after 15. Of the 67 left, 51 were Metal4
shorts between signal wires and the SRAMs' upright VSS! and VDD! pins over
banks 7 and 11 (x = 3,200 to 3,400 um), and the rest Metal5.

Antennas
--------

The routed database had 328 nets over the antenna ratio. The first round
of repair put in 466 diodes and 4 jumpers, and its reroute went from
7,420 to 761 violations in eight iterations. The second round (8 nets
over the ratio) ended with 4 nets over it and 1,347 violations. Each round
of diodes moved cells on routed nets, and the router's restarts did not
get back to where the first route had stopped. 823 of the 1,347 were again
Metal4 shorts to the SRAM supply pins, now over the whole east pair of
rows B and C (x = 2,700 to 3,400 um).

Post-route ECO
--------------

The ECO stage read the antenna stage's SPEF. Extracted, the routed
database had a slow setup WNS of -2.477 ns (TNS -1,457 ns, 1,292
endpoints) against +0.005 ns at global route, slow hold +0.038 ns and fast
hold -0.192 ns. ``repair_design`` fixed 52 slew, 18 fanout and 77
capacitance violations (30 buffers). Setup repair could only size cells
and swap pins: with parasitics read from SPEF there is no estimate for a
new buffer's nets (``EST-0027``, then ``RSZ-0075 makeBufferedNet failed``
on every try), and it stopped at -1.132 ns with 896 endpoints. Hold repair
put in 370 buffers and reached +0.100 ns (estimated). The incremental
route of 1,831 nets went from 11,819 violations to 196 in 20 iterations
(274 after 16, 230 after 17, then 649 and back down), the later ones at
about five minutes each. Its antenna check then found 7 nets over the
ratio, and the stage put in 8 diodes and started its second incremental
route, which went from 942 to 309 violations in 16 iterations and was
still running at the end of this session, so the stage has not yet written
its database.

A Metal4 obstruction over every SRAM, put in before global route, left
the global route exactly as it was (same resources, 23 overflow), so the
global router already treats Metal4 over the banks as blocked and the
shorts come from the detailed router leaving its guides. A detailed route
with that obstruction was started and stopped before its first iteration
ended, for lack of time, so its effect on the router is not known.

Not done in this pass: the finish stage and GDS after the ECO, sign-off,
the band check after routing and the clock report after routing.
