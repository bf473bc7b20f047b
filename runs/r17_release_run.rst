r17: test-mode hold at global route, pass-through input clock, release run
==========================================================================

Run r16 failed sign-off on two things besides the rtl check's ``tool:`` row: the scan-enable slew of the
clock-gate clones (fixed in the flow before r17, checked only at the clock-tree stage) and hold in shift and
capture, -0.09 ps at FF at one endpoint. Our own pass-through check failed as well, because the input
stage's hold buffers spilled out of the west strip. Before r17 we worked on r16's databases: the hold repair
in the test modes after global route, the cause of the pass-through input stage's hold buffers, and a count
of all hold buffers by what they serve. Then r17 ran ``make signoff`` from a clean clone of commit 4002a3f,
in a folder beside the project's checkout, so that sign-off's lock item compares the locked limits.

Test modes at global route
--------------------------

Only the clock-tree stage repaired hold in shift and capture. The global-route stage repaired func alone, and
the path from ``u_cfg_core.xfer_rdata[2]`` to ``u_reg_port.reg_rdata[2]``, which only the test modes time,
ended at -0.09 ps at FF. ``flow/test_hold.tcl`` now also runs on the global-route database: capture, shift,
then func, each in a session of its own, each routing globally first and timing on that routing. Func comes
last and repairs setup as well as hold, because the test modes' buffers sit on its paths too. The margin is
15 ps in every mode, as in *Tenon-CWF specification*, section Clock tree.

On r16's global-route database (``5_1_grt.odb``), worst slack in ps at SS / TT / FF with global-routing
parasitics, and hold buffers in the design (instances named ``hold`` and a number):

=======  ========================  ========================  ========================  =======
session  hold before               hold after                setup after               buffers
=======  ========================  ========================  ========================  =======
capture  24.0 / 11.4 / 2.7         28.7 / 21.0 / 11.5        3,521 / 3,657 / 3,734     7,873
shift    39.9 / 23.2 / 13.9        39.9 / 23.2 / 15.0        3,537 / 3,671 / 3,746     7,876
func     38.9 / 23.0 / 6.3         39.0 / 23.2 / 11.4        1.9 / 142.8 / 220.9       8,111
=======  ========================  ========================  ========================  =======

r16's database held 7,486 hold buffers, so the three sessions added 387, 3 and 235. Func's setup at SS
read -21.1 ps before its session and +1.9 ps after it. The repairs stop at 15 ps in their own estimate, and the
legalization and incremental route after them leave 11.4 to 11.5 ps at FF. The three sessions took 13
minutes on 4 threads.

Pass-through input stage
------------------------

The west stage's inputs have a minimum input delay of 0, counted from the register that sign-off picks
nearest the flops' mean arrival. For hold, sign-off launches them on that register's early clock and
captures on the flop's late clock. On r16's final layout at FF (extracted, one corner loaded), the stage
clocked 1.3 to 21.4 ps after the mean of all clk registers (median 13.9 ps) and -10.5 to +9.5 ps around the
port registers' mean (222.6 ps), each midway between its early and late arrival, and its late clock came 30
to 53 ps after the reference's early clock. Bit 254 shows the result:

::

   196.43  clock network delay (propagated)      reference register, early
   197.42 v pt_in_data[254] (in)
    ... 7 hold buffers and the input buffer (input622), 98 ps ...
   295.39 v u_pt_pipe.west_stage_data[254]$_DFF_P_/D
   245.18  clock network delay (propagated)      capture, late
   258.42  data required time (8 ps uncertainty, 5.24 ps hold)
    36.97  slack (MET)

Without its hold buffers this bit would have about -50 ps. Over the 288 bits, the hold buffers that serve
only that bit's input number 4 to 7 (median 6), 1,618 in all, 21.6% of the design's hold buffers. The strip
holds the 288 flops, their input buffers and the scan inverters, and has room for one or two more cells per
bit, so 283 bits had cells north or south of the bank row.

The fix gives the stage a clock branch of its own, tapped about 30 ps before the flops' mean at SS, inside
the specification's 40 ps bound on every flop and sign-off's 50 ps bar on port registers. We tried it at the
clock-tree stage on r16's placed database (``3_place.odb``, commit 62cce23) with the current flow, including
the tree stage's func hold repair. Offsets are from the mean of every clk register pin, midway between its
early and late arrival, with placement parasitics. Hold cells per bit are those on the bit's worst hold path.

