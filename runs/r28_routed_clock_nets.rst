r28: routed clock nets within the clock transition, and a routed rehearsal
==========================================================================

Run r27 took r23's placement through the new tree stage to sign-off (rh1), and one ECO round on it (r27e)
gave SIGNOFF OPEN with only the rtl ``tool:`` row open. Two things kept it from a release: three clock nets
read 74 to 84 ps at SS once routed against the clock transition of 60 ps, and the ECO took func setup at SS
from +29.43 to +2.59 ps. This run found the causes on rh1's own databases, tried the tree stage on r23's
placed database (``3_place.odb`` of r23b) in trials t1 to t8, and took the chosen tree (t5) through the
detailed route, sign-off, the changed ECO and sign-off again (the rehearsal). Tools: OpenROAD 26Q2 (OpenSTA
3.1.0), signoff 1.6d; 8 threads for the flow stages except trials t6 and t7 (4 threads).

Why the estimate read the clock nets fast
-----------------------------------------

Each clock net of rh1 was timed at SS on three parasitics: the placement estimate with the flow's clock
wire (``set_wire_rc -clock -layer M5``), a global route of the final netlist (``5_1_grt.odb``, routed again
in the session as the global-route stage routes it), and sign-off's extraction. The routed lengths per
layer come from ``6_final.def``, the resistance and capacitance from sign-off's SPEF.

