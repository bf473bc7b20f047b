r16: clock tree by plan, formatter array, pass-through repeaters
================================================================

Run r15 left the clock tree as the main open class: 30 flop clock pins over the 60 ps slew limit at TT, port
skew 51.6 ps against 50 ps at SS, and, by our own script, skew 133.4 ps and insertion delay 492.3 ps against
80 and 400 ps. Before a whole run we tried the tree on r15's placed database (``3_place.odb``, commit
d493172), at the clock-tree stage alone, each trial with the same measurement: arrivals at SS and FF over
every register clock pin with placement-based parasitics, the port registers' spread round their mean, and
the slew at TT. Hold repair was left out of the trials to save time, so they give no buffer counts.

Cause
-----

Two things made r15's tree, and neither shows in the tree builder's own report.

The leaves that broke the slew limit belonged to the gates' own trees. The builder lays each gated net's
H-tree on a grid over the gate's flops and puts the leaf buffers on the grid's branch points. In r15 the leaf
of ``u_fill_ctrl.pack_clk`` stood at (69.1, 50.8) um and drove seven flops around (27, 89) um, 80 um away,
and the far flop saw 81.6 ps at TT:

::

   clknet_3_3__leaf_u_fill_ctrl.pack_clk DRV clkbuf_3_3__f_u_fill_ctrl.pack_clk BUFx24_ASAP7_75t_L (69.1 50.8) slew 11.5
   clknet_3_3__leaf_u_fill_ctrl.pack_clk snk u_fill_ctrl.pack\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L (26.4 85.6) slew 81.6

The insertion delay came from balancing. The builder gives the 80 clock gates a tree of their own and then
matches the flops' tree to the slowest gated branch. The fill window's gate fed 515 flops through a tree five
levels deep, so the ungated flops got four delay buffers at the root, about 100 ps:

::

   wire7014/Y (BUFx12f_ASAP7_75t_SL)    50.7
   delaybuf_22_clk/Y (BUFx24_ASAP7_75t_L)   83.5
   ...
   delaybuf_25_clk/Y (BUFx24_ASAP7_75t_L)  158.7
   clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L) 189.3

Trials
------

All figures at the clock-tree stage, before hold repair. Skew is over the flops at SS, port spread the
largest distance of a port register from the port registers' mean (sign-off's 50 ps bar), slew the worst
flop or macro clock pin at TT.

=====  ==============================================================  ==========  ======  ======  ======  ========
trial  tree                                                            insertion   skew    port    slew    pins >60
=====  ==============================================================  ==========  ======  ======  ======  ========
r15    stock builder, gates balanced by hand (the r15 flow)            488.3       127.4   74.3    81.6    19
b0     stock builder, no hand balancing                                461.5       144.4   109.2   81.6    19
b1     b0 with leaves of 20 flops within 40 um                         489.2       148.1   68.4    81.6    13
g1     own leaves under every gate before the build                    540.8       165.3   79.1    33.3    0
g3     g1, with the leaf nets named as nets to skip                    540.9       181.1   83.6    33.3    0
d6     gates off the tree, own leaves, gates tapped onto the tree      460.9       148.7   99.6    35.8    0
r3     b0 with gates at their flops, leaves moved to their flops,      475.1       73.1    29.3    41.2    0
       late gates raised, early gates delayed
r7     r3 built with -no_insertion_delay                               392.6       99.4    52.7    41.2    0
r8     r3 with the builder's delay buffers removed                     407.9       129.7   71.1    41.2    0
c1     r3 with each gate split into clones of at most 64 flops          400.7       57.4    26.7    33.1    0
       within 60 um
=====  ==============================================================  ==========  ======  ======  ======  ========

Own leaves built ahead of the tree (g1, g3) fixed the slew, but the builder then made an H-tree under each of
our leaf buffers too, which skipping the nets did not stop, and the delay rose. Taking the gates off the tree
and tapping each onto the ungated tree by its measured branch delay (d series) fixed the slew as well, but
every tap added a gate and its wire to an upper tree net, and the loaded nets spread the ungated flops from a
standard deviation of 10 to 35 ps. Three to six gates a net were tried, with a load penalty in the choice;
none came under 99 ps of port spread.

Moving the builder's gated leaves to their flops after the build (r3) fixed the slew with the stock tree, and
the hand balancing then met skew and port spread, but not the insertion delay. Removing the builder's delay
buffers (r8) or building without insertion-delay balancing (r7) brought the delay to 400 ps at the cost of
skew. Splitting the gates by place (c1) made the slowest gated branch shallow, so the builder's balancing added
little, and met all three at the clock-tree stage, with the insertion delay at the bound. With groups of 32
flops within 40 um (trial c2, 413 clones) the gate tree grew so that 107 late gates had to be raised; it was
stopped.

The flow now follows c1 (``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``), and the specification's section
Clock tree gives the plan. The clones are plain copies of the gate on the same enable and scan enable, so the
flops behind them keep their gating; sign-off's equivalence check compares the final netlist with the
synthesized one register by register and takes clock gates as enables. Run on trial c1's database (its
``4_cts.odb`` taken as the final layout), ``signoff run --only equiv`` passed 6 of 6 items in 64 s.

Not checked in the trials: hold buffers, routed parasitics, and the test modes.

Whole run
---------

Run r16 is ``make signoff`` from a clean copy of commit 62cce23, which carries the c1 tree, the output
formatter's array at the south centre and the pass-through repeaters in the bank channels
(``flow/out_format_place.tcl``, ``flow/pt_repeaters.tcl``, run again after the test-mode hold repairs and after
the global-route repair). With the formatter placed compactly, the gate split made 68 clones, not 201, and 103
late gates were raised a level:

