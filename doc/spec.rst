=======================
Tenon-CWF specification
=======================

Tenon-CWF (``tenon_cwf``) warps rectified chroma from the color camera of a mono-primary dual-camera ISP onto
the mono camera's luma grid, and fills the holes that the warp leaves behind. The camera subsystem has one
instance, between the stereo rectifier and the luma-chroma fusion stage. It is a flat ASAP7 hard macro with
ten SRAM macros, closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The ports, registers, latencies and the outcome of every collision are specified in *Tenon-CWF interface*.
This document explains how the block works and derives its sizes, floorplan, clocking and power grid. Values
marked *planned* rest on estimates and are replaced by measured ones as the implementation proceeds.

The RTL is frozen at commit 83f76b7, the RTL of runs r05 to r13. From then on a change to it needs a reason
from a report, a review or a failing test, and this document changes with it. It has changed once, in commit
d614a6f. Icarus Verilog 13 could not read ``fill_ctrl.sv`` and ``fill_window.sv`` (an assignment pattern with
member names, unpacked array parameters) and then stopped elaborating ``warp_unit.sv`` and ``out_format.sv``
as well, so integrators could not simulate the RTL. Those constructs were rewritten without changing the
function. A Yosys equivalence proves each of the four modules equal to the frozen one, the testbench passes
with unchanged figures, and every run since r14 is built from the changed RTL.


Design
======

Tiles
-----

The block works on tiles of 64 target columns by 16 rows. For each tile it first takes the 1,024 luma pixels
of the mono camera (four per beat, 256 beats) and then the color pixels: the 64 tile columns plus a 64-column
apron to the east, so 128 source columns by 16 rows at two pixels a beat (1,024 beats). Each color pixel
carries Cb and Cr (10 bits each) and a disparity in unsigned 6.2 fixed point. The tile leaves as 1,024 fused
pixels {Y, Cb, Cr}, two per beat, in raster order.

Two tile buffers, A and B, alternate between the two halves of the block. While the luma loader and the warp
unit fill one buffer, the fill engine works on the other. When the fill engine no longer needs its buffer it
hands it back, and the warp side starts the next tile in it.

Tile buffers
------------

Each buffer is four single-port banks of 256 x 64 bits (``sram_sp_256x64``) with one target pixel per word.
Column c of row r is in bank c mod 4 at address 16 r + c / 4, so one address of the four banks holds four
adjacent columns of a row.

========  ==========================================
bits      field
========  ==========================================
9:0       luma
19:10     Cb
29:20     Cr
37:30     winning disparity, unsigned 6.2
38        valid
63:39     zero
========  ==========================================

Bank k of buffer A and bank k of buffer B form one ``bank_pair``. It multiplexes the warp and fill requests by
owner and registers them in front of the macros, so a request of cycle t clocks its macro at the end of t+1
and its read data reaches the requesting side in cycle t+2. A write issued in cycle t is visible to a read
issued in cycle t+1 or later.

Warp side
---------

The luma loader writes luma beat b to address b of all four banks, with chroma, disparity and valid cleared.
This stores the luma and clears the buffer in one sweep, so no separate clear is needed.

The warp unit takes two source pixels a beat. The target column is the source column minus the disparity
rounded half up, ``(d + 2) >> 2``, computed in 9 bits because d + 2 overflows 8 bits at d = 255. The shift
lies in 0 to 64. Targets outside the tile, or outside the programmed geometry, are dropped and use no bank
slot. Every other pixel makes a read-modify-write of its word and wins when the word is not valid or its
disparity is strictly larger, so ties go to the earlier arrival. When both pixels of a beat land on one word,
the pair is resolved inside the beat first.

Each bank has one port, so a read also collides with the write of an earlier pixel to the same bank. Slanted
or noisy disparity makes that common. We give each bank a posted-write queue of 8 entries that drains into
any cycle in which its bank has no read and no luma write. Reads have priority, and a write to a word that is
already queued merges into that entry. A read of a word whose write is still in the read-modify-write
pipeline or in the queue takes the newest copy. Each bank counts its reservations (queue entries plus reads in
flight), and a read issues only while the count is below the depth, so a full queue stops the color stream.
Because the queues drain into any free cycle, no fixed read-to-write distance is needed. A pixel's read issues
one cycle after its target is known, its data comes back two cycles later, and the Z-test and the queue write
follow in the next cycle.

In raster order a later pixel can land on a word only with a larger shift, and so with a strictly larger
disparity. The Z-test therefore never rejects a pixel that the ports can deliver, and pixel 1 always wins a
pair on one word. The logic is built as specified all the same, and only the warp side's unit bench reaches
its losing branch.

We sized the queue with the project's cycle model of the warp side, which runs the RTL's schedule cycle by
cycle. It counts a tile from its first luma beat to the next tile's first luma beat, with both sources always
valid. The table gives the worst tile over six seeds. In its plane scenes every row has a centre column of its
own, drawn at random, and in its zig-zag scenes every row has a phase of its own, so the rows do not all stall
on the same banks.

====================================================  =========  =========  =========
disparity                                             depth 4    depth 8    depth 12
====================================================  =========  =========  =========
constant                                              1,289      1,289      1,289
noise of 2 pixels                                     1,428      1,334      1,328
plane, slope +1 / -1 pixel per column                 1,630      1,400      1,337
plane, slope +3 / -3                                  1,514      1,454      1,403
zig-zag, slope 0.5                                    1,286      1,285      1,285
zig-zag, slope 1                                      1,765      1,558      1,433
occlusion steps with noise                            1,421      1,332      1,330
uniform random                                        1,440      1,368      1,366
====================================================  =========  =========  =========

At a depth of 8 the warp side stays at least 5% under the fill's 1,536 cycles for constant and noisy
disparity, occlusion steps and random disparity, and for the table's planes up to 3 pixels per column and its
zig-zags up to 0.5 (its 1-pixel zig-zag takes 1,558 cycles). With every row of the tile alike, planes rising
up to 3 pixels per column take at most 1,448 cycles and planes falling up to 2.9 at most 1,444 (centres tried
at every fourth column). Some scenes with every row alike take longer than 1,536 cycles:

========================================  =================================  =========  ============
scene, every row alike                    d in quarter pixels, column s      warp side  three passes
========================================  =================================  =========  ============
plane falling 3 pixels per column         128 - 12 (s - 64)                  1,540      1,568
0.5-pixel zig-zag, half-period 2          102, 104, 106, 104, 102, ...       1,556      1,568
1-pixel zig-zag, half-period 2            100, 104, 108, 104, 100, ...       1,556      1,568
1-pixel zig-zag, half-period 32           100 up to 228 and back             1,668      1,668
1-pixel zig-zag, half-period 42           170 down to 2 and back             1,748      1,748
1-pixel zig-zag, half-period 63           252 down to 0 and back             1,933      1,933
========================================  =================================  =========  ============

In the falling plane every landing pixel of a row lands four columns after the one before it, and so on one
bank. In the 0.5-pixel zig-zag two pixels of successive beats land on one word, and every pixel reads its
bank, so one bank needs three slots in two cycles. The 1-pixel zig-zag takes longer at longer half-periods, up
to 1,933 cycles at half-period 63. A 1-pixel zig-zag of half-period p swings 4p quarter pixels, so 63 is the
longest half-period that fits the disparity range of 0 to 255. The cycle model finds no longer tile for any
phase of half-periods 2 to 63 with the troughs at 0 to 3, nor for any phase and trough of half-periods 54 to
63. Once the warp side takes longer than 1,536 cycles the fill side can no longer read the next tile's first
row during its last row, so three-pass tiles follow each other every 1,568 cycles or every warp-side tile,
whichever is longer. Even 1,933 cycles is well inside the 2,057 cycles a tile that 4K at 60 frames allows. The
warp-side figures are the cycle model's and the testbench's alike, and the three-pass figures are the
testbench's (run records r33 and r36).

The queues hold 4 x 8 x 46 flops. The sustained workload's scenes give 1,293 to 1,313 cycles a tile on the
warp side.

Fill engine
-----------

The fill side runs a fixed slot schedule. Every bank of its buffer reads on even cycles and writes on odd
cycles. In one slot pair the four banks deliver four adjacent columns of the lead row r+1 and store four
adjacent columns of the center row r. The two fill lanes take two adjacent center pixels a cycle, so two lanes
use every read slot, and a pass reads each pixel exactly once: 16 rows x 16 addresses x 2 cycles = 512 cycles.

Rows r-1 and r come from two 64 x 64 1R1W row-copy macros (``sram_1r1w_64x64``) that hold the pass-start
values of those rows. A row-copy word holds two pixels of {luma, Cb, Cr, valid}, 62 bits. Macro 0 holds even
rows and macro 1 odd rows, each in two 32-word slots chosen by bit 1 of the row number, so the slot written in
a cycle (lead row r+1) is never a slot being read (rows r-1 and r). The four lead pixels of one read are
written as two row-copy words in two successive cycles, so one write port is enough. Because row r is written
back only after row r+1 has been read and copied, every neighbor that a pass sees has its pass-start value,
which is the rule that filled pixels count as valid only in the next pass.

The last center row needs no lead row. The next pass, or the next tile when its buffer is ready, reads its
first row during that time, so passes run back to back. When the next buffer is not ready, the last row runs
alone and the next tile later reads its first row as a row of its own (32 cycles), so the output of a tile
never waits for the next tile.

Each lane takes one center pixel with its eight neighbors every cycle and returns it 9 cycles later, with
no stall and no enable. For a hole it computes eight weight lookups ``w = table[|Yc - Yn| >> 5]``, the sum S
of the weights (at most 504) and, per chroma channel, the sum of ``w (2c + 1)``, which is the dividend
2N + S straight away (N is at most 504 x 1023, 19 bits). A restoring radix-4 array then divides by 2S, two
quotient bits a stage, for ``q = floor((2N + S) / (2S))``. The quotient never exceeds 10 bits, so five steps
are enough. A hole with S = 0 stays a hole, and a pixel that was already valid passes through unchanged.
Neighbors outside the tile or the programmed geometry reach the lane as not valid, with weight 0.

The stages are balanced for 1 GHz at SS. The latency must be fixed, because the single-port schedule has no
room for a variable one.

=======  ==========================================================================
stage    work
=======  ==========================================================================
1        luma distance to the table index, weight table of the pixel's buffer
2        weight lookup, mask by neighbor valid
3        16 products of 6 x 11 bits, weight sum S
4        two 8-term sums of 20 bits, 3S, the S = 0 test
5 to 8   divider, two quotient bits a stage
9        divider, last two bits, select (pass, fill or neutral) and pack
=======  ==========================================================================

Stage 1 takes the table index from the upper five luma bits in both directions and lets the lower five bits
choose between x and x - 1, so no carry runs across ten bits before the lookup. An earlier split of eight
stages did the lookup in the first stage. Its synthesis at SS without wires, with 50 ps of uncertainty (30 ps,
plus 20 ps for the scan flop) and a 5% derate, left the least slack in the lookup stage (154 ps) and the
product stage (161 ps), against 185 ps and more in the others. We gave the table index a stage of its own
(about 250 more flops) to leave margin for wires. The eight-stage lane synthesized to 12,992 cells and
1,700 um\ :sup:`2` (1,107 flops) in ASAP7 LVT, under the plan's 14,000 cells.