========================================  ==========  ============  ============  ==========
net (pins' span)                          estimate    global route  extracted     routed um
========================================  ==========  ============  ============  ==========
``clkbuf_2_3__f_clk_slew2_clk`` (106.7)   43.7        52.2          84.2          149.5
``clk_regs`` (107.3)                      56.0        69.8          79.4          128.7
``u_fill_ctrl.pack_clk_clone1`` (30.2)    51.3        54.3          74.9          39.7
``clknet_1_1_0_clk`` (102.7)              47.9        43.7          54.6          102.8
``clkbuf_2_1__f_clk_slew1_clk`` (53.3)    25.3        47.2          46.7          85.9
``clknet_1_1_0_clk_regs`` (91.1)          37.4        55.9          50.6          113.1
========================================  ==========  ============  ============  ==========

Worst clock-pin transition of the net at SS in ps; nets of rh1, the three over 60 ps first.

The router put the long clock nets on M5 and M6, as the estimate assumes. Over the 28 clock nets whose pins
span 60 um or more, the extraction gives 20.8 ohm/um at the median, vias included, and 0.164 fF/um, against
19.3 ohm/um and 0.172 fF/um for M5; so the clock wire of the estimate is right and no layer setting is at
fault. The tree builder's own nets read -9.7 to +13.2 ps from their estimate once routed. The three nets over
60 ps were all shaped by our own tree stage:

* ``clkbuf_2_3__f_clk_slew2_clk``: a net that the transition repair had split, onto which the raise of late
  gates then put the fill controller's pack gate clone, 43 um west of the net's driver. Its pins spanned
  106.7 um and it routed 149.5 um (153.3 um on the global route). 43.7 ps estimated, 52.2 ps on the global
  route, 84.2 ps extracted at the clone's clock pin.
* ``clk_regs``: the clock mux's test input on the net whose arrival was nearest its target, 107 um away;
  56.0, 69.8 and 79.4 ps.
* ``u_fill_ctrl.pack_clk_clone1``: that clone's output to its first buffer, 30 um; 51.3, 54.3 and 74.9 ps,
  with the clone's slow input edge behind it.

What detailed routing added beyond the global route on rh1 was at most +10.9 ps on the tree builder's
nets (``clknet_1_1_0_clk``, 102.7 um) and +5.3 ps on nets under 100 um, so a clock net is judged at
global route against 60 - 10.9 = 49.1 ps.

Tree-stage trials
-----------------

Each trial ran the tree stage and global route with their test-mode sessions, as ``flow/flow.mk`` runs
them, on r23's placed database, with the flow files of the working tree at the time (t5: commit 4599652).
The clock figures come from ``scripts/check_clocks.tcl`` (func, placement estimate) on the tree stage's
database, the clock power from ``scripts/clock_power.tcl`` at the tree stage with sign-off's activity of rh1
(rh1 read 10.6459 mW there in two sessions, no drift between them), the global-route figures from the
global-route stage's func session and from a global route of ``5_1_grt.odb`` timed at SS.

* t1: every net that the transition repair had split held to a span of 60 um. The repair made 38 twins
  (rh1: 7) and chains of BUFx24 at the clk port, and still left nets over the limit; stopped in the tree
  stage.
* t2: only split nets that carry a gate or the mux held to 60 um, the mux tapped by distance with BUFx24
  repeaters, a gate's single buffer beside it, the setup bars and margins. The split came in the repair after
  the delay chains and left the fill window's gates behind the split net 26 ps early (skew 64.3 ps at SS).
* t3: that repair run once more before the delay chains.
* t4: t3 with a BUFx12 as the mux's repeater (tree stage only).
* t5: a raised gate far from the driver above takes a BUFx12 beside that driver; chosen for the rehearsal.
* t6 (after the rehearsal's route, 4 threads): t5 and every gate's single first buffer beside it.
* t7: t6 and a tree-stage target of 45 ps on every clock net of 70 um or more; stopped in the tree stage.
* t8: t6 and a target of 50 ps on such nets when a buffer drives them; stopped after the tree stage.

=====================================  ===========  ===========  ===========  ===========
figure                                 rh1          t2           t3           t5
=====================================  ===========  ===========  ===========  ===========
skew over the flops, SS / FF (ps)      55.7 / 47.3  64.3 / 54.3  55.7 / 44.4  55.7 / 44.4
latest flop at SS (ps)                 371.4        363.4        363.4        363.4
gated branches from the ungated mean   -14.7..19.8  -14.7..19.8  -14.7..21.4  -14.7..19.7
after the delay chains (ps)
macros before the flops' mean, SS      12.6..53.8   19.1..60.3   19.5..60.6   19.1..60.2
(ps)
macros before the flops' mean, FF      5.4..33.0    9.3..36.9    9.5..37.1    9.4..37.0
(ps)
slowest clock pin at SS (ps)           59.4         59.4         59.4         59.4
clock buffers and inverters            1,932        1,936        1,941        1,934
clock power at the tree stage (mW)     10.6459      (not run)    10.7000      10.6575
hold buffers, tree stage / global      1,632 /      (not run) /  1,356 /      1,390 /
route                                  1,882        1,688        1,614        1,702
func setup / hold at global route,     +5.53 /      +14.13 /     +11.60 /     +22.81 /
SS / FF (ps)                           +8.07        +8.05        +7.06        +8.03
slowest clock pin at global route      69.8         (not run)    68.0         64.3
(ps)
clock nets over 49.1 ps at global      13           (not run)    11           14
route
=====================================  ===========  ===========  ===========  ===========

t6 read 55.7 ps of skew at SS and 44.4 ps at FF, 10.6473 mW at the tree stage, and at global route 21.7 ps
on the gate clone's output net (t5: 54.0 ps), but 87.6 ps on the tree builder's ``clknet_4_5_0_clk_regs``
(t5: 52.7 ps, both on a global route without pin access), which reads 59.4 ps at the tree stage in every
trial. t7 and t8 lowered the target to reach that net, split the BUFx24 beside the clk port, buffered the port
again and put the flops' mean arrival at 482 ps at SS (t7, gate balancing) and 401 ps at FF (t8, against
217 ps); t8 read 11.0010 mW. Neither is usable.

t4 (t3 with a BUFx12 repeater) read 10.6936 mW at the tree stage. t3's 0.054 mW over rh1 was more than
half of the 0.104 mW that rh1 leaves under 10.70 mW, so t3 was rejected on power as well as on its net at
68.0 ps; t5 spends 0.012 mW. The tree stage's hold buffers fall because func's hold repair now keeps 10 ps
of setup and the test modes keep off 59 nets at the tree stage and 372 at global route (t5).

At global route t5's slowest clock pin is on ``clk_slew4_clk``, the clk port's BUFx24 net (64.3 ps), which
on rh1 read 58.4 ps there and 41.0 ps extracted. Of the 14 nets over 49.1 ps, rh1's detailed route lowered
the ones that it shares with t5 except three: the gate clone's output (54.0 ps, +20.6 on rh1, but there
behind an 84 ps input edge), ``clknet_1_1_0_clk`` (53.1 ps, +10.9) and ``clknet_1_0_0_clk`` (51.2 ps,
+5.3). The gate clone's output net is still 30 um long, because the rule that puts a gate's single buffer
beside it acts only on a net over the transition at the tree stage, and this one read 51.3 ps there.


