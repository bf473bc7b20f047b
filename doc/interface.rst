===================
Tenon-CWF interface
===================

Tenon-CWF takes a tile's luma on one valid/ready stream and its rectified color pixels on another, and returns
the fused tile on a third. A register port on its own clock loads the weight table, pass count, neutral value
and tile geometry. A 288-bit bus from the tone mapper passes through the block unchanged. This document states
what is seen at the ports and registers, closely enough to write a testbench from it. The parameter
``FILL_LANES`` is 2.


Ports
=====

Every port is timed with a BUFx4_ASAP7_75t_L driver and a 5 fF load. Input and output budgets are the delays taken
outside the block, counted from the mean clock arrival at the block's registers, in func mode. The test and
reset ports get 30% of the period in func mode, and in shift and capture every port gets 30% of the 10 ns
period of clk.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 14 38

   * - port
     - dir
     - width
     - edge
     - clock
     - budget
     - use
   * - clk
     - in
     - 1
     - north
     -
     -
     - core clock
   * - rst_n
     - in
     - 1
     - north
     - clk
     - 30%
     - core reset, active low
   * - reg_clk
     - in
     - 1
     - north
     -
     -
     - register port clock, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - north
     - reg_clk
     - in 5 ns
     - register port reset, active low
   * - test_mode
     - in
     - 1
     - north
     - clk
     - 30%
     - 1 in shift and capture, 0 in func
   * - scan_en
     - in
     - 1
     - north
     - clk
     - 30%
     - 1 while the chains shift
   * - scan_in
     - in
     - 8
     - north
     - clk
     - 30%
     - chain inputs
   * - scan_out
     - out
     - 8
     - south
     - clk
     - 30%
     - chain outputs
   * - luma_valid, luma_first
     - in
     - 1, 1
     - north
     - clk
     - in 450 ps
     - luma stream
   * - luma_tile
     - in
     - 4
     - north
     - clk
     - in 450 ps
     - tile number, read with luma_first
   * - luma_data
     - in
     - 40
     - north
     - clk
     - in 450 ps
     - four luma pixels
   * - luma_ready
     - out
     - 1
     - north
     - clk
     - out 400 ps
     -
   * - pix_valid, pix_first
     - in
     - 1, 1
     - north
     - clk
     - in 450 ps
     - color stream
   * - pix_tile
     - in
     - 4
     - north
     - clk
     - in 450 ps
     - tile number, read with pix_first
   * - pix_data
     - in
     - 56
     - north
     - clk
     - in 450 ps
     - two color pixels
   * - pix_ready
     - out
     - 1
     - north
     - clk
     - out 400 ps
     -
   * - out_valid, out_last
     - out
     - 1, 1
     - south
     - clk
     - out 400 ps
     - output stream, out_last on a tile's last beat
   * - out_data
     - out
     - 60
     - south
     - clk
     - out 400 ps
     - two fused pixels
   * - out_ready
     - in
     - 1
     - south
     - clk
     - in 450 ps
     -
   * - reg_req, reg_write
     - in
     - 1, 1
     - north
     - reg_clk
     - in 5 ns
     - request, 1 for a write
   * - reg_addr
     - in
     - 8
     - north
     - reg_clk
     - in 5 ns
     - register index
   * - reg_wdata
     - in
     - 32
     - north
     - reg_clk
     - in 5 ns
     -
   * - reg_ack
     - out
     - 1
     - north
     - reg_clk
     - out 5 ns
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - north
     - reg_clk
     - out 5 ns
     - read data, valid while reg_ack is 1 after a read
   * - pt_in_data, pt_in_side
     - in
     - 256, 32
     - west
     - clk
     - in 550 ps
     - tone mapper bus
   * - pt_out_data, pt_out_side
     - out
     - 256, 32
     - east
     - clk
     - out 500 ps
     - the same, 2 cycles later

Pin order
---------

