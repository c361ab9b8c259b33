Interface specification
=======================

This document gives everything that can be seen at the ports and registers of
``tifb``, the four-channel DVB-T2 time interleaver and frame builder. It is
written so that the block can be verified from it. Channel ``C`` is 0 to 3, and
``PLP_DEPTH`` is the number of PLP table entries per channel (parameter, 4 to 8,
set to 4 in this revision).

Ports
-----

All channel ports are on ``clk_core``. The ring ports are on ``clk_ring``.
Every output is driven from a register.

=========================== ===== ====== ===============================================
port                        dir   width  function
=========================== ===== ====== ===============================================
``clk_core``                in    1      core clock, 100.571 MHz (9.943 ns)
``clk_ring``                in    1      register ring clock, 25 MHz, asynchronous
``rst_core_n``              in    1      reset of the ``clk_core`` domain, active low
``rst_ring_n``              in    1      reset of the ``clk_ring`` domain, active low
``chC_cell_valid``          in    1      cell input valid
``chC_cell_data``           in    32     cell input (format below)
``chC_cell_ready``          out   1      cell input ready
``chC_l1_valid``            in    1      L1 stream valid
``chC_l1_data``             in    32     L1 stream cell (format below)
``chC_l1_ready``            out   1      L1 stream ready
``chC_out_valid``           out   1      output cell valid
``chC_out_data``            out   28     output cell {I, Q}
``chC_out_frame_start``     out   1      first cell of a T2 frame
``chC_out_symbol_start``    out   1      first cell of a symbol (P2 or data symbol)
``chC_out_ready``           in    1      output ready
``ring_in_valid``           in    1      ring flit valid
``ring_in_data``            in    16     ring flit
``ring_in_ready``           out   1      ring flit ready
``ring_out_valid``          out   1      ring flit valid
``ring_out_data``           out   16     ring flit
``ring_out_ready``          in    1      ring flit ready
``scan_en``                 in    1      scan shift enable
``test_mode``               in    1      test mode: bypasses reset synchronizers, opens clock gates
``scan_in``                 in    8      scan chain inputs
``scan_out``                out   8      scan chain outputs (tied low in the RTL)
=========================== ===== ====== ===============================================

A transfer takes place on a rising clock edge at which both valid and ready are
high. A valid, once raised, is held with its data until the transfer. Ready
may rise and fall at any time and does not depend combinationally on valid.

Cell formats
------------

============ ===================================================================
bits         cell input (``chC_cell_data``)
============ ===================================================================
31:18        I, two's complement
17:4         Q, two's complement
3:1          PLP index
0            last cell of an FEC block
============ ===================================================================

============ ===================================================================
bits         L1 stream (``chC_l1_data``)
============ ===================================================================
31:4         {I, Q} as above
3:2          reserved, not read
1            auxiliary-stream cell (0 for an L1 cell)
0            last cell of the frame's share of the L1 stream
============ ===================================================================

The output cell is {I, Q}, with I in bits 27:14. Four kinds of cell are
generated inside the block:

============== ================ ====================================================
kind           value            where
============== ================ ====================================================
dummy          ``28'h2000000``  data cells that carry no PLP or auxiliary cell
                                (I = 2048, Q = 0)
closing zero   ``28'h0000000``  cells of the frame closing symbol past ``C_FC``
filler         ``28'h0000000``  stored in place of the missing cells of a short FEC
                                block, and sent like any stored cell
L1 substitute  ``28'h2000000``  an L1 or auxiliary position whose stream cell was
                                rejected (see L1 stream)
============== ================ ====================================================

Register ring
-------------

The ring carries 16-bit flits. ``tifb`` is one node, with the node number
``RING_NODE_ID`` (parameter, default 1). A packet is addressed by its header:

========= =====================================================================
bits      header flit
========= =====================================================================
15:12     destination node
11:8      source node
7:5       kind: 0 read request, 1 write request, 4 read response, 5 write response
4         error (responses only; 0 in requests)
3:0       tag, returned unchanged in the response
========= =====================================================================

