r21: a clock tree of planned depth
==================================

Run r17's tree met none of the three clock bounds on the extracted layout: a mean insertion delay of
332 ps at SS by sign-off (356.7 ps by our own clock script), 96.5 ps of skew against 80 ps, and the latest
flop at 406.8 ps against 400 ps. A flop's clock passed eight or nine cells after the pin, a depth that had
never been planned from the sink count. We planned it (specification, section Clock tree, subsection Trunk
and depth) and tried the tree at the clock-tree stage alone on r17's placed database (``3_place.odb``),
from commit d54561b with each trial's changes on top.

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), signoff 1.6d (not run on the trials).

Cause
-----

At r17's clock-tree stage the ungated flops sit under the builder's register tree, whose root input sees
the clock at 151 ps at SS. Of that, 79 ps is the wire from the clk pin, which the pin placer put at the
north-east corner, to the middle of the core, where the gates' tree starts. The other 72 ps are two delay
buffers that the builder adds to match the gates' tree. Below the register root come four binary H-tree
levels and the leaf:

::

   wire7041 > delaybuf_17_clk > clkbuf_regs_0_clk > clkbuf_0_clk_regs > clkbuf_1_1_0_clk_regs >
     clkbuf_2_2_0_clk_regs > clkbuf_4_10_0_clk_regs > clkbuf_5_21__f_clk_regs > clkbuf_leaf_182_clk_regs

   clkbuf_0_clk/A         arrival 79.0 ps   (driven by the repair buffer wire7041, 100 um net)
   clkbuf_0_clk_regs/A    arrival 150.9 ps  (driven by the delay buffer clkbuf_regs_0_clk)
   ungated flops          347.8 to 421.5 ps, mean 373.7 ps

A binary level costs a stage for every halving of the region, so the depth follows from the number of
clusters (245, from the 4,407 ungated flops) rather than from the fanout limit.

Trials
------

Every trial ran the tree stage alone (``make do-cts``) on r17's ``3_place.odb`` at 8 threads, followed by
our clock script at SS, TT and FF on placement parasitics. The row r17 is r17's own tree-stage database
(``4_1_cts.odb``) measured the same way. Skew is over the clk flops, stages are the cells from the pin to a
flop, port spread the largest distance of a port register from the port registers' mean. Slacks are the
worst in func after the tree stage's repair, setup at SS and hold at FF.

=====  ======================================================================================
trial  tree
=====  ======================================================================================
r17    the r17 flow: the builder's H-tree, gates split, late gates raised, early ones delayed
t1     r17 with the builder's clusters set to 24 flops within 50 um
t2     our trunk, laid by a trial script at the end of ``flow/cts_pre.tcl`` (not kept in the flow):
       pin buffer, root, 9 branches, 13 taps of 20 leaves, leaves of 24 flops within 45 um, the builder
       on the register port only
t3     t2 with the clk pin moved to the middle of the north edge before the tree (trial only)
t4     t2 with taps of at most 20 leaves within 60 um (26 taps)
t5     r17 with the clk pin moved as in t3 (trial only)
=====  ======================================================================================

=====  ===================  ===================  =========  ======  =======  =======  =======  ======  =======
trial  SS min / mean / max  FF min / mean / max  skew SS /  stages  largest  hold     setup /  port    runtime
                                                 FF                 fanout   buffers  hold     spread
=====  ===================  ===================  =========  ======  =======  =======  =======  ======  =======
r17    321.6 / 368.5 /      209.4 / 243.1 /      99.9 /     8-9,    24       5,360    +15.9 /  45.8    10:58
       421.5                291.9                82.5       7-10                      +4.0
t1     335.1 / 377.4 /      220.6 / 248.1 /      88.5 /     8-9,    24       4,972    +15.1 /  49.4    12:54
       423.6                296.1                75.4       8-11                      +2.6