North and south pins are on M5. The pin placer spreads each edge's groups along it, close to the logic that
they serve, and the LEF gives every position. The pass-through pins are on M4, from south to north in bit order
(pt_in_data, then pt_in_side), over the height of the edge with 5 um kept free at each end. Bit i of pt_in and
bit i of pt_out are at the same height, so that the neighbors can route the bus straight. The pin-order file
records the height of every pass-through bit.


Streams
=======

A beat transfers at a rising edge of clk where valid and ready are both 1. The block's ready may rise and fall
in any cycle, and a source may raise or drop valid in any cycle. Once out_valid is 1, the block keeps it at 1
and keeps out_data and out_last unchanged until the beat transfers or a core reset takes effect.

Data formats
------------

Pixel 0 of a beat is always the western one.

=============  ==============  ================================================================
field          bits            meaning
=============  ==============  ================================================================
luma_data      10k+9 : 10k     luma of pixel k (k = 0 to 3)
pix_data       28k+27 : 28k    pixel k (k = 0, 1) as {disparity[7:0], Cr[9:0], Cb[9:0]}
out_data       30k+29 : 30k    pixel k (k = 0, 1) as {Cr[9:0], Cb[9:0], Y[9:0]}
=============  ==============  ================================================================

The disparity is unsigned 6.2 fixed point (0 to 63.75 pixels). Luma and chroma are unsigned 10-bit values.

Tile order
----------

A tile is 16 rows of 64 target columns. Every stream is in raster order.

=============  =======  ===================================================================
stream         beats    beat j carries
=============  =======  ===================================================================
luma           256      row j / 16, columns 4 (j mod 16) to 4 (j mod 16) + 3
color          1,024    row j / 64, source columns 2 (j mod 64) and 2 (j mod 64) + 1
output         512      row j / 32, columns 2 (j mod 32) and 2 (j mod 32) + 1
=============  =======  ===================================================================

Source columns 0 to 63 are the tile's own columns and 64 to 127 the apron to the east. The first beat of a
tile on each input stream has its first flag set and carries the tile number (0 to 15, counting up by one per
tile and wrapping) on pix_tile or luma_tile. The tile number is read only with a first flag. out_last is 1 on
output beat 511 and 0 on every other beat.

The block takes a tile's luma before it uses the tile's color beats, and it takes the next tile's luma only
once a tile buffer is free. luma_ready is 0 from the cycle after a tile's 256th luma beat until the fill side
has taken the tile, and at the earliest the next tile's first luma beat is accepted one cycle after that. A
source must therefore not wait for ready on one stream before offering the other. The color stream has a
two-beat input buffer, so pix_ready can be 1 while the luma of the same tile is still loading.

Tiles leave in the order in which they were framed, each as exactly 512 beats.


Processing
==========

This section is what the reference model computes. The tile set used by a tile is fixed when its first luma
beat is accepted, or again at a restart of the load (see Registers).

Warp
----

For a color pixel at source column s with disparity d, the shift is ``(d + 2) >> 2`` computed without
overflow (0 to 64), and the target column is t = s - shift. The pixel is dropped when t < 0, when
t >= col_limit or when its row >= row_limit. Every other pixel is compared with the word at (row, t): it
writes {valid = 1, d, Cr, Cb} and keeps the luma when the word is not valid or d is strictly larger than the
stored disparity.

The outcome equals that of handling the pixels one at a time in arrival order, pixel 0 of a beat before pixel
1, so ties go to the earlier arrival. Within a row, a later source can land on the same column only with a
larger shift, and so with a strictly larger disparity. At the ports the Z-test therefore never rejects, and
the result is that of the last pixel to land on each column in raster order. For example, source column 40
with d = 42 has a shift of 11 and lands on column 29. With d = 255 the shift is 64, so source columns 64 to
127 land on 0 to 63 and columns 0 to 63 are dropped.

Fill
----

The fill makes ``passes`` passes (1 to 3) over the tile. In each pass, a hole (valid = 0) at (r, c) with luma
Yc looks at its eight neighbors. A neighbor counts only when it lies inside the tile and inside the geometry,
and was valid at the start of the pass. For each counting neighbor n, ``w_n = weight[|Yc - Yn| >> 5]``. With S
the sum of w_n and N the sum of w_n times the neighbor's chroma (separately for Cb and Cr), the hole takes
``floor((2N + S) / (2S))`` for each channel, which is N / S rounded half up, and becomes valid. When S = 0 it
stays a hole. A pixel that is valid at the start of the pass keeps its value. Pixels filled in a pass count as
valid only from the next pass on.