============== ===================================================================
kind           flits after the header
============== ===================================================================
read request   register address
write request  register address, write data bits 31:16, write data bits 15:0
read response  read data bits 31:16, read data bits 15:0
write response none
other kinds    none (forwarded as one-flit packets)
============== ===================================================================

A packet whose destination is not ``RING_NODE_ID`` leaves on ``ring_out``
unchanged and whole. A request to this node is executed and answered by one
response to the request's source node, with this node as source, the same tag
and the error bit. A response addressed to this node is discarded. The node
handles one packet at a time, so ``ring_in_ready`` is low while a packet is
forwarded or a request is executed. Packets leave in the order they arrived,
and a packet's flits are never interleaved with another packet's.

The error bit is set, and a read returns zero, when:

- the address is outside the register map, or names a PLP entry at or above
  ``PLP_DEPTH`` (the write is ignored);
- the request writes a read-only register (the write is ignored);
- ``clk_core`` logic is in reset or is leaving reset (the request is not
  executed).

A request is answered within 40 ``clk_ring`` cycles of its last flit when
``ring_out_ready`` is high. An access that has reached the core domain is
executed exactly once, even if ``rst_ring_n`` is asserted while it is in
flight.

Register map
------------

The register address is 16 bits. Bits 15:10 are zero, bits 9:8 select the
channel, and bits 7:0 select the register of that channel. Every register is
32 bits, and unlisted bits read as zero and ignore writes. All registers are
reset by ``rst_core_n``.

======== =============== ===== ===================================================
offset   name            kind  contents
======== =============== ===== ===================================================
0x00     ``CONTROL``     RW    bit 0 ``run``: shadow; bit 1 ``commit``: write 1 to
                               request a commit, reads 1 while the commit is
                               pending; bit 2 ``clear``: write 1 to clear the
                               status flags and counters, reads 0
0x01     ``P2_SHAPE``    RW    bits 2:0 log2 of ``N_P2`` (0 to 4), shadow
0x02     ``C_P2``        RW    bits 14:0 cells per P2 symbol, shadow
0x03     ``L_DATA``      RW    bits 11:0 data symbols per frame, including the
                               frame closing symbol, shadow
0x04     ``C_DATA``      RW    bits 14:0 cells per data symbol, shadow
0x05     ``N_FC``        RW    bits 14:0 cells of the frame closing symbol (0: no
                               closing symbol), shadow
0x06     ``C_FC``        RW    bits 14:0 data cells of the frame closing symbol,
                               shadow
0x07     ``N_L1``        RW    bits 14:0 L1 cells per frame, shadow
0x08     ``AUX_START``   RW    bits 21:0 data-cell index of the first auxiliary
                               cell, shadow
0x09     ``N_AUX``       RW    bits 14:0 auxiliary cells per frame, shadow
0x10     ``STATUS``      RO    bit 0 running; bit 1 commit pending; bit 2 order
                               error; bit 3 configuration error; bit 4 frame
                               overflow; bit 5 L1 error; bits 2 to 5 are sticky
0x11     ``DROPS``       RO    bits 15:0 input cells dropped
0x12     ``FEC_ERRORS``  RO    bits 15:0 last-cell flags that disagreed with the
                               cell count
0x13     ``FILLERS``     RO    bits 15:0 filler cells stored
0x14     ``L1_ERRORS``   RO    bits 15:0 L1 stream cells rejected or dropped
0x15     ``FRAMES``      RO    bits 15:0 frames started (wraps)
0x20+p   ``PLP_CFG[p]``  RW    PLP table entry p, shadow (below)
0x30+p   ``PLP_STATE[p]`` RO   bits 1:0 state: 0 off, 1 new, 2 active, 3 draining;
                               bit 2 a complete TI-block is stored; bit 3 a
                               TI-block is open for writing
0xFF     ``ID``          RO    bits 31:16 ``16'h7F1B``, bits 7:0 ``PLP_DEPTH``
======== =============== ===== ===================================================

