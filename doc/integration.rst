Integration notes
=================

``tifb`` is a flat hard block with 16 SRAM macros inside it. Its hand-off
views are a GDS, a LEF abstract, Liberty timing models for the slow, typical
and fast corners, a netlist, SPEF and the constraints of both modes. The two
revisions (base, and final with type-2 PLPs) share one outline, one pin list
and one set of pin positions. The views below are of the base revision's
routed database, which is not signed off, so they carry the misses listed
in the sign-off pending list.

Revisions
---------

The base revision carries common and type-1 PLPs, and the final revision
adds type-2 PLPs with sub-slicing. Both have the same ports, pin positions,
outline and supply pins, so one chip floorplan takes either. Software tells
them apart by bits 15:8 of the ``ID`` register (0 for the base, 1 for the
final revision), which reads ``0x7F1B0004`` or ``0x7F1B0104`` at
``PLP_DEPTH`` 4. The final revision's sources are the base's with the
patches in ``eco/final/`` applied, and its build goes to ``build/final/``.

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
- The pin file (``tifb_pins.csv``) lists every pin with its direction,
  layer, edge and centre. By edge:

  ============== ======= =====================================================
  edge           layer   pins
  ============== ======= =====================================================
  west           Metal3  cell and L1 inputs and their ready outputs: channels
                         0 and 1 level with band W, channel 2 with band N,
                         channel 3 with band S (272)
  notch west     Metal3  channel 0 and 1 outputs and their ready inputs (64)
  notch south    Metal2  channel 2 and 3 outputs and their ready inputs (64)
  south          Metal2  ring, clocks, resets, ``scan_en``, ``test_mode`` and
                         the scan chains, in the gap of the bottom macro row
                         (58)
  face           TM1     VDD and VSS stripes, 2.2 um wide, each every 100 um
  ============== ======= =====================================================

Supplies
--------

VDD and VSS reach the block only on its TopMetal1 stripes, and the chip's
TopMetal2 grid must land on them. With ideal supplies at every stripe, the
sign-off of the base's routed tenth pass (flow of ce6a064) found a static
drop of 0.25% on VDD and 0.19% on VSS (3.0 and 2.3 mV) for 78.6 mW at the
typical corner in the sustained workload; the final revision's sixth pass
0.21% and 0.14% for 81.5 mW. The drop that the chip's own grid adds
comes on top. Both figures are estimates: the SRAMs' power comes from
their typical-only power tables, and their supply pins are read from the
abstract.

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
``clk_core`` cycles after its release, every channel's ready and valid outputs
are low. Ring requests are answered with the error bit, and not executed, for
up to 160 ns (four ``clk_ring`` cycles) after the release. A ring master must
time out a request that a ``rst_ring_n`` cut short.

Channel streams
---------------

- The mapper sends each channel's cells grouped by the frame that first
  carries them, in frame order, and within a group in ascending PLP index. A
  newly enabled PLP starts at a TI-block boundary, and its cells are sent only
  after its commit has loaded (``CONTROL.commit`` reads 0). Earlier ones are
  dropped. An input that breaks the order is dropped and flagged as an order
  error.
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

Hand-off views
--------------

``make gds`` streams the layout, and ``make views`` writes the other views
of both revisions: the base's into ``build/flow/views/`` from
``build/flow/6_final.odb``, the final revision's into
``build/final/flow/views/`` from ``build/final/flow/6_final.odb``. Each view
is written in an OpenROAD session of its own, except the three SPEF files,
which come from one extraction, and is checked once before it is kept.

Use the slow model and SPEF for setup and the fast model and SPEF for
hold at the chip, with the chip's own OCV derates, and the typical files
only for power or a quick look. The SDC files give the block's own modes.

================== ====================================================== ===========================
file               contents                                               corner
================== ====================================================== ===========================
``6_final.gds``    layout, in ``build/flow/``                             none
``tifb.lef``       abstract: signal pins, supply pins, obstructions       none
``tifb_pins.csv``  pin name, direction, layer, edge and centre in um      none
``tifb.v``         routed netlist, fill cells left out                    none
``tifb_slow.spef`` parasitics of the routed wires, maximum capacitance    slow_1p08V_125C
``tifb_typ.spef``  parasitics of the routed wires, as extracted           typ_1p20V_25C
``tifb_fast.spef`` parasitics of the routed wires, minimum capacitance    fast_1p32V_m40C
``tifb_slow.lib``  timing model, functional mode                          slow_1p08V_125C
``tifb_typ.lib``   timing model, functional mode                          typ_1p20V_25C
``tifb_fast.lib``  timing model, functional mode                          fast_1p32V_m40C (SRAM m55C)
``tifb.sdc``       constraints of the functional mode (``func``)          written at slow
``tifb_scan.sdc``  constraints of scan shift (``shift``)                  written at slow
================== ====================================================== ===========================

Abstract
~~~~~~~~

- The pins are where the floorplan puts them: cell and L1 inputs on Metal3
  at the west edge, channels 0 and 1 outputs on Metal3 at the notch's west
  edge, channels 2 and 3 outputs on Metal2 at the notch's south edge, and
  the ring, clock, reset and test pins on Metal2 at the south edge.
- VDD and VSS are pins on the TopMetal1 stripes, for a chip grid on
  TopMetal2.
- Metal1 to TopMetal1 are obstructed over the L only, and the L is repeated
  on the OVERLAP layer. The notch and TopMetal2 are left to the chip.
