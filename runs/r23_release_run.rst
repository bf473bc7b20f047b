r23: release run of 1.1
=======================

Run r23 ran ``make signoff`` from a clean clone of commit ff7ea37, in a folder beside the project's checkout,
so that sign-off's lock item compares the locked limits. Against release 1.0 the commit carries the
register-clone hook that repeats (run record r19), the clk pin at the middle of the north edge (run record
r21), scan chains by clock subtree (run record r22), hold margins of 8 ps before routing and the ECO in every
mode (run records r18 and r20), and the ECO taken whenever sign-off's hold is under 5 ps. Tools: Yosys
0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), signoff 1.6d, all at 8 threads.

Two builds of one commit
------------------------

A second clone of ff7ea37 was built to the tree stage 9 minutes after r23 started, beside r19's detailed route
and r20's sign-off. Every stage database from synthesis to ``4_cts.odb`` (the tree stage after its capture and
shift sessions) has the same SHA-1 in both builds, global placement included (``3_3_place_gp.odb``
96f309c4, ``4_cts.odb`` 945034bf). Global route and later were built once.

The tree stage
--------------

With clk at the middle of the north edge, the builder's tree gave the ungated flops a mean arrival of 330.0 ps
at SS on placement parasitics, against r17's 364.6 ps. The re-stitch left 907 links across clock leaves, 7
above the least that 914 leaves in eight chains allow, and 207 across parent nets:

::

   [INFO FLW-0969] pass-through input stage: 13 leaves (196 flops moved off shared leaves) on pt_west_clkbuf
     from clknet_2_1_0_clk_regs with 0 delay buffers; -26.1 to -21.8 ps from the flops' mean of 333.5 ps
   [INFO FLW-0966] scan chains re-stitched along the clock tree: 10239 links, across clock leaves 6658 before
     and 907 after, across parent nets 5437 before and 207 after; 914 leaves, 0 split; chains of 1281, 1281,
     1281, 1281, 1281, 1280, 1281, 1281
   [INFO FLW-0980] 2294 hold buffers in the design after the tree stage's repair
   [INFO FLW-0938] cts capture after repair: hold 13.84 / 12.41 / 5.94 ps, ... 2367 hold buffers in the design
   [INFO FLW-0938] cts shift after repair: hold 25.66 / 15.17 / 7.05 ps, ... 2523 hold buffers in the design
   [INFO FLW-0938] grt capture after repair: hold 14.53 / 13.59 / 6.08 ps, ... 3116 hold buffers in the design
   [INFO FLW-0938] grt shift after repair: hold 32.2 / 16.73 / 8.14 ps, ... 3271 hold buffers in the design
   [INFO FLW-0938] grt func after repair: hold 25.99 / 15.05 / 8.05 ps, setup 0.12 / 153.07 / 234.74 ps
     (SS / TT / FF), 3326 hold buffers in the design

The capture sessions ended under their 8 ps at FF (5.94 and 6.08 ps), after the incremental route and
legalization that follow the repair.

Sign-off on the flow's layout
-----------------------------

The flow took 1 h 55 min to the GDS, beside r19's detailed route, r20's sign-off, the second build and a CI run (detailed route 2,481 s at 11.1 GB, 0 violations). Sign-off then gave
SIGNOFF FAIL on hold alone:

::

   FAIL  slack        47 of 54 items passed, 239 s
     fail hold/func/FF: -0.004274 ns (at least 0), g_lane[1].u_fill_lane.out_pixel[9]$_DFF_P_/QN to
       u_fill_ctrl.pack[40]$_DFF_P_/D; 4 of 21162 endpoints miss, by 0.007856 ns in all
     fail hold/shift/SS: -0.001859 ns (at least 0), reg_wdata[24] to u_reg_port.xfer_wdata[24]$_DFF_P_/D;
       1 of 21197 endpoints miss, by 0.001859 ns in all
     fail hold/shift/FF: ... 6 of 21197 endpoints miss, by 0.01137 ns in all
   SIGNOFF FAIL tenon_cwf (not signed off): 26 passed; failed: slack; open: rtl; ...

This is the outcome the margins of 8 ps before routing plan for. The func misses sit on the fill lanes'
outputs into the fill controller's pack registers, behind the pack gate, where run record r18 found the
routing estimate up to 40 ps too optimistic; the test-mode misses on the register port's inputs are the
port paths whose estimate moved with the reference register. Electrical passed (worst slew at SS 320.0 ps
at g_lane[1].u_fill_lane.stage1_chroma[60]/SI, exactly at its limit, and over it nowhere), and so did every
other check but rtl. ``scripts/eco_needed.py`` printed the verdict and seven hold figures under 5 ps, and
``make signoff`` went on to the ECO.