The counters saturate at ``16'hFFFF``. ``clear`` takes effect in the cycle of the
write. The sticky flags and counters are read through the ring, so a ring read
and an event in one cycle are resolved as the event first.

============ ====================================================================
bits         ``PLP_CFG[p]``
============ ====================================================================
0            enable
2:1          type: 0 common, 1 type 1, 2 type 2, 3 reserved
4:3          modulation: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
5            FEC length: 0 short (16,200 bits), 1 normal (64,800 bits)
7:6          ``N_FEC,max`` minus 1 (1 to 4 FEC blocks)
10:8         ``N_FEC``: FEC blocks of the next TI-block (0 to ``N_FEC,max``)
12:11        ``P_I`` minus 1 (1 to 4 T2 frames per interleaving frame)
28:16        base cell address of the region
============ ====================================================================

Shadow registers read back the last value written. A commit copies the shadow
registers into the active copy that the channel uses.

Storage and time interleaving
-----------------------------

Each channel owns 8,192 cells of storage. A PLP's cells per FEC block,
``N_cells``, come from its modulation and FEC length:

============ ======= ======= ======= =======
FEC length   QPSK    16-QAM  64-QAM  256-QAM
============ ======= ======= ======= =======
short        8,100   4,050   2,700   2,025
normal       32,400  16,200  10,800  8,100
============ ======= ======= ======= =======

An enabled PLP owns the region from its base address of ``N = N_cells x
N_FEC,max`` cells, which must end at or below 8,192. Its TI-block has ``R =
N_cells / 5`` rows and ``C = 5 x N_FEC,max`` columns. A TI-block of ``N_FEC``
FEC blocks holds ``W = N_cells x N_FEC`` cells, written column-wise into the
first ``5 x N_FEC`` columns. It is read row-wise, and the remaining columns are
skipped. So the output order of a TI-block is, for row r from 0 to R - 1 and
column k from 0 to 5 x N_FEC - 1, input cell ``k x R + r`` of the TI-block
(counting from 0 in arrival order). This equals the standard's order for
``N_c = 5 x N_FEC`` columns, and does not depend on ``N_FEC,max``.

The store is reused in place. With the TI-block count b of the PLP (0 for the
first TI-block after it is enabled, and counting only TI-blocks that were
opened), cell i of TI-block b is kept at region address ``(i x R^b) mod (N -
1)``, and cell ``N - 1`` at address ``N - 1``. The cell's absolute address a is
the base plus the region address, and lies in bank ``a[3:0]``, half ``a[4]``
(bits 31:0 or 63:32) of word ``{C, a[12:5]}``. A region address is not seen at
the ports, but it decides which requests can meet on one bank.

A cell of TI-block b + 1 is written only after the read of the cell that it
replaces has been granted, or when the replaced cell is a skipped one. So no
stored cell is overwritten before it is read. A write and a read of one cell
address can never be granted in the same cycle.

Input order
-----------

Every PLP in the table is in one of four states:

========= ==========================================================================
state     meaning
========= ==========================================================================
off       disabled, nothing stored; its geometry may change
new       enabled by the last commit; takes cells for its first TI-block; not yet
          carried
active    enabled and carried
draining  disabled by a commit; still carries the TI-blocks that it has stored or
          open, then becomes off
========= ==========================================================================

A PLP's interleaving frames are ``P_I`` consecutive T2 frames, the first of
which is the first frame that carries it. At the start of the first frame of
each interleaving frame, and at the commit that enables the PLP, the channel
*latches* the PLP's ``N_FEC`` from the active table. The value latched at the
start of interleaving frame j (or at the enable, for j = 0) sets the TI-block
that interleaving frame j + 1 carries (j = 0 for the enable). A latched zero
opens no TI-block, so that interleaving frame does not carry the PLP, and the
TI-block count b is not advanced. A draining PLP latches zero.