=====  ===============================================  =================  =================  ==========  =======
trial  west-stage clock                                 SS offset (ps)     FF offset (ps)     per bit     design
=====  ===============================================  =================  =================  ==========  =======
w0     as in r16                                        n/a                +3.6 to +24.1      4 / 6 / 7   6,410
w1     leaves serving only the stage raised one level   -31.9 to -20.2,    -8.6 to +25.4      3 / 5 / 8   6,258
       at a time (5 of the 14 leaves)                   5 leaves
w2     w1, with the stage's flops moved off shared      +2.1 median after  -18.2 to +15.5     2 / 5 / 7   6,275
       leaves onto twins first                          the stage
w3     own BUFx24 branch, tap search without a limit    -53.3 to -48.6     -24.2 to -16.7     2 / 3 / 4   5,753
w4     own branch, nearest early tap and one BUFx2      -31.7 to -26.9     -15.2 to -7.6      3 / 4 / 5   5,915
=====  ===============================================  =================  =================  ==========  =======

In w1 and w2 the raised leaves, BUFx24 each, loaded the upper net they joined (15 inputs on
``clknet_4_4_0_clk_regs``), whose own delay then grew, and after the stage's later steps the west flops at SS
sat from -28.5 to +11.8 ps around the mean. A branch of their own decouples them. The tree's levels are about
30 ps apart at SS: w3's tap search ended 50 ps early, which took the SS skew to 100.3 ps and a port register
to 43.2 ps from the mean, so w4 keeps the nearest tap that is not late and adds a BUFx2 (27.5 ps) ahead of the
branch. w4 left the clock bounds as they were without it (skew 90.7 ps at SS, port registers within 34.0 ps
of their mean at SS and 29.4 ps at FF, the same as w1) and cut the tree stage's hold buffers by 495. The
flow keeps w4.

Four hold cells per bit are still more than the strip holds, because sign-off's hold check on these inputs
carries the whole OCV spread of the capture clock: at FF about 25 ps besides the uncertainty. Clocking the
stage earlier than 30 ps before the mean would break the skew bound. We expect the pass-through check to
improve but not to pass.

Hold buffers by place
---------------------

r16's final database holds 7,486 hold buffers. The stage logs add up to 3,876, because the resizer sets its
count back to zero whenever it takes buffers back: the clock-tree stage placed 6,412 (its log: 2,898),
capture 566, shift none and global route 508 (its log: 412). The flow now counts them in the database after
each repair.

Each buffer was followed forward through buffers and logic to its endpoints (register D, SI and enable pins,
macro pins, output ports) and backward to its startpoints. A buffer whose startpoints are all input ports of
one group counts in that group's first stage; one with a register-port unit at either end counts in the
register port; the others count by the unit of their endpoints, or as macro inputs, and those with endpoints
in several units count as shared. The walk is structural, so func's case analysis is not applied. "SI only"
counts buffers whose every endpoint is a scan input, that is, scan links.

============================================  =======  ======  ==========  =======  =======  =======
class                                         buffers  share   tree stage  capture  global   SI only
                                                                                    route
============================================  =======  ======  ==========  =======  =======  =======
first stage: pass-through (pt_in_*)             1,618   21.6%       1,417      201        0        0
first stage: pixel stream (pix_*)                 369    4.9%         307       62        0        0
first stage: luma stream (luma_*)                 254    3.4%         208       46        0        0
first stage: register port (reg_*)                131    1.7%          61       70        0        0
first stage: control (rst_n, scan_*)               63    0.8%          54        9        0       55
first stage: out_ready                              1    0.0%           1        0        0        0
register port                                     116    1.5%           3      113        0       39
internal: warp unit                             1,110   14.8%       1,014        1       95      410
internal: fill lane 0                           1,013   13.5%         926        1       86      111
internal: output formatter                        478    6.4%         469        1        8      478
internal: configuration                           424    5.7%         317       20       87      153
internal: fill lane 1                             364    4.9%         320        0       44      102
internal: fill window                             221    3.0%         206        1       14      135
internal: fill controller                         183    2.4%         159        1       23       64
internal: tile controller, pass-through,          166    2.2%         153        4        9      145
luma loader, bank pairs, reset synchronizer
macro inputs: banks                               105    1.4%          71       34        0        0
macro inputs: row copies                           67    0.9%          36        0       31        0
shared: endpoints in several units                744    9.9%         631        2      111        0
shared: input ports with other startpoints         59    0.8%          59        0        0        0
total                                           7,486  100.0%       6,412      566      508    1,692
============================================  =======  ======  ==========  =======  =======  =======

