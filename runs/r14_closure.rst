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

Routing and sign-off
--------------------

Global routing had no overflow. Detailed routing took 46 minutes at 11 GB (r10: 1 h 50 min at 23 GB) and
ended with no violation. Sign-off then gave:

::

    PASS  ir           ... drop/VDD 0.90643 % (at most 2), 6.34 mV at u_fill_ctrl.copy_write_address[0]$_DFFE_PP_
                           drop/VSS 0.90371 % (at most 2), 6.33 mV at clkbuf_5_7__f_clk_regs
    PASS  routing, drc ... rules 0 violations; deck ran 258 rules, drc_violations 0
    PASS  electrical   ... fanout/func/SS 0 pins over; worst _44486_/Y 24 (at most 24)
    OPEN  slack        ... hold/func/FF: -0.000253 ns, g_lane[0].u_fill_lane.out_pixel[1]$_DFF_P_/QN to
                           u_fill_ctrl.pack[1]$_DFF_P_/D; 1 of 21071 endpoints miss
                           hold/shift/FF: -0.001995 ns, u_pt_pipe.west_stage_data[123]$_DFF_P_/QN to
                           u_reg_port.xfer_wdata[19]$_DFF_P_/SI; 3 of 21124 endpoints miss
    FAIL  clocks       ... port_skew/func/SS/clk: 0.062039 ns (at most 0.05), u_bank_pair_3.g_buffer[1].macro_wdata[2]
                           slew/func/TT: 90.386 ps (at most 60), u_out_format.g_entry[22].entry_beat[7]$_DFF_P_/CLK;
                           29 of 10251 pins over
    FAIL  rtl          ... random: 99 differences from the RTL in 64 random runs of 20000 cycles:
                           g_lane[0].u_fill_lane.stage0_index[0] in cycle 0, ...

The ir, routing, drc and electrical checks failed only on the pending rows of r10, which nothing fails under
any more. Everything else passed: design, bench, gatesim, coverage, mutants, equiv, structure, crossings,
placement, macros, grid, lvs, power, parasitics, corners, exceptions, constrained, sdc and goals (die
25,624 um\ :sup:`2`, aspect 1.4004, 1,536 tile cycles).

=============================================  ====================  ====================
figure (sign-off unless stated)                r10                   r14
=============================================  ====================  ====================
setup func SS / TT / FF                        +8.5 / +143.5 /       +13.5 / +154.1 /
                                               +210.7 ps             +229.3 ps
setup shift and capture SS                     +3,572 ps             +3,585 ps
hold func SS / TT / FF                         +1.7 / -3.5 / -8.6    +11.0 / +8.2 / -0.3
hold shift and capture SS / TT / FF            +1.8 / -3.5 / -8.6    +10.0 / +3.2 / -2.0
hold endpoints missing at FF                   148                   1 (func), 3 (test)
static IR drop VDD / VSS                       7.7% / 6.5%           0.91% / 0.90%
power on the workload                          87.7 mW               64.2 mW
clock slew at TT                               96.9 ps (16 pins)     90.4 ps (29 pins)
port skew at SS                                50.5 ps               62.0 ps
clock skew (sign-off's figure)                 100.1 ps              108.6 ps
mean clock arrival at SS                       344.8 ps              395.2 ps
fanout over 24                                 5 nets                0
router violations, DRC markers                 0, 1                  0, 0
cells after synthesis / routed                 48,976 / 57,244       48,828 / 59,707
wire                                           381,554 um            393,348 um
M6 / M7 wire                                   48,004 / 772 um       58,133 / 3,601 um
utilization as routed                          60.7%                 61.9%
=============================================  ====================  ====================

The routed design has 2,463 more cells than r10 despite 1,419 fewer hold buffers: the clones and their
inverters, the delay and twin buffers of the tree, and repair buffers at three corners.

The twenty worst setup paths at SS (our own timing with the same SPEF and 5% derates, worst +21.5 ps, which
is sign-off's +13.5 ps without its memory derate and port reference) fall into three classes: out_ready to
the enables of the output FIFO's entry gates (13 paths), the write queues' merge registers to their entry
gates in the warp unit (5), and luma_first to the tile controller (2). The lane's product paths, which held
r10's worst slack (+8.5 ps), are out of the twenty since the weight-table flops were cloned. The FIFO paths
are long because the output formatter sits east of the row copies under bank pair 3 (its cells' centroid is
at 149.5, 68.4 um), 80 um from the out pins at the middle of the south edge.

Own checks
----------

Scan shift (8 chains, 2,578 cycles), the four-state reset on the netlist and on the RTL, the SLVT share
(8.09%), pin edges and order and the floorplan targets pass. Two fail:

* Clocks: at SS the flops' clocks arrive from 378.4 to 492.1 ps (skew 113.7 ps against 80, insertion delay
  492.1 ps against 400), and the row copies' clock pins, on a level-5 tree net with their 25 fF each, arrive
  13.5 and 21.2 ps after the flops' mean. The latest flops are the bank pairs' request registers behind their
  late clock gates. The ungated flops' mean rose from 372 ps in r10 to about 423 ps once the clock wires lost
  their double-spacing rule.
* Pass-through route: every bit now crosses in its middle stage, between the two strips, but 201 of 288 leave
  the bank row's height on the way (104 to the north, 97 to the south) through the repeaters that repair put
  on these 180 um nets in the bands, and 76.7% of the horizontal length over the banks is on M6.

The hand-off views were built, and their cross-check failed on one port: chain 0 began on the register
port's ``xfer_req``, a reg_clk flop, so the func models have no clk arc at scan_in[0].

``signoff run signoff/tenon_cwf.toml --release`` on the same layout, from the checkout that carries the
release note, gave SIGNOFF FAIL with 26 checks passed and rtl, slack and clocks failed, which matches the run
above once the pending rows no longer count.

What was not run
----------------

The ECO stage was not run on r14. Its tear-up rule for nets on pin bars is untested through routing (run
record r12).
