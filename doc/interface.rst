Interface specification
=======================

This document gives everything that can be seen at the ports and registers of
``tifb``, the four-channel DVB-T2 time interleaver and frame builder. It is
written so that the block can be verified from it. Channel ``C`` is 0 to 3, and
``PLP_DEPTH`` is the number of PLP table entries per channel (parameter, 4 to 8,
set to 4 in this revision).

Two revisions share these ports and this document. The base revision carries
common and type-1 PLPs. The final revision adds type-2 PLPs with sub-slicing
and changes nothing else at the ports. Text marked *final revision* applies
to the final revision only, and everything else applies to both. Software
tells the revisions apart by the revision field of ``ID``.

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
               or               (I = 2048 or -2048, Q = 0, see below)
               ``28'hE000000``
closing zero   ``28'h0000000``  cells of the frame closing symbol past ``C_FC``
filler         ``28'h0000000``  stored in place of the missing cells of a short FEC
                                block, and sent like any stored cell
L1 substitute  ``28'h2000000``  an L1 or auxiliary position whose stream cell was
                                rejected, or that follows an early end of the
                                share (see L1 stream)
============== ================ ====================================================

Dummy cells carry the BB scrambling sequence (PRBS 1 + X^14 + X^15, register
loaded with 100101010000000) as BPSK (EN 302 755, *Insertion of dummy
cells*). The sequence restarts at every frame
and takes one step for each dummy cell in output order. A 0 gives I = 2048
and a 1 gives I = -2048, so a frame's first dummy cells are six of
``28'h2000000`` and then six of ``28'hE000000``. L1 substitutes do not step
the sequence.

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
other kinds    none (one-flit packets)
============== ===================================================================

A packet whose destination is not ``RING_NODE_ID`` leaves on ``ring_out``
unchanged and whole. A request to this node is executed and answered by one
response to the request's source node, with this node as source, the same tag
and the error bit. A response addressed to this node is discarded, and so is
a packet of another kind addressed to this node. The node handles one packet
at a time, so ``ring_in_ready`` is low while a packet is forwarded or a
request is executed. Packets leave in the order they arrived, and a packet's
flits are never interleaved with another packet's.

The error bit is set, and a read returns zero, when:

- the address is outside the register map, or names a PLP entry at or above
  ``PLP_DEPTH`` (the write is ignored);
- the request writes a read-only register (the write is ignored);
- ``rst_core_n`` is asserted, or the ring node's own copy of it has not yet
  released (the request is not executed, see *Resets*).

The response, its last flit included, leaves within 40 ``clk_ring`` cycles
of the request's last flit when ``ring_out_ready`` is high. An access that has
reached the core domain is executed exactly once, even if ``rst_ring_n`` is
asserted while it is in flight.

Register map
------------

The register address is 16 bits. Bits 15:10 are zero, bits 9:8 select the
channel, and bits 7:0 select the register of that channel. Every register is
32 bits, and unlisted bits read as zero and ignore writes. All registers are
reset by ``rst_core_n``.

======== ================ ===== ===================================================
offset   name             kind  contents
======== ================ ===== ===================================================
0x00     ``CONTROL``      RW    bit 0 ``run``: shadow; bit 1 ``commit``: write 1 to
                                request a commit, reads 1 while the commit is
                                pending; bit 2 ``clear``: write 1 to clear the
                                sticky flags and all five counters (``FRAMES``
                                included), reads 0
0x01     ``P2_SHAPE``     RW    bits 2:0 log2 of ``N_P2`` (0 to 4), shadow
0x02     ``C_P2``         RW    bits 14:0 cells per P2 symbol, shadow
0x03     ``L_DATA``       RW    bits 11:0 data symbols per frame, including the
                                frame closing symbol, shadow
0x04     ``C_DATA``       RW    bits 14:0 cells per data symbol, shadow
0x05     ``N_FC``         RW    bits 14:0 cells of the frame closing symbol (0: no
                                closing symbol), shadow
0x06     ``C_FC``         RW    bits 14:0 data cells of the frame closing symbol,
                                shadow
0x07     ``N_L1``         RW    bits 14:0 L1 cells per frame, shadow
0x08     ``AUX_START``    RW    bits 21:0 data-cell index of the first auxiliary
                                cell, shadow
