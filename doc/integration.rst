============================
Tenon-CWF integration notes
============================

Tenon-CWF is one flat ASAP7 hard macro, ``tenon_cwf``, placed between the stereo rectifier, the mono luma
source and the luma-chroma fusion stage, with the tone mapper's bus passing through it from west to east.
These notes list what the chip needs from us and what we need from the chip. Ports, registers and their
timing are in *Tenon-CWF interface*, and the floorplan in *Tenon-CWF specification*, section Floorplan.

Views
=====

``make handoff`` builds every view from a clean checkout into ``build/handoff``. None of them is kept in the
repository.

=======================  =====================================================================
view                     contents
=======================  =====================================================================
GDS                      the routed block, macros merged
LEF                      abstract with signal pins on M4 and M5, power pins on M8 and M9,
                         obstructions on M1 to M7
Liberty                  timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
                         FF (0.77 V, 0 C), each written in a session with that corner alone
netlist                  the final Verilog netlist, scan stitched
SDC                      one file per mode: func, shift, capture
SPEF                     extracted parasitics, one file, since the kit's extraction rules
                         have one corner
pin-order file           layer and height of every pass-through bit, pt_in and pt_out
                         side by side
=======================  =====================================================================

The Liberty views are written from an SDC without a driving cell on the clock port, so the arcs do not
include it. The SRAM macros have only a typical timing view, so timing through them rests on that view and
carries a 10% derate.

Pins
====

The inputs pix\_, luma\_ and reg\_, together with clk, rst_n, test_mode, scan_en and scan_in, are on the north
edge. out\_ and scan_out are on the south edge, pt_in\_ on the west edge and pt_out\_ on the east edge. North
and south pins are on M5, west and east pins on M4. Bit i of pt_in and bit i of pt_out are at the same
height, from south to north in bit order, so the tone mapper's bus runs straight through. The chip routes the
bus to the heights in the pin-order file and the other pins to their LEF positions.

The port budgets give the neighbors at most 450 ps of the period on the stream inputs and 400 ps on the
stream outputs, 550 ps and 500 ps on the pass-through bus, and 5 ns of the register clock's 10 ns. Every port
is timed with a BUFx4 driver and a 5 fF load.

Clocks and resets
=================

=============  =============================  ============================================================
port           func                           shift and capture
=============  =============================  ============================================================
clk            1.0 GHz                        100 MHz
reg_clk        100 MHz, asynchronous to clk   not used, the block clocks its register port from clk
rst_n          active low, any time           driven by the tester, acts at the next clk edge
reg_rst_n      active low, any time           driven by the tester, acts at the next clk edge
=============  =============================  ============================================================

Both resets may be asserted asynchronously and are synchronized inside the block, on assertion and release.
Their clocks must run while they are low, for at least the minimum lengths in *Tenon-CWF interface*, section
Resets, and at power-up too. The port outputs reach their reset values two or three clock edges after the
reset input falls, not at once. The two resets are independent and may come in any order.

The block's clock tree has an insertion delay of about 300 ps (planned). The Liberty views include it in
their arcs, so the chip balances its own tree against those.

Test
====

The block has eight scan chains, scan_in[7:0] to scan_out[7:0], of about 1,150 flops each (planned). Each scan
flop inverts, so a chain with an odd number of flops returns its pattern inverted. The flow's scan report
gives each chain's length. Shift with test_mode = 1 and scan_en = 1, and capture with test_mode = 1 and
scan_en = 0, at 100 MHz on clk. In func mode test_mode and scan_en must be held at 0. Every clock gate is open
while scan_en is 1. The flops of the two reset synchronizers are not in the chains.

Power
=====

VDD and VSS are pins on the block's M8 and M9 mesh, straps 1.6 um wide with a VDD and VSS pair every 21.6 um
(planned). The chip feeds them from M9 and above. The block holds its static drop to 2% of the supply (14 mV
at 0.70 V) at its M9 pins. The chip's drop from the bumps to those pins comes on top and must be budgeted by
the chip. The block draws about 47 mW at 1 GHz in func mode (planned: 27 mW in the ten SRAM macros and about
20 mW in the logic, until the workload's power figure replaces it). There is one supply and no power domain.

What the neighbors must guarantee
=================================

- Both input streams start every tile with its first flag set on the first beat, and carry the tile number
  with it. The number counts up by one per tile, modulo 16, and is the same on both streams for one tile.
- A tile's luma and color beats are offered without one stream waiting on the other's ready.
- After a reset of its own, a source starts again at a tile boundary with a first flag. The block drops
  beats until it sees one.
- The register master follows the four-phase handshake and holds its request until reg_ack rises.
- Each reset is held for its minimum length with its clock running.

The output sink may hold out_ready low for any time. The block then stops, and later resumes, without loss.