After the last pass every pixel that is still a hole leaves with the neutral Cb and Cr and its own luma.
Pixels outside the geometry (columns >= col_limit or rows >= row_limit) are never filled and leave the same
way.

For example, a hole with Yc = 510 and two counting neighbors, W with Y = 500 and Cb = 600 and E with Y = 540
and Cb = 601, uses weight[0] for both (differences 10 and 30). With the reset table that is 32, so S = 64,
N = 38,432 and Cb = floor(76,928 / 128) = 601.


Collisions and ordering
=======================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - both pixels of a beat land on one target column
     - pixel 1 wins only with a strictly larger disparity, else pixel 0 (or the stored word) stays
   * - both pixels of a beat land on different words of one bank
     - both are handled, pixel 0 first. The second read waits for a free slot and the stream may stall
   * - a read of a word whose write is still in the read-modify-write pipeline or in the write queue
     - the read takes the newest data, so the outcome is that of arrival order
   * - a read and an older write to different words of one bank in one cycle
     - the read goes first and the write waits in the bank's queue. A full queue stalls the color stream
       (pix_ready falls once the input buffer fills). No beat is lost and the outcome does not change
   * - a register write during a tile
     - it changes only the programmed set, and no tile in flight sees it
   * - COMMIT during a tile
     - the committed set changes. The next tile whose first luma beat is accepted after the core performs
       the COMMIT uses it. A COMMIT whose reg_ack rose before a tile's first luma beat was offered applies
       to that tile. A COMMIT in progress while the first luma beat is accepted applies to that tile or to
       the next one, and the order is free. Inside the core a COMMIT in the same cycle as the copy into the
       warp set gives the tile the old committed set
   * - the tail of tile T and the head of tile T+1 in the fill pipeline together
     - each uses its own tile set
   * - out_ready low in any cycle of the last pass (before the first beat, in mid-row, at a row or pass
       boundary, on the out_last beat) or between tiles
     - the fill stops issuing slot pairs once its credit is used up, and the beats in flight wait in the
       output FIFO. No beat is lost, repeated or reordered, out_data and out_last hold, and the fill latency
       does not change. Slot pairs of a pass that is not the last need no credit, so out_ready does not
       hold them up. When the fill is stopped, the warp side stops once it has a loaded tile waiting
   * - reset of one domain during a register transfer
     - see Resets
   * - first flags and tile numbers that disagree
     - see Framing

Two register transfers never overlap, since the port handles one at a time.


Framing
=======

After a core reset the block accepts and drops beats on each stream until a beat with its first flag. It then
loads that luma tile, and compares the tile numbers of the loaded luma tile and the waiting first color beat.
With d = (pix_tile - luma_tile) mod 16:

=========  ==================================================================================
d          outcome
=========  ==================================================================================
0          the tile is processed
1 to 7     the color stream is ahead. The loaded luma tile is dropped, and the luma stream drops
           beats up to its next first flag, whose tile is loaded and compared again
8 to 15    the color stream is behind. Color beats are dropped up to the next pix_first, which is
           compared again
=========  ==================================================================================

A first flag in the wrong place is handled in the same way. A flagged luma beat during the luma load
restarts the load with the new tile number. A flagged color beat in mid-tile aborts the tile, which produces
no output. The flagged beat then waits for the next luma tile and is compared with it. A beat without a flag
where a tile should start is dropped, as are the beats after it up to the next flag. luma_ready is 1 only
while the warp side has a free buffer or is loading luma, so a luma flag can be misplaced only during the
load. A tile cut by a core reset is lost whole, and its remaining beats are dropped up to the next flag on
each stream.

The framing error count in STATUS counts each event once, together with the beats dropped to resolve it.