The fill latency is counted per center word, at the fill port of the banks, from the read request of the slot
pair that reads the lead word below and to the right of it to the write request that stores the center word.
Word w of center row r is complete after the first step of slot pair w+1, which reads that lead word. For
w = 15 it is slot pair 0 of the next row period, or of the next pass or tile, or a drain slot pair without
reads after a last row that ran alone. At two lanes, with the lane latency LL = 9, the stages are:

===============  ==========  ===============================================================================
cycle            stage       work
===============  ==========  ===============================================================================
t0               F0          slot pair issued, bank read request (decided in t0-1)
t0+1             F1          bank_pair input registers, row-copy reads of the first step
t0+2             F2          bank and row-copy data into the lead and row-copy registers
t0+3             F3          window shift, edge masks
t0+4 to t0+12    F4 to F12   lane
t0+13            F13         lane output, the word into the write register
t0+14            F14         in the last pass the beat register, else wait for the write slot
t0+15            F15         write request (odd cycle)
===============  ==========  ===============================================================================

The fill latency is LL + 6 = 15 cycles for every word, row and pass, with or without back-pressure. For an
even LL it would be LL + 5 at two lanes. At one lane the two pixels of a step enter the lane one after the
other, which gives LL + 6 for an odd LL and LL + 7 for an even one. The bound of 24 holds up to LL = 18 at two
lanes and 17 at one. The center luma, the window registers and the weight-table flops fan out to every
difference and lookup unit of their lane. The flow clones them once the first global placement has put
their loads in place (``flow/clone_registers.tcl``): each register's loads are split by location into groups
of at most 8 within 60 um, each group gets its own copy of the register with the same inputs, and the
buffer trees that synthesis and repair had built on these nets are removed. The copies are scan flops and
join the chains like any other.

Every pixel pair carries its buffer bit and a last-pass bit down the pipeline, because the tail of one tile
and the head of the next are in flight together. The lanes also carry a tag {row, column} from which the
controller writes each word at the first odd cycle after it is complete. In the last pass the results go to
the output FIFO instead of the banks, and holes take the neutral Cb and Cr in the lane's last stage.

The fill side takes a tile in the first cycle in which one is ready while it is idle, and otherwise in the
decision cycle of the first slot pair of the last row of the last pass, so that the row's 16 reads prime the
new tile. A tile taken outside that overlap starts with a first-row period of 32 cycles. From the cycle in
which a tile is ready with the fill side idle, its out_last beat leaves after 512 P + 32 + LL + 7 cycles at
P passes. The *Tenon-CWF interface*, section Latency and throughput, gives the figure at the ports.

Output formatter
----------------

The output formatter holds a FIFO of output beats in front of the registered output port and returns a credit
to the fill controller for every beat accepted at the port. The controller takes credit for the last-pass
beats that a slot pair completes (0, 1 or 2) when it issues the pair, so back-pressure stops issue and never
stalls a pipeline stage, and the fill latency stays fixed. A credit taken in a decision cycle d is usable again
at d + LL + 9 for the first beat and d + LL + 10 for the second. At one beat a cycle the depth must therefore
be at least LL + 10 = 19 beats for the fill never to wait with out_ready high. We use 24 beats (23 FIFO entries
of 61 flops and the output register, 24 credits), which covers a lane latency up to 14 in case placed timing
adds more stages.

Configuration and tile sets
---------------------------

Register writes go to a programmed set. A write to COMMIT copies the whole programmed set into the committed
set, so a weight table written over several registers takes effect on one tile. When a tile's first luma beat
is accepted, the committed set is copied into the warp set. When the fill side takes the buffer, the warp set
is copied into that buffer's fill set. The warp side uses the geometry of the warp set, and every fill stage
uses the fill set of the buffer bit that its pixel pair carries. Every tile therefore uses exactly one set,
although two tiles are in flight and the next tile but one reloads the same buffer.

Pass-through
------------

The tone mapper's 256-bit write bus and its 32 sideband bits cross the block from west to east through two
register stages (``pt_pipe``), one along the west edge and one along the east edge. The latency is exactly 2
cycles and the bus has no reset.

Units
-----

The cell counts per unit are the plan's estimates, and the area uses the plan's average of 0.19 um\ :sup:`2`
a cell (9,000 um\ :sup:`2` for 47,200 cells). The first synthesis of the whole block gave 48,428 cells and
6,620 um\ :sup:`2`, so the cells average 0.137 um\ :sup:`2` and the plan's area was 36% high. The unit
syntheses gave 12,992 cells for a lane (1,700 um\ :sup:`2`), 6,351 for ``warp_unit`` (2,385 flops) and 564 for
``tile_ctrl``. The per-unit figures in the table are replaced by a synthesis that keeps the hierarchy.

==================================================  ============  ========  ====================
unit (modules)                                      clock         cells     area (um\ :sup:`2`)
==================================================  ============  ========  ====================
fill lanes, 2 x 14,000 (``fill_lane``)              clk           28,000    5,340
warp side (``warp_unit``, ``luma_load``,            clk           6,500     1,240
``tile_ctrl``)
bank multiplexers (``bank_pair`` x 4)               clk           2,500     477
output formatter (``out_format``)                   clk           4,500     858
fill window and controller (``fill_window``,        clk           2,000     381
``fill_ctrl``)
configuration and tile sets, register port          clk, reg_clk  3,000     572
(``cfg_core``, ``reg_port``)
pass-through (``pt_pipe``)                          clk           700       133
total after synthesis                                             47,200    9,000
first synthesis, measured                                         48,428    6,620
after scan, clock tree, hold and repair                           53,000
==================================================  ============  ========  ====================


Throughput
==========

At two lanes a pass takes 512 cycles, and a tile of three passes 3 x 512 = 1,536 cycles in steady state. That
is 1,024 pixels in 1,536 ns, or 0.667 Gpixel/s at 1 GHz, against 0.498 Gpixel/s for 4K at 60 frames (3840 x
2160 x 60). The warp side needs 256 luma beats and 1,024 color beats, 1,280 cycles, plus the stalls of the
write queues, the drain and 4 cycles of hand-over. The period of 1,536 cycles holds while the warp side takes
at most 1,536 cycles a tile. Section Warp side gives the scenes for which it does, and those for which it
takes longer with the periods that follow. The testbench's sustained workload prints ``FIGURE tile_cycles N``,
the steady-state cycles per tile at three passes, and the sign-off goal is at most 1,550.

The size parameter is ``FILL_LANES`` (1 or 2, 2 in the delivered block). One lane uses every other read slot
and doubles the pass to 1,024 cycles, which gives 0.333 Gpixel/s, enough for 4K at 30 frames.

At one or two passes the fill takes 512 or 1,024 cycles, and the warp side sets the tile rate instead.


Clocks, resets and modes
========================

Clocks
------

==========  =========  =====================  =====================  =====================
clock       port       func                   shift                  capture
==========  =========  =====================  =====================  =====================
clk         clk        1.0 GHz                100 MHz                100 MHz
reg_clk     reg_clk    100 MHz, asynchronous  replaced by clk        replaced by clk
==========  =========  =====================  =====================  =====================

The register-port domain runs on ``reg_clk_int``, the output of ``clock_mux``, which selects clk when
test_mode is 1. The only crossing is the register handshake: a request from the register port to the core and
an acknowledge back, each through a two-flop synchronizer (``sync_2ff``), as a four-phase handshake. Address,
write data and read data sit in hold registers without reset that load only while the handshake is idle. In
func mode the crossing paths are bounded with a maximum delay of one core period and have no hold check. In
capture mode both domains run on clk, and the crossing is timed as a synchronous path for setup and hold.

The uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5% OCV on cells and nets. Setup is
met at SS and hold at SS and FF. The SRAM macros have only a typical timing view, so they get a 10% derate,
and figures that depend on them are estimates.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register-port side. Each goes through ``reset_sync``, two flops
that synchronize both the assertion and the release, and leaves as an active-high synchronous reset
(``core_reset`` on clk, ``reg_reset`` on reg_clk_int). In test_mode the synchronizer is bypassed so that the
tester drives the reset directly. No flop in the block has an asynchronous reset, since no ASAP7 scan flop has
one. Control state has a synchronous reset and the datapath has none.

pix_ready, luma_ready and out_valid are gated by core_reset, and reg_ack by reg_reset. In func mode they fall
at the clock edge where the synchronized reset rises, two or three edges after the reset input falls, so every
port output changes only at a clock edge. In test mode, with the synchronizer bypassed, they fall as soon as
their reset input falls.

The minimum length of each reset covers the synchronizer, the open clock gates and the handshake that the
reset must clear. The lengths and their derivation are given in *Tenon-CWF interface*, section Resets.

Clock gates
-----------

Register groups of 32 or more flops with a shared enable are clocked through ``clock_gate`` (ICGx2). Its test
enable is scan_en, so every gate is open while the chains shift. A gate whose flops have a reset is held open
while its domain is in reset, because a closed gate would block the synchronous reset.

Scan
----

Scan is full. The flow swaps every flop for the kit's scan flop (SDFHx1, whose only output is inverted, so
the chains invert) after the floorplan and stitches eight chains by location after global placement, balanced
to within one flop. Only the flops of the two reset synchronizers stay out of the chains, and no chain ends on
the first stage of a synchronizer. The unit syntheses and the sizes of the registers give about 9,200 flops
(warp side 2,400, two lanes 2,200, output FIFO 1,400, five tile sets 1,100, pass-through 580, bank pairs 390,
fill window and controller about 800, the rest about 300). The lane's lookup stage later added about 560,
and run r05 has 10,005 scan flops, so a chain is 1,250 or 1,251 flops long and a load takes 12.5 us at
100 MHz. A simulation of the scan netlist shifts a pattern through every chain. Run r14 has 10,247 scan
flops with the register clones, in chains of 1,280 or 1,281.

Once the clock tree is built, the chains are re-stitched along it (``flow/scan_restitch.tcl``). A scan link
between two clock leaves (the nets that drive flop clock pins) may need hold buffers, and more of them when
the two leaves hang under different parent nets. So the leaves are listed in tree order, depth first from the
root and at each net the child nearest to the last leaf first, and the list is cut into the eight chains. A
chain then holds whole leaves, and sibling leaves follow each other. The chains stay balanced to within one
flop. Because a leaf holds up to 24 flops, the last 40 or so flops of a chain are a set of whole leaves from
just further down the list whose sizes add up exactly. Within a leaf the flops go by nearest neighbour. Each
chain keeps its ports and the head and tail flops that placement gave it, with their leaves, and the two stages
of a synchronizer stay together, first stage ahead. On r17's placement (run r22) 916 of the 10,239 links join
two leaves and 205 join leaves under different parents, against 1,355 and 1,090 with the earlier re-stitch,
which kept each chain's placed flops.

scan_en reaches every scan flop's SE pin, 10,088 loads. The func constraints hold it at 0, and the resizer
leaves a constant net alone, so the flow frees it for one repair just before the clock tree and buffers it to
the fanout limit of 24 like any other net. Every mode holds scan_en constant, so the delay of its tree is
timed in none of them. The tester changes it between shift and capture cycles of 10 ns.