Cells of a PLP are taken only for its open TI-block. A cell whose PLP has no
open TI-block is held at the input (``chC_cell_ready`` stays low) until the
next latch opens one, except as stated under *Order errors* and *Drops*.

The mapper must therefore send its cells grouped by the frame that first
carries them, in frame order, and within a group in the slot order of the
frames (ascending PLP index). This is the order of a mapper that runs frame by
frame. Interleaving frame j + 1's cells of a PLP can be written only in the
places that the reads of interleaving frame j free, so the group of frame f + 1
follows the reads of frame f.

Order errors
------------

When the channel has issued every cell of the frames that have started (or
no frame has started yet), the next frame cannot start because a PLP that it
carries has an incomplete TI-block, and the cell at the head of the input
cannot be written (its PLP has no open TI-block, or its place is not yet
free), the channel can never proceed. The condition is taken only on settled
state: no write of the channel is waiting for its grant, and every TI-block
close and every read grant has reached the frame sequencer and the writer. This is an order error. The
channel sets ``STATUS`` bit 2 and drops the head cell (counted in ``DROPS``).
It goes on dropping head cells while the condition holds, and writes the
first head cell that can be written. The frame then starts as soon as the
missing TI-block is complete. Cells of a later TI-block that were dropped leave
that TI-block short, and the FEC-block count handles it as below.

Drops and FEC-block checks
--------------------------

An input cell is dropped, and counted in ``DROPS``, when its PLP index is at or
above ``PLP_DEPTH``, or its PLP is off, or its PLP is draining with no open
TI-block. A dropped cell is taken from the input at once.

FEC blocks are counted in cells. The count, not the last-cell flag, closes an
FEC block:

- A cell with the flag set before the ``N_cells``-th cell of its FEC block is
  written, and the rest of the FEC block is filled with filler cells. The
  mismatch is counted in ``FEC_ERRORS`` and each filler cell in ``FILLERS``.
  The input is held while the filler cells are written.
- The ``N_cells``-th cell without the flag is written and closes the FEC block.
  The mismatch is counted in ``FEC_ERRORS``.

A TI-block closes after ``N_FEC`` FEC blocks. It is complete when the write
of its last cell has been granted.

Frames
------

A frame is ``N_P2`` P2 symbols of ``C_P2`` cells, then ``L_DATA`` data symbols
of ``C_DATA`` cells. When ``N_FC`` is not zero, the last data symbol is a frame
closing symbol of ``N_FC`` cells, whose first ``C_FC`` cells are data cells and
whose remaining cells are closing zeros. ``chC_out_frame_start`` marks the
first cell of the frame, and ``chC_out_symbol_start`` the first cell of every
symbol, including the first of the frame.

Each P2 symbol begins with ``N_L1 / N_P2`` L1 cells from the L1 stream. Every
other cell of the frame, apart from closing zeros, is a data cell, numbered
from 0 in output order. The data cells carry, in this order:

1. the carried PLPs in ascending PLP index, each with its share of its current
   TI-block in TI-block output order;
2. ``N_AUX`` auxiliary cells from the L1 stream, starting at data cell
   ``max(AUX_START, T)``, where T is the number of PLP cells in the frame;
3. dummy cells in every remaining data cell.

A TI-block of W cells is spread over the ``P_I`` frames of its interleaving
frame. Frame k of the interleaving frame (k from 0) carries the next ``q + 1``
cells of the TI-block if k is below ``W mod P_I``, else the next ``q`` cells,
with ``q = W div P_I``.

A frame carries a PLP when the PLP is active or draining and the PLP's current
interleaving frame has a TI-block. A frame starts only when ``run`` is set and
every TI-block that it carries is complete. If the PLP cells do not fit into
the frame's data cells, the cells that do not fit are read and discarded, and
the auxiliary cells that do not fit are taken from the L1 stream and
discarded. Each discarded cell is counted in ``DROPS``, and ``STATUS`` bit 4 is
set.

At the start of each frame, in this order:

1. a pending commit is loaded (see Commits);
2. each PLP that begins an interleaving frame takes its complete TI-block for
   reading and latches ``N_FEC`` for its next TI-block;