0x09     ``N_AUX``        RW    bits 14:0 auxiliary cells per frame, shadow
0x0A     ``SUB_SLICES``   RW    bits 12:0 ``N_SUB`` minus 1, sub-slices per frame
                                of every type-2 PLP (1 to 8,192), shadow; final
                                revision only, outside the map in the base
0x10     ``STATUS``       RO    bit 0 running (follows the active ``run`` bit,
                                and reads 1 while a stopped channel loads a
                                commit); bit 1 commit pending; bit 2 order
                                error; bit 3 configuration error; bit 4 frame
                                overflow; bit 5 L1 error (set with each count
                                of ``L1_ERRORS``); bit 6 sub-slice error (final
                                revision, 0 in the base); bits 2 to 6 are
                                sticky
0x11     ``DROPS``        RO    bits 15:0 input cells dropped
0x12     ``FEC_ERRORS``   RO    bits 15:0 last-cell flags that disagreed with the
                                cell count
0x13     ``FILLERS``      RO    bits 15:0 filler cells stored
0x14     ``L1_ERRORS``    RO    bits 15:0 L1 stream cells rejected or dropped
0x15     ``FRAMES``       RO    bits 15:0 frames started (wraps)
0x20+p   ``PLP_CFG[p]``   RW    PLP table entry p, shadow (below)
0x30+p   ``PLP_STATE[p]`` RO    bits 1:0 state: 0 off, 1 new, 2 active, 3 draining;
                                bit 2 a TI-block is stored, set from the write
                                of its last cell until the reader has seen the
                                grant of its last read, so while it waits and
                                while it is read (0 for one cycle as it is
                                taken for reading); bit 3 a TI-block is open
                                for writing
0xFF     ``ID``           RO    bits 31:16 ``16'h7F1B``, bits 15:8 revision (0
                                base, 1 final), bits 7:0 ``PLP_DEPTH``
======== ================ ===== ===================================================

The counters other than ``FRAMES`` saturate at ``16'hFFFF``. ``clear`` takes
effect in the cycle of the write. The sticky flags and counters are read
through the ring, so a ring read and an event in one cycle are resolved as the
event first.

============ ====================================================================
bits         ``PLP_CFG[p]``
============ ====================================================================
0            enable
2:1          type: 0 common, 1 type 1, 2 type 2 (final revision), 3 reserved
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
replaces has been granted, or, for a skipped cell, once the reader has passed
its rank. So no stored cell is overwritten before it is read. A write and a
read of one cell address can never be granted in the same cycle.

Store access
~~~~~~~~~~~~

Each channel has a write port and a read port on the store, eight ports in
all. Every band of banks keeps its own copy of the eight ports' request
registers beside its arbiters:

===== ========= =========================================================
band  banks     request register loaded when ``addr[3:0]`` is
===== ========= =========================================================
S     0 to 7    0 to 7
N     8 to 13   8 to 13
W     14 and 15 14 or 15
===== ========= =========================================================

The write and read generators issue a request (address, and the cell for a
write) straight into the request register of the band that holds the
addressed bank. The register holds the request until one of that band's
arbiters grants it. A port has one request in flight, so at most one band
holds its request at any time. The copies are kept per band so that the grant
loop and the address and write-data broadcast stay on one side of bank rows B
and C. With one central set of registers in band N, 888 of the hub's nets
crossed those rows in the placed design. Each bank has a round-robin arbiter
over the eight ports:

- A request that is alone at its bank is granted in the first cycle in which
  its request register is valid.
- Every request is granted within 8 cycles of its request register becoming
  valid.
- The grant is returned to the generator through a register, so the generator
  sees it one cycle after the grant.
- A port holds at most one request in flight. Its generator issues the next
  request only after it has seen the registered grant of the previous one.
- The read rank of a PLP advances when the reader sees the registered grant
  of the read at that rank.
- Every bank executes its requests in grant order, reads and writes with the
  same fixed delay.

A write that replaces the cell at read rank k is issued only after the reader
has seen the registered grant of the read at rank k, because only then has
the rank passed k. The write reaches its request register one cycle after its
issue, at least three cycles after the read was granted, so it is granted
after the read. The bank executes the read first, and the write never
overtakes the read of the cell that it replaces.

