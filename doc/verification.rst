Verification plan
=================

The block is verified at the top level by one self-checking testbench,
``tb/tifb_tb.sv``, written from the interface specification. A Python
reference model, ``model/tifb_model.py``, computes the output of every channel
from a case: the register writes, the input cells and the L1 stream. The
generator ``model/gen_cases.py`` writes the cases into ``tests/cases/``, where
they are committed with it. The bench compares every output cell, with its
flags, against the model's.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of ``$readmemh`` files, one word a
line, in hexadecimal.

================ ======= ==============================================================
file             width   contents
================ ======= ==============================================================
``meta.hex``     32      12 words: input cell count of channels 0 to 3, L1 cell count
                         of channels 0 to 3, expected output count of channels 0 to 3
``ring.hex``     72      ring script, one operation a line (below)
``in_chC.hex``   32      input cells of channel C, in order
``l1_chC.hex``   32      L1 stream of channel C, in order
``out_chC.hex``  32      expected output of channel C: bit 29 frame start, bit 28
                         symbol start, bits 27:0 cell
================ ======= ==============================================================

A ring operation is ``{op[3:0], channel[3:0], frame[15:0], addr[15:0],
data[31:0]}``:

==== ============== =====================================================================
op   name           action
==== ============== =====================================================================
0    end            end of the script
1    write          write ``data`` to register ``addr``; the response must have no error
2    read           read register ``addr``; the response must have no error and equal
                    ``data``
3    wait frame     wait until channel ``channel`` has output the first cell of frame
                    ``frame`` (frames counted from 0)
4    wait done      wait until every channel has output all its expected cells
5    wait cycles    wait ``data`` ``clk_core`` cycles
6    start traffic  start every cell source and L1 source of the case
==== ============== =====================================================================

The sources stay idle until the *start traffic* operation, which follows the
first commit of a case, because every PLP is off before it.

A commit written right after a *wait frame* for frame k is loaded at the start
of frame k + 1, which the model assumes. Every frame of a case is long enough
for this.

The reset runs use two cases. The run ``reset_core`` plays the case
``reset_a`` until the reset, checking each output cell against the start of
the expected output, and then the case ``reset_b`` from its beginning, checked
in full. The L1 streams of ``reset_b`` begin with a short partial share that
ends with bit 0 set, which the block drops after the reset.

Runs
----

The bench has 12 runs, all together about 13 seconds in Verilator. A mutant
sits in one instance, so every channel must see every scenario. The runs
marked with rotations play their case once per rotation r, with the case's
channel k on channel (k + r) mod 4 and a core reset with a reset-value check
between rotations.

============================================== ==========================================================
run                                            covers
============================================== ==========================================================
``test=workload``                              all four channels, sources and sinks at one cell per 11
                                               cycles, one sink phase and one geometry on every channel so
                                               all eight ports meet on each bank; fails on any missed sink
                                               slot; prints ``FIGURE cycles_per_cell``; power activity
``test=order +rotate=0123``                    review R1: the deadlocking order flagged as an order error
                                               without a hang, the legal order, the reversed slot order
``test=resync +rotate=0123``                   review R2: a missing and an early last-cell flag, L1 stream
                                               errors and realignment
``test=reconfig +rotate=0123``                 review R3, R4: a new PLP in mid-traffic, ``N_FEC`` changes
                                               including zero, ``P_I`` of 3 and 4, frame parameter changes
``test=shapes +rotate=0123``                   review R5, R6: ``N_P2`` of 2 and 16, a frame closing symbol,
                                               auxiliary cells; disable with draining and re-enable with a
                                               new geometry
``test=drops +rotate=0123``                    review R11: cells of absent and off PLPs, refused commits,
                                               frame overflow, ``CONTROL.clear``
``test=stalls +rotate=02``                     random source and sink stalls, ``P_I`` up to 4, skipped
                                               columns across frame boundaries, three modulations
``test=reset_core``                            ``rst_core_n`` alone in mid-frame and mid-FEC-block at its
                                               minimum length, a cell offered in the first cycle after it
``test=reset_ring``                            review R13: ``rst_ring_n`` at every ring cycle of a read,
                                               with core traffic checked in full
``test=reset_both +registers=1``               both resets together, alone and overlapping; a core reset at
                                               every ring cycle of a write; read-back of every RW register
                                               bit with two patterns
``test=stalls +seed=2 +rotate=13``             a second seed of the stalls case
``test=drops +seed=3 +pace=random +rotate=2``  the drops case at a random pace
============================================== ==========================================================

Every run also checks the ring responses (source, tag, kind, error bit, answer
within 40 ``clk_ring`` cycles), packets for other nodes passing whole, every
output cell with its flags, silence after the last expected cell, the handshake
rules, quiet outputs during and two cycles after ``rst_core_n``, and a
watchdog. The read latency is checked in the RTL by an assertion that every
read returns exactly four cycles after its grant, which gives five cycles from
the request register to the output register.

Not yet covered: a commit that clears ``run``, a frame whose only data symbol
is the closing symbol, and an enable with ``N_FEC`` of zero.