Floorplan
=========

Size
----

Utilization is the standard-cell area after synthesis plus the macro area, over the core area. It is 53% at
the first floorplan.

=====================================================  ==========================
item                                                   area (um\ :sup:`2`)
=====================================================  ==========================
banks, 8 x 16.72 x 42.0 um                             5,617.9
row copies, 2 x 8.36 x 28.0 um                         468.2
standard cells, first synthesis                        6,620.0
total                                                  12,706.1
core at 53%, 12,706.1 / 0.53                           23,974
=====================================================  ==========================

The plan's estimate of 9,000 um\ :sup:`2` gave a core of 28,464 um\ :sup:`2`, about 200 x 143 um. The outline
is a 1.4:1 rectangle with its long side east-west, and the core is inset by 2.16 um (eight rows) on every
side. With a die height H, the core is (1.4 H - 4.32) x (H - 4.32) um. Setting this to 23,974 um\ :sup:`2`
gives H = 134.6 um, so the die is about 188.4 x 134.6 um and the core about 184.1 x 130.2 um. The floorplan
script computes the outline from the synthesized area in the same way and rounds the core to whole rows
(0.27 um) and sites (0.054 um). In run r05 (commit 83f76b7) synthesis gave 6,754.4 um\ :sup:`2`, so the
core is 185.11 x 130.95 um and the die 189.43 x 135.27 um. The area grows with scan, the clock tree and repair
after the floorplan, which the 47% of free core absorbs.

Bands
-----

The data flows from north to south, and the core has three bands.

==============  ===============  ================================================================
band            height (um)      contents
==============  ===============  ================================================================
north           28               input buffers, luma loader, warp unit, tile controller,
                                 register port and configuration, under their pins
bank row        42               four bank pairs back to back, pass-through flops in the end strips
south           about 61         row copies at the top center, fill window and controller under
                                 them, lane 0 west, lane 1 east, output formatter at the south center
==============  ===============  ================================================================

The north band is measured from the core's north edge to the top of the banks, halo included. Scaled by
the first synthesis, it holds about 1,300 um\ :sup:`2` of logic in 5,150 um\ :sup:`2`, which leaves room for
the warp traffic that turns south into the channels. The south band holds about 4,800 um\ :sup:`2` of logic
and the row copies in about 11,200 um\ :sup:`2`.

Bank row
--------

The bank row holds four bank pairs, k = 0 to 3 from west to east. The fakeram macros have all their pins on
the west edge, on M4. In each pair, bank k of buffer A is mirrored (MY) so that its pins face east, and bank k
of buffer B is placed unmirrored with its pins facing west. Their pin edges face a shared channel of 10 um.
A pair is then 2 x 16.72 + 10 = 43.44 um wide, and four pairs take 173.8 um of the 184.1 um row. Spread
evenly, the gaps would be about 2 um, less than two keep-outs, so the pairs stand back to back (their back
edges carry no pins) and the spare width goes to two strips of about 5 um at the west and east ends.

The channel holds the column's owner multiplexers and macro input registers (about 625 cells, 100 um\ :sup:`2`
after scan and repair at the measured cell size) and the hold buffers for the macro inputs. The fakeram inputs
need about 50 ps of hold at every corner, about five buffers an input, so the 98 registered inputs of a pair
take about 500 buffers (40 um\ :sup:`2`). Every macro has a hard keep-out of 1.08 um (four rows) around it, so
the channel has 7.8 um x 42 um = 330 um\ :sup:`2` of rows, and these cells fill about 42% of it. The write
queue of the column (8 entries of 46 flops) sits at the channel's north mouth. We set our own halos because
the platform's default of 10 um would fill the channels.

The pass-through flops sit in the two end strips, the west stage in the west strip and the east stage in the
east strip, 288 on each side (about 105 um\ :sup:`2` as scan flops). Between the taps a strip row takes three
SDFHx1 flops, and its 155 rows within the bank row's height give 465 sites for the 288. The flops are set on
those sites in the pin order, south to north, and fixed before global placement (``flow/pt_strips.tcl``).
Left to the placer in r10, both stages spread over the whole die and most bits ran around the bank row. The
bus between the stages crosses the core on M6, over the banks, which block only M1 to M4, and uses about half
of the M6 tracks that the straps leave there. The warp traffic crosses the bank row from north to south, mostly on M5 and M7.

Between the stages each bit gets one BUFx4 in the channel of every bank pair, in the row of its west flop, and
the inverter that the scan swap leaves behind the west flop is set beside it in the strip
(``flow/pt_repeaters.tcl``). The wire between two buffers is then at most 43.4 um, the pitch of the pairs.
Bits in the two rows next to the banks' south or north edge take their buffers in the nearest row further in,
because the router took M6 tracks just outside the row for such bits in r15. The 1,152 buffers fill about 9%
of the channel rows. These cells are fixed and marked dont_touch, and so are the nets between the buffers, so
that no later repair adds repeaters to the crossing and no legalization moves it. In r15 the bus still kept to
the row at placement, but the hold buffers of the input stage (1,661 after the clock tree) crowded the west
strip, and legalization pushed 143 of the inverters north or south of the row. As routed, 201 bits then ran
partly outside it. The script can be run again after a later repair: it leaves its own cells in place, moves
any new repeater on a crossing back into the bit's row, into the nearest channel when it stands over the
banks, and moves the input and output stages' repeaters back into their strips.

South band
----------

The row copies sit side by side at the center of the south band, 4.32 um under the bank row. Row copy 0 is
mirrored (MY) and row copy 1 is not, so their pin edges face a 10 um channel that holds their input registers
and hold buffers. The fill window and the fill controller are under them, lane 0 to the west, lane 1 to the
east, and the output formatter at the south center above the out pins. The south pins are kept to 80 um at the
middle of the edge, since in r10 the pin placer spread them from 22 to 163 um with a mean of 139 um. That
alone did not bring the output formatter to the south center. The first global placement runs before the pins
are placed, and only the 61-bit beat bus from the fill controller ties the formatter to the rest of the
design, so it went to the free space in the north-east of the die. The pin placer then put the out pins at the
east end of their window, and the formatter settled east of the row copies under bank pair 3 (r15: registers
centred at 147.1, 119.3 um after the first placement and at 149.3, 70.3 um when placed, out pins at 130.4 um
on average). A region fence on the formatter made global placement diverge (GPL-0305), as it had on the
pass-through strips. The formatter's 1,464 data registers are therefore set as an array at the south center
and fixed before the first placement (``flow/out_format_place.tcl``), and freed after global placement like
the pass-through flops. The output register takes the two rows at the core's south edge and each of the 23
FIFO entries the two rows above, with bit b in the same column in every entry, so that the read multiplexer of
a bit stays in its column. The array is 84 um wide and 48 rows (13 um) high, and the registers fill half of
it, which leaves room for the multiplexers and the write bus buffers. The clock gates and the FIFO's counters
are left to the placer.

Pins
----

The port budgets and the pin groups are in *Tenon-CWF interface*, section Ports. North and south pins are on
M5. The pass-through pins are on M4, spread over the west and east edges with 5 um kept free at each end, a
whole number of M4 tracks apart (nine tracks, 0.432 um, at the first floorplan). Bit i of pt_in and pt_out is
at the same height on its edge, and the pin-order file records every height. clk is fixed at the middle of
the north edge, so that the clock tree's root lies near the core's centre line (section Clock tree), and
the pin placer spreads the other north pins around it. The north edge carries 199 pins, the south edge 71,
and the west and east edges 288 each.

Routing layers
--------------

Signals and clocks are routed on M2 to M7. M8 and M9 carry only power.


Power grid
==========

The grid has followpins on M1 and M2, straps on M5 (vertical), M6 (horizontal) and M7 (vertical), and a mesh
on M8 and M9 that forms the block's power pins. The M5 straps also cross the banks and connect to their M4
supply pins. The row copies have a grid of their own, with M5 and M6 straps at a fine pitch over each macro
that meet every one of its M4 pin strips and every M7 strap above it. Via arrays between M6 and M7 and
between M8 and M9 use a wider cut pitch than the default (0.078 um and 0.114 um) to meet the kit's via
spacing. A pitch below is that of one VDD and VSS pair.

============  ===========  ============  ============  ======================
layer         direction    width (um)    pitch (um)    where
============  ===========  ============  ============  ======================
M1, M2        horizontal   0.018         0.54          rows
M5            vertical     0.12          5.424         core
M6            horizontal   0.288         5.4           core
M7            vertical     0.544         10.8          core
M8            horizontal   1.6           10.8          core
M9            vertical     1.6           10.8          core
M5            vertical     0.12          1.08          row copies
M6            horizontal   0.288         2.7           row copies
============  ===========  ============  ============  ======================

The M5 pitch is set so that a strap pair lands in each end strip of the bank row. Over the bank row the
straps take 7% of the M5 tracks, 15% of the M6 tracks and 12% of the M7 tracks, which leaves 561 M6 tracks
for the 288 bits of the pass-through bus.

IR drop
-------

Static drop is held to 2% per rail, which is 14 mV of the 0.70 V typical supply, and we aim at 1.6% so that
the chip's grid above the block, whose drop adds to this, keeps some of the budget. The drop is computed with
the supply fed at the block's M9 pins. The analysis takes each macro's power from its timing view and adds
0.2 mW per bank, so that a bank draws the 3 mW that the requirements assume. A row copy's timing view alone
gives about 5.5 mW, more than the 1.5 mW assumed, and that figure is kept.

The first routed layout (run r10) missed the limit, at 7.7% on VDD, with the grid of the first floorplan and
3 mW and 1.5 mW added to every macro's own power. Split by layer along the feeding path, most of the drop was
in the straps above M5 (M6, M7 and M8 together 14 to 36 mV), and a row copy, which draws six times the power
density of a bank, crowded its current into one or two M5 straps and then along M6 to the nearest M7 strap.
The grid above doubles the density of M6 to M9 and gives the row copies their own straps. On r10's placement
and activity it gave 1.19% on VDD and 1.18% on VSS (run record r13). The first layout built with it (run r14)
draws 64.2 mW on the bench workload, 35.3 mW of it in the macros, and drops 6.34 mV (0.91%) on VDD and
6.33 mV (0.90%) on VSS at sign-off, at cells in the middle of the die.


Clock tree
==========

The tree is built from the clk pin on the north edge by the tree builder, with its own balancing of gated
against ungated branches. Our scripts prepare the clock gates before the build and correct what the
builder does not settle afterwards. The plan below came out of the trials of run record r16, and the
figures quoted come from those trials, all on run r15's placed database with placement-based parasitics.

Leaves
------

A leaf is one buffer and the flops on its net. Its slew at TT must stay under 60 ps at every clock pin on
the extracted layout, and we keep 20 ps of that for extraction and for the leaf's share of M2 and M3 wiring.
A scan flop's clock pin loads 0.49 fF, and clock wire on M3 to M5 costs 0.15 to 0.17 fF and 19 to 36 ohm
per um. Twenty-four flops (the fanout limit) within 50 um give about 12 fF of pins and, with a routed length
of about twice the span, 17 fF of wire. Driven by a BUFx24 with an input slew under 30 ps, the far flop of
such a leaf sees about 35 ps at TT with the wire on M3. The builder's own choice of cluster size and
diameter for the ungated flops is 24 flops and 50 um, within that budget, and we keep it. Its leaves come
out at 25 ps or less at TT in the trials. A leaf net with more than 24 sinks after the macros are hung, or
whose flops spread over more than 45 um, is split by a twin of its buffer.

