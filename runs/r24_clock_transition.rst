r24: one clock transition, and the macros early at both corners
================================================================

Run r23e missed the clock check on skew (93.6 ps at SS, 81.1 ps at FF) and on bank pair 3's macros, which
clocked 15 to 16 ps before the flops' mean at SS but 13 to 14 ps after it at FF. We measured where r23's clock
spread comes from, set one clock transition for the whole clock network, and tried the tree stage with it on
r23's placed database. The database is r23b, a second build of commit ff7ea37 whose stages through the tree
stage are byte-identical to r23's, routed again to ``6_final`` for this record. r23e's ECO database no longer
exists, so the ECO's own moves are not measured here.

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), signoff 1.6d (not run on the trials).

Cause
-----

Each figure comes from a session with one corner's Liberty, the func constraints and propagated clocks, on
placement parasitics with the flow's clock wire on M5, or on the final SPEF. On r23b the flops' skew is:

===========  =====================  ==========================  ============================  ==================
corner       tree stage, estimate   later stages, estimate      extraction                    final, extracted
===========  =====================  ==========================  ============================  ==================
SS           64.3 ps                +0.0 ps                     +45.0 ps                      109.2 ps
FF           57.2 ps                +0.0 ps                     +38.9 ps                      96.1 ps
===========  =====================  ==========================  ============================  ==================

Nothing after the tree stage moves a clock cell in the flow, so every flop's arrival on ``6_final`` with the
estimate is within 1.0 ps of ``4_cts``. Extraction adds most where edges are slow. The latest flop,
``u_fill_ctrl.pack[46]``, clocks at 406.4 ps at SS extracted against 349.0 ps estimated, because its gate clone
``u_fill_ctrl.u_pack_gate.u_icg_clone1`` hangs on ``clknet_2_3__leaf_clk``: 142 um of wire with 23 loads,
107.6 ps at the gate's clock pin estimated and 212.1 ps extracted. Bank pair 3's request gates and their
macros' BUFx12f buffers hang on the same net, whose far end reads 215.6 ps at SS on the estimate and 250.0 ps
at SS and 251.3 ps at TT extracted (``u_bank_pair_3.g_buffer[1].u_request_gate.u_icg/CLK``).

On the tree-stage database 12 clock nets were over 60 ps at SS, 3 over 120 ps. The tree's buffers drive their
own outputs at 18 to 46 ps, so the cause is wire: the builder leaves several buffers at a branch point about
50 um from the loads they drive (``clknet_5_26__leaf_clk_regs``, 11 leaves, 124.8 ps), raised gates and macro
buffers widen a net (``clknet_2_3__leaf_clk``), the clk port drives 73 um to the first buffer (84.0 ps), and
the clock mux's AO22x2 drives two buffers (60.0 ps). Wire delay is the same at every corner while cell delay
scales, so a stage with a slow edge moves its sinks against the flops' mean between SS and FF: under 40 ps at
its load pin by about 1 ps, at 60 to 80 ps by 10 ps, over 120 ps by 35 to 46 ps (extracted: 37 to 50 ps). That
is bank pair 3's swing from early at SS to late at FF. The specification (section Clock tree, subsection Clock
transition) derives the limit of 60 ps from these figures.

Fix
---

``constraints/common.sdc`` sets ``set_max_transition -clock_path 60`` on every clock, so every stage of the flow
reads it. ``flow/cts_post.tcl`` repairs every clock net over it at SS three times: a
buffer whose loads lie within 45 um but more than 10 um from it moves to their centre, a wider net is split
with a twin of its buffer, and the clk port and the clock mux get a BUFx24 beside them. Each bank pair and each
row copy takes its clock from a BUFx24 beside its pins, hung on the nearest net of the register tree two
levels above the leaves, so the macros are early by a cell stage. The pass-through input stage taps the
register tree only (trial k4). ``scripts/check_clocks.tcl`` judges the clock-path slew at TT as well
(``make own-clocks`` runs slow, typical and fast in every mode), and ``make own-clocks-slew-tiny`` shows it
failing on a limit of 5 ps (``tests/cases/clock_slew_tiny``).

Trials
------

