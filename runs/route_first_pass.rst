Clock tree and global route: first pass
=======================================

We took the placed database of commit 7d5c510 (81,745 cells, placed setup
WNS -0.039 ns with ideal clocks, from before the routing channels through rows
B, C and D were opened) through the new clock tree stage and into global route. Both
stages load the slow and fast views of the cells and of the SRAM
(``fast_1p32V_m55C``), with the specification's uncertainty and 5% OCV, and
read the two flow constraint files again once the tree is built, so that the
port delays count from the mean register arrival. Parasitics are estimated
from placement at the tree and from the global route after it. Nothing here
is extracted.

Clock tree
----------

The 16 SRAM clock pins are taken off ``clk_core`` first, and the tree builder
then builds the register trees with clusters of 8 sinks (the Liberty fanout
limit), buffers every 100 um and ``sg13g2_buf_4/8/16``. Each SRAM clock pin is
afterwards hung on the ``clk_core`` tree buffer within 900 um whose arrival
comes closest to 0.9 ns ahead of that bank's port registers. Band S has no
early buffer within reach, because the tree reaches it from its root near
the middle of the die. Banks 0 to 3, 5 and 6 therefore get a branch of their
own from the port, delayed by five delay cells until its slow arrival was
2.933 ns against 2.940 ns wanted::

    bank  8 clock from clkbuf_4_3_0_clk_core_regs (0.009 ns from the wanted arrival)
    bank  0 clock from the south branch
    south branch arrival 2.933 ns, wanted 2.940 ns

The first attempts failed as follows:

- with the SRAMs on the tree, the builder stopped on its dummy load (CTS-0118);
- a second tree run for an SRAM net alone stopped in characterization (CTS-0065);
- ``repair_clock_nets -max_wire_length 300`` after the taps rebuffered 141
  trunk nets (348 buffers) unevenly, so the limit is now the builder's own
  (1,471 um), and only the new SRAM nets get repeaters.

=============================== ======= ======= ======= =====================
figure (ns)                     slow    fast    note
=============================== ======= ======= ======= =====================
``clk_core`` insertion, mean    3.685   1.950   9,461 sinks, 2,170 tree buffers
``clk_core`` insertion, range   2.853 to 4.316  1.534 to 2.478
``clk_ring`` insertion, mean    1.147   0.585   141 sinks
port registers against mean     -0.178 to +0.239  -0.138 to +0.221  408 ``clk_core`` registers
SRAM clock lead                 0.796 to 1.496  0.536 to 0.807  per bank in the clock report
=============================== ======= ======= ======= =====================

Repair runs hold at both corners, then setup by sizing, then hold once more
after legalization, with a hold margin of 0.05 ns. The database then holds
1,573 hold cells, all ``sg13g2_dlygate4sd3_1``, which the tool's lines count
as 455 and 4 hold buffers (RSZ-0032, area +0.4%). Setup repair with the default moves found 1,006
failing endpoints and had not finished its first report line after 15
minutes, so we stopped it and now repair setup by sizing alone.

=============================== ========= ========= ========= =========
stage                           slow WNS  slow TNS  slow hold fast hold
=============================== ========= ========= ========= =========
tree, before repair             -1.679    -226.287  -0.691    -0.642
after repair, sizing one path   -0.454    -18.047   -0.059    -0.161
after repair, as committed      -0.454    -3.499    +0.051    -0.012
=============================== ========= ========= ========= =========

The setup misses come from the tree's skew. The worst before repair was the
enable of a PLP table's shadow clock gate (``u_shadow_gate.u_gate/GATE``),
whose clock is early against the registers that drive it. The two fast hold
misses left (TNS -0.024 ns) are on bank 6's SRAM input registers
(``sram_data[5]``, RSZ-0064). The stage took 341 s.

Global route
------------

Global route ran on Metal2 to TopMetal1 (TopMetal2 carries nothing), with
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.
TopMetal1 was left at 0, since it is the only upright layer over the bank
rows, which raised its capacity from 266,189 to 400,787. With 20 congestion
iterations it took 26 minutes (GRT-0303) and overflowed, so the stage stopped
before antenna repair and kept its result as ``9_groute_congested.odb``::

    Metal3          429745        336110           78.21%            14 /  2 / 3685
    Metal4          620388        340588           54.90%             2 / 13 / 11615
    Metal5         1179951        584246           49.51%            13 /  2 / 20256
    TopMetal1         400787        155543           38.81%             2 /  6 / 8812
    Total          2884513       1591532           55.18%            32 / 26 / 44879

========================= ========= =========
overflow                  placement tree
========================= ========= =========
Metal2                    14        511
Metal3                    1,499     3,685
Metal4                    10,481    11,615
Metal5                    4,402     20,256
TopMetal1                 10,421    8,812
total                     26,817    44,879
========================= ========= =========

The placement figure comes from the placement report, with 5 iterations and
TopMetal1 at 0.15. The congestion report stops at 20,000 cells. Of those, the
upright overflow lies over rows B, C and D, and the horizontal overflow lies
in row A and band S. Metal5, the only horizontal layer over the macros, has
the most. Therefore R7 (no overflow at the row crossings) is not met. A
larger TopMetal1 capacity alone does not fix it. The crossing demand has to
fall, or more horizontal room must be found over row A, and that is a
floorplan change. The floorplan with channels through rows B, C and D,
which came later, has not yet been taken through these stages.

Not run or not checked
----------------------

- Antenna repair, timing at global route, detailed route, fill, the final
  database and the GDS were not run, because global route overflowed.
- The make rules in the routing makefile were only checked by a dry run. The
  stages ran by hand on a copy of the placed database.
- The tree's skew (2.853 to 4.316 ns at the slow corner) was not
  investigated beyond the clock-gate enable.
- Sign-off was not run on any of these databases.