=================================================  ==========================================================
event                                              counted
=================================================  ==========================================================
a beat without a flag where a tile should start    once for the run of beats dropped up to the next flag,
                                                   per stream
a flagged luma beat during the load                once
a flagged color beat in mid-tile                   once
a tile number mismatch                             once, with the beats or the luma tile dropped for it,
                                                   until the next match. Luma beats without a flag after a
                                                   luma tile dropped for it count as a beat without a flag
                                                   where a tile should start
=================================================  ==========================================================

Two events in one cycle both count. Nothing counts from a core reset until the first match after it, so the
drops and the mismatch of the first resynchronization are free. A dropped tile produces no output.


Latency and throughput
======================

Pass-through
------------

pt_out_data and pt_out_side show the value that pt_in_data and pt_in_side had at the rising edge of clk two
edges earlier, exactly. The bus has no reset and runs on through a core reset. Its value in the first two
cycles after power-up is unknown.

Fill latency
------------

The fill latency, from the read slot of a center word's lower-right lead word to the write slot of the center
word, is fixed for every word, row and pass, with or without back-pressure. *Tenon-CWF specification*, section
Fill engine, defines and derives it. It is not visible at the ports on its own, and T0 below includes it.

Tile latency
------------

When the fill side is idle and out_ready is held at 1, tile latency is counted from the rising edge that
accepts a tile's last color beat to the rising edge that transfers its out_last beat. With P passes it is

   T(P) = 512 P + T0, with T0 = 52 cycles

T0 is 4 cycles from the last color beat to the hand-over of the tile, 32 for the fill side's first-row read,
and 16 from the read slot of the tile's last word to the out_last beat at the port. It holds when no pixel of
the tile's last 16 color beats lands inside the picture, so that the write queues are empty when the last beat
is accepted. This is the usual case, since those beats carry source columns 96 to 127 of row 15. When they do
land, the hand-over takes longer (9 cycles instead of 4 when the last beat lands with empty queues), and T(P)
grows by the same amount. The 512 beats of the last pass leave on 512 consecutive cycles, so the first output
beat transfers at T(P) - 511.

These figures are for two lanes. At one lane T(P) = 1,024 P + 85, with the same 5 more cycles when the tile's
last color beats land, and the last pass's beats leave on every other cycle, so the first output beat
transfers at T(P) - 1,022.

Throughput
----------

With both inputs always valid and out_ready always 1, tiles of three passes follow each other every 1,536
cycles in steady state while the warp side takes at most 1,536 cycles a tile, and the output then carries 512
beats every 1,536 cycles. *Tenon-CWF specification*, section Warp side, gives the scenes for which the warp
side takes longer and the periods that follow. At two lanes, with one or two passes, the warp side sets the
rate, at least 1,280 cycles a tile (256 luma and 1,024 color beats). At one lane tiles of three passes follow
each other every 3,072 cycles.


Register port
=============

The register port is a four-phase request/acknowledge handshake on reg_clk:

1. The master sets reg_write, reg_addr and (for a write) reg_wdata, and raises reg_req.
2. It holds them until reg_ack is 1. For a read, reg_rdata is valid while reg_ack is 1.
3. It drops reg_req, and the block then drops reg_ack.
4. It raises reg_req for the next transfer only after reg_ack is 0.

The port samples reg_req, loads its hold registers and passes the request to the core through a two-flop
synchronizer. The core performs the access once, and its acknowledge returns through a second synchronizer.
The write has landed in the core before reg_ack rises.

=========================================  ====================  ====================
step, in reg_clk edges, counting the edge  func                  capture
that samples reg_req as the first
=========================================  ====================  ====================
edge that samples reg_req high to reg_ack  4 (5 right after      7
high                                       a register reset)
edge that samples reg_req low to the port  3                     6
idle again
=========================================  ====================  ====================

In func mode these hold for clk at 1.0 GHz and reg_clk at 100 MHz, and reg_clk may stop between transfers.
The core goes on with its tiles meanwhile, and the port works again when the clock returns. reg_rdata changes
only when a read is acknowledged, or when a register-port reset cuts a read short (see Register port reset
alone), and after a write it keeps the last value read. Writes have no side effect beyond storing the
value, so a write performed twice leaves the same state.