3. a new PLP whose first frame this is becomes active;
4. a draining PLP with nothing stored or open becomes off.

A PLP enabled by a commit that is loaded at the start of frame f is first
carried in frame f + 1. Frame f + 1 waits for its first TI-block like any
other, and frame f never carries it. The commit that starts the channel (while
it is idle) enables its PLPs for the channel's first frame.

L1 stream
---------

The L1 stream carries, for each frame, ``N_L1`` L1 cells (bit 1 clear) and then
``N_AUX`` auxiliary cells (bit 1 set). Bit 0 is set on the frame's last cell
in the stream. L1 cells are taken from the stream only as their positions are
output, and auxiliary cells as theirs are, so ``chC_l1_ready`` is low until the
frame starts. Up to three cells can wait in the input registers.

- A cell whose bit 1 does not match its position is rejected: a dummy is sent
  in its place, and it is counted in ``L1_ERRORS``.
- A cell with bit 0 set before the last position of the frame's share ends the
  share: every remaining L1 and auxiliary position of the frame sends a dummy.
  The mismatch is counted once in ``L1_ERRORS``.
- A last cell without bit 0 is sent, counted in ``L1_ERRORS``, and the stream
  then drops cells up to and including the next cell with bit 0 set, counting
  each in ``L1_ERRORS``.

After ``rst_core_n``, the L1 stream is in the dropping state, so it realigns on
the next cell with bit 0 set.

Commits
-------

Writing 1 to ``CONTROL.commit`` requests a commit. While the channel runs, a
commit is loaded at the next frame start. While it is idle (``run`` clear in the
active copy, or not yet started), it is loaded within 4 cycles. A commit is
loaded whole or not at all. It is refused, with ``STATUS`` bit 3 set and the
active copy unchanged, when any of these holds:

- ``log2 N_P2`` above 4, ``N_L1`` not a multiple of ``N_P2``, ``N_L1 / N_P2``
  above ``C_P2``, ``L_DATA`` or ``C_DATA`` zero, or ``C_FC`` above ``N_FC``;
- an enabled entry of type 2 or 3, or with ``N_FEC`` above ``N_FEC,max``, or
  with a region that ends above 8,192 (this includes every normal FEC length
  below 256-QAM);
- an enabled common PLP at a higher index than an enabled type-1 PLP;
- a change of base, modulation, FEC length, ``N_FEC,max`` or ``P_I`` on a PLP
  that is not off;
- an enable of a draining PLP.

Regions are not checked for overlap. A commit that is loaded clears the
pending bit, and so does a refused one. A commit that clears ``run`` stops the
channel at the next frame start, which then does not take place.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. The minimum length of either reset is 200 ns
(five ``clk_ring`` periods), with both clocks running.

``rst_core_n`` clears every ``clk_core`` register: the active and shadow tables
(every PLP off, ``run`` clear), counters, flags, the writers, readers and frame
builder. Stored cells are lost, and the SRAM contents are not cleared. While it
is asserted, and for two ``clk_core`` cycles after its release, every ready and
valid output of the channels is low. A ring request that arrives then is
answered with the error bit.

``rst_ring_n`` clears the ring node and its half of the register crossing. A
packet that the node holds, including a pending response, is lost, so a ring
master must time out and retry. A register access already passed to the core is
completed there. ``clk_core`` traffic is not affected.

Resets of both domains may overlap in any way.

Timing at the ports
-------------------

======================== ============================================================
item                     value
======================== ============================================================
cell and L1 input        at most one cell per cycle; registered at the pin
output                   at most one cell per cycle; every output from a register
throughput               each channel takes and delivers one cell per 11 cycles with
                         all four channels running
read latency             5 cycles from the frame builder's request register to its
                         output register without contention (limit 7)
input delay              4.5 ns (cell and L1 inputs)
output delay             3.5 ns
ring ports               16 ns in and out on 40 ns
======================== ============================================================