::

   [INFO FLW-0960] 82 clock gates at their flops' centroid, 68 clones added
   [INFO FLW-0965] 29 leaf buffers moved to their flops' centroid
   [INFO FLW-0955] 103 moves of late clock gates one level up their tree
   [INFO FLW-0953] 15 delay buffers ahead of 9 clock gates; gated branches now -29.5 to 19.1 ps from the ungated mean of 364.1 ps

The detailed route took 39 minutes at 11.6 GB and ended with no violation. Sign-off on the extracted layout:

======================================  ====================  ====================
figure                                  r15                   r16
======================================  ====================  ====================
setup, func, SS / TT / FF               +30.0 / +161.7 /      +15.0 / +157.8 /
                                        +223.5 ps             +235.0 ps
hold, func, SS / TT / FF                +17.2 / +9.9 / +1.5   +30.5 / +20.1 / +8.5
hold, shift and capture, FF             +1.5 ps               -0.09 ps (1 endpoint)
clock slew at TT, worst flop pin        80.4 ps (30 over)     56.5 ps (none over)
port registers from their mean, SS      51.6 ps               48.6 ps
port registers from their mean, FF      n/a                   45.3 ps
mean clk arrival, SS                    395.6 ps              320.8 ps
hold buffers: tree / capture / shift /  3,146 / 889 / 0 /     2,898 / 566 / 0 /
global route                            384                   412
cells as routed                         60,227                60,080
static drop VDD / VSS                   0.81% / 0.78%         0.93% / 0.96%
router and DRC markers                  0 and 0               0 and 0
electrical (slew at SS)                 met                   133 SE pins over
======================================  ====================  ====================

The worst setup path now ends at a clone's enable (``u_core_reset_sync.second_stage`` to
``u_cfg_core.g_fill_set[0].u_fill_set_gate.u_icg_clone2/ENA``, +15.0 ps): the reset's fan-out to the gates' enables grew
with the clones.

The clones brought one fault. They are connected to their gate's scan enable, and the gate split ran after
the clock-tree stage's one repair of scan_en (scan_en is constant in func, so no other repair buffers it).
The SE pins of the clones behind one buffer saw up to 532 ps of slew at SS against Liberty's 320 ps:

::

   fail slew/func/SS: 133 pins over; worst u_fill_window.u_window_gate.u_icg_clone10/SE 0.532 ns (at most 0.32)

``flow/cts_pre.tcl`` now splits the gates before that repair. Run again at the clock-tree stage on r16's
placement (placement parasitics, scan_en freed from case analysis), the worst SE pin at SS comes to 206 ps
against 496 ps with r16's own order, and none of the 150 gates' SE pins is over 320 ps. Run r17 was the
first whole run to carry it, with no SE pin over the limit (run record r17).

The one hold miss is a path that only the test modes time, from the configuration's read data to the
register port's read register, -0.09 ps at FF. The test-mode repairs at the clock-tree stage left it at
15 ps, and the global-route repair works in func alone.

Hold buffers came to 3,876 in all (r15: 4,419), short of the 2,000 aimed at. Most are in the tree stage's
func repair, which the 15 ps margin drives.

Our own checks on the routed layout pass for scan shift, four-state reset (netlist and RTL), SLVT share
(8.05%), pins and pin order, and the floorplan, and sign-off's rtl check passes on the synthesized netlist
(``make own-rtl-synth``, 7 of 7 items). ``make signoff`` took 2 h 9 min and ended with status 2. The clock check misses, at extracted parasitics:

======================================  ====================  ====================
own clock check                         r15                   r16
======================================  ====================  ====================
insertion delay at SS, earliest to      359 to 492.3 ps       301.5 to 406.5 ps
latest flop
skew over the flops, SS / FF            133.4 / n/a ps        105.0 / 91.4 ps
macros before the flops' mean, SS       n/a                   10 to 67 ps
======================================  ====================  ====================

::

   check_clocks: clock clk: 10177 flops, insertion delay 301.5 to 406.5 ps (mean 344.4), skew 105.0 ps; latest sink 406.5 ps
   check_clocks:   earliest u_fill_ctrl.beat_data[14]$_DFF_P_/CLK, latest u_warp_unit.g_bank[2].stage_valid[2]$_SDFF_PP0_/CLK

The clock-tree stage read 90.7 ps of skew and 424.5 ps at the latest flop with placement-based parasitics,
against 57.4 and 400.7 ps in trial c1. Two things differ from the trial. The compact formatter left fewer
gates to split, so 103 late gates were raised a level onto upper tree nets, which they then loaded; and the
fill controller's beat gate stayed 40 ps early after its delay chain. Extraction added about 14 ps of skew.

The pass-through check fails on 283 of 288 bits, more than r15's 201, although every crossing stays in its
row between the channel repeaters. The bits now leave the row's height on the input stage. Its hold buffers
do not fit in the 5 um west strip, and the second run of ``flow/pt_repeaters.tcl`` moves them only back into
the strip's width, not into the row's height:

::

   D net8250: u_pt_pipe.west_stage_data\[1\]$_DFF_P_/D@3.618,63.18 hold8259/Y@3.402,34.02
   check_passthrough: pt_in_data[1] runs 0.0 um north and 158.4 um south of the bank row

Unchecked in r16: the hold buffers' count on the input stage per bit, and timing after the repeaters' second
runs, which sign-off then timed as part of the whole.