Register map
------------

reg_addr is a register index, and every register is 32 bits wide. Bits not named read 0, and writes to them
are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 50 20

   * - addr
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - RO
     - 31:0 0x43574631
     - 0x43574631
   * - 0x01
     - COMMIT
     - WO, reads 0
     - 0: writing 1 copies the programmed set into the committed set, writing 0 does nothing
     -
   * - 0x02
     - PASSES
     - RW
     - 1:0 pass count, 1 to 3, with 0 taken as 1
     - 3
   * - 0x03
     - NEUTRAL
     - RW
     - 9:0 neutral Cb, 25:16 neutral Cr
     - 0x02000200
   * - 0x04
     - GEOMETRY
     - RW
     - 6:0 col_limit, 12:8 row_limit. 0 is taken as the maximum (64, 16), larger values are clamped to it
     - 0x00001040
   * - 0x08 to 0x0F
     - WEIGHT0 to WEIGHT7
     - RW
     - WEIGHTi holds entries 4i to 4i+3, entry 4i+j in bits 8j+5 : 8j
     - entry e is 32 - e
   * - 0x10
     - STATUS
     - RO
     - 15:0 framing error count (saturates at 0xFFFF), 16 warp side busy, 17 fill side busy
     - 0
   * - 0x11
     - FILLSTAT (new in 1.2)
     - RO
     - 10:0 pixels of the last tile sent that left with the neutral Cb and Cr, 0 to 1,024
     - 0
   * - others
     -
     - RO
     - read 0, writes ignored
     -

Reads of PASSES, NEUTRAL, GEOMETRY and WEIGHT0 to WEIGHT7 return the programmed set, with the named bits as
written. The rules for 0 and for values out of range apply when COMMIT copies the set, so PASSES reads 0 after
a write of 0, and GEOMETRY reads 0x1F7F after a write of all ones. COMMIT looks only at bit 0. The reset
weight table is 32, 31, ..., 1 for entries 0 to 31 (WEIGHT0 resets to 0x1D1E1F20). The warp side is busy from
the acceptance of a tile's first luma beat until the fill side takes the tile, or until a tile dropped or
aborted has left the warp side. A luma tile dropped for a mismatch with the color stream ahead clears the bit
at once. A loaded tile that waits while color beats are dropped as behind keeps it, and an aborted tile keeps
it until the warp unit is idle. The fill side is busy from the cycle in which it takes a tile until the last
beat of its last tile has been accepted at the port. A read of STATUS reports the busy bits of the cycle in
which the core performs it.

FILLSTAT (new in 1.2) tells the camera firmware how much of a tile the fill could not reach, and so how many
passes to program and when a scene's occlusion is too large. It counts the pixels of the last tile sent that
were still holes after the tile's last pass, so that they left with the neutral Cb and Cr of the tile's set.
A pixel that was valid after the warp, or that a pass filled, is not counted. A tile that no color pixel
reaches reads 1,024 and one in which every pixel is valid reads 0. Pixels outside the programmed geometry
count like any other, since they leave as holes.

FILLSTAT changes once per tile, in the cycle in which the tile's last beat is accepted at the output
(out_valid, out_ready and out_last high). A read that the core performs in that cycle returns the previous
tile's count, and a read in any later cycle the new one. The cycle in which the core performs a read is not
seen at the ports: a read whose reg_req rises within a few reg_clk cycles of the acceptance may return either
count, never a mix of the two. Until the first tile after a core reset has left, FILLSTAT reads 0. A core
reset clears FILLSTAT and the counts of the tiles in flight, so a tile cut by the reset is never reported and
the first complete tile after it is counted from its first pixel. A register-port reset alone does not touch
FILLSTAT.

Tile sets
---------

There are five copies of the settings: programmed, committed, warp, and two fill sets (one per buffer).