The input stages take 2,436 (32.5%), the pass-through alone 1,618. Scan links take 1,692 (22.6%), among
them every one of the output formatter's 478, whose array sits far from the clock branches that its chain
segments join. Of the shared ones, 255 go to lane 1 and the fill window together, and 200 to the warp unit
with one of the bank pairs. The table is condensed from the output of ``scripts/hold_place.tcl``.

The run
-------

``make signoff`` ran from a clean clone of commit 4002a3f in a folder beside the project's checkout, on 8
threads. The flow took 1 h 55 min to the filled GDS, with a CI run beside it for the first 28 minutes
(detailed route 39 minutes at 11.6 GB, no violation), and sign-off 13 minutes.
At the clock-tree stage the pass-through branch was tapped on ``clknet_2_1_0_clk_regs`` with no delay
buffer, and the stage landed 22.1 to 26.5 ps before the flops' mean at SS:

::

   [INFO FLW-0969] pass-through input stage: 13 leaves (190 flops moved off shared leaves) on pt_west_clkbuf
     from clknet_2_1_0_clk_regs with 0 delay buffers; -26.5 to -22.1 ps from the flops' mean of 364.6 ps
   [INFO FLW-0980] 5360 hold buffers in the design after the tree stage's repair
   [INFO FLW-0938] grt capture after repair: hold 27.8 / 21.85 / 14.63 ps, ... 6323 hold buffers in the design
   [INFO FLW-0938] grt shift after repair: hold 31.48 / 21.07 / 15.01 ps, ... 6329 hold buffers in the design
   [INFO FLW-0938] grt func after repair: hold 24.19 / 19.58 / 15.0 ps, setup 13.25 / 151.64 / 225.75 ps
     (SS / TT / FF), 6533 hold buffers in the design

Sign-off on the flow's layout gave SIGNOFF FAIL: 26 checks passed, rtl open on its ``tool:`` row, and
electrical failed at one pin. Slack passed in every mode and corner, the test modes included, and the lock
item compared the locked limits and passed:

::

   FAIL  electrical   25 of 28 items passed, 212 s
           fail slew/func/SS: 1 pins over; worst place4982/A 0.3259 ns (at most 0.32)
   SIGNOFF FAIL tenon_cwf (not signed off): 26 passed; failed: electrical; open: rtl; ...

The pin is on ``g_lane[0].u_fill_lane.out_pixel[20]``, which an INVx2 drives to three loads 220 um apart
(36 fF of wire). ``make signoff`` then started the ECO stage, but the stage had no step for slew: its first
run found nothing to do (0 cells changed) and was stopped. Commit 9f48dcf adds the step to ``flow/eco.tcl``
(the driver of a net with a pin over its slew limit moves up one drive strength at a time), and ``make eco``
ran from that commit on r17's routed database (run r17e):

::

   [INFO FLW-0983] slew: _75935_ from INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R
   [INFO FLW-0984] 1 drivers resized for slew, 0 pins still over the limit
   [INFO FLW-0942] 0 clock buffers split, 0 leaves moved, 0 leaves delayed, 1 cells new or moved, 2 nets
     to route again: 2 touched, 0 from the routing report
   [INFO DRT-0199]   Number of violations = 0.

The first routing attempt routed the two nets clean (the ECO took 29 minutes with its final report and GDS).
Then the two commands that ``make signoff`` runs after an ECO, ``signoff run signoff/tenon_cwf.toml --record
-D results=.../eco --out build/signoff/eco`` and ``make own-checks`` on the ECO's layout, ran from the same
checkout. Sign-off gave SIGNOFF OPEN: 27 checks passed and only rtl is open, on its ``tool:`` row.

The base layout comes from commit 4002a3f and the ECO from 9f48dcf, which differs from it only in
``flow/eco.tcl``. A single ``make signoff`` from a clean checkout of 9f48dcf has not been run; at a fixed
thread count the flow repeats exactly, so it would rebuild the same base layout before its ECO.

==========================================  ======================  ======================  ======================
figure                                      r16                     r17 (flow)              r17e (ECO)
==========================================  ======================  ======================  ======================
setup, func, SS / TT / FF                   +15.0 / +157.8 /        +29.0 / +159.3 /        +29.0 / +161.9 /
                                            +235.0 ps               +231.4 ps               +231.4 ps
