Integration notes
=================

``tifb`` is a flat hard block with 16 SRAM macros inside it. Its hand-off
views are a GDS, a LEF abstract, Liberty timing views for the slow, typical
and fast corners, a netlist, SPEF and the constraints of both modes. The two
revisions (base, and final with type-2 PLPs) share one outline, one pin list
and one set of pin positions. This revision has been taken through placement
only, so none of the views is built yet.

Placement at the chip level
---------------------------

- The block is L-shaped. Its bounding box is 3:2, and its northeast corner is
  cut away for the frequency interleaver, which takes the cell outputs on the
  two notch edges (channels 0 and 1 on the notch's west edge, channels 2 and 3
  on its south edge).
- The cell and L1 inputs from the BICM mapper enter on the west edge. They are
  registered at the pins, and the mapper is expected two blocks away (4.5 ns of
  the 9.943 ns cycle is allowed outside).
- The register ring, both clocks, both resets and the scan ports are on the
  south edge, in the gap of the bottom macro row.
- Signals use Metal2 to TopMetal1. TopMetal2 is left to the chip, and the
  block's supply pins (VDD, VSS) are on TopMetal1 for a chip grid on
  TopMetal2.

Clocks and resets
-----------------

============== =============================================================
signal         requirement
============== =============================================================
``clk_core``   100.571 MHz (11 times 64/7 MHz); 25 MHz in scan shift
``clk_ring``   25 MHz, asynchronous to ``clk_core``
``rst_core_n`` asynchronous, active low, at least 200 ns with both clocks
               running; released inside the block through a synchronizer
``rst_ring_n`` as above, for the ``clk_ring`` domain
============== =============================================================

Each domain may be reset alone. While ``rst_core_n`` is asserted, and for two
cycles after its release, every channel's ready and valid outputs are low, and
ring requests are answered with the error bit. A ring master must time out a
request that a ``rst_ring_n`` cut short.

Channel streams
---------------

- The mapper sends each channel's cells grouped by the frame that first
  carries them, in frame order, and within a group in ascending PLP index. A
  newly enabled PLP starts at a TI-block boundary. An input that breaks the
  order is dropped and flagged as an order error.
- The L1 stream carries each frame's L1 cells and then its auxiliary-stream
  cells. It is taken only as the frame is output, so the mapper must be able to
  hold it.
- The outputs can be stalled by ``chC_out_ready`` without loss. At one cell
  per 11 cycles the block never starves a running frame.

Test
----

``test_mode`` bypasses the reset synchronizers and opens every clock gate.
Scan shift uses ``scan_en``, eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``: chains 0 to 6 on ``clk_core``, chain 7 on ``clk_ring``.
Both clocks run at 25 MHz in shift. The SRAMs are disabled while ``scan_en``
is high, and their BIST ports are tied off.

Software
--------

The register map and the commit rules are in the interface specification.
Region bases must not overlap, which the block does not check. A region's
geometry can change only while its PLP is off, so a reconfiguration disables
the PLP, waits for ``PLP_STATE`` to read off, then writes the new geometry and
enables it.