=================  ===================================================================
set                loaded
=================  ===================================================================
programmed         by register writes
committed          from the programmed set, by a write of 1 to COMMIT
warp               from the committed set, when a tile's first luma beat is accepted
fill (buffer b)    from the warp set, when the fill side takes the tile in buffer b
=================  ===================================================================

A tile thus uses the committed set as it stood when its first luma beat was accepted, for the whole warp and
every pass.


Resets
======

rst_n resets the core and reg_rst_n the register port. Both are synchronized inside the block, on assertion
and on release, so in func mode every port output changes only at a rising edge of its clock. Each reset input
must be held low for its minimum length while its clock runs.

==========  ================  ==============================================================================
reset       minimum length    reason
==========  ================  ==============================================================================
rst_n       4 clk cycles      core_reset must be high for at least 2 clk edges, to flush the core's request
                              synchronizer (which has no reset) while accesses are blocked. One more cycle
                              covers the synchronizer missing the first or last low sample. Clock gates with
                              a reset open in the first reset cycle
reg_rst_n   3 reg_clk cycles  reg_reset must be high for at least 2 edges, and the reset must outlast the
                              core's answer to a request that it cut short (at most 3 clk cycles after the
                              request falls). This holds while reg_clk is no faster than clk
==========  ================  ==============================================================================

At power-up both resets must be low while their clocks make at least these numbers of edges. The
synchronizer flops have no clear, so the synchronized resets are unknown for the first two edges and no output
is defined before then. The register port's request flop also holds an unknown value until its own reset has
acted, and the core would take a 1 there as a request with unknown address and data. So at power-up rst_n must
stay low until reg_rst_n has been low for its 3 reg_clk cycles, and then for 4 more clk cycles. In test mode the
lengths count cycles of clk for both resets.

Core reset alone
----------------

pix_ready, luma_ready and out_valid fall at the second or third rising edge of clk after rst_n falls and stay
0 until the reset has ended. Beats transferred before they fall were accepted by the core and are lost with
the tile. The programmed, committed, warp and fill sets and STATUS return to their reset values. The tile
buffers and row copies keep their contents, which no later tile reads before writing. The output FIFO is
emptied, and a tile that was partly sent is not finished, so the output's next beat is the first beat of a
new tile. The block then frames again (see Framing). The pass-through bus is not affected.

No register access is performed while the core is in reset. A transfer that the core performed before the
reset completes normally, and its reg_ack may rise while the core is still in reset, at the latest 3 clk and 3
reg_clk cycles after rst_n falls. A write done by it is cleared by the reset. A transfer that the core had not
yet performed waits and is performed after the reset, so its write lands in the freshly reset set. A read is
never torn by a core reset, because the read data is held in a register that changes only at a read access.

The synchronized reset falls at the second or third rising edge of clk after rst_n rises. luma_ready and
pix_ready rise at the next edge, so a flagged beat offered in the first cycle after the reset ends is accepted
at the end of the cycle after it.

Register port reset alone
-------------------------

reg_ack falls at the second or third rising edge of reg_clk after reg_rst_n falls. The core's settings and
STATUS are not touched. A transfer that the reset cuts short is performed by the core either entirely or not
at all, because the request is held in registers that the reset does not clear. The port takes a new request
from the second reg_clk edge after its reset ends, and once it sees the core's acknowledge of the old request
low. A reg_req that the master still holds high after the reset starts a new transfer, which performs the
access again and leaves the same state. A read that the reset cuts short may still load reg_rdata, at the edge
at which the reset takes effect, while reg_ack is 0.

Both resets
-----------

Once the block has been through its power-up reset, the two resets may be asserted and released in any order
and overlap in any way. After both have ended, the settings are at their reset values unless a pending write
was performed after the core reset, as above.

Test modes
----------

In shift (test_mode = 1, scan_en = 1) and capture (test_mode = 1, scan_en = 0) clk runs at 100 MHz and also
clocks the register-port domain, and both reset synchronizers are bypassed so that rst_n and reg_rst_n act at
the next edge. In test mode pix_ready, luma_ready, out_valid and reg_ack fall as soon as their reset input
falls. In func mode test_mode and scan_en must be 0.