A port waits at most 8 cycles for its grant and one more cycle to see it, and
issues its next request in the cycle after that. So even with all eight ports
on one bank, a port's requests enter its request register at most 10 cycles
apart, within the 11 cycles per write and per read that the throughput needs.
The reader adds one cycle for each skipped rank and, in the final revision,
one for each change of PLP (see *Sub-slice arithmetic*). It runs ahead of the
output by the depth of the output FIFO, so these cycles slow the output only
if long waits coincide with them over many reads.

A read is returned to its channel 5 cycles after its grant, in grant order.
Because a channel has at most one read in flight, a channel receives at most
one return in a cycle. The read latency is counted from the request register,
where a read without contention is granted:

===== ===================================================================
cycle stage
===== ===================================================================
0     request register valid, arbitration and grant
1     bank input register
2     SRAM samples its inputs
3     SRAM access, capture register at the data pins
4     band return register (the addressed 28-bit cell)
5     channel return register
6     channel output register
===== ===================================================================

No register stands between the generator and its band's request register,
and the registered grant goes only back to the generator, so the grant is not
on the read path and the latency is 6 cycles. Each band merges the returns of
its own banks per channel and registers the result, and the channel's return
register takes the OR of the three band registers. Every bank passes through
exactly one band register, so the latency is the same for all 16 banks. The
band register keeps the merge inside the band. Without it, synthesis spread
the OR over all 16 banks, and the raw outputs of single banks crossed rows B
and C in the placed design.

Where timing asks for a further retiming stage on the request or the return,
it is added for every bank alike, so the latency remains one fixed number
within the specification's limit of 7 cycles. One cycle of that limit is
left. This revision has no retiming stage.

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
follows the reads of frame f. In the final revision the type-2 cells of a
group follow an order of their own, given under *Type-2 PLPs*.

The cells of a newly enabled PLP are sent only after its commit has loaded
(``CONTROL.commit`` reads 0). Earlier ones are dropped, because the PLP is off
until the load, and a running channel loads a commit only between frames
(see *Commits*).

Order errors
------------

When the channel has issued every cell of the frames that have started (or
no frame has started yet), the next frame cannot start because a PLP that it
carries has an incomplete TI-block, and the cell at the head of the input
cannot be written (its PLP has no open TI-block, or its place is not yet
free), the channel can never proceed. The condition is taken only on settled
state: no write of the channel is waiting for its grant, and every TI-block
close and every read grant has reached the frame sequencer and the writer.
This is an order error. Order errors are detected only while ``run`` is set,
and while it is clear a cell that cannot be written waits. The
channel sets ``STATUS`` bit 2 and drops the head cell (counted in ``DROPS``).
It goes on dropping head cells while the condition holds, and writes the
first head cell that can be written. The frame then starts as soon as the
missing TI-block is complete. Cells of a later TI-block that were dropped leave
that TI-block short, and the FEC-block count handles it as below.

The writer can reach the same state while it fills a short FEC block with
filler cells. When the state is settled, the channel has issued every cell of
the frames that have started, the next frame cannot start because a PLP that
it carries has an incomplete TI-block, and the place of the next filler cell
is not yet free, this is also an order error. The channel sets ``STATUS`` bit
2, counts one drop in ``DROPS`` and stops filling. The remaining filler cells
of that FEC block are not written and are not counted in ``FILLERS``. The FEC
block stays open at the count it has reached. The PLP's next input cell is
written in the place of the first filler cell that was not written, and the
count goes on from there, so a later ``N_cells``-th cell closes the FEC block
as under *Drops and FEC-block checks*.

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
   TI-block in TI-block output order (in the final revision, the common and
   type-1 PLPs only, followed by the sub-slices of the type-2 PLPs as given
   under *Type-2 PLPs*);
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
the frame's data cells, the cells that do not fit are read and discarded.
Auxiliary cells that do not fit are taken from the L1 stream and discarded,
whether or not the PLP cells fit. Each discarded cell is counted in ``DROPS``,
and ``STATUS`` bit 4 is set.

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

