Design review
=============

The plan was reviewed before any design work by reading only the
requirements and the plan, and by working concrete cases through it. Each
finding below has a failing case, the change it caused, and the test or run
that covers it. Findings R1 to R14 come from the first review of the plan. D1
to D5 come from a second reading of the plan and requirements, after the
interface specification was first written, and were settled there. F1 to F5
concern the type-2 PLPs of the final revision.

Every bench run named for R1 to R14 and D1 to D5 passes on the RTL at the
commit that the README names. Severity is *serious* where the case loses or corrupts cells, hangs a channel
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
     - Withdrawn in release 1.1 (see the crossing of the bank walls
       below). Release 1.0 showed no overflow only because its global route
       counted TopMetal1 at the technology's 2.28 um pitch, three tracks in
       a 7.2 um gcell, where the router can use 2.19. On the legal pitch
       the same design overflowed, and detailed routing never converged over
       the banks (125 base and 204 final routing markers at the release 1.0
       sign-off).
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

Final revision
--------------

F1 to F5 come from working concrete cases through the interface
specification's type-2 PLPs against the base plan and the base RTL, before
any final RTL was written. The runs named for them are planned final-revision
runs and have not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 10 37 28 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - With the base's input order (each TI-block whole, in ascending index),
       a type-2 PLP's writes wait on reads spread over every round. In the
       layout example of the interface specification (``N_SUB`` 3, T =
       6,750), entry 1 holds the input until data cell 5,849, and entry 2's
       2,700 cells then arrive at one per 11 cycles and end 1,800 cell times
       after the frame's last PLP cell. A frame with fewer cells after T
       starts the next frame late, and the workload sink misses slots.
     - The type-2 cells of a group are sent in the order in which their
       places are freed, which is round by round in the steady case. Any
       other order within a group is legal and never an order error, but
       slow.
     - runs ``order +t2=1`` and ``workload +t2=1``
   * - F2
     - serious
     - The plan's throughput bound (one read per 11 cycles, a grant within 8
       cycles) does not close when every read starts a sub-slice. The base
       reader takes w + 2 cycles from one request to the next within a PLP,
       but w + 5 when it moves to another PLP (end of walk, next entry,
       context load), with a grant wait w of up to 7 cycles among eight
       ports. With sub-slices of one cell every read moves, giving 12 cycles
       per cell against 11.
     - The throughput requirement covers sub-slices of one cell. The reader
       loads the next sub-slice's context while the current one is read, so
       a move to another PLP adds no cycle.
     - run ``workload +t2=1`` (sub-slices of one and two cells)
   * - F3
     - serious
     - The base's geometry check leaves the type out, which is harmless
       between common and type 1. Carried over, a commit at the start of the
       second frame of a ``P_I`` 2 interleaving frame that makes a type-1 PLP
       type 2 moves the TI-block's second share into the sub-slices. The
       TI-block is then split over both zones, against the L1 signalling
       written for it, and the next group's release order no longer matches
       the reads.
     - A change of type from or to type 2 on a PLP that is not off is
       refused. The switch goes through draining and a new enable.
     - run ``type_switch``
   * - F4
     - minor
     - 256-QAM, short FEC blocks, ``N_FEC`` 1, ``P_I`` 2 gives shares of
       1,013 and 1,012 cells. With ``N_SUB`` 2 the first frame of every
       interleaving frame breaks the rule that a share is a multiple of the
       number of sub-slices, and a layout defined only by D / N has no
       length for its sub-slices.
     - The accumulator rule gives every share a layout (sub-slices of
       ceil(D / N) cells), ``STATUS`` bit 6 flags the frame, and the
       specification names the case.
     - run ``subslice_limits``
   * - F5
     - minor
     - In the layout example with 5,500 data cells, the cells that do not
       fit are the end of entry 1's last sub-slice (cells 1,675 to 2,024) and
       all of entry 2's last sub-slice, while the base rule would drop the
       last 1,250 cells of entry 2. A model that keeps the base rule
       disagrees with the RTL on the same frame.
     - Cells past the last data cell are taken in layout order, so several
       type-2 PLPs can lose cells. Every cell is still read, so every place
       is freed.
     - run ``subslice_limits``

Crossing the bank walls
-----------------------

C1 to C5 come from a review of the release 1.0 records against the plan's
crossing plan, made before any release 1.1 work. They replace the R7 fix.

.. list-table::
   :header-rows: 1
   :widths: 5 10 37 28 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - Engines 0 and 1 alone fill band W and the notch strip to about 55%
       at placement, and routing adds 4 to 5 points to every band, so the
       base reaches 60% routed before repair and the final's growth adds
       about 3 more.
     - Tried and withdrawn: every cell was held to one side of rows B and
       C by its unit, with the engines of channels 2 and 3 in band S and
       the east pair of rows B and C 98 um higher. Held so, the engines
       spread along their bands and the global route on the legal pitch
       overflowed by 25,213. The block is placed freely with the rows
       level, and the bands place at 51 to 54% (runs: crossing trials).
     - floorplan check: each band's density at placement and routed, both
       revisions, none above 60%
   * - C2
     - serious
     - Channel 3's write request in band S, the arbiters in band N and
       channel 0's read generator in band W put over 1 mm more wire on
       the release's worst path (request, grant, another channel's
       generator). A mouth register inside this loop makes the grant take
       two cycles.
     - Each port's request register and its hold logic sit in the hub
       beside the arbiters. The generator sees its grant one cycle later
       through a register and holds one request in flight.
     - bench case ``one_bank`` (all four channels on one bank at the
       workload, 11.0 cycles per cell); hub assertions (grant in the cycle
       of the request register, within 8 cycles); setup at global route
   * - C3
     - serious
     - Counted the old way, the release's 1,213 crossing nets fit a budget
       of about 2,100, yet 540 of 791 router violations sat at the west
       mouth, where band S's Metal3 and Metal5 were shared with cells at 67
       to 75% density.
     - Budget per mouth against the band's horizontal tracks less the
       cells' use, per channel against its upright tracks, and TopMetal1
       per 100 um window over the banks, none within 400 um of a mouth. The
       global route counts TopMetal1 at its legal pitch. Held to the
       TopMetal1 budget it overflowed (77 on the free placement), so the
       budget is measured by the count and is not imposed on the route.
     - ``make crossings`` at placement and after global route, per mouth,
       channel and window (runs: crossings)
   * - C4
     - serious
     - A return register at the mouth for banks 0 to 7 only lets two
       returns to one channel meet in one cycle (bank 5, then bank 9 in the
       next cycle) and be merged into one corrupted cell.
     - Any added stage goes on every bank alike, from one reserve of two
       cycles (read latency at most 7). No stage is added while the count
       and the timing do not ask for one.
     - bench case ``walls``; hub assertion of at most one return per
       channel and cycle; return latency assertion in the frame builder
   * - C5
     - serious
     - The ring node in band S and the tables north of the wall put about
       140 register-bus nets across the wall, outside the plan's count.
     - Register block, ring node and their crossing sit beside the hub.
       Only the ring's flits on ``clk_ring`` cross the wall, and every
       crossing net is counted whatever its unit.
     - ``make crossings`` by unit pair; setup at global route