hold, func, SS / TT / FF                    +30.5 / +20.1 / +8.5    +27.6 / +19.1 / +6.2    +27.6 / +19.2 / +6.2
hold, shift and capture, SS / TT / FF       +11.2 / +5.3 / -0.09    +10.7 / +4.7 / +0.03    +10.7 / +4.7 / +0.03
slew at SS, worst pin                       532 ps (133 over)       325.9 ps (1 over)       312.8 ps (none over)
clock slew at TT, worst flop pin            56.5 ps                 32.8 ps                 32.8 ps
port registers from their mean, SS / FF     48.6 / 45.3 ps          43.2 / 39.9 ps          43.2 / 39.9 ps
own clock check, SS: flops' insertion       301.5 to 406.5 ps,      310.3 to 406.8 ps,      310.3 to 406.8 ps,
delay, skew                                 105.0 ps                96.5 ps                 96.5 ps
own clock check, FF: skew                   91.4 ps                 79.7 ps                 79.7 ps
hold buffers in the database                7,486                   6,533                   6,533
pass-through input stage's hold buffers     1,618                   1,013                   1,013
cells as placed / as routed                 50,082 / 60,080         50,069 / 59,164         50,069 / 59,164
static drop VDD / VSS                       0.93% / 0.96%           1.13% / 1.02%           1.13% / 1.02%
router and DRC markers                      0 and 0                 0 and 0                 0 and 0
lock item                                   N/A (no locked limits   pass                    pass
                                            beside the clone)
verdict                                     FAIL                    FAIL (electrical)       OPEN (rtl, ``tool:``)
==========================================  ======================  ======================  ======================

Setup at SS gained 14 ps and the port registers' spread 5 ps. The worst setup path ends at a formatter gate
clone's enable from out_ready (+29.0 ps). The drop rose to 1.13% on VDD at 65.3 mW, because the test-mode repairs
and the pass-through branch put more clock cells near (110, 50) um, where the worst point now is. The hold
buffers by stage are 5,360 at the tree, 385 in capture at the tree (shift none), and 788 at global route
and its three sessions (capture and the stage's own repair 578, shift 6, func 204). By place, from ``scripts/hold_place.tcl``
on r17's database (the ECO added none):

============================================  =======  =======
class                                         r16      r17
============================================  =======  =======
first stage: pass-through (pt_in_*)             1,618    1,013
first stage: other inputs                         818      785
register port                                     116       89
internal: warp unit                             1,110    1,288
internal: fill lanes 0 and 1                    1,377      973
internal: output formatter                        478      453
internal: configuration                           424      394
internal: fill window and fill controller         404      469
internal: other units, output ports               166      183
macro inputs                                      172      223
shared                                            803      663
total                                           7,486    6,533
scan links (every endpoint an SI pin)           1,692    1,747
============================================  =======  =======

The pass-through stage now takes 3 to 5 buffers a bit (median 3.5). Lane 0 fell by 410, and the warp unit
rose by 178.

Open after r17e
---------------

The hold repair in the test modes after global route closed the test-mode miss, but with almost none of its
15 ps margin left: sign-off reads +0.03 ps at FF on ``reg_wdata[13]`` into the register port's write-data
register, which the last repair read at 15.0 ps with global-routing parasitics. The input's path is short,
so its hold buffers' wires are few and the routing estimate is further off there than on core paths.

The own clock check misses for the fourth run: 96.5 ps of skew at SS against 80 ps and the latest flop at
406.8 ps against 400 ps, while FF (79.7 ps) now passes. The own pass-through check misses for the fourth run
too: 162 of 288 bits leave the bank row's height (r16: 283), through the input stage's hold buffers, which
still need 3 to 5 cells a bit where the strip has room for one or two. Both rows stay in
``signoff/pending`` with every run's figures.

Not run: ``make signoff`` end to end on 9f48dcf (above). The own checks on r17's flow layout ran as well and
give the same figures as on r17e.

Release
-------

``make handoff`` on r17e's layout wrote every view, and the cross-check passed at all 846 ports (least
margins 83.7 ps of setup at out_ready at SS, 33.7 ps of hold at reg_wdata[13] at FF, 199.3 ps of
clock-to-output at out_valid at SS). ``signoff run signoff/tenon_cwf.toml --release`` on the same layout:

::

   FAIL  rtl          6 of 7 items passed, 714 s
   SIGNOFF FAIL tenon_cwf (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt,
     levels, faults

Only the ``tool:`` row fails, so these views are release 1.0 (*Tenon-CWF release notes*).