The leaves of a gate's own tree were the trouble in r15. The builder lays each gated net's H-tree on a grid
over the gate's flops and places the leaf buffers at the grid's branch points, and those ended up to 80 um
from their flops (run r15: 30 clock pins over 60 ps at TT, all on such leaves). After the build, every leaf
buffer more than 10 um from the centroid of its flops is moved there, and the stage's legalization follows.

Gated branches
--------------

Each gate is split by place before the build. Its flops are halved along the longer side of their bounding
box until a group has at most 64 flops within 60 um, and every group after the first gets a clone of the gate
on the same enable and scan enable, at the group's centroid. The original gate goes to its first group's
centroid. The split comes before scan_en is buffered, because the clones load its nets (in r16 it came
after, and 133 SE pins saw up to 532 ps of slew at SS). A gate then feeds one small tree of at most three levels. In r15 the fill window's gate fed 515
flops through a tree five levels deep, and the builder held every other branch back by about 100 ps to
match it. The 82 gates became 283 in trial c1 on r15's placement, and 150 in run r16, whose output
formatter is placed compactly.

After the build, a gate whose flops land more than 20 ps after the ungated flops' mean arrival is moved one
level up its tree, up to four times. A gate whose flops land more than 10 ps early gets a chain of BUFx2
ahead of its clock input, as many as the difference divided by one buffer's delay, measured on the first
such gate. The builder cannot do either, because it balances the gates' tree against the flops' tree as a
whole and not gate by gate (r15 trial b0: gated branches from -105 to +32 ps around the ungated mean).

Pass-through input stage
------------------------

The west stage of the pass-through bus takes inputs that may change right after the clock edge (the bus's
minimum input delay is 0, counted from the reference register nearest the flops' mean arrival). For hold,
sign-off times the launch on that register's early clock and the capture on the flop's late clock, so at FF a
flop clocked at the mean already needs about 25 ps besides the 8 ps of uncertainty and its own hold time.
The input path has only the port's input buffer (about 11 ps), and the rest is hold buffers. In r16 the
stage clocked 1 to 21 ps after the flops' mean at FF, its late clock 30 to 53 ps after the reference
register's early clock, and each bit took 4 to 7 hold buffers, 1,618 for the 288 bits.
The 5 um west strip has room beside its flops, input buffers and scan inverters for one or two more cells per
bit within the bank row's height, so most of the hold buffers spilled north and south of the row.

The stage therefore gets a branch of its own. Its flops are taken off leaves that they share with other flops
and put on twins of those leaves, and all its leaves hang on one BUFx24 beside the strip. That buffer is
tapped on the register tree net at which the stage lands closest to 30 ps before the flops' mean at SS (a tap
up to 12 ps late is taken), and BUFx2 delay buffers ahead of it take up a tap that is early. A net of the
gates' tree is never tapped, because the stage's long wire on it makes the gates below late. Thirty ps keeps
the stage inside the skew bound of 40 ps either side of the mean (below), and inside sign-off's 50 ps for port
registers. The tree's levels are about 30 ps apart at SS, so the tap alone cannot be chosen finer. In run r17
the stage clocked 22 to 27 ps before the mean at SS and took 3 to 5 hold buffers a bit (1,013 in all), still
more than the strip holds, because the capture clock's OCV spread alone nearly fills the hold window at FF.

The kit's hold cells (below) take the stage to one or two cells a bit. On r23's placed database the tree
stage then put one HB4xp67 on every bit (288), where r23 put 2 to 4 BUFx2 (771), and after global route 49
bits had a BUFx2 besides (trials s3 and s3g of run record r25). Every cell of the stage, input buffers
included, stands within the strip's width (x from 2.3 to 6.0 um). Those north and south of the bank row
stand beside their pins, which spread over the whole west edge (5.7 to 129.6 um). How the stage routes with
them has not been checked.

Trunk and depth
---------------

The trunk runs from the clk pin to the builder's root in the middle of the core and down its H-tree, on M5
to M7. The builder keeps its buffers off the macros and their keep-outs. In run r17 an ungated flop's clock
passes nine cells after the pin (``g_lane[0].u_fill_lane.stage2_product[164]``): a repair buffer on the wire
from the pin, two delay buffers that match the register tree to the gates' tree, the register tree's root,
four H-tree levels and the leaf. A gated flop's clock passes the repair buffer, the gates' tree of four
BUFx24 with one delay buffer, the gate and two BUFx24 below it. That depth follows from the builder's binary
H-tree, which halves the region once per level, and was never planned from the sink count. Run record r21
plans it and tries the plan.

Sinks. Counted on run r17's placed database after the gate split (trial t2 of run record r21), clk has
these sinks:

==========================================  ======  =====================================================
sink                                        count   where the plan hangs it
==========================================  ======  =====================================================
ungated flops                               4,407   ungated leaves
clock gates and their clones                152     branch nets
flops behind the clock gates                5,770   leaves of their own gate
macro clock pins (8 banks, 2 row copies)    12      a BUFx24 per bank pair or row copy, after the build
clock mux test input                        1       an ungated trunk net, after the build
==========================================  ======  =====================================================

Three more gates sit on reg_clk's side of the clock mux. The core is 185 by 131 um. Until r17 the pin placer
put clk at the north-east corner of the die (186.0, 135.2 um), 177 um from the middle of the core and
317 um from its far corner.

Delay per stage. One BUFx24 stage, from a buffer's input to the next one's, takes at SS on r17's tree (its
tree-stage database, placement parasitics with the clock wire on M5):

==============================================  =======  ============
half-perimeter of the net the stage drives      stages   mean delay
==============================================  =======  ============
under 20 um                                     134      31.8 ps
20 to 40 um                                     261      36.6 ps
40 to 80 um                                     215      43.0 ps
over 80 um                                      41       58.8 ps
==============================================  =======  ============

Fewest stages. By fanout alone, the ungated flops need at least 184 leaves of 24 and these 8 taps under one
root, so root, tap and leaf would do. The gates need 7 buffers above them, so a gated flop would see root,
gate buffer, gate and leaf. Wire rules this out. A net longer than about 40 um costs more than a stage of its
own (table above), and a root at the pin that drove the whole core took 287 ps on its own net (sketch s2 in
run record r21). The 177 um from the pin to the middle of the core cost 78 ps with a BUFx24 at each end
(trial t2).

The planned trunk therefore keeps every net to one region of the core and to at most 20 loads, four under the
fanout limit:

* a BUFx24 at the clk pin, which drives the wire to the root,
* the root at the centroid of its branches,
* 9 branches, each taking the taps and clock gates of one region, found by halving the core along its longer
  side in proportion to the number of branches on either side,
* 13 taps over the ungated leaves, grouped the same way,
* 259 ungated leaves and 366 gated leaves, each of at most 24 flops within 45 um at its flops' centroid.

=========  =====================================================  ======================
branch     cells after the pin                                    count
=========  =====================================================  ======================
ungated    pin buffer, root, branch, tap, leaf                    5 BUFx24
gated      pin buffer, root, branch, clock gate, leaf             4 BUFx24 and the gate
=========  =====================================================  ======================

Gated branches are matched by depth, not by delay that the builder adds: the clock gate takes the tap's
place. A gate is about 20 ps quicker than a tap, whose net spans a whole region, so the post-tree script's
delay buffers take that up (123 BUFx2 ahead of 125 gates in trial t2, with no gate raised). The stages of
this trunk are slower than the builder's (64.8 ps on average at SS in trial t2, against 39.1 ps in r17), so
the estimate is the sum of the measured levels rather than a count: 83 ps to the root, 178 ps to the
branches, 251 ps to the taps, 313 ps to the leaves and 355 ps to the flops at SS (trial t2). The pin alone
takes 78 ps of that. With clk at the middle of the north edge the root is reached at 48 ps and the flops at
302 ps (trial t3).

Spare loads. After the build, ``flow/cts_post.tcl`` hangs more pins on the trunk: the pass-through west
stage's BUFx24 (or the first of its delay buffers), the macros' buffers, any raised clock gate and
the clock mux's test input. The plan keeps four spare pins on every trunk net for them, and the root, with 9
branches, keeps 15. A raised gate goes to the root net, a macro to the ungated net two levels above the
leaves that is nearest to it, and the pass-through stage and the clock mux to the ungated
trunk net whose arrival suits them (the root net in trial t2). After the post-tree script in trial t2 the
root carries 11 loads, the busiest branch 22, the busiest tap 20 and every leaf at most 24.

The planned trunk is not in the flow. In trial t2 it lowered the mean insertion delay from 368.5 to 354.5 ps,
the latest flop from 421.5 to 407.9 ps and the skew from 99.9 to 79.0 ps at SS at the tree stage, but the
port registers spread 53.1 ps from their mean (r17: 45.8 ps, sign-off allows 50), and the tree stage's repair
left setup at -16.4 ps at SS and hold at -29.1 ps at FF, both on the flops of the two latest leaves at the
far ends of wide taps. The flow therefore keeps the builder's tree, and takes the larger saving below: the
clk pin is placed at the middle of the north edge (``flow/pins.tcl``, from run r23). Two changes are left for
the trunk: taps
bounded in span without overloading the root (in trial t4, taps within 60 um made 16 gates late enough to be
raised onto the root, which then had 26 loads), and the clk pin at the middle of the north edge, which is the
larger saving. The pin alone helps the builder's tree too. With clk moved to the middle of the north edge on
r17's placed database (trial t5), that tree gave 333.1 ps at the mean, the latest flop at 385.7 ps, 84.0 ps of
skew and port registers within 30.9 ps of their mean at SS, against 368.5, 421.5, 99.9 and 45.8 ps in place.

Clock wires are routed on M5 to M7 with the default spacing (a double-spacing rule gave one corner-spacing
marker in r10 that the router and the checks read differently), and the tree uses LVT buffers.