The ECO
-------

``flow/eco.tcl`` found one leaf with slow clock edges and moved it to the centre of its four flops
(``clkbuf_1_0__f_u_fill_ctrl.pack_clk_clone1``, 16.1 um), and its func repair added 136 hold buffers, the
first of them on ``u_reg_port.xfer_wdata[24]`` (-3.8 ps in func before the repair). The mode sessions then
added 5 in capture, 4 in shift and none in func:

::

   [INFO FLW-0942] 0 clock buffers split, 1 leaves moved, 0 leaves delayed, 137 cells new or moved, 274 nets
     to route again: 274 touched, 0 from the routing report
   [INFO FLW-0985] eco capture before repair: hold 11.38 / 1.81 / -18.4 ps, ... 3462 hold buffers, 488 nets
     on the placement estimate
   [INFO FLW-0986] eco capture after repair: hold 11.38 / 12.98 / 8.01 ps, ... 3467 hold buffers
   [INFO FLW-0986] eco shift after repair: hold 26.53 / 15.48 / 8.14 ps, ... 3471 hold buffers
   [INFO FLW-0985] eco func before repair: hold 24.59 / 1.81 / -15.81 ps, ... 502 nets on the placement estimate
   [INFO FLW-0986] eco func after repair: hold 24.59 / 14.64 / 8.01 ps, ... 3471 hold buffers, 0 nets to route again

The func session's -15.81 ps went to +8.01 ps with no cell changed: the readings before a repair take the
ECO's rerouted nets on a placement estimate made before the constraints name the clocks, and the resizer's
own estimate of those nets then read no miss. The first route attempt routed all nets clean. The ECO took 35 minutes
to its routed layout (``flow/eco.tcl`` 5, the three sessions 9, the route 20) and 5 more to its final report and
GDS. Sign-off on its layout took 15 minutes and the own checks 26, so the whole ``make signoff`` took 3 h 35 min
and ended with status 2, as it must while a check fails.

Sign-off on the ECO's layout
----------------------------

``signoff run signoff/tenon_cwf.toml --record`` on the ECO's layout gave SIGNOFF FAIL: 26 checks passed, slack
failed at one endpoint, and rtl is open on its ``tool:`` row.

::

   FAIL  slack        51 of 54 items passed, 259 s
     fail hold/func/FF: -0.000832 ns (at least 0), g_lane[1].u_fill_lane.out_pixel[9]$_DFF_P_/QN to
       u_fill_ctrl.pack[40]$_DFF_P_/D; 1 of 21162 endpoints miss, by 0.000832 ns in all
     fail hold/shift/FF and hold/capture/FF: the same endpoint
   SIGNOFF FAIL tenon_cwf (not signed off): 26 passed; failed: slack; open: rtl; ...

The endpoint is the one that failed worst before the ECO (-4.3 ps). Its flop hangs on
``clkbuf_1_0__f_u_fill_ctrl.pack_clk_clone1_twin``, the twin of the leaf that ``flow/eco.tcl`` moved, and the
net that feeds both leaves lost its wire when the leaf moved. Every ECO session therefore timed that clock
net on the placement estimate, which reads the routed clock wire faster than it is. The capture clock of pack[40]
then arrived later after the route than the repair had assumed, by more than the 8 ps margin held. The
repair of the other 205 endpoints held: every other hold figure is above the 5 ps trigger. A fix is to give
the nets of moved and new clock buffers the clock wire's resistance in the ECO sessions, or a route estimate,
and not to move a leaf whose slew is within sign-off's limit; neither has run.

Figures of the ECO's layout, with the flow's layout before it:

==========================================  ========================  ========================
figure                                      r23 (flow)                r23e (ECO)
==========================================  ========================  ========================
setup, func, SS / TT / FF (ps)              +18.9 / +165.5 / +243.9   +19.3 / +165.5 / +243.4
setup, shift and capture (ps)               +3,482.0 / +3,644.2 /     +3,482.1 / +3,644.3 /
                                            +3,734.6                  +3,734.6
hold, func (ps)                             +17.5 / +9.5 / -4.3       +24.7 / +14.6 / -0.8
hold, shift and capture (ps)                -1.9 / -0.7 / -4.3        +11.4 / +13.0 / -0.8
hold buffers in the database                3,326                     3,471
cells as routed                             55,962                    56,107
power / clock power (mW)                    64.91 / 10.61             64.92 / 10.60
static IR drop, VDD / VSS                   0.84% / 1.08%             0.84% / 1.08%
clock slew at TT, sign-off (ps)             49.7                      35.8
port skew, func, SS / FF (ps)               33.3 / 32.2               33.3 / 32.2
worst slew at SS (ps, at most 320)          320.0                     320.0
router and DRC markers                      0 / 0                     0 / 0
==========================================  ========================  ========================