Type-2 PLPs
-----------

This section applies to the final revision only. The base revision refuses a
commit that enables a type-2 entry (see Commits), so it never carries one.

A type-2 PLP carries in each frame the same cells that a type-1 PLP of its
geometry would carry: its share D of its current TI-block, in TI-block output
order. Only their places in the frame differ. The share is cut into
``N_SUB`` sub-slices, and the sub-slices of all type-2 PLPs are interleaved
after the common and type-1 PLPs. This is the mapping of type-2 PLPs for one
RF channel in ETSI EN 302 755, *Frame structure channel coding and modulation
for a second generation digital terrestrial television broadcasting system
(DVB-T2)*, section 8.3.6.3.

Layout
~~~~~~

Let T1 be the number of cells of the carried common and type-1 PLPs, and let
the carried type-2 PLPs be k = 0 to K - 1 in ascending index, with shares
``D_k``. With N = ``N_SUB``, every ``D_k`` must be a multiple of N. PLP k then
has ``s_k = D_k / N`` cells in each sub-slice, and the sub-slice interval is
``I = s_0 + ... + s_(K-1)``. The data cells carry, in this order:

1. the common and type-1 PLPs in ascending index, T1 cells, as in the base;
2. N rounds of I cells each. Round i holds sub-slice i of every type-2 PLP in
   ascending index. Sub-slice i of PLP k holds cells ``i x s_k`` to
   ``(i + 1) x s_k - 1`` of the PLP's share and starts at data cell
   ``T1 + i x I + s_0 + ... + s_(k-1)``;
3. the auxiliary cells from data cell ``max(AUX_START, T)``, where
   ``T = T1 + N x I`` is the number of PLP cells, as before;
4. dummy cells.

So consecutive sub-slices of one PLP start exactly I cells apart, and the
type-2 cells fill data cells T1 to T - 1 without a gap. In the dynamic L1-post
signalling (EN 302 755, section 7.2.3.2), TYPE_2_START and SUB_SLICE_INTERVAL
are T1 and I in this data-cell numbering. The block neither computes nor
checks them, because the L1 cells come from the L1 stream. There is no
interval register, so the interval is always this smallest one, and a frame
structure with dummy cells between the rounds cannot be built. With ``N_SUB`` 1,
the type-2 PLPs follow the others whole, in ascending index, exactly as
type-1 PLPs would.

N and the types are those of the active copy at the frame start, after a
pending commit has been loaded (step 1 of the frame-start steps), and they
hold for the whole frame. A draining type-2 PLP keeps its type, so it is cut
into sub-slices until it is off.

As an example, take entry 0 of type 1 and entries 1 and 2 of type 2, all with
short FEC blocks, ``N_FEC`` 1 and ``P_I`` 1. Entries 0 and 1 are 256-QAM
(D = 2,025), entry 2 is 64-QAM (D = 2,700), and ``N_SUB`` is 3. Then
T1 = 2,025, s = 675 and 900, I = 1,575 and T = 6,750:

========= ================ ============ ================ ============
sub-slice entry 1 cells    starts at    entry 2 cells    starts at
========= ================ ============ ================ ============
0         0 to 674         2,025        0 to 899         2,700
1         675 to 1,349     3,600        900 to 1,799     4,275
2         1,350 to 2,024   5,175        1,800 to 2,699   5,850
========= ================ ============ ================ ============

Sub-slice arithmetic
~~~~~~~~~~~~~~~~~~~~

The layout is formed with adds and compares only. At the frame start the
running sum over the table gives each carried PLP's share and T, as in the
base. The reader then makes two passes over the table:

- The first pass reads every carried common and type-1 PLP in ascending
  index, its whole share, as in the base.
- The second pass runs in rounds. Each round visits, in ascending index, every
  carried type-2 PLP that has cells of its share left in this frame, and reads
  one sub-slice of it. An accumulator A is cleared at the start of the
  sub-slice. While A is below D and the PLP has cells left, the reader reads
  the next cell and adds N to A. The sub-slice ends when A reaches D or more.
  The pass ends when no type-2 PLP has cells left.

