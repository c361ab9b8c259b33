Design review
=============

The plan was reviewed before any design work by reading only the
requirements and the plan, and by working concrete cases through it. Each
finding below has a failing case, the change it caused, and the test or run
that covers it. Findings R1 to R14 come from the first review of the plan. D1
to D5 come from a second reading of the plan and requirements, after the
interface specification was first written, and were settled there.

Every bench run named below passes on the RTL at the commit that the README
names. Severity is *serious* where the case loses or corrupts cells, hangs a channel
or misses a requirement, and *minor* where it costs margin or a check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 37 28 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With one in-order input per channel, in-place reuse and the frame-start
       rule, the order p0, first half of q0, p1, second half of q0 (256-QAM
       16K, p with P_I 1, q with P_I 2) deadlocks: p1 waits for frame 0,
       which waits for the rest of q0 behind p1.
     - The input order is part of the interface: cells grouped by the frame
       that first carries them, in slot order. A head cell that can never be
       written is an order error, flagged and recovered by dropping.
     - bench run ``order`` (both orders and the reversed slot order);
       Murphi model of the input order
   * - R2
     - serious
     - After ``rst_core_n`` alone in mid-frame the L1 source stays misaligned
       for good. A missing last-cell flag makes a cell overwrite an unread
       cell of its own TI-block.
     - FEC blocks are counted in cells and the count closes them. L1 bit 0
       ends the frame's share, and the L1 stream realigns on it after a
       reset or an error. Errors are counted.
     - bench runs ``resync`` and ``reset_core``
   * - R3
     - serious
     - A ring write that enables a PLP just before a frame ends makes the next
       frame wait for a whole TI-block. Changing ``L_DATA`` in mid-frame
       truncates the frame. A region moved by single writes passes through
       overlapping regions.
     - Shadow registers loaded by a commit at a frame start. A new PLP is
       first carried in the frame after the commit's frame. Geometry changes
       only while a PLP is off.
     - bench runs ``reconfig`` (commits in mid-traffic) and ``shapes``
       (disable, draining, re-enable with a new geometry)
   * - R4
     - serious
     - An interleaving frame with ``N_FEC`` = 0 closes an all-virtual
       TI-block, and the next TI-block's writes overwrite a stored block.
     - ``N_FEC`` = 0 opens no TI-block and does not advance the exponent.
     - bench run ``reconfig``
   * - R5
     - serious
     - With two P2 symbols all L1 cells went to the first.
     - Each P2 symbol begins with ``N_L1 / N_P2`` L1 cells.
     - bench run ``shapes`` (``N_P2`` of 2 and 16)
   * - R6
     - serious
     - 32K, GI 1/16, PP4 has a frame closing symbol of 24,992 cells with
       22,649 data cells, which the plan did not describe.
     - Frame parameters ``N_FC`` and ``C_FC``, with closing zeros past
       ``C_FC``.
     - bench run ``shapes``
   * - R7
     - serious
     - Four banks fill a 3.25 mm row, so the planned routing channel of about
       260 um between bank rows does not fit.
     - Banks abutted in rows; the crossbar crosses them on TopMetal1 between
       the grid's stripes; the bank port returns only the 28-bit cell.
     - global route at placement; open: 26,817 overflow over rows B and C
       at commit 7d5c510
   * - R8
     - serious
     - One band held two channel engines, two input stages and two bank ports,
       near 100% density in the final revision.
     - Engines spread so every band has about the same density.
     - floorplan check, density of each band at placement
   * - R9
     - minor
     - A trial outline from the synthesized area alone is narrower than a row
       of four banks.
     - Trial outline from the synthesized area plus scan and 20%.
     - floorplan stage, outline calculation in its report
   * - R10
     - minor
     - SRAM hold at the slow corner (1.05 ns on data and mask) with a 0.3 ns
       clock lead needs about 2,000 delay cells.
     - SRAM clock lead of about 0.9 ns at the slow corner.
     - clock-tree run (first pass in progress, not yet recorded)
   * - R11
     - minor
     - Cells of a PLP index above the table, or of a disabled PLP, had no
       region and could alias another entry.
     - Dropped and counted.
     - bench run ``drops``
   * - R12
     - minor
     - L1 bits 3 to 2 are never read, which the structure check fails.
     - Listed as reserved inputs with the reason.
     - structure check in sign-off (not yet run)
   * - R13
     - minor
     - ``rst_ring_n`` alone drops a held flit and a pending response, so a ring
       master waits forever.
     - The specification states the outcome, so the master times out.
     - bench run ``reset_ring``
   * - R14
     - minor
     - Sign-off's ``utilisation_pct`` counts macros and the bounding box and
       reads far above the 48% and 52% targets.
     - Utilization is measured by the project's own script over the L less
       the SRAMs.
     - floorplan check at placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 37 28 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - Dropping cells up to the next last-cell flag after an enable loses the
       first FEC block of every new PLP. The shifted TI-blocks then deadlock a
       legal stream of two new PLPs.
     - A new PLP takes cells from its first cell, at a TI-block boundary. After
       a mismatch the count closes the FEC block and filler cells make up a
       short one, so TI-blocks stay aligned.
     - bench runs ``reconfig`` and ``resync``
   * - D2
     - serious
     - The first frame that carries a new PLP depended on when its TI-block
       completed, so it could disagree with the L1 signalling for that frame.
     - A new PLP is first carried in the frame after the frame at whose start
       its commit was loaded. That frame waits for it.
     - bench run ``reconfig``
   * - D3
     - serious
     - With ``N_FEC`` of 1, 0, 1 in successive frames, the cells for the third
       frame either block the second frame's cells of another PLP or complete
       a TI-block a frame early.
     - ``N_FEC`` is latched at the start of each interleaving frame for the
       next one, zero included, and cells wait for their latch. The input order
       is defined by the frame that carries the cells.
     - bench run ``reconfig``
   * - D4
     - serious
     - Disabling a running PLP left its stored cells unread, so its region
       could never be reconfigured without a core reset.
     - A draining state: stored and open TI-blocks are completed and carried,
       then the PLP is off.
     - bench run ``shapes``
   * - D5
     - serious
     - Auxiliary-stream cells had no source at the pins.
     - They follow the frame's L1 cells on the L1 stream, marked by bit 1.
     - bench run ``shapes``