Own checks, hand-off and the release verdict
--------------------------------------------

``make signoff`` then ran the own checks on the ECO's layout. Scan (SCAN PASS, 8 chains, 2,578 shift cycles),
reset on the netlist and on the RTL, the SLVT share (8.61%), pins, the floorplan and the rtl check on the
synthesized netlist passed. The clock check failed in every mode:

::

   check_clocks: clock clk: 10177 flops, insertion delay 297.2 to 390.8 ps (mean 331.7), skew 93.6 ps; latest sink 390.8 ps
   check_clocks: clock clk: skew 93.6 ps over the flops is over 80 ps
   check_clocks: clock clk: 10177 flops, insertion delay 185.9 to 267.0 ps (mean 214.9), skew 81.1 ps; latest sink 267.0 ps
   check_clocks: clock clk: macro u_bank_pair_3.g_buffer[0].u_bank.u_macro/clk clocked -12.7 ps before the flops' mean, outside 0 to 120 ps
   check_clocks: clock clk: macro u_bank_pair_3.g_buffer[1].u_bank.u_macro/clk clocked -13.9 ps before the flops' mean, outside 0 to 120 ps

The pin at the middle of the north edge lowered the insertion delay by about 25 ps at SS, so the latest flop
now passes, but the spread grew: the gated branches left the tree stage 16.6 ps early to 19.0 ps late of the
ungated mean, and bank pair 3's macros, hung one level up at the tree stage, clock 15 to 16 ps before the
mean at SS but 13 to 14 ps after it at FF. The causes were not examined further. The pass-through check
failed as in r17e, with 159 bits leaving the bank row's height on the input stage (r17e 162, r19 150).

``make handoff`` on the ECO's layout passed the cross-check at all 846 ports (least margins: setup 75.9 ps at
out_ready at SS, hold 28.0 ps at reg_wdata[24] at FF, clock-to-output 188.3 ps at out_valid at SS). The models'
mean clk arrival is 280.7, 222.9 and 189.8 ps at SS, TT and FF. ``signoff run signoff/tenon_cwf.toml
--release`` on the same layout gave SIGNOFF FAIL with 27 checks passed and rtl and slack failed.

Hold buffers by place
---------------------

From ``scripts/hold_place.tcl`` on the ECO's layout, with r17e and r19 for comparison:

============================================  =======  =======  =======
class                                         r17e     r19      r23e
============================================  =======  =======  =======
first stage: pass-through (pt_in_*)             1,013      895      976
first stage: other inputs                         785      783      718
register port                                      89      117       10
internal: warp unit                             1,288    1,140      602
internal: fill lanes 0 and 1                      973    1,100      221
internal: output formatter                        453      383       17
internal: configuration                           394      461      137
internal: fill window and fill controller         469      481      285
internal: other units                             183      162       76
macro inputs                                      223      109      234
shared                                            663      661      195
total                                           6,533    6,292    3,471
scan links (every endpoint an SI pin)           1,747    1,684      151
============================================  =======  =======  =======

The scan links fell from 1,747 to 151 and the output formatter's buffers, all of them scan links before, from
453 to 17. The units' buffers fell with the margin. The input stages now hold most of what is left: 1,694 of
3,471, the pass-through alone 976, since their minimum input delays are locked and the port registers'
spread sets their hold need.

Release 1.1
-----------

The gains were measured against the lower of r17e and r19, by more than the two builds differ:

=====================  ===========  ===========  ===========  ==========  ==========
figure                 r17e         r19          spread       r23e        gain
=====================  ===========  ===========  ===========  ==========  ==========
power_mw               65.29        65.28        0.01         64.92       0.36
clock_power_mw         10.78        10.86        0.08         10.60       0.18
hold buffers           6,533        6,292        241          3,471       2,821
=====================  ===========  ===========  ===========  ==========  ==========

Nothing that 1.0 met may be lost, though, and two things were: hold at FF at one endpoint, and the clock
check's skew at SS and FF and the macros' offset at FF, each worse than the best of r17e and r19. Release 1.1
is not cut.

Not run or open
---------------

- The fix for the ECO's estimate of a moved leaf's clock net has not been written or run.
- The causes of the wider skew and of bank pair 3's late macros at FF were not examined.
- Global route and the stages after it were built once, so their repeatability is not shown.
- The 3,000 hold buffers aimed at are not reached (3,471).