t2     328.9 / 354.5 /      221.1 / 242.7 /      79.0 /     5-6,    24       5,329    -16.4 /  53.1    14:24
       407.9                297.4                76.3       5-7                       -29.1
t3     276.4 / 301.7 /      177.7 / 199.3 /      78.9 /     5-6,    24       5,245    -9.0 /   53.3    14:57
       355.3                254.1                76.4       5-7                       +13.3
t4     290.4 / 378.1 /      211.1 / 267.9 /      136.6 /    4-5,    24       4,720    -6.2 /   70.3    12:58
       427.0                315.4                104.3      5-8                       -35.9
t5     301.7 / 333.1 /      186.2 / 211.7 /      84.0 /     7-8,    24       5,133    +2.8 /   30.9    14:50
       385.7                259.9                73.8       6-9                       +10.2
=====  ===================  ===================  =========  ======  =======  =======  =======  ======  =======

All figures in ps, runtimes in minutes and seconds for the tree stage (r17: its own log). Stages are given
for ungated, then gated flops. The largest fanout is over every clock net after ``flow/cts_post.tcl``, and
no trial has a clock net over 24. Clock slew at TT stayed under 35 ps at every flop and macro clock pin in
every trial. The macros clocked 16.7 to 52.5 ps before the flops' mean at SS in t2 (r17: 17.4 to 58.2 ps),
and the pass-through west stage 25.7 to 16.8 ps before it (r17: 20.7 to 12.3 ps). At FF two macros of t2 and
t3 clock up to 1.0 ps after the flops' mean.

Before the trials, the trunk was sketched in light sessions at 2 threads: the tree built and timed alone,
without the post-tree script or any repair, on the same database. These gave the shape of t2.

======  ===================================================================  =====================
sketch  trunk                                                                flops min / mean /
                                                                             max at SS
======  ===================================================================  =====================
s1      root at the core's centroid, 4 buffers over 16 taps, 8 gate buffers  284.8 / 323.0 / 369.0
        of any span, the builder's long-wire repair on (one buffer)
s2      root at the pin with 25 loads                                        373.3 / 479.4 / 553.6
s3      t2's trunk                                                           285.7 / 343.4 / 384.8
s4      s3 with a level of 4 buffers between the root and 14 branches        304.6 / 351.7 / 391.1
s5      s3 with the clk pin at the middle of the north edge (t3's trunk)     232.6 / 290.6 / 331.9
s6      s5 with 12 loads per trunk net                                       227.9 / 288.7 / 352.4
s7      s3 with taps of at most 20 leaves within 60 um (t4's trunk)          285.6 / 335.1 / 381.9
======  ===================================================================  =====================

In s2 the root's own net, 25 loads over the whole core, took the clock from 35.4 ps at the root's output to
322.3 ps at the next buffers. In s1 the gates' buffers spread their gates over the core, and the gates'
clock pins arrived from 159.3 to 250.7 ps.

Result
------

None of the trunks beats r17's tree, so the flow keeps it. What beats it is r17's own tree with the clk pin
at the middle of the north edge (t5), a change to the placement that these trials could not try in full. The
plan and these figures are in the specification, section Clock tree, subsection Trunk and depth.

Our trunk (t2) cuts the depth from eight or nine cells after the pin to five or six (five to seven behind
a clock gate), and brings each clock figure closer to its target: the mean 14.0 ps lower, the latest flop
13.6 ps earlier and the skew 20.9 ps lower at SS, with 31 fewer hold buffers. It still misses all three of the tree stage's targets (mean at most 300 ps,
skew at most 66 ps, latest flop at most 386 ps). Its stages are longer than the builder's and slower (64.8 ps on
average at SS against 39.1 ps in r17), so half the depth saves little delay, and the pin in the corner costs
78 ps on its own:

::

   clkbuf_pin_clk/A       arrival   4.9 ps
   clkbuf_0_clk/A         arrival  83.0 ps   (177 um from the pin)
   clkbuf_1_*_clk/A       arrival 171.6 to 183.8 ps (9 branches)
   clkbuf_2_*_clk/A       arrival 235.6 to 274.7 ps (13 taps)
   clkbuf_leaf_*_clk/A    arrival 180.5 to 360.2 ps, mean 312.6 ps

What rules t2 out is timing. The latest leaves (``clknet_leaf_89_clk`` and ``clknet_leaf_97_clk``, in the
north-west of the core, 403 to 407 ps) hang on the far ends of wide taps. Their flops missed setup on the luma
inputs and hold on scan links, and the resizer gave up on hold:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   u_warp_unit.g_bank[0].recent_word[4]$_DFF_P_/SI   hold at FF   -29.09 (VIOLATED)
   u_tile_ctrl.luma_quiet$_SDFFE_PP1P_/D            setup at SS  -16.38 (VIOLATED)

The port registers then spread 53.1 ps from their mean, over sign-off's 50 ps, where r17 had 45.8 ps.

With the clk pin at the middle of the north edge (t3), the same trunk reaches the root at 47.5 ps instead of
83.0 ps and the flops at 301.7 ps on average, the latest at 355.3 ps. Hold closes at FF (+13.3 ps), while
setup still misses by 9.0 ps at SS. Skew
(78.9 ps) and port spread (53.3 ps) stay as in t2, because they come from the taps and not from the pin. The
pin moves at placement (``flow/pins.tcl``), so t3 only moved it on the placed database and the rest of the
placement does not follow it.

Bounding the taps to 60 um (t4) made 26 taps. The gates landed later against the ungated flops, 16 of them
were raised onto the root, and the root's net, at 26 loads, was split by a twin buffer with 229 um of spread.
Every figure got worse:

::

   [INFO FLW-0955] 16 moves of late clock gates one level up their tree
   [INFO FLW-0954] clknet_0_clk: 13 of 26 sinks moved to clkbuf_0_clk_twin (229 um spread)

The builder's own clusters of 24 flops (t1) gave 11.4 ps less skew than r17 but a later mean and latest flop,
and no fewer cells.

r17's tree with the clk pin at the middle of the north edge (t5) loses the repair buffer on the pin's wire,
one cell on every path, and gains on every clock figure: the mean 35.4 ps lower, the latest flop at 385.7 ps
(within the tree stage's target of 386 ps), skew 15.9 ps lower, the port registers within 30.9 ps of their
mean instead of 45.8 ps, and 227 fewer hold buffers. Setup stays positive (+2.8 ps at SS, against +15.9 ps)
and hold improves (+10.2 ps at FF, against +4.0 ps). The mean (333.1 ps) and skew (84.0 ps) still miss
the tree stage's targets. The builder raised 88 late gates and put 30 delay buffers ahead of 33 gates:

::

   [INFO FLW-0999] trial: clk pin moved to 94.704 134.77
   [INFO FLW-0955] 88 moves of late clock gates one level up their tree
   [INFO FLW-0953] 30 delay buffers ahead of 33 clock gates; gated branches now -21.2 to 24.1 ps from the ungated mean of 328.4 ps
   [INFO FLW-0980] 5133 hold buffers in the design after the tree stage's repair

Next steps, not yet tried: the clk pin at the middle of the north edge in ``flow/pins.tcl``, which needs a
whole run because the placement follows the pin, and, for our trunk, taps bounded in span with the gates
raised onto a branch net rather than the root.

Not checked: routed and extracted parasitics, the test modes' hold repairs, and sign-off. The trials ran
beside another full build and other jobs, so their runtimes are not those of a quiet machine. Inside the tree,
the trunk's own buffer inputs see up to 141.7 ps of slew at TT in t2 (the root's input, at the end of the wire
from the pin) against 134.3 ps in r17's tree. Our clock script holds only flop and macro clock pins to the
60 ps limit.