The rehearsal
-------------

t5's tree (commit 4599652) went on through the detailed route and the final report at 8 threads (route
37 min, no router marker), and sign-off ran on the flow's layout beside the ECO's first round. The ECO ran
as ``make eco-rounds`` runs it, without sign-off's report on its source (sign-off was not yet done when its
edits ran; the report serves them for early port registers and routing markers, and on this layout its port
registers and routing passed).

Sign-off on the flow's layout gave SIGNOFF FAIL on slack alone, with the rtl ``tool:`` row open: hold -5.59 ps
at FF in every mode, on 3 endpoints of the warp unit (``u_warp_unit.pending[0]`` from ``target_column[7]``).
Setup at SS was +36.49 ps (rh1: +29.43 ps), power 64.46 mW with 10.61 mW in the clock (rh1: 64.49 and 10.60
mW), clock skew 53.4 ps, port skew 31.0 ps, clock slew at register pins 46.9 ps at TT, worst data slew 296.1
ps at SS, and the electrical check passed. ``scripts/eco_needed.py`` sent the layout to the ECO on the verdict
and on hold under 5 ps. The own clock check on it: flops spread 56.0 ps at SS and 48.1 ps at FF, the latest at
366.6 ps, every macro before the flops' mean, and the clock transition failed at SS alone, on three nets: the
gate clone's output (64.1 ps at ``clkbuf_0_u_fill_ctrl.pack_clk_clone1/A``), ``clknet_4_5_0_clk_regs`` (61.3
ps) and ``clknet_1_1_0_clk`` (60.7 ps). ``clknet_4_5_0_clk_regs`` had read 52.7 ps at global route, and rh1's
detailed route had lowered the same net by 6.9 ps; here it rose by 8.6 ps, so a global-route reading of a long
net near the limit does not bound its routed transition either.

The ECO's round 0 measured the flow's layout in 11 min (timing 153 to 210 s and clock checks 56 to 110 s a
mode). Round 1:

=====================  ==============================================================================
step                   what it did
=====================  ==============================================================================
edits                  2 drivers resized for slew (0 pins left over 281.6 ps), no clock move, 5 nets
func                   setup at SS kept above 33.81 ps (37.81 before); 158 hold buffers; hold
                       8.0 ps at least after it on the estimate, setup unchanged
capture                19 nets barred by their func setup; 2 hold buffers
shift                  nothing to repair
route                  17 min, 0 markers
=====================  ==============================================================================

Round 1's extraction read hold 7.57 ps at FF in func and capture, under the ECO's 8 ps, so round 2 ran on
it: func added one hold buffer (setup kept above 33.79 ps), capture and shift nothing, and the route took
16.5 min for that one buffer. Round 2 reached 8.00 ps everywhere and was handed on. Every round judged the
clock transition with the own clock script and reported the three nets as still over (64.1 ps, 5 pin
transitions at SS, as on the input layout) without breaking the round; no figure broke.

=================================  ==========================  ==========================  ==========================
figure (ECO's own timing)          round 0 (flow's layout)     round 1                     round 2 (handed on)
=================================  ==========================  ==========================  ==========================
func hold SS / TT / FF (ps)        22.76 / 5.40 / -5.59        28.53 / 14.67 / 7.57        28.53 / 14.67 / 8.00
shift hold SS / TT / FF (ps)       22.76 / 5.40 / -4.85        31.42 / 16.36 / 8.15        31.42 / 16.36 / 8.15
capture hold SS / TT / FF (ps)     22.76 / 5.40 / -5.59        28.53 / 14.67 / 7.57        28.53 / 14.67 / 8.00
func setup SS / TT / FF (ps)       37.81 / 173.27 / 247.74     37.79 / 173.25 / 247.73     37.79 / 173.25 / 247.73
worst data slew at SS (ps)         296.1                       275.4                       275.4
clock transition at SS (ps)        64.1 (5 over)               64.1 (5 over)               64.1 (5 over)
router markers                     0                           0                           0
=================================  ==========================  ==========================  ==========================