We disconnect the macro clock pins before the tree is built, because the tree builder would otherwise put the
macros on a tree of their own and clock them well apart from the flops that talk to them. Once the tree is
built, each bank pair (both its banks) and each row copy (its read and write clock) takes its clock from a
BUFx24 of its own beside its clock pins. That is the leaves' cell, and its input hangs on the nearest net of
the ungated tree two levels above the leaves. A flop below that net passes the tap and its leaf, the macro
only its own buffer, so the macro is early by one stage's cell delay, and cell delay scales from SS to FF
as the flops' arrival does. A macro less than 10 ps before the flops' mean at SS takes its clock one level
higher. The 10 ps cover what the corners can move a stage whose edge is at the clock transition (below).
The leaf nets keep only flops (in r10 the row copies' clock pins on a leaf gave 96.9 ps of slew at TT). In
trial k4 (run record r24) the macros clocked 12.6 to 53.8 ps before the flops' mean at SS and 5.4 to 33.0 ps
at FF on placement parasitics, where r23's tree stage gave 28.7 to 52.4 ps and 2.2 ps after to 31.3 ps before.

Until run r23 each macro had a BUFx12f hung one level above its input registers, at the input of their clock
gate. Bank pair 3's request gates had been raised onto a net of 142 um with 23 loads, so its macros shared
an edge of 215 ps at SS (r23's tree-stage database) that was mostly wire delay. Wire delay is the same at
every corner, so those macros clocked 15 ps before the flops' mean at SS but 13 ps after it at FF on r23e.

The clock mux's test input is a sink of clk as far as the tree builder can tell. Left on the tree, it was
delayed by a chain of 16 buffers to the latency of the whole tree, and in the test modes the register port
then clocked 345 ps after the core at the fast corner (run r08). We take that pin off the tree too and connect
it afterwards to the ungated clk tree net at which the register port, one mux and its own small tree later,
lands nearest the core's mean arrival.

The tree stage repairs setup and hold with the func constraints at SS, TT and FF. The paths between the
register port and the core are timed for hold only in shift and capture, where both domains run on clk, so
each test mode then gets a hold repair of its own on the clock-tree database, in a session with that mode's
constraints (``flow/test_hold.tcl``). After global route the same sessions run again on the routing
estimate, capture and shift first and then func, which repairs setup and hold once more because the test
modes' buffers sit on its paths too. Without them r16 missed hold in both test modes by 0.09 ps at FF, on
the configuration's read data into the register port, which the global-route stage had repaired in func
alone.

Hold margins
------------

Hold is repaired three times, each time on a closer estimate: to 8 ps at the tree stage on placement
parasitics, to 8 ps at global route on the routing estimate, and in the ECO on the extracted layout.

Until r17 the first two repairs stopped at 15 ps. Run record r18 timed r17's layout at every endpoint and
found that half of its 6,533 hold buffers were surplus at sign-off (3,164 could go and leave every endpoint
above 3 ps), because each stage added its own 15 ps on top of the last. On endpoints within 30 ps of a miss,
the global-route estimate reads hold better than the extraction by 0.6 ps at the median and 13 ps at the
95th percentile. The tail, up to 40 ps, sits on flops behind clock gates, whose leaves the estimate makes
faster than they route. A margin large enough for that tail would again buffer every endpoint, so the
margin covers the common error and the ECO repairs the tail.

Sign-off must then read at least 5 ps of hold in every mode and corner, or ``make signoff`` sends the routed
layout to the ECO stage, even when the verdict passes (``scripts/eco_needed.py`` prints each reason). The 5
ps is what we keep for the difference between this extraction and the one the chip's own sign-off will make,
and for flat timing at the chip's top level, where hold inside a block reads 4 to 6 ps worse than in the
block alone (the sign-off command's closing notes, section asap7).

The ECO repairs hold in func, capture and shift, a session each and func first (``flow/eco_hold.tcl``), to
a margin of 8 ps. That is the trigger and 3 ps for the difference between the ECO's timing and sign-off's: on
r17's layout a session set up as the ECO's read sign-off's worst hold exactly in func, and up to 2.9 ps more
on port inputs in capture (run record r20). Each session defines the mode's clocks first, so that clock nets
take the clock wire, then routes every net without a wire (the ECO's new and rerouted nets) globally, and
times those nets on that route and all others on the final report's extraction, read for each corner on its
own as sign-off reads it. The resizer estimates each net that it changes from the incremental global route.
The rest of the constraints come after the extraction, because the port budgets' reference register is
picked when they are read, and sign-off picks it on the extraction. Until run r23e the rerouted nets carried
no wire at all in these sessions, because reading an extraction drops every estimate made before it, and a
flop on the twin of a moved leaf missed hold by 0.83 ps at FF after the route (run records r23 and r26).
Sign-off times shift with clock-gate models whose clock arc stays on when scan_en is held at 1, and its
shift figures equal capture's. With the kit's models the shift session sees only the scan paths, so the
capture session is the one that covers the flops behind clock gates in shift.

The ECO runs in rounds. Each round is timed in every mode at SS, TT and FF on its own extraction
(``flow/eco_time.tcl``), and its clock transition is judged by our clock script as ``make own-clocks`` judges
it, because the timer reads the Liberty limit at clock-network pins and not the constraints' clock-path limit.
The same measurements are made first on the ECO's input layout (round 0). Another round repairs the last
layout while hold is under 8 ps anywhere, up to three rounds, as long as each round raises the worst hold and
breaks no other figure. A figure breaks when it is over its limit and worse than on the layout that the round
started from (slew, each mode's clock transition at each corner, router markers), so that a layout that came
in over a limit neither stops every round nor goes unreported, and func setup at SS breaks when it falls by
more than 5 ps from the input layout. The round with the best figures that breaks none goes on to sign-off
(``scripts/eco_rounds.py``), and when every round breaks one, ``make eco`` fails.

Setup at 1 GHz is func's alone, but the test modes time setup at 100 MHz, so every func path looks free to
their hold repair. In run r27e the ECO's capture session put a BUFx2 of 30 ps at SS on ``out_ready``, next to
one that the flow's own capture session had placed, and the port's func path to the output FIFO's entry
gates fell from +30.8 ps to +2.6 ps at SS, the layout's worst func setup (+29.43 ps before the ECO). A setup guard at the func period does not serve, because the test modes' port budgets (3,000 ps
on ``reg_wdata`` and ``scan_in``) fail it by about 2 ns and would stop the hold repairs that only the test
modes need. Instead each func repair (the tree stage's, global route's and the ECO's) writes the nets whose
func setup at SS is under 45 ps, one BUFx2 at SS (30 ps) and the func margin below (10 ps) and 5 ps for the
slew that a buffer adds downstream (``TEST_HOLD_SETUP_BAR_PS``). The test-mode sessions that follow mark
those nets dont-touch for their hold repair, so the resizer puts each buffer on the next driver of the path
with func slack, or leaves the endpoint, which the session reports by name (``flow/setup_bars.tcl``). Func's
own hold repairs keep 10 ps of func setup at SS (``HOLD_SETUP_MARGIN``; an HB4xp67 is about 94 ps at SS),
from global route on also for setup repair, and the ECO's func session keeps setup within 4 ps of where it
started. This is why the ECO now repairs func first: its bars are written on the layout that the test modes
then repair.
A leaf buffer is moved only for a sink over the clock transition in some mode and corner, read from the
slew lists that our clock script writes for the round's input (section Clock transition).

The resizer's log counts fewer hold buffers than it places, because its count restarts whenever it takes
buffers back. We count them in the database (instances named ``hold`` and a number): r16 has 7,486, where
the logs add up to 3,876.

Clock transition
----------------

Every pin of the clock network is held to one transition of 60 ps: the clock ports' nets, the inputs and
outputs of the tree's buffers, the clock gates, the clock mux, and the register and macro clock pins, at every
corner and in every mode. The constraints set it once for all clocks (``set_max_transition -clock_path`` in
``constraints/common.sdc``), because the limit takes no corner and every stage of the flow loads SS, TT and FF
together. Our clock script reads it from the constraints and judges it at SS, TT and FF in every mode on the
final layout, and ``make signoff`` fails where a pin is over. Sign-off's electrical check does not judge it:
on run r23's final layout, rebuilt from its commit (run record r24), it passed with these constraints and no
pin over, where our script found 167 clock pin transitions over 60 ps at SS. Clock edges are slowest at SS, so
the tree is built to it there.

The value follows from sign-off's 60 ps at TT at register clock pins and from two measurements on run r23's
tree-stage database (placement parasitics, clock wire on M5):

* The ratio of SS to TT transition depends on what makes the edge slow. An edge that a cell shapes is 1.35
  times slower at SS than at TT (median over the 10,251 register clock pins, 1.31 to 1.44 for four in five
  of them). An edge that a long wire shapes is as slow at TT as at SS: every pin over 60 ps at SS reads 0.99
  to 1.04 times its TT figure. A limit at SS above 60 ps would therefore let such an edge through at TT
  over sign-off's figure.
* A slow edge moves the clock differently from SS to FF. Cell delay scales with the corner (the flops' mean
  arrival is 1.56 times larger at SS than at FF), and wire delay does not. The table gives, for each stage
  of the tree (a clock cell's input to the next clock pin that it drives), how far it moves the sinks behind
  it against the flops' mean between SS and FF, binned by the transition at its load pin at SS.

=======================  ======  ============  ============  ================================
transition at SS (ps)    stages  delay at SS   delay at FF   shift against the mean (ps),
                                 (ps)          (ps)          mean and largest
=======================  ======  ============  ============  ================================
under 20                 10,564  32.2          20.0          +1.1, +3.5
20 to 40                 1,501   41.4          26.1          +0.7, +8.5
40 to 60                 65      46.0          31.7          -3.5, -9.3
60 to 80                 45      50.0          38.6          -10.3, -12.9
80 to 100                7       59.4          47.6          -14.9, -16.8
100 to 120               10      65.6          55.2          -20.5, -24.0
over 120                 26      90.1          80.3          -35.3, -45.7
=======================  ======  ============  ============  ================================

A negative shift means that the sinks behind the stage clock earlier at SS and later at FF than the
others. Below 40 ps a stage stays within a few ps of the flops' scaling, and at 60 ps it moves its sinks by
up to about 10 ps, which the skew bound and the macros' 10 ps margin can take. Above it the shift grows
quickly. A limit of 60 ps at SS therefore serves both, and corresponds to 44 ps at TT on an edge shaped by
a cell, which leaves 16 ps for extraction under sign-off's 60 ps. The same table on r23's extracted final
layout gives the same shifts within 2 ps on average.

On r23's tree-stage database 12 clock nets were over 60 ps at SS and 3 over 120 ps. None was a weak driver
except the clock mux (60.0 ps at its output): the tree's buffers drove their own output at 18 to 46 ps. The
builder places a buffer at a branch point of its H-tree, and several stood about 50 um from the cluster of
loads that they drove (``clknet_5_26__leaf_clk_regs``: 11 leaves, 124.8 ps). The worst net,
``clknet_2_3__leaf_clk``, spanned 142 um with 23 loads, among them the raised request gates of bank pair 3 and
the entry gates of the warp unit's bank 3, and read 215.6 ps at SS at the request gates' clock pins. The clk
port's own net read 84.0 ps, 73 um from the pin to the first buffer with the port's BUFx4 drive.

The tree stage repairs every net over the limit, at SS, three times (``flow/cts_post.tcl``): once the leaves
stand at their flops, again after the gates are raised and before anything is tapped by its arrival, and last
before the timing repair. A buffer whose loads lie within 45 um but more than 10 um from it moves to their
centre, so that the long wire sits on the net above, which carries one load. A wider net gets a twin of its
buffer on the same input, the loads are halved along the longer side, and each buffer stands at the centre of
its half. A net driven by the clk port or the clock mux gets a BUFx24 beside its driver. A repair only speeds
a branch up, so the pass-through stage's delay buffers are counted again after the last one. Global route and
the detailed route do not change the tree, and the ECO's moves of clock buffers must keep to the same limit.

In trial k4 on r23's placed database (run record r24) the tree stage met the limit, with 59.4 ps at the
slowest pin at SS, and the flops spread 55.8 ps at SS and 47.6 ps at FF, against 64.3 and 57.2 ps for r23's
own tree stage, on placement parasitics. The stage moved 6 buffers to their loads, made 7 twins and added
the two BUFx24 at the clk port and the clock mux.

Routed and extracted (run r27, rh1), the same tree spreads the flops 58.5 ps at SS and 48.5 ps at FF, within
3 ps of its tree stage, and every macro clocks early at both corners. Three nets, though, read 73 to 84 ps at
SS once routed: the input net of a gate clone of the fill controller (106.7 um, 6 loads, 84.2 ps), the clock
mux's test input (107.3 um from its tap, 79.4 ps) and that gate clone's own output, which drives 30 um to a
BUFx24 (74.9 ps).

Run record r28 compares each clock net of rh1 on the placement estimate, on a global route of its final
netlist and on sign-off's extraction. The router puts the long clock nets on M5 and M6, the layers that the
estimate assumes (over the 28 nets whose pins span 60 um or more, the extracted resistance is 20.8 ohm/um at
the median, vias included, and the capacitance 0.164 fF/um, against 19.3 ohm/um and 0.172 fF/um for M5), so
no layer setting is at fault. The tree builder's own nets read within -9.7 to +13.2 ps of their estimate
once routed. The nets that read fast are the ones that the tree stage itself shaped (another split net,
of buffers alone, read 21.4 ps over its estimate but stayed at 46.7 ps):

* The gate clone had been raised one level, onto a net that the transition repair had split, 43 um west
  of that net's driver and away from its other loads. The net's pins spanned 106.7 um, its route took 149.5
  um, and its far end read 84.2 ps against 43.7 ps estimated (52.2 ps on the global route).
* The clock mux's test input hung on the net whose arrival was closest to its target, 107 um away (79.4 ps
  routed against 56.0 ps estimated).
* The gate clone's output drove its first buffer 30 um away, with the clone's own slow input edge behind it.

The tree stage now treats each of these at its cause (``flow/cts_post.tcl``). A late gate that is raised
one level but stands more than 30 um (half of ``CLOCK_NET_SPAN_UM``, the span of a leaf's flops) from the
driver of the net above takes a BUFx12 beside that driver, on the same input, so that the long wire hangs on
a buffer of its own that drives one pin. The transition repair runs once more right after the raise, before
the delay chains, so that they balance the tree as it stays, and a net that it split and that carries a gate
or the clock mux may span at most 60 um. The clock mux's test input takes its tap by arrival and distance
together: a wire longer than 60 um gets BUFx12 repeaters along its way, each counted as one tree level, and
BUFx2 delay buffers beside the mux take up what the tap is early. A gate that drives a single buffer over the
transition gets that buffer beside it, so that the weak gate drives the short wire.

The trials on r23's placement (run record r28) came to this in four steps. Bounding every split net, gated
or not, made 38 twins against rh1's 7 (t1). Bounding only split nets with a gate, after the delay chains,
left the gates behind the split net 26 ps early (t2). Moving that repair before the delay chains balanced the
tree (t3: 55.7 ps of skew at SS and 44.4 ps at FF on the estimate, against 55.7 and 47.3 ps for rh1's tree
stage) but split the net twice and stretched the net above it, which read 68.0 ps at global route, and its
three twins and the mux's BUFx24 repeater cost 0.054 mW of clock power at the tree stage, more than half of
the 0.104 mW left under 10.70 mW. The raise onto a buffer of its own (t5) replaces those splits.

Routed from t5's tree (run r28, before its ECO), the layout's flops spread 56.0 ps at SS and 48.1 ps at FF,
no clock pin is over 60 ps at TT or FF, and the slowest pin at SS reads 64.1 ps against rh1's 84.2 ps. Three
nets still read over 60 ps at SS: the gate clone's output (64.1 ps, 50.9 ps at the tree stage, because the
rule that puts a gate's single buffer beside it acts only on a net already over the transition), the tree
builder's ``clknet_4_5_0_clk_regs`` (61.3 ps, 94 um, at 59.4 ps on the estimate the slowest net of the tree
stage) and ``clknet_1_1_0_clk`` (60.7 ps, 50.1 ps estimated), which carries the raised gate's BUFx12. The
limit is therefore not yet met. Two further trials on the same placement did not settle it: moving every
gate's single first buffer beside it (t6) took the clone's output net to 21.7 ps at global route, but the
94 um net then read 87.6 ps there; and a tree-stage target of 45 ps on nets of 70 um or more (t7), or of 50 ps
on such nets driven by a buffer (t8), split the clk port's first BUFx24, buffered the port again and moved the
flops' mean at FF from 217 to 401 ps (t8).

What routing adds to a long tree net at SS is not bounded at the tree stage or at global route: over r28's
1,407 clock nets the routed figure at SS read up to 10.3 ps over the flow's global route
(``clkbuf_2_1__f_clk_slew1_clk``, 38.1 to 48.4 ps; ``clknet_4_5_0_clk_regs``, 52.7 to 61.3 ps), and the same
net read 6.9 ps under its global route on rh1. The routed layout is the first place where a long clock net's
transition is known to the last picoseconds, so the tree stage stays as rehearsed in r28, and the ECO repairs
what is left there.

``make signoff`` reads the clock transition of the flow's layout in every mode and corner as ``make
own-clocks`` does (``make eco-clock-logs``), and a pin over 60 ps sends the layout to the ECO
(``scripts/eco_needed.py``). There a clock round runs before any hold round (``flow/eco_clock.tcl``). It reads
the transition at every pin of the clock network (the port nets, the tree's buffers, the gates and their
clones, the clock mux, the register and macro clock pins) from the slew lists that our clock script writes on
the input's extraction for each mode and corner, and takes every net with a pin over 60 ps less a margin of 11
ps. The margin covers two differences. Our extraction and sign-off's read the same: on r28e every one of the
28,892 clock pin transitions in func at SS agreed to 0.01 ps between the final report's SPEF and sign-off's SS
extraction, which use the kit's one set of rules. Detailed routing then adds up to the 10.3 ps above to a net
that the ECO routes again, beyond the global route from which the round predicts it, and up to 10.9 ps on
rh1's tree nets (run record r28), which the 11 ps also cover.

The tree's buffers are BUFx24 already, and the worst edges on r28 read 59.2 ps at TT and 59.6 ps at FF against
64.1 ps at SS, so they are shaped by the wire. The round keeps the net's depth and works on the driver. A
buffer that stands more than 10 um from loads lying within 45 um moves to their centre, as the tree stage
moves one, where the net above does not grow by it. A gate, a gate clone or a smaller cell moves up one drive
strength of its family and Vt. Any other BUFx24 gets a twin on the same input, beside it, which takes the
loads on one side of the longer extent, so that each buffer drives half the loads and the net above gains one
pin and no wire. A buffer in series beside the far loads is not used, because it adds a stage of about 32 ps
at SS behind it, and neither is a load buffer moved away from its loads, which moves the slow edge to the next
pin. A route on M6 and M7 alone (11.9 and 12.5 ohm/um against M5's 19.3) was tried on r28's layout and read
within 1 ps of the flow's global route on six of seven nets and 9.7 ps slower on the seventh, so the round
routes on the flow's layers. Up to three steps are made, each predicted on the incremental global route
spliced into the input's extraction as the hold sessions do it, until every repaired net reads 49 ps or less
at SS there. Each step is priced in clock power at TT before it is made, from the session's instance power (a
twin at its driver's power, a larger cell at its width ratio), and no step is made once the total would pass
what the input layout leaves under 10.70 mW, as measured by ``scripts/clock_power.tcl`` with sign-off's
activity in round 0. The log names each net, its driver before and after, its routed figure and its figure
after each step. In run r29 the round had no move yet: ``clknet_4_5_0_clk_regs`` has two loads 86 um from its
driver and 24 um apart, its twin left the far load on a net of its own at 62.8 ps at SS and 60.2 ps at TT
(46.6 ps on the global route), and the round was dropped. Trial c3 on the same layout moved that driver 81 um
to its loads instead, and every clock pin read 51.9 ps or less at SS, 48.5 ps at TT and 49.3 ps at FF in func
once routed. The hold round after it (run r29b) kept those figures, and ``make own-clocks`` passes in every
mode and corner on that layout, the first to do so.

The clock round is routed and measured like a hold round and judged against its input by
``scripts/eco_rounds.py``: the clock transition, the skew, the latest sink and the macros' offsets as our
clock script computes them at SS and FF, setup in every mode and corner, func setup at SS within 5 ps of the
input, the data slew, the router markers, and clock power, which must stay under 10.70 mW. Hold may fall by at
most 5 ps in any mode and corner, because the hold rounds that follow repair it to 8 ps. If the round breaks
nothing, the hold rounds start from it, and a round that lowered a pin still over 60 ps may ask for one more
clock round, up to two. If it breaks a figure or does not complete, it is dropped with its reason in the log
and the hold rounds start from the input layout, so a broken clock edit never costs the hold repair.

Hold cells
----------

The kit has four hold cells, HB1xp67 to HB4xp67, which the platform's dont-use list bars together with every
xp67 cell. The same list reaches synthesis, which must not change, so the flow frees them only for the hold
repairs in func: the tree stage's repair, the func session at global route and the ECO's func repairs
(``HOLD_CELLS`` in ``flow/config.mk``). The resizer takes the buffer with the most delay per area at its
fastest corner, which is HB4xp67 in RVT. Figures from the kit's Liberty, for an input slew of 20 ps and a
load of 1 fF:

=================  ========  ==============  ============================  ====================
cell               area um2  input fF, SS    delay ps, SS / TT / FF        FF delay per um2
                             to FF
=================  ========  ==============  ============================  ====================
BUFx2 (RVT)        0.073     0.51 to 0.58    29.9 / 22.1 / 16.9            232
HB1xp67 (RVT)      0.058     0.30 to 0.34    35.4 / 25.3 / 19.0            326
HB4xp67 (LVT)      0.102     0.71 to 0.85    70.0 / 49.4 / 38.0            373
HB4xp67 (RVT)      0.102     0.68 to 0.80    93.9 / 63.2 / 46.1            452
=================  ========  ==============  ============================  ====================

An HB4xp67 buys about twice the hold of a BUFx2 for each um2 and is 7 sites wide against 5. Its slew limit
is the kit's 320 ps, and its pins are drawn like a buffer's, on M1 at the cell's west and east ends. At SS it
is 2.0 times slower than at FF, against 1.8 for BUFx2, so a ps of hold costs a little more setup. The
test-mode sessions keep BUFx2, because they check setup at 100 MHz. In trial s1 of run record r25, which
freed the hold cells there too, those sessions placed 36 HB4xp67, and func setup at SS fell to -107.5 ps on
64 endpoints, the worst behind one of them on ``luma_valid``.

On r23's placed database, with the cells freed as above (trial s3 of run record r25), the tree stage placed
1,300 HB4xp67 and its capture and shift sessions 38 BUFx2, 1,338 hold cells against r23's 2,523 BUFx2. Every
input stage took fewer: the pixel and luma streams 1 or 2 a bit against 2 to 6, the pass-through 1 a bit
against 2 to 4. OpenROAD's pin access, run on that database as the global-route stage runs it, found an
access point for every one of its 188,240 cell pins, with the HB4xp67 in both row orientations. After the
tree stage, func setup at SS on the placement estimate read -26.9 ps without the tree stage's slew repair
(trial s2) and -49.0 ps with it (s3, TNS -981 ps), against r23's -51.4 ps (TNS -159 ps). The worst paths run
from input ports through a BUFx2 of the test-mode sessions, which come after the func repair, and global
route repairs setup again. After global route and its sessions (trial s3g) the design held 1,643 hold cells
(1,360 HB4xp67 and 283 BUFx2) against r23's 3,326 BUFx2, and func read +2.4 ps of setup at SS and +8.0 ps of
hold at FF on the routing estimate, against r23's +0.1 and +8.1 ps. With the slew margin below at global
route (trial s4g) the count was 1,655, with +2.4 ps of setup and +7.7 ps of hold. Routed from r23's placement
(run r27, rh1), the flow's layout held 1,882 hold buffers, 1,689 of them HB4xp67, against r23's 3,326, with
+29.4 ps of setup at SS and -2.7 ps of hold at FF for the ECO, and the router left no marker.

We aim at no more than 2,000 hold buffers in the final layout, counted in the database (section Hold margins).
Each one is area and power in the rows that the input stages and the fill lanes already crowd, and r18 showed
that half of r17's 6,533 were surplus at sign-off. With the hold cells, one HB4xp67 does the work of about two
BUFx2, and r28e held 1,863.

Slew margin
-----------

Every kit cell has a slew limit of 320 ps, and sign-off holds every pin to it at SS, TT and FF, of which SS
binds. The worst data slew of r23's layout was 320.0 ps at SS (``g_lane[1].u_fill_lane.stage1_chroma[60]``,
pin SI, run record r23), and r23b, the same commit built again, reads 319.98 ps at that pin. Nothing in the
flow asked for less. The global-route stage repairs slew up to the limit on its routing estimate, and the
tree stage did not repair slew at all, although the scan re-stitch and the gate clones make new nets there.
On r23's tree-stage database 24 pins were over the limit at SS, the worst at 510.6 ps.

We timed two layouts on their extraction and, with the final netlist (``5_1_grt.odb``), on both estimates.
The extraction that the flow writes (``6_final.spef``) gives sign-off's worst pin at every corner to 0.01 ps
(at SS, 325.92 against 325.918 ps on r17 and 319.98 against 319.982 ps on r23b). On the pins that the
extraction puts within 40 ps of the limit at SS, the estimates read low (extracted minus estimated slew, in
ps):

======  ====  ==========================  ==========================
layout  pins  global-route estimate       placement estimate
              median, largest             median, largest
======  ====  ==========================  ==========================
r17     16    +17.6, +18.1                +31.3, +107.9
r23b    48    +12.3, +32.5                +12.2, +88.4
======  ====  ==========================  ==========================

Sign-off's worst data slew at SS must be at most 315 ps. The two extractions that we can compare agree to
0.01 ps, so these 5 ps are not spent on our own tools. Like the 5 ps of hold that sign-off must show, they
are kept for the chip's own extraction of the block, which we cannot measure. The repairs work on estimates,
so their margin adds the global-route estimate's largest error near the limit: 5 + 32.5 = 37.5 ps, which we
round up to 12% of the limit (``REPAIR_SLEW_MARGIN``, repairs to 281.6 ps). The same margin holds for the
tree stage's repair_design, which clears the gross violations before the timing repairs, for the
global-route stage's repair_design, and for the ECO's slew step, which sizes drivers up on the extraction.
The placement estimate errs too widely to serve as the last repair. ORFS's own ``SLEW_MARGIN`` would reach
placement's repair as well, which has no need of it because the tree stage and global route repair again,
so the flow sets it for global route alone (``flow/grt_pre.tcl``).

At global route with this margin (trial s4g of run record r25, on the tree stage of s3, whose slew repair
ran at 7%), the stage's repair_design found 6 pins over 281.6 ps on its estimate and added 11 buffers on 5
nets. A new global route of the stage's result, timed as in the table above, still put 3 pins of one net over
320 ps (326.2 ps at ``_64263_/A2``, behind an INVx1 that drives 37 um of wire). The same timing of trial s3g
read that net under 295 ps, so changes elsewhere moved its route by more than 30 ps. The repair at global
route therefore cannot bound sign-off's worst slew alone, and the ECO's slew step, which works on the
extraction, remains the last repair. On r23b's layout it would find 44 pins over 281.6 ps at SS, on the nets
of 6 drivers, two of them scan flops. So that the ECO runs for slew as well, ``make signoff`` sends a layout to
it when sign-off's worst slew in any mode and corner is within 5 ps of its limit, as it does for hold under 5
ps (``scripts/eco_needed.py``). Routed from r23's placement with the margin (run r27, rh1), three pins still
read over 320 ps at SS (344.5 ps at ``u_bank_pair_3.g_buffer[0].macro_wdata[2]/SI``), so such a layout goes
to the ECO on sign-off's electrical failure.

Bounds
------

The bounds hold at SS on the extracted layout and are checked by the project's own clock script in every
mode, at SS and FF.

*Insertion delay, at most 400 ps to any sink of clk.* Sign-off derates early clock paths by 5% and late
ones by 5%, and credits only the part of the tree that two registers share. Two registers that share little
more than the root, such as the two stages of the pass-through bus at the west and east ends of the die or
the warp unit and the far bank pairs, lose about 10% of the insertion delay from their setup and their hold
window. At 400 ps that is 40 ps, which those paths can carry besides the 30 ps of setup uncertainty.

*Skew, at most 80 ps over the flops.* The port budgets count from the mean clock arrival of the port
registers, and sign-off holds every port register within 5% of the period (50 ps) of that mean. Port
registers are spread over the whole die (866 of them in func), so we hold every flop within 40 ps of the
flops' mean, which leaves 10 ps of the 50 ps for the difference between the flow's parasitics and the
extracted ones. Skew between neighbouring flops is left to hold repair, whose margin covers the 8 ps of hold
uncertainty.

*Macro offset, 0 to 120 ps.* The macros are clocked early by design and are not counted in the skew. Each
macro clock pin must arrive no later than the flops' mean arrival, so that its 50 ps hold window is covered
from the early side, and at most 120 ps before it. Every macro input is launched by a register in front of
the macro (its bank pair's request registers, or the fill controller's row-copy registers), and the offset
comes off that path's setup budget, which the offset bound keeps under one eighth of the period.

Run r14 missed all three at SS: its flops' clocks arrived from 378.4 to 492.1 ps (skew 113.7 ps, insertion
delay 492.1 ps), and the row copies clocked 13.5 and 21.2 ps after the flops' mean. Run r15 missed skew and
insertion delay (133.4 and 492.3 ps). At the clock-tree stage, with placement-based parasitics, the tree of
trial c1 gives 343.4 to 400.7 ps at SS (skew 57.4 ps), the macros 18 to 64 ps early and every port register
within 26.7 ps of their mean. Run r16, the first whole run with this tree, misses on the extracted layout: 301.5 to
406.5 ps at SS (skew 105.0 ps) and 91.4 ps of skew at FF, with the macros 10 to 67 ps early (run record r16). Run r17 reads 310.3 to
406.8 ps at SS (skew 96.5 ps) and 79.7 ps of skew at FF, with the macros 23.8 to 52.5 ps early (run record
r17). Run r23e, with clk at the middle of the north edge, reads 297.2 to 390.8 ps at SS (skew 93.6 ps) and
81.1 ps of skew at FF, with bank pair 3's macros 12.7 and 13.9 ps after the flops' mean at FF (run record r23).

Vt mix
======

Flops and clock buffers are LVT. Synthesis maps to LVT, RVT and SLVT, and repair uses SLVT only on critical
paths. SLVT is at most 35% of the cells (planned share below 20%). The share is checked on the final netlist
by the project's own script.


Flow
====

The flow is OpenROAD-flow-scripts on the ASAP7 platform, with our own hooks from the floorplan to the ECO
stage and the hand-off (``flow/``). ``make place``, ``make cts``, ``make route`` and ``make final`` stop after
the named stage, and the results are kept under ``build/flow``.

``make signoff`` rebuilds the design from a clean checkout to a routed, filled GDS (``make final``) and runs
``signoff run signoff/tenon_cwf.toml --record`` on it. The routed layout then goes to the ECO stage
(``make eco``) in any of these cases, and ``scripts/eco_needed.py`` prints each reason:

* the verdict is SIGNOFF FAIL,
* sign-off reads less than 5 ps of hold in some mode and corner (section Hold margins),
* sign-off's worst slew in some mode and corner is within 5 ps of its limit (section Slew margin),
* a clock pin is over the clock transition in some mode and corner, as ``make own-clocks`` reads it on the
  flow's layout (``make eco-clock-logs``, section Clock transition).

After the ECO the command runs again on the ECO's layout. The project's own checks (``make own-checks``) then
run on the last layout:

* the scan shift simulation through all eight chains on the final netlist,
* the four-state reset simulation on the synthesized netlist and on the RTL,
* the SLVT share, the pin edges and the pin order,
* clock insertion delay, skew and the macros' offset at both corners in every mode,
* the route of the pass-through bus over the bank row,
* utilization, outline and the other floorplan targets.

``make signoff`` fails unless the last verdict is SIGNOFF PASS and every own check passes. It records which
layout sign-off judged last in ``build/signoff/judged_results``, and ``make handoff`` builds the views from
that layout. ``make own-faults`` shows each own check failing on a planted fault. After the 1.1 stages,
``make signoff`` goes on with release 1.2's ECO (section Fill statistics).

ECO stages
----------

The 1.1 ECO (``make eco``) works on the routed database in rounds, starting from sign-off's reports on it.
Where a clock pin of the input layout is over the clock transition, a clock round comes first
(``flow/eco_clock.tcl``). It repairs every net with a pin over 60 ps less an 11 ps margin at the net's driver,
predicts each step on the global route and prices it in clock power, and is then routed and judged against its
input like any other round. Section Clock transition gives its moves and limits. The hold rounds start from
the clock round only if it breaks nothing.

A hold round has these steps:

#. In the first hold round only, ``flow/eco.tcl`` edits the layout. It splits clock leaves over the fanout
   limit, moves a leaf buffer to the centre of its sinks where one of their clock pins is over the clock
   transition, and delays the leaf of a port register that sign-off found early. It sizes up the driver of
   each net with a pin over its slew limit less the slew margin, one drive strength at a time (section Slew
   margin), and routes the touched nets globally.
#. ``flow/eco_hold.tcl`` repairs hold in func, capture and shift, one session each, to the ECO's margin of
   8 ps (section Hold margins).
#. ``flow/eco_route.tcl`` routes, one attempt a session. An attempt that stops with DRT-1231 is followed by
   one that also tears up the net of the pin it names, and the last of three attempts routes every net again
   from its guide.
#. After the final report, ``flow/eco_time.tcl`` times the round's extraction in every mode,
   ``scripts/check_clocks.tcl`` checks its clock tree as ``make own-clocks`` does, and
   ``scripts/clock_power.tcl`` measures its clock power with sign-off's activity.

``scripts/eco_rounds.py`` then judges the round, decides whether another one follows and picks the round that
goes on, as section Hold margins describes. ``make eco-rounds-cases``, which CI runs, shows that decision
failing on bad figure files and taking the expected decision on the others. In the release run (r30) the clock
round's first route attempt stopped on DRT-1231 and the second routed clean.

Release 1.2's FILLSTAT ECO is a stage of its own, which starts from the 1.1 ECO's layout of run r30e
(``make eco-fill-stat``, and ``make signoff-fill-stat`` with its sign-off). Its rounds are judged as the 1.1
rounds are. Section Fill statistics, subsection The ECO, describes it.


Fill statistics (release 1.2)
=============================

Release 1.2 adds FILLSTAT, a read-only register at 0x11 that gives the number of pixels of the last tile sent
that left with the neutral chroma (*Tenon-CWF interface*, section Register map). The change is made as an ECO
on the routed 1.1 layout, so the new unit is small and reads only registers that 1.1 already has. The frozen
RTL, model and testbench stay as they are, and the change stands as patches in ``eco/fill_stat/`` that make
applies to copies under ``build/fill_stat/``.

Counting
--------

A pixel is counted when it leaves its lane in the tile's last pass still a hole. That is exactly the branch of
the select in lane stage 9 (F12) that takes the neutral Cb and Cr: the slot carries a pixel, the center is not
valid, the pass found no weight (S = 0) and the pass is the last. The unit reads it one cycle later from the
lanes' output registers (F13), where the valid and last-pass bits of lane 0 and bit 30 of each lane's pixel
tell it, so it needs nothing from inside a lane. The lanes run in step, so 0 to 2 holes arrive per cycle.

With one pass the tail of one tile and the head of the next leave the lanes in the same pass, so one count
cannot serve. ``fill_stat`` keeps an 11-bit count per buffer, stepped by the holes of its buffer, which lane
0's output buffer bit gives. A toggle names the buffer of the tile that leaves next, since tiles leave in
buffer order. In the cycle in which the output accepts a tile's last beat, FILLSTAT takes that buffer's count,
the count starts again from the holes of that cycle, and the toggle flips. A hole of that buffer cannot in fact
arrive in that cycle, because the fill side finishes the other buffer's tile between two tiles of one buffer,
but the count keeps it anyway.

=============================  =====  ========================================================================
register                       bits   loaded
=============================  =====  ========================================================================
hole count, buffers A and B    2x11   every cycle: the count plus the holes of its buffer, or only those holes
                                      when its tile's last beat is accepted
FILLSTAT                       11     when a tile's last beat is accepted, from that tile's buffer
sent buffer toggle             1      when a tile's last beat is accepted
lane 0 output buffer bit       1      every cycle, with the lane's output pixel
=============================  =====  ========================================================================

The lane's output buffer bit is in 1.1's RTL but was left unread, so synthesis removed it, and it comes back
as one flip-flop. The unit therefore adds 35 flip-flops, one more than the plan's estimate of 34. The counts,
FILLSTAT and the toggle take the core reset. The buffer bit, like the lane's other output registers, has none.
The configuration unit's read multiplexer returns FILLSTAT in bits 10:0 at 0x11, and the read data hold
register takes it like any other register.

The counts clear by a select after the adder, not by zeroing the adder's input. The acceptance comes from
out_ready, whose input delay of 450 ps leaves about 440 ps for the logic behind it, and the first trial's
synthesis, with the clear ahead of the adder, put it through the carry chain.

The ECO
-------

The ECO starts from the 1.1 layout, run r30e's, which ``make signoff`` rebuilds from the frozen RTL and flow.
``make fill-stat-start`` compares that build's sign-off figures with the run record of release 1.1 digit for
digit and writes the SHA-1s of its ``6_final.odb``, ``.def`` and ``.v`` to ``eco/fill_stat/start.sha1``, and
``make eco-fill-stat`` stops when its start differs from them.

The patched RTL is synthesized whole by the flow's own synthesis (``make fill-stat-synth``), and that netlist
is the ECO's ``files.synth``. The new cells are the new registers' fan-in cones in it, down to registers and
ports that 1.1 has, which ``eco/fill_stat/added_logic.py`` lists: 35 flip-flops and 146 gates, which include a
copy of the core reset's test-mode multiplexer. The read path is not taken from that synthesis, because the
patched read multiplexer is a new cone for bits 10:0 and the old one would stay behind. In 1.1 the multiplexer
gives 0 at 0x11, so FILLSTAT is ORed into the hold register's D inputs under an address match
(``eco/fill_stat/read_patch.v``, 25 cells from its own synthesis). The new registers keep the synthesis's
names, and existing cells and nets are found by name: the registers by their synthesis names, the ports
through their input buffers, the hold register by its bit.

Synthesis merges equal registers and keeps either name, so 45 bits of ``divisor_half`` and
``divisor_half_triple`` in the lanes come back from the patched synthesis under their twin's name. The ECO
keeps the 1.1 cells, and equiv matches merged registers by function.

``eco/fill_stat/eco_fill_stat.tcl`` then works on the routed database.

* The new cells are created under the synthesis names with their brackets escaped, as the flow's own cells
  are. With plain brackets the names do not survive the extraction: every reader of the SPEF, our timing and
  sign-off's alike, missed the new flops' pins (STA-1648), and their nets were timed without wire. That was
  the cause of run r31's five scan-link misses.
* Each new cell's target is the mean of the pins it shares a net with, with every placed cell fixed. A placed
  pin on a port's net weighs eight, because out_ready's 450 ps of input delay leaves the least room.
* Fill and decap cells are taken out, every 1.1 cell is locked, and the detailed placer puts the new cells on
  the free sites. The router's fill step puts fill back in the gaps left.
* Each new flop takes a leaf of the register tree within 30 um whose sinks' mean arrival at SS is nearest the
  mean of all leaves, at most four new sinks a leaf.
* The nets whose pins changed lose their wires and are routed again, first globally.

The new flops then join the scan chains in a session of their own (``eco/fill_stat/eco_fill_stat_scan.tcl``),
which reads the edited database at SS and FF with func's constraints. In the
session that created them, the STA gave the new flops' clock pins an arrival but their outputs none, so no link
out of a new flop could be timed there.

* The 35 flops share out over the eight chains so that no two chains differ by more than one flop, and each
  chain takes its group in one run, with the scan enable of the flop after it.
* A scan link holds hold only while its capture clock does not come much later than its launch clock: with no
  skew a link has about 28 ps of hold at FF, so it keeps the 8 ps margin up to about 20 ps of late capture.
  The run is therefore ordered by clock arrival at FF, from that of the flop before the splice towards that
  of the flop after it, so that the spread between the two is shared out over the links.
* For each chain, the links nearest the group whose two flops are on the new flops' clock are candidates,
  and the first eight that func can time are tried. A link among the register port's flops would join the
  asynchronous clocks, which func does not time. Each candidate is scored by the worst hold at FF of the links
  it makes (into the run, inside it and out of it), timed by the STA with the 8 ps uncertainty, the derates
  and the common-path credit, and the best is kept.
* A link under the 8 ps margin takes the kit's smallest hold cell (HB1xp67 to HB4xp67) that lifts it over
  the margin, placed beside its scan input. The session reads the global route's estimate for the nets that
  the edits changed, the clock leaves among them, as the hold sessions do. The links' own nets have no wire
  yet, which leaves out a few ps of data delay, and the hold rounds see the rest.
* Each new flop takes the scan enable leaf with room under the fanout limit of 24 whose driver is nearest.
  Most leaves already drive 24 loads, so the enable of the flop after the splice will not do: the first trial
  of run r32 left three leaves at 29 to 32 loads and one of them at 354.9 ps of slew. The session stops on any
  net of a new cell over the fanout limit.
* The chain file is written again by tracing every chain from scan_in in the database.

The route's first attempt routes the net of every pin in ``eco/fill_stat/access_pins.txt`` again from its
guide. The one pin there stopped round 1's first attempt with DRT-1231 in three runs, whatever the splices
were, and the cause inside the router was not found (run record r32).

Setup and hold are repaired on the start's extraction with the global route for the new nets
(``eco/fill_stat/eco_fill_stat_hold.tcl``, which is the 1.1 ECO's hold session with three changes). A
session of its own resizes the ECO's own cells for func setup, to a margin of 45 ps, with every 1.1 cell held.
Hold is then repaired in func, capture and shift, a session each, by buffers only, and a session stops on any
1.1 cell that changes size. The flow's ECO route and final report follow, and each round is timed in every
mode on its own extraction, with the clock checks and the clock power, and judged by ``scripts/eco_rounds.py``
as the 1.1 ECO's rounds are. Another hold round follows where hold is under 8 ps anywhere.

Each round also writes its named paths (``eco/fill_stat/link_timing.tcl``): the 20 worst hold endpoints at FF
in each mode and every scan link into, inside and out of the new runs, with hold at SS, TT and FF and setup
at SS. Each hold session of the next round times the same paths before and after its repair. A path counts as
changed where the round has changed a net of its data path or of either clock path (a net without wire, or one
that the session's repair touched), and it is then only reported. An unchanged path that reads more than 1 ps
away from the round's timing at any corner stops the session with both figures, because the session would
then repair against a different view from the one that judges it. That check would have stopped run r31's
second round, whose sessions read five links 20 ps better than its timing did. A read of the extraction that
leaves nets unmatched (STA-1648 or STA-1650 in a round's timing) stops the round too.

A round that stops, in a session, its route or its timing, ends the rounds but not the ECO. The best routed
and judged round so far goes on, chosen as ``scripts/eco_rounds.py`` chooses with the rounds so far as the
limit, and the stop is written to the rounds log with the error line that caused it. Only a stop in round 1,
which leaves no routed round, fails the ECO. ``FILL_STAT_FIRST_ROUND=N`` keeps rounds 1 to N-1 of an earlier
run and starts at round N.

``make fill-stat-build-start`` builds the start alone from an empty ``build/``: the 1.1 flow, sign-off on its
layout, the ECO decision, the 1.1 ECO and the start check, and then it stops.

The ECO's own sign-off configuration is ``signoff/tenon_cwf_fill_stat.toml``. It takes the locked limits,
the ECO's design description (``eco/fill_stat/design.json``, which names the patched copies), the patched
synthesis and the ECO's layout. Its ``[frozen]`` table keeps ports, pins, pin order, outline and placement. The
check does not count fill, so the table needs no exception for it. Its goals bound cells added (295: the 206 cells of the added logic and
at most one hold buffer at each new path end), cells removed and moved (none) and nets rerouted (450).

``make signoff-fill-stat`` runs the ECO, then ``signoff run signoff/tenon_cwf_fill_stat.toml --record`` and
the own checks on the ECO's layout, patched synthesis and design description. A release run whose ``build/``
already holds the checked 1.1 layout can start there.

Planned values
==============

These values rest on estimates and are replaced as the figures come in.

=====================================  ====================  ==============================================
value                                  section               replaced by
=====================================  ====================  ==============================================
cells and area per unit                Units                 the first synthesis
core and die                           Size                  the floorplan of each new synthesis
flop count and chain length            Scan                  the scan-stitched netlist
SLVT share                             Vt mix                the final netlist
=====================================  ====================  ==============================================
