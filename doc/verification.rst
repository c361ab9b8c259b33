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

The bench has at most 12 runs, all together under 40 seconds. Each run is
named by its plusargs.

==================== ===================================================================
run                  covers
==================== ===================================================================
``test=workload``    all four channels, sources and sinks at one cell per 11 cycles;
                     prints ``FIGURE cycles_per_cell`` (worst channel); power activity
``test=order``       review R1: the deadlocking order is flagged as an order error and
                     does not hang; the legal order of the same PLPs; reversed slot order
``test=resync``      review R2: a missing and an early last-cell flag, L1 stream errors
``test=reconfig``    review R3, R4: enable of a new PLP, ``N_FEC`` changes including
                     zero, ``P_I`` of 3 and 4, frame parameter changes in mid-traffic
``test=shapes``      review R5, R6: ``N_P2`` of 2 and 16, a frame closing symbol,
                     auxiliary cells; disable with draining and re-enable with a new
                     geometry
``test=drops``       review R11: cells of absent and disabled PLPs, refused commits
``test=stalls``      random source and sink stalls, ``P_I`` up to 4, skipped columns,
                     mixed modulations
``test=reset_core``  ``rst_core_n`` alone in mid-traffic, an access in the first cycle
                     after it ends
``test=reset_ring``  review R13: ``rst_ring_n`` alone during a register access
``test=reset_both``  both resets at their minimum length, alone and together, from a
                     random state, and at each cycle of a register transfer
==================== ===================================================================
