Wall crossings of release 1.0
=============================

Release 1.1 cuts the nets that cross the SRAM bank rows at their cause, and
the plan (Floorplan, Crossing the bank walls) budgets the crossings per
channel mouth, per channel and per TopMetal1 window over the banks. This
record gives the count of release 1.0 (commit 9d25de3) against those
budgets, as the baseline for the placements of release 1.1. The databases
are the release's own, for both revisions:

========== ================================= ==================================
revision   placement                         global route, after its repairs
========== ================================= ==================================
base       ``flow/7_place.odb``              ``flow/9_groute.odb``
final      ``final/flow/7_place.odb``        ``final/flow/9_groute.odb``
========== ================================= ==================================

Method
------

``make crossings`` runs ``flow/scripts/crossings.tcl`` on the database
named by ``CROSSINGS_ODB`` (the build's ``9_groute.odb`` by default) and
writes its tables to ``CROSSINGS_OUT``. Every geometry is found by query:

- Banks that abut form a block, blocks level with each other form a wall,
  and the rows are lettered south to north. A gap between two blocks that
  holds no standard-cell row is a channel, and its mouths are its two ends.
  The band at a mouth reaches from the mouth to the nearest bank, the notch
  or the core edge above or below it.
- A net crosses a wall at placement when it has pins south and north of
  it. A cell level with a wall (beside row D, in row A's gap) is on
  neither side.
- The global route is kept in the database as net guides (``getGuides``),
  so no guide file is read. A net crosses a line in a gcell column when its
  upright guides there reach the gcells on both sides of the line. Walls
  are cut halfway up, mouths in the channel's second gcell row from its
  end.
- Units come from ``label_units``. Each crossing net is followed back
  through repeaters to its source and forward to its loads on the far
  side, and it is classed by the units at its ends (requests, returns,
  hub buses, register bus, resets, scan, clock and so on).
- A mouth's capacity is the Metal3 and Metal5 tracks across the band that
  clear every supply shape over the mouth's width. Metal5 loses about a
  third of its tracks to the grid's via pads under the TopMetal1 stripes.
  The cells' use is taken from the global route's own Metal3 and Metal5
  guides of the other nets across the band at the mouth's sides (the worse
  side counts). On a placed database it is estimated as the placed density
  within 200 um of the mouth times the tracks. The budget is 70% of what
  is left.
- A channel's capacity is its Metal2 and Metal4 tracks and its TopMetal1
  tracks at the legal pitch (3.28 um), budget 70%.
- TopMetal1 over the banks is counted in 100 um windows from the west end
  of each block, as the most guides over any gcell row of the block,
  against half of the legal tracks that keep clear of the supply stripes.
  Any TopMetal1 guide over a bank within 400 um of a channel is a
  violation.
- On a placed database every crossing net is taken through the passage
  nearest the mean x of its pins (a channel, row A's gap, or the open core
  beside row D), as the plan intends. TopMetal1 is not measured there.

The gate fails on any budget miss, on a signal net without guides in a
routed database, on a wall with a channel and no crossing, and on a mouth
or channel with none. A missing database or an unset variable fails before
any count.

Crossings per wall
------------------

Nets across rows B and C, counted from their pins and by where the
global route crosses the wall. A net that crosses in two places counts in
both. Engines are a channel's own nets between its units; returns take in
every bank-to-channel class.

================== ===== ======= ==== ==== ===== ======= ==== ====
class              base                    final
                   pins  channel west east pins  channel west east
================== ===== ======= ==== ==== ===== ======= ==== ====
requests           405   261     136  8    236   79      150  0
engines            261   28      9    224  189   20      22   147
returns            44    9       8    27   11    5       0    6
hub buses          315   287     18   10   414   258     149  7
register bus       118   107     9    1    116   86      0    30
between channels   57    46      8    2    74    48      2    24
clock, scan        18    12      3    2    23    14      4    4
total              1,218 750     191  274  1,063 510     327  218
================== ===== ======= ==== ==== ===== ======= ==== ====

West and east are the two pairs of banks (4, 5, 8, 9 and 6, 7, 10, 11).
Three nets in the base and eight in the final revision also cross beside
the wall's ends. Channel 2's engine alone puts 207 nets across the wall
in the base, 191 of them over the east pair, because the placer spread it
over bands S and N.

Row D is crossed by 457 nets in the base (204 of them channel 1's own
engine, 144 hub buses), 194 of them through its channel, 210 over its
banks and 54 beside it through the notch strip. The final revision has
525 (262 of channel 1's engine). Row E has no pins north of it, so nothing
crosses it. Row A is crossed almost only through its gap, by the ring's
port registers (65 nets of the register bus), scan (16) and the clocks, 97
nets in the base.

The class "between channels" holds nets whose two logic ends, after the
repeaters, are labelled with different channels, mostly the PLP tables of
two channels. The tables share the register block's write bus, and a gate
on that bus takes the unit of most of its loads, so these are probably
register-bus nets. They were not traced further.

Mouths
------

================== ===== ====== ====== ==== ====== ==== ===== ====== ====
mouth              band  Metal3 Metal5 base             final
                   um                  use  budget nets use   budget nets
================== ===== ====== ====== ==== ====== ==== ===== ====== ====
rows B and C south 230.6 549    374    806  81     652  978   0      430
rows B and C north 204.0 485    334    814  3      639  823   0      453
row D south        249.4 593    413    800  144    209  1,042 0      185
row D north        245.6 584    407    511  336    194  439   386    185
================== ===== ====== ====== ==== ====== ==== ===== ====== ====

The use columns are the global route's. At placement the density estimate
gives the cells 586 tracks at the south mouth of rows B and C (63.5%) and
the 1,218 crossing nets a budget of 235. In the final revision the other
nets' guides across the band already take more tracks than the mouths
of rows B and C and row D's south mouth have (978 of 923 at the south
mouth), so the budget is zero there.

Channels
--------

============= ====== ====== ========= ====== ============ ============
channel       Metal2 Metal4 TopMetal1 budget base (gr/pl) final (gr/pl)
============= ====== ====== ========= ====== ============ ============
rows B and C  993    993    145       1,491  750 / 1,218  510 / 1,059
row D         312    312    45        468    194 / 366    185 / 417
============= ====== ====== ========= ====== ============ ============

Both channels hold their wires within budget, so their upright tracks
are not the limit. The mouths are.

TopMetal1 over the banks
------------------------

A full window holds 25 to 27 legal tracks clear of the two stripes, so
its budget is 12 or 13. The window at the end of a block is shorter.

============ ======= ============ ============ ===================
wall         windows over (b / f) worst (b/f)  near a mouth (b/f)
============ ======= ============ ============ ===================
row A        32      0 / 0        10 / 7       0 / 0
rows B and C 32      23 / 25      35 / 35      245 / 236 nets
row D        16      12 / 11      24 / 28      114 / 129 nets
row E        16      0 / 0        1 / 2        0 / 0
============ ======= ============ ============ ===================

Gate
----

Both global routes fail, as they must. They were made on TopMetal1 tracks
2.28 um apart, and their crossings sit over the banks next to the
channel::

    GATE FAIL (global route database, 40 findings)
      mouth rows B and C south: 652 nets against a budget of 81
      mouth rows B and C north: 639 nets against a budget of 3
      mouth row D south: 209 nets against a budget of 144
      TopMetal1 over rows B and C, banks 4,5,8,9, x 305 to 405 um: 18 wires against a budget of 13
      ...
      TopMetal1 over rows B and C: 245 nets within 400 um of a mouth

The final revision gives 41 findings. The placed databases fail on all
four mouths with the planned crossings (for example 1,218 nets against
235 at the south mouth of rows B and C in the base). Make returns an
error in all four runs.

The script took 21 to 24 s on a placed database and 41 to 49 s on a global
route (openroad on 4 threads, most of the time in Tcl, one run at a time).

Not measured
------------

- No database has passed the gate yet, so the pass branch has not been
  seen.
- The walls were checked on one floorplan other than the release's: a
  scratch copy of the base placement with the east pair of rows B and C
  moved 60 um west and 37.8 um up. Walls, channel and mouths were found
  as expected, but cells overlapped the moved banks, so its counts mean
  nothing.
- A Metal5 jog on the line itself hides a crossing from the guide count,
  and a net is assumed to need one horizontal track at each mouth.
- Metal5 over the banks is not budgeted, and the cells' use at placement
  is an estimate from density, not from routing.
- Units of logic cells come from their loads, so a few buses are classed
  by their far end (see "between channels").
- This record holds the baseline. The placements and global routes of
  release 1.1 are counted in the run record of the crossing trials. No
  database has passed the gate there either.
