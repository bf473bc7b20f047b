r14: closure run
================

The flow of commit 628991f from synthesis to GDS in a build folder of its own (8 threads), then the
sign-off command with ``--record`` and the project's own checks on its layout. The source tree was a copy of
that commit's checkout. It is the first run with the new grid (run record r13), the balanced clock gates,
the register clones, the scan chains re-stitched along the tree, the pass-through strips, the south pins
at the middle of the edge, hold repair at SS, TT and FF, and the RTL that Icarus reads.

Clock tree
----------

The tree builder gives the 80 clock gates a tree of their own. In r10 the flops behind them landed from
34 ps before to 37 ps after the ungated flops at SS. Two ways of balancing them were tried on this run's
placement.

Each gate's input was first moved to the ungated tree net whose arrival, plus 1 ps for each 10 um of wire,
put its flops closest to the ungated mean. 75 gates moved, and the script predicted every branch within
8 ps. With the new loads on the upper tree nets the branches then spread much further, from 407 to 648 ps
against an ungated mean of 436 ps (placement estimate, SS), and the scan links from those branches needed
up to 256 ps of hold. That attempt was dropped before routing.

Gates whose flops land early now get a chain of BUFx2 ahead of their clock input instead. One buffer
measured 25.8 ps on the first gate, and 53 buffers went in front of 48 gates:

::

    [INFO FLW-0950] ungated flops: 4407, mean arrival 428.7 ps; 80 clock gates, 48 of them early by more than 10 ps
    [INFO FLW-0952] one delay buffer adds 25.8 ps
    [INFO FLW-0953] 53 delay buffers ahead of 48 clock gates; gated branches now -15.6 to 48.7 ps from the ungated mean of 428.7 ps

Branches that land late keep their place. 15 clock nets with 25 or 26 sinks were split by a twin buffer,
and every macro now takes its clock one level above its input registers, so no leaf carries a macro pin.

Scan chains and hold
--------------------

The chains are stitched by location at placement and re-stitched along the built tree, each chain keeping
its flops and ports. Hold is repaired at SS, TT and FF with a 10 ps margin.

=========================================  ===============  ===============
figure (4_cts.odb, after test-mode hold)   r10              r14
=========================================  ===============  ===============
scan links                                 9,997            10,239
links between flops on different clock     6,682            1,272
nets
links with hold buffers                    2,409            874
hold buffers on scan links                 3,852            1,745
hold buffers, tree stage                   4,762            2,944
hold buffers, capture and shift            446              424
hold buffers, global route                 498              919
hold buffers in all                        5,706            4,287
=========================================  ===============  ===============

r10 repaired hold at SS and FF with no margin; r14 repairs at SS, TT and FF with 10 ps, and still needs a
quarter fewer buffers.

Register clones
---------------

``flow/clone_registers.tcl`` runs on the first global placement, before the chains are stitched, and clones
the window registers, the center luma and the weight-table flops so that each copy drives at most 8 loads
that lie together. The old buffer trees on these nets are removed.

::

    [INFO FLW-0960] cloned 543 of 564 registers into 242 copies, 774 buffers and inverters removed, 588 inverters added

On r10's placement the same stage gave, at SS after placement:

=====================  =======  ================  =======  =========  ============
class                  flops    loads max / mean  buffers  inverters  worst slack
=====================  =======  ================  =======  =========  ============
center luma, before    20       31 / 23.6         20       20         179.6 ps
center luma, after     70       8 / 6.7           0        68         222.4 ps
weight table, before   192      16 / 16.0         192      96         336.0 ps
weight table, after    384      8 / 8.0           19       192        422.2 ps
window, before         352      11 / 2.3          15       337        224.0 ps
window, after          357      8 / 2.4           8        341        232.1 ps
=====================  =======  ================  =======  =========  ============

Loads are the end loads through any buffers, and the slack is the worst over the paths that start at the
class (placement estimate). 19 weight-table copies kept a buffer, because placement left them about 20 um
from their loads. The lookup index (``stage0_index``, 80 flops with up to 192 loads) is not cloned, since
that would add about 1,300 flops.

Placement
---------

The pass-through stages are set on the 465 sites of each end strip of the bank row, in pin order, and fixed
through global placement. The south pins sit within 40 um of the middle of the edge. Placement gave 49,233
cells (SLVT 9.6%) and a setup WNS of +38.5 ps at SS on the placement estimate. Global routing had no
overflow, with M6 at 24.4% and M7 at 1.5% of their tracks.

Sign-off
--------

FILLED IN FROM THE SIGN-OFF OF THIS RUN