- The abstract carries no antenna values. The chip must protect the nets
  that it joins to the block's inputs and outputs itself, for example with
  a diode beside each pin.

Timing models
~~~~~~~~~~~~~

Each model is written with only its corner's cell and SRAM Liberty loaded,
because with several corners in one session the fast model took the slow
corner's clock-to-output. The clocks are propagated through the built tree,
so every arc includes the tree's latency, and the wires are those of the
corner's own SPEF. The models cover the functional mode, with ``scan_en``
and ``test_mode`` held at 0, so those two pins carry no arcs.

The model tool leaves out port delays, output loads and the OCV derates,
which belong to the chip's constraints. It would count a driving cell on
the clock port into every arc, so the models are written with
``set_driving_cell`` ignored, and the input arcs start at the pin. Setup
values are negative where the clock tree's latency exceeds the path from
the pin to its register.

================= ===================================== ===================================
corner            ``clk_core`` to ``ch0_out_valid``     ``ch0_cell_data[0]`` setup
================= ===================================== ===================================
slow              3.61 ns                               -1.27 ns
typ               2.32 ns                               -0.86 ns
fast              1.61 ns                               -0.63 ns
================= ===================================== ===================================

These are the base's tenth pass; the final revision's sixth pass gives
3.12, 2.01 and 1.40 ns clock-to-output and -1.43, -0.97 and -0.71 ns
setup. Those views were written from the extraction at nominal
capacitance for every corner, so their slow figures are lighter and
their fast figures heavier than the views that the flow writes now. The
clock-to-output is taken at the smallest load of the table (1 fF).
``make views`` fails unless the clock-to-output falls from slow to
typical to fast, and unless the slow model's agrees within 0.1 ns with
OpenSTA's arrival at the port on the netlist view with the slow SPEF and
no derate.

Parasitics
~~~~~~~~~~

The flow platform's extraction rules for OpenRCX hold one model (density
model 0) and no corner variants. Sign-off times the slow corner with
maximum and the fast corner with minimum capacitance, as this extraction
with every capacitance multiplied by 1.12 and by 0.88, and the flow's own
timing after routing does the same. We hand off the same three files:

- ``tifb_typ.spef`` is the extraction as written.
- ``tifb_slow.spef`` and ``tifb_fast.spef`` are the same file with the
  unit of capacitance (``*C_UNIT``) multiplied by the corner's factor. This
  scales every capacitance, coupling included, and no resistance.

Each timing model is written from its corner's file, and the constraint
files from the slow one. ``make views`` checks that the slow and fast
files differ from the typical one in that line only, by the flow's
factors.

Read onto the netlist view, the typical SPEF leaves 136 drivers
unannotated, and the other two hold the same nets. Each of them drives no
load and has no wire: the SRAMs' data bits 28 to 31 and 60 to 63 (a cell
fills 28 bits of its half-word) and the reserved L1 bits 3:2 of each
channel. The check fails on any other unannotated driver.

Netlist
~~~~~~~

The netlist leaves out every cell without a signal pin, here the fill
cells. It keeps the tie cells, the antenna diodes and the 16 SRAMs, 88,842
instances in all in the base's tenth pass, and reads back in Yosys against the kit's
Liberty with every cell defined.

Constraints
~~~~~~~~~~~

The constraint files in the flow measure the mean clock arrival while they
are read, so they need the routed database and the sign-off command's
helper script. The integrator gets instead what they resolve to: one SDC
per mode, written from a session of the routed block at the slow corner
with the slow SPEF. Each port budget refers to the register nearest the
mean clock arrival (``-reference_pin``), and the clocks are propagated. Both files read onto the netlist view in OpenSTA without an
error or a warning.

What was run
~~~~~~~~~~~~

The figures above come from ``make views`` on the routed databases of the
base's tenth pass and the final revision's sixth pass (flow of ce6a064),
with four threads. The eight OpenROAD sessions took 2 to 38 s each, and
each revision's target about 4.5 minutes. Every check passed, and
the Liberty check was seen to fail on a truncated copy of the fast model (a
syntax error in OpenSTA).

The corner SPEF files, and the models and constraints written from them,
were built with ``make views-one`` from the base's final database of the
layout run of 75d8719 (runs: frame and writer defects). Every check
passed, the slow and fast files carry ``*C_UNIT 1.12 PF`` and
``0.88 PF``, and the slow model's clock-to-output (``clk_core`` to
``ch0_out_valid``) is 3.761 ns against OpenSTA's 3.694 ns on the slow
SPEF, with 2.375 ns typical and 1.617 ns fast. The final revision's views
of that layout stop at the SPEF check: the extraction reaches one net,
net31373, only in part (a likely open pin, open in sign-off too), so no
final-revision view of the present RTL exists. On the base's global-route
database, with the route's estimated parasitics in place of the
extraction, the models written at nominal capacitance for every corner
gave 2.97 ns (slow) and 1.34 ns (fast) where the corner files gave 3.04
and 1.31 ns. The SPEF check was seen to fail on a slow file left at
nominal capacitance and on one with a single capacitance changed.

Not run: no chip-level placement or timing with these views, no comparison
of the models with flat timing at a top, no DRC or LVS of the abstract
against the GDS, and no simulation of this netlist (the scan shift check
writes its own). The typical corner has no sign-off target, so its model
is checked only for reading and for lying between the other two.