When D is a multiple of N, A reaches exactly D after D / N cells, so every
sub-slice has s cells and the rounds are those of the layout. A stays below
D + N, which fits in 15 bits. Nothing is kept per sub-slice beyond the PLP's
cells left and its reader context. The interval I is the number of cells in
the first round, and the block does not need it.

The reader decides when it issues a read whether that read ends its
sub-slice or its share. The bank grant, which depends on the requests of all
four channels, then only moves the reader on, and the next PLP is loaded in
the cycle after the reader sees that grant through its register. Every
change of PLP therefore costs the reader one cycle, which is small against
one read per 11 cycles. The accumulator
takes each read one cycle after its issue. The read latency of 6 cycles, the
order of the reads and the layout are unchanged.

Rule breaks
~~~~~~~~~~~

The standard asks for one number of sub-slices for every type-2 PLP of a
frame, and for a share that is a multiple of it. The first holds by
construction, since ``N_SUB`` is one field. The second depends on each frame's
share, which the latch of ``N_FEC`` and the spread over ``P_I`` frames set, so
it is checked per frame and not at the commit.

When a carried type-2 PLP's share D is not a multiple of N (N above D
included), the frame is still built by the accumulator rule above. Each
sub-slice of that PLP holds ``c = ceil(D / N)`` cells until its share runs
out, so its last non-empty sub-slice may be shorter and any later ones are
empty. The other PLPs keep their own sub-slice lengths, and every cell still
leaves exactly once. The channel sets ``STATUS`` bit 6 during that frame, at
the latest when the frame's last PLP cell is read. The L1 signalling cannot
describe such a frame, so software must avoid it.

Note that a TI-block whose W is not a multiple of ``P_I`` has shares that
differ by one between frames (for example 1,013 and 1,012 cells for 256-QAM,
short FEC blocks, ``N_FEC`` 1, ``P_I`` 2). With N above 1, at least one frame
of each such interleaving frame breaks the rule, so such a PLP needs
``N_SUB`` 1.

If the PLP cells do not fit into the frame's data cells, the cells placed
past the last data cell are read and discarded, counted in ``DROPS`` and
flagged in ``STATUS`` bit 4, as in the base. In the layout order these are
the ends of the last rounds, so several type-2 PLPs can lose cells of their
last sub-slices in one frame. Every cell of every share is still read, so
every place is freed. When T equals the number of data cells, the last
sub-slice ends on the frame's last data cell, no PLP cell is lost, and the
auxiliary cells, if any, are discarded as overflow.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================ =============================================
case                             outcome
================================ =============================================
two sub-slices, or a sub-slice   Cannot happen. The type-2 cells fill data
and an auxiliary cell, on one    cells T1 to T - 1 once each, and the
data cell                        auxiliary cells start at
                                 ``max(AUX_START, T)``. An ``AUX_START``
                                 inside the sub-slices moves the auxiliary
                                 cells to T, so they never split a sub-slice.
a commit requested while         Loaded only after the frame in progress has
sub-slices are being output      ended (see *Commits*). That frame keeps its N
                                 and types. A commit loaded at the start of
                                 frame f sets N for frame f.
``N_SUB`` changed while a        Accepted. The next frame cuts the PLP's share
type-2 PLP is inside an          by the new N, and sets ``STATUS`` bit 6 if N
interleaving frame               does not divide it.
a type change of a PLP that is   Refused (see Commits), so a TI-block never
not off                          moves between the zones of the frame.
``rst_core_n`` during a          As in the base. The frame is abandoned, every
sub-slice                        register is cleared (``N_SUB`` 1, every PLP
                                 off), stored cells are lost, and the channel
                                 outputs are quiet until two cycles after the
                                 release.
``rst_ring_n`` during a          No effect on the frame. A ``SUB_SLICES`` write
sub-slice                        that has reached the core is completed there,
                                 and a response held in the node is lost, as in
                                 the base.
a read of a type-2 PLP and the   As in the base. The write waits for the read's
write of its next TI-block on    grant, and the two are never granted in one
one cell address                 cycle.
a sub-slice error and a ring     As for the other sticky flags, the event
read of ``STATUS`` in one cycle  first.
================================ =============================================

Reads and in-place reuse
~~~~~~~~~~~~~~~~~~~~~~~~

