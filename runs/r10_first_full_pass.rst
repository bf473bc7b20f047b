r10: first full pass, from a clean checkout to GDS and sign-off
===============================================================

``make signoff`` on a clean clone of commit f7c64ba, 8 threads for the flow: synthesis, floorplan, placement,
the clock tree with its test-mode hold step, global and detailed routing, fill, the final report and the GDS,
then ``signoff run signoff/tenon_cwf.toml --record`` and the project's own checks. The flow took 2 h 21 min, of
which detailed routing took 1 h 50 min (17,648 violations after the first iteration, 0 after the last), and
the sign-off run 15 min.

::

    5_1_grt                          630           2156 777aa53cda3054c1f49a
    5_2_route                       6595          22538 11a0c7636f1fbe2ba0e3
    [INFO DRT-0199]   Number of violations = 0.

    FAIL  structure    4 of 6 items passed, 67 s
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": reg_rdata[31]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[14], ...
    FAIL  electrical   19 of 28 items passed, 205 s
            fail fanout/func/SS: 5 pins over; worst clkbuf_leaf_129_clk_regs/Y 26 (at most 24), ...
    FAIL  slack        48 of 54 items passed, 215 s
            fail hold/func/TT: -0.003462 ns (at least 0), ... 3 of 20539 endpoints miss, by 0.004785 ns in all
            fail hold/func/FF: -0.008622 ns (at least 0), ... 148 of 20539 endpoints miss, by 0.2173 ns in all
    FAIL  clocks       15 of 18 items passed, 726 s
            fail slew/func/TT: 96.882 ps (at most 60), u_fill_ctrl.stage[0][59]$_DFF_P_/CLK; 16 of 10009 pins over
    FAIL  ir           0 of 2 items passed, 796 s
            fail drop/VDD: 7.6844 % (at most 2), 53.8 mV at u_row_copy_1.u_macro (103.896, 44.736)
            fail drop/VSS: 6.5237 % (at most 2), 45.7 mV at u_row_copy_0.u_macro (85.536, 44.736)
    FAIL  drc          3 of 4 items passed, 848 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (109.43, 60.42)
    FAIL  routing      4 of 5 items passed, 885 s
            fail rules/Corner_Spacing/M3: 1 ... clknet_leaf_9_u_cfg_core.g_fill_set[1].fill_set_clk and net7110
    SIGNOFF FAIL tenon_cwf (not signed off): 20 passed; failed: structure, routing, ir, drc, slack, clocks, electrical

Everything else passed: design, bench, gatesim (24 runs on both netlists), coverage, mutants, equiv, rtl,
crossings, placement, macros, grid, lvs, power, parasitics, corners, exceptions, constrained, sdc and goals.
Setup is met in every mode at every corner (+8.5 ps at SS in func).

========================================  ==================================================
figure                                    r10
========================================  ==================================================
die, core                                 189.43 x 135.27 um, 185.11 x 130.95 um
cells as placed (signoff)                 57,244, utilization 60.7%
setup slack, func, SS / TT / FF           +8.5 / +143.5 / +210.7 ps
hold slack, func, SS / TT / FF            +1.7 / -3.5 / -8.6 ps
setup and hold, shift and capture         setup +3,572 ps at SS, hold as in func
port skew, clock skew (signoff)           50.5 ps, 100.1 ps
power on the workload                     87.7 mW (macros 60.7 mW)
IR drop, VDD / VSS                        7.7% / 6.5%
wire                                      381,554 um, 570,534 vias, M7 772 um
DRC markers beyond a stock block's        1
========================================  ==================================================

The causes, one by one:

* structure: four write-data bits and one read-data bit belong to no register. They now stand under
  [[allow]] with that reason.
* electrical: five clock leaf nets of the tree have 25 or 26 sinks against the fanout limit of 24. The tree
  builder's clusters are not held to the SDC's limit.
* slack: 148 hold misses of at most 8.6 ps at FF and three at TT. The flow repairs hold at SS and FF on
  global-route parasitics; extraction adds a few picoseconds on short paths, and the flow has no TT corner.
* clocks: the 16 pins over the 60 ps clock slew limit at TT hang on one leaf net, which also carries the four
  clock pins of the row copies.
* drc and routing: one corner-spacing marker on M3 between a clock net with the tree's double-spacing rule
  and a signal net. The router holds the rule's spacing, which the checks do not read.
* ir: the drop is highest at the row copies and over the middle of the die (about 20 to 28 mV under the
  lanes and the bank row) and lowest at the edges, so the straps between M2 and M8 are too sparse for the
  current drawn there. Part of it is the macros' share: sign-off adds the specification's 3 mW and 1.5 mW per
  macro to what their Liberty views already give (2.8 mW per bank, 5.5 mW per row copy), so each row copy
  draws 7.0 mW in the analysis against the 1.5 mW that the specification assumes. The standard cells alone
  still see up to 29 mV (4.2%).

The ECO stage (run r11) is written for the first five; its first run stopped in detailed routing. The drop needs a denser grid and a new floorplan
stage, which this run did not reach.