Every trial ran the tree stage alone (``make do-cts`` with ``WORK_HOME`` elsewhere) on r23b's ``3_place.odb`` at
8 threads. The r23 column is r23b's ``4_1_cts.odb``, the tree stage's own result before the test-mode sessions.

=====  ========  =====================================================================================
trial  commit    change
=====  ========  =====================================================================================
k1     ac07ff5   clock transition repaired after the leaves move and before the timing repair; macros
                 on BUFx24 two levels above the leaves
k2     3d311d1   k1, repaired also after the gates are raised; the pass-through stage's delay buffers
                 counted again after the last repair
k3     ecceb8c   k2, a net whose loads spread over 45 um split at once
k4     fc141dc   k3, the pass-through stage tapped on the register tree only, within 12 ps
=====  ========  =====================================================================================

==============================  =====================  =====================  =====================  =====================  =====================
figure                          r23                    k1                     k2                     k3                     k4
==============================  =====================  =====================  =====================  =====================  =====================
flops, SS (min / mean / max)    309.8 / 338.2 / 374.1  285.6 / 333.6 / 365.2  298.4 / 334.1 / 365.2  307.6 / 336.0 / 384.9  315.6 / 335.9 / 371.4
skew, SS / FF                   64.3 / 57.2            79.6 / 64.5            66.8 / 55.2            77.3 / 53.6            55.8 / 47.6
macros before the mean, SS      28.7 to 52.4           24.1 to 53.4           24.7 to 53.9           13.0 to 61.1           12.6 to 53.8
macros before the mean, FF      -2.2 to 31.3           16.8 to 33.9           17.1 to 34.2           3.3 to 37.3            5.4 to 33.0
slowest clock pin, SS           215.6                  69.2                   69.4                   59.3                   59.4
port spread, SS / FF            34.7 / 30.4            40.2 / 32.3            33.9 / 28.8            49.8 / 33.1            37.2 / 32.0
setup SS / hold FF              -3.6 / -3.4            +10.3 / -4.0           +16.0 / -7.2           +13.2 / +2.7           +15.8 / -3.3
hold buffers                    2,294                  1,561                  1,739                  2,431                  3,032
BUFx24 / BUFx2 / BUFx12f added  0 / 0 / 0              +16 / +17 / -10        +16 / +18 / -10        +16 / +23 / -10        +16 / +21 / -10
clock power at TT (mW)          12.258                 12.270                 12.287                 12.267                 12.321
==============================  =====================  =====================  =====================  =====================  =====================

All figures in ps at SS unless marked, from our one-corner sessions on the tree stage's database; skew is over
the 10,177 flops of clk, macros are the offset before the flops' mean (the bound is 0 to 120 ps), port spread
is the largest distance of a port register (864 of them) from their mean. Setup and hold are the worst in func
read in those sessions, which differ from the flow's three-corner repair session. Clock power is
``report_power`` at TT with the default activity, Clock group, so it compares trials, not the bench workload.

k1 left the pass-through input stage 47 ps before the mean: the last repair split the gates' tree net that it
hung on, and its delay buffers were counted before that. k2 counts them again after the repair, but kept one
net at 69.4 ps, because a net first had its buffer moved and was split only a round later. k3 splits a wide
net at once and met the limit, but the stage then tapped a net of the gates' tree and hung 167 um of wire on
it, which put the fill window's and the output formatter's gate clones below it 47 ps after the flops'
mean at SS (k2: 29 ps):

::

   [INFO FLW-0969] pass-through input stage: ... on pt_west_clkbuf from clknet_1_1_0_clk with 1 delay buffers
   [INFO FLW-0991] clock transition 60 ps: 1 buffers moved to their sinks, 1 twins, 0 buffers added; 0 clock nets still over it

k4 taps the register tree only and takes a tap up to 12 ps late, as r23's own tree stage did with 6.4 ps:

::

   [INFO FLW-0991] clock transition 60 ps: 5 buffers moved to their sinks, 6 twins, 2 buffers added; 0 clock nets still over it
   [INFO FLW-0955] 7 moves of late clock gates one level up their tree
   [INFO FLW-0953] 29 delay buffers ahead of 28 clock gates; gated branches now -14.7 to 19.8 ps from the ungated mean of 330.9 ps
   [INFO FLW-0991] clock transition 60 ps: 0 buffers moved to their sinks, 0 twins, 0 buffers added; 0 clock nets still over it
   [INFO FLW-0969] pass-through input stage: 13 leaves (196 flops moved off shared leaves) on pt_west_clkbuf from clknet_2_1_0_clk_regs with 0 delay buffers; -23.1 to -18.9 ps from the flops' mean of 331.5 ps
   [INFO FLW-0968] 2 macro clock buffers moved one level up, being less than 10 ps before the flops' mean
   [INFO FLW-0991] clock transition 60 ps: 1 buffers moved to their sinks, 1 twins, 0 buffers added; 0 clock nets still over it
   [INFO FLW-0980] 3032 hold buffers in the design after the tree stage's repair

k4 meets the limit and every macro clocks early at SS and FF, with 8.5 ps less skew at SS and 9.6 ps less at
FF than r23's tree stage. Its tree stage took 12 min 15 s beside other jobs (r23: 12 min 20 s).

Three figures got worse. The port registers spread 37.2 ps from their mean at SS (r23: 34.7 ps, sign-off
allows 50). The tree stage's hold buffers rose from 2,294 to 3,032. On the input chains they fell (counted
along buffer chains from the input ports: pt_in 650 to 461, pixel and luma inputs 538 to 264), but the
internal ones rose from about 1,000 to 2,200, as the gated flops now clock 7.1 ps before the ungated ones on
average at SS, where r23's clocked 13.5 ps after them. The clock power at TT with the default activity rose by
0.063 mW. Of that, the ungated tree (with the twins, the port and mux buffers and the pass-through stage) is
0.028 mW lower, the macros' six BUFx24 draw as much as the ten BUFx12f did, the delay chains ahead of the
gates add 0.044 mW (29 BUFx2 against 8), and the 811 buffers behind the gates, the same cells on the same
nets, add 0.050 mW (in k3 they drew 0.004 mW less than in r23). That last part moves between trials without a
change of cells and was not traced further.

``make own-clocks`` on k4's tree-stage database, with placement parasitics (``OWN_SPEF=``), passed in all nine
sessions: skew 55.8 ps at SS and 47.6 ps at FF, the latest flop at 371.4 ps, every macro inside its band, and
the slowest clock pin at 59.4 ps at SS, 57.4 ps at TT and 57.8 ps at FF (``clkbuf_5_10__f_clk_regs/A``, an
edge shaped by wire, so nearly as slow at TT as at SS).

Checks on r23's final layout
----------------------------

With these constraints, ``make own-clocks`` on r23b's ``6_final`` and its SPEF fails in every mode, as it must
on a layout built without the limit. The worst pin is bank pair 3's request gate in every session:

::

   check_clocks: 6_final.odb, mode func, corner slow, parasitics extracted (6_final.spef)
   check_clocks: clock slew at 28776 pin transitions, worst u_bank_pair_3.g_buffer[1].u_request_gate.u_icg/CLK rise 250.0 ps against 60
   check_clocks: 167 clock pin transitions over their limit in all

At TT and FF the same sessions count 147 and 153 transitions over, and shift and capture read the same. Sign-off's
electrical check (``signoff run --only electrical`` on the same layout and constraints) passed, with no pin over
and the worst slew at a data pin, ``g_lane[1].u_fill_lane.stage1_chroma[60]/SI``, at 320 ps against Liberty's
320 ps. Sign-off 1.6d does not judge the constraints' clock-path limit, so our clock script is the check that
holds it in ``make signoff``. ``signoff run --early`` on r23b's ``3_place.odb`` passed its sdc, constrained and
exceptions checks with the new constraints.

Not run or open
---------------

- No trial was routed, so the extracted clock figures and sign-off's electrical check on the new limit are not
  known. The flow's global route and detailed route leave the tree as it is; the ECO's clock moves must meet
  the same limit, and ``flow/eco.tcl`` does not check it yet.
- The gates' balancing (raised gates and their delay chains) ran as in r23; it is timed before the last repair,
  which can speed a gated branch up.
- The clock check with the new limit on r23b's final layout fails in every mode at SS, TT and FF (250.0 ps at
  the worst pin at SS against 60 ps), as expected of a layout built without it.