Sub-slicing changes when a type-2 PLP's cells are read, not their order. The
PLP's reads in a frame are its share in TI-block output order, cut into
sub-slices in that order, so its read rank still rises one by one, and the
rule of *Storage and time interleaving* holds unchanged: write index i of
TI-block b + 1 waits until rank i of TI-block b has been granted or skipped.
Regions do not overlap, so the reads of other PLPs between two sub-slices
move no rank of this PLP. Only the times change. A rank is reached later when
its sub-slice lies in a later round, and ranks skipped after the last read
of a sub-slice are passed when the PLP's next sub-slice starts (in a later
round or the next frame), just as ranks skipped at the end of a frame's share
are in the base. A model therefore keeps its rank rule and takes each rank's
time from the data cell of its read in the layout above.

Input order of type-2 cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grouping of the base stands: cells are grouped by the frame that first
carries them, and the groups are sent in frame order. Within the group of
frame g, the TI-blocks of the common and type-1 PLPs come first, whole and in
ascending index. The type-2 cells of the group follow, merged in the order in
which their places are freed:

- The place of write index i of a TI-block is freed by the read at rank i of
  the PLP's previous TI-block or, when that rank is skipped, by the PLP's next
  read at a higher rank (the TI-block's last read if there is none). The frame
  and data cell of that read are the cell's release.
- Cells of a PLP's first TI-block have no release. They come first, in
  ascending index.
- The other cells follow in ascending release. One PLP's reads come in rank
  order, so every PLP's cells stay in their own order.

When every type-2 PLP of the group has ``P_I`` 1 and was carried in frame
g - 1 with the same share, and N did not change, this order is simply: for i
from 0 to N - 1, cells ``i x s`` to ``(i + 1) x s - 1`` of every type-2
TI-block of the group, in ascending index.

Every release lies in a frame before g, and those frames start without any
cell of the group, so no write waits on a frame that cannot start, and order
errors are detected exactly as in the base. Each piece of the group is freed
by reads just before its turn, at one read per output cell, so the input
keeps up with the output as it does for type-1 PLPs. Another order within a
group is never an order error, but it delays writes and can delay the next
frame.

As a worked example, the three entries of the layout example are carried in
every frame. The group of frame g is sent during frame g - 1 in this order,
where the last column gives the data cells of frame g - 1 whose reads free
the places:

====== ================ ================
entry  cells            freed by
====== ================ ================
0      0 to 2,024       0 to 2,024
1      0 to 674         2,025 to 2,699
2      0 to 899         2,700 to 3,599
1      675 to 1,349     3,600 to 4,274
2      900 to 1,799     4,275 to 5,174
1      1,350 to 2,024   5,175 to 5,849
2      1,800 to 2,699   5,850 to 6,749
====== ================ ================

Each cell waits at most for the read of its own place, so the last cell of
the group is written just after data cell 6,749 of frame g - 1 has been read.
In the order of the base (all of entry 1, then all of entry 2), entry 1 holds
the input until data cell 5,849, and entry 2's 2,700 cells then arrive at one
cell per 11 cycles. They end about 1,800 cell times after frame g - 1's last
PLP cell, and frame g starts that much later unless frame g - 1 has at least
as many cells after T.

L1 stream
---------

The L1 stream carries, for each frame, ``N_L1`` L1 cells (bit 1 clear) and then
``N_AUX`` auxiliary cells (bit 1 set). Bit 0 is set on the frame's last cell
in the stream. L1 cells are taken from the stream only as their positions are
output, and auxiliary cells as theirs are, so ``chC_l1_ready`` is low until the
frame starts. Up to three cells can wait in the input registers.

With ``N_L1`` above 0, ``AUX_START`` must be at least ``(N_P2 - 1) x (C_P2 -
N_L1 / N_P2)``, the first data cell after the last L1 cell, so that no
auxiliary position comes before an L1 position. Otherwise those positions
take stream cells of the wrong kind and reject them, because the stream
carries every L1 cell first.

- A cell whose bit 1 does not match its position is rejected: an L1
  substitute is sent in its place, and it is counted in ``L1_ERRORS``.
- A cell with bit 0 set before the last position of the frame's share ends the
  share: every remaining L1 and auxiliary position of the frame sends an L1
  substitute.
  The mismatch is counted once in ``L1_ERRORS``.
- A last cell without bit 0 is sent, counted in ``L1_ERRORS``, and the stream
  then drops cells up to and including the next cell with bit 0 set, counting
  each in ``L1_ERRORS``.

Each stream cell is counted at most once in ``L1_ERRORS``, whatever rules it
breaks.

After ``rst_core_n``, the L1 stream is in the dropping state, so it realigns on
the next cell with bit 0 set.

Commits
-------

Writing 1 to ``CONTROL.commit`` requests a commit. While the channel runs, a
commit is loaded at the next frame start. A pending commit whose shadow clears
``run`` is loaded instead as soon as the frame in progress, if any, has ended,
without waiting for the next frame's TI-blocks. A frame ends when its last cell has
been issued and its discarded cells (see *Frames*) have been read and taken
from the L1 stream. While the channel is idle (``run`` clear in the active
copy, or not yet started), a commit is loaded within 4 cycles. A commit is
loaded whole or not at all. It is refused, with ``STATUS`` bit 3 set and the
active copy unchanged, when any of these holds:

- ``log2 N_P2`` above 4, ``N_L1`` not a multiple of ``N_P2``, ``N_L1 / N_P2``
  above ``C_P2``, ``L_DATA`` or ``C_DATA`` zero, or ``C_FC`` above ``N_FC``;
- an enabled entry of type 3, or of type 2 in the base revision, or with
  ``N_FEC`` above ``N_FEC,max``, or with a region that ends above 8,192 (this
  includes every normal FEC length below 256-QAM);
- an enabled common PLP at a higher index than an enabled type-1 PLP (type-2
  entries take no part in this check);
- a change of base, modulation, FEC length, ``N_FEC,max`` or ``P_I`` on a PLP
  that is not off;
- in the final revision, a change of type from or to type 2 on a PLP that is
  not off;
- an enable of a draining PLP.

The type of an entry whose enable bit is clear is not checked, except by the
type-change rule of the final revision. A change between common and type 1 on a PLP that is not off is accepted in both revisions,
because both types take the same place in the frame. The geometry checks
compare the shadow entry with the active copy whether or not its enable bit
is set. So while a PLP drains, its shadow entry must keep the old geometry
(and, in the final revision, a type on the same side of type 2), or every
commit is refused until the PLP is off. ``SUB_SLICES`` never causes a
refusal, because every value of the field is a legal count.

To move a PLP between type 2 and another type, software commits it disabled, waits
until ``PLP_STATE`` reads off (its last TI-block has been carried), and then
commits the new type with the enable set. The PLP is new after that commit,
so its first TI-block of the new type starts from an empty region, and no
TI-block is ever carried partly in one zone of the frame and partly in the
other.

Regions are not checked for overlap. A commit that is loaded clears the
pending bit, and so does a refused one. A loaded commit that clears ``run``
stops the channel until a commit sets it again.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. The minimum length of either reset is 200 ns
(five ``clk_ring`` periods), with both clocks running.

``rst_core_n`` clears every ``clk_core`` register: the active and shadow tables
(every PLP off, ``run`` clear), counters, flags, the writers, readers and frame
builder. Stored cells are lost, and the SRAM contents are not cleared. While it
is asserted, and for two ``clk_core`` cycles after its release, every ready and
valid output of the channels is low. The ring node keeps its own copy of
``rst_core_n``, which releases on the third ``clk_ring`` edge after
``rst_core_n`` rises (the fourth if the rise comes just before an edge), at
most 160 ns after the rise. Until then the node answers each request that it
handles with the error bit and does not execute it. A request whose last flit
arrives 160 ns or more after the rise is executed.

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
                         all four channels running, for frames of 3 cells or more (in
                         the final revision, for every layout of type-2 PLPs,
                         sub-slices of one cell included)
read latency             6 cycles from the read's request register to the channel's
                         output register without contention (limit 7), see
                         *Store access*
input delay              4.5 ns (cell and L1 inputs)
output delay             3.5 ns
ring ports               16 ns in and out on 40 ns
======================== ============================================================