The ECO took 98 min in all at 8 threads beside sign-off and the own clock check (round 0 11 min, round 1
46 min of which the route 17 min, round 2 41 min).

Sign-off on the ECO's layout (r28e) gave SIGNOFF OPEN with only the rtl ``tool:`` row open (98
differences at cycle 0, as before; tried again here, unchanged).

==========================================  =========================  =========================  =========================
figure (sign-off)                           r27e (ECO on rh1)          r28 (flow's layout)        r28e (ECO on r28)
==========================================  =========================  =========================  =========================
verdict                                     OPEN (rtl)                 FAIL (slack; rtl open)     OPEN (rtl)
setup func SS / TT / FF (ps)                2.59 / 150.64 / 230.89     36.49 / 172.66 / 247.61    37.57 / 172.65 / 247.60
hold func SS / TT / FF (ps)                 28.32 / 14.47 / 6.43       22.76 / 5.40 / -5.59       28.53 / 14.67 / 8.00
hold shift and capture, FF (ps)             6.43                       -5.59                      8.00
power / clock power (mW)                    64.50 / 10.60              64.46 / 10.61              64.47 / 10.61
clock skew / port skew (ps)                 56.0 / 28.0                53.4 / 31.0                53.4 / 31.0
clock slew at register pins, TT (ps)        32.3                       46.9                       46.9
worst data slew at SS (ps)                  273.8                      296.1                      275.4
hold buffers (HB4xp67)                      1,976 (1,689)              1,702 (1,394)              1,863 (1,553)
cells, placed                               54,673                     54,386                     54,547
IR drop, worst rail                         1.07%                      1.08%                      1.08%
router markers / DRC                        0 / 0                      0 / 0                      0 / 0
==========================================  =========================  =========================  =========================

The ECO lowered func setup at SS by nothing at all (+37.81 ps before, +37.79 ps after, on its own timing;
sign-off +36.49 before and +37.57 ps after), where r27e's took it from +29.43 to +2.59 ps. Its func sessions
kept setup above 33.8 ps, and its capture sessions barred 19 nets whose func setup at SS was under 45 ps and
added two buffers elsewhere. At global route the flow's own sessions barred 372 nets and func setup at SS
read +22.81 ps after them (rh1: +5.53 ps).

Own checks on r28e, run as ``make signoff`` runs them, each on its own: ``own-clocks`` FAIL at SS in every
mode on the clock transition alone (the three nets of the flow's layout, unchanged by the ECO; skew 56.0 ps at
SS and 48.1 ps at FF, latest flop 366.7 ps, macros 9.1 to 54.2 ps before the flops' mean at SS and 1.6 to 32.4
ps at FF, TT and FF within the transition), ``own-passthrough`` FAIL (146 of 288 bits leave the bank row's
height, the best figure so far, against 159 on r23e), ``own-floorplan`` PASS (52.94% utilization; the first
attempt failed because the rehearsal's results folder, copied from r23b from the placement on, lacked
``1_synth.odb``, which was then copied in), ``own-pins``, ``own-vt`` and ``own-reset`` PASS, and ``own-scan``
PASS (8 chains of 1,280 and 1,281 flops, 2,578 shift cycles at 100 MHz, no wrong bit). ``own-reset-rtl`` and
``own-rtl-synth`` do not read the layout and were not run.

What failed or went unchecked
-----------------------------

* The clock transition at SS: three nets at 60.7 to 64.1 ps, so 1.1 cannot be cut from this flow.
* The rehearsal ran commit 4599652. Commit 9e0ef2a then fixed the report of endpoints left after each hold
  repair, which searched one scene only (the rehearsal's logs list none left; the design is unchanged by it).
* The clock power of t6, t7 and t8 and the global-route figures of t6 come from sessions without pin access
  (0.002 mW on rh1's clock power); t7 and t8 ran no global route.
* The second build, the lock item and the release run did not run.



