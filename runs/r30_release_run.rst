r30: release run of 1.1
=======================

Run r30 ran ``make signoff`` of commit c3f4a03 from a clean clone, with the locked limits beside it so that
sign-off's lock item compares, followed in the same job by ``signoff run signoff/tenon_cwf.toml
--release`` on the ECO's layout (its own ``--out``) and ``make handoff``. A second clean clone of the same
commit (r30b) was built through the flow's GDS beside it, started one minute later under ``nice -n 19``, and
then ran the ECO's rounds on r30's sign-off files. The commit carries the ECO's clock round (run record r29)
on top of the tree stage of run record r28. Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), signoff
1.6d, all at 8 threads.

The flow
--------

The flow took 1 h 57 min from the clean clone to the GDS, beside r30b (times from the stage logs):

=====================================  ========  ===========
stage                                  time      peak memory
=====================================  ========  ===========
synthesis                              3 min     1.1 GB
floorplan, macros, taps, grid          3 min     1.3 GB
placement                              13 min    1.9 GB
tree stage (4_1_cts)                   15 min    2.2 GB
tree stage's capture and shift         5 min
global route                           13 min    2.7 GB
global route's capture, shift, func    12 min
detailed route                         45 min    11.1 GB
fill, final report, GDS                6 min     2.8 GB
=====================================  ========  ===========

Every database from synthesis to ``6_final.odb`` has the SHA-1 of run r28's (trial t5 of run record r28, the
tree stage of commit 4599652 on r23b's placed database), and the placement equals r23's: ``3_place.odb``
a122463b in r30, r30b and r23b, whose databases equal r23's through the tree stage (run record r23). The
tree stage, the global route and the detailed route have not changed since r28, so the ECO's input is r28's
layout, the layout that runs r29 and r29b rehearsed on.

Hold buffers by stage, from the flow's logs::

   [INFO FLW-0980] 1390 hold buffers in the design after the tree stage's repair
   [INFO FLW-0938] cts capture after repair: hold 25.92 / 14.29 / 8.02 ps, ... 1430 hold buffers in the design
   [INFO FLW-0938] cts shift after repair: hold 31.05 / 16.19 / 8.03 ps, ... 1434 hold buffers in the design
   [INFO FLW-0938] grt capture after repair: hold 29.27 / 15.08 / -1.0 ps, ... 1697 hold buffers in the design
   [INFO FLW-0938] grt shift after repair: hold 31.29 / 16.41 / 8.21 ps, ... 1698 hold buffers in the design
   [INFO FLW-0938] grt func after repair: hold 29.27 / 15.08 / 8.03 ps, setup 22.81 / 165.15 / 241.56 ps
     (SS / TT / FF), 1702 hold buffers in the design

Sign-off on the flow's layout
-----------------------------

Sign-off took 14 minutes and gave r28's figures to the last digit: SIGNOFF FAIL on hold alone, with the rtl
``tool:`` row open::

   FAIL  slack        51 of 54 items passed, 229 s
     fail hold/func/FF: -0.005589 ns (at least 0), u_warp_unit.target_column[7]$_DFF_P_/QN to
       u_warp_unit.pending[0]$_SDFF_PP0_/D; 3 of 21162 endpoints miss, by 0.01196 ns in all
   OPEN  rtl          6 of 7 items passed, 745 s
   SIGNOFF FAIL tenon_cwf (not signed off): 26 passed; failed: slack; open: rtl; ...

Setup +36.49 / +172.66 / +247.61 ps at SS / TT / FF, hold 22.76 / 5.40 / -5.59 ps in every mode, 64.46 mW
with 10.61 mW in the clock, 54,386 placed cells, no router or DRC marker.

The ECO
-------

``make eco-clock-logs`` (6 minutes) and ``scripts/eco_needed.py`` gave the hold reasons at FF in every mode
and the clock reason, as on r28's layout in run r29::

   eco needed: hold_slack_func_FF_ns = -5.59 ps, below 5 ps
   eco needed: clock transition 64.1 ps over 60 ps in func at slow (clkbuf_0_u_fill_ctrl.pack_clk_clone1/A rise, 5 pin transitions over)

Round 0 measured the input in 11 minutes with r29's figures: hold -5.59 ps at FF, setup +37.81 ps at SS,
clock transition 64.1 / 59.2 / 59.6 ps at SS / TT / FF, skew 56.0 ps at SS and 48.1 ps at FF, clock power
10.6067 mW, so the clock round had 0.0933 mW to spend. The clock round took the 10 nets over 49 ps and made the
repairs of trial c3 (run record r29), priced 0.0793 mW:

========================================  ======================================  ======  ======  ============
net                                       repair                                  routed  global  routed after
                                                                                  before  route   SS / TT / FF
========================================  ======================================  ======  ======  ============
``u_fill_ctrl.pack_clk_clone1``           gate clone ICGx2 to ICGx3               64.1    47.3    47.5 / 34.0 /
                                                                                                  27.2
``clknet_4_5_0_clk_regs``                 driver moved 81.4 um to its 2 loads     61.3    17.5    16.3 / 12.2 /
                                                                                                  11.0
``clknet_1_1_0_clk``                      BUFx24 twin, 2 of 4 loads               60.7    42.4    45.6 / 43.4 /
                                                                                                  43.3
``clknet_5_8__leaf_clk_regs``             BUFx24 twin, 2 of 5 loads               53.6    32.6    35.8 / 33.6 /
                                                                                                  34.0
``clknet_1_1_0_clk_regs``                 BUFx24 twin, 1 of 3 loads               51.9    33.8    39.9 / 36.6 /
                                                                                                  35.8
the pack clone's first leaf net           BUFx24 twin, 2 of 4 loads               49.9    32.0    29.6 / 26.6 /
                                                                                                  25.6
========================================  ======================================  ======  ======  ============

Func, in ps, at the pin that was the net's worst before the round. Four more nets between 49.4 and 51.9 ps
(``clknet_5_18__leaf_clk_regs``, ``clknet_5_29__leaf_clk_regs``, ``clkbuf_5_27__f_clk_regs_slew5_clk`` and
``delaynet_9_clk``) kept their drivers, because a twin would have passed the budget. The first detailed route
stopped after 20 minutes on DRT-1231 at ``u_warp_unit.g_bank[0].entry_word[28]$_DFF_P_/D``, as in c3, and the
second, with that pin's net torn up, routed with no marker in another 20 minutes. The round took 62 minutes
and was judged against round 0::

   eco rounds: eco_c1 func: hold 18.04 / 3.11 / -5.92 ps, setup 42.35 / 177.19 / 251.31 ps (SS / TT / FF)
   eco rounds: eco_c1 func: clock transition 51.9 / 48.5 / 49.3 ps against 60 / 60 / 60 ps, 0 / 0 / 0 pin transitions over (slow / typical / fast)
   eco rounds: eco_c1 func: clock clk skew 61.8 / 50.4 ps, latest sink 365.0 / 244.9 ps; ...; macros 14.0 to 52.9 / 5.9 to 32.0 ps before the flops' mean (slow / fast)
   eco rounds: eco_c1: clock power 10.6300 mW against 10.70 mW
   eco rounds: clock round eco_c1 kept

Every figure equals trial c3's, which ran the same edits at 6 threads, and the slowest clock pin,
``clkbuf_leaf_221_clk_regs/A`` at 51.9 ps, is on a net that the round left alone.

The hold round then started from the clock round's layout. Its edits resized two drivers for slew, and the
sessions repaired hold to 8 ps::

   [INFO FLW-0986] eco func after repair: hold 28.54 / 14.67 / 8.0 ps, setup 42.35 / 177.19 / 251.31 ps (SS / TT / FF), 95 hold buffers added, 0 cells resized
   [INFO FLW-0986] eco capture after repair: hold 28.54 / 14.67 / 8.0 ps, ... 4 hold buffers added, 0 cells resized
   [INFO FLW-0986] eco shift after repair: hold 31.42 / 16.36 / 8.3 ps, ... 0 hold buffers added, 0 cells resized

The route took 22 minutes with no marker and the round 52 minutes. Its extraction read 8.00 ps of hold at
least, and the ECO handed it on after 2 h 5 min in all::

   eco rounds: best 2: hold at least 8 ps everywhere (least 8.00 ps in capture at FF)
   eco: eco_1 handed on

Every database of the ECO, from the clock round's placement to the hold round's, has the SHA-1 of run r29b's
(and c3's for the clock round), so r30e is r29b's layout, now built by one command.

Sign-off on the ECO's layout
----------------------------

Sign-off on r30e took 16 minutes and gave SIGNOFF OPEN, with only the rtl ``tool:`` row open (98
differences in cycle 0 of the random runs, all at ``stage0_index``, as on every layout since r16)::

   PASS  slack        54 of 54 items passed, 273 s
   OPEN  rtl          6 of 7 items passed, 782 s
   PASS  clocks       18 of 18 items passed, 892 s
   SIGNOFF OPEN tenon_cwf (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both sign-offs ran with ``--record``, which writes the figures to ``runs/signoff.csv`` and compares nothing,
so the record item is not applicable in either. The clone's ``runs/signoff.csv`` after the second one is
committed with this record: setup 0.041128 ns, hold 0.007562 ns, power 64.4883 mW.

=========================================  ==========================  ==========================
figure (sign-off)                          r30 (flow's layout)         r30e (ECO's layout)
=========================================  ==========================  ==========================
verdict                                    FAIL (slack; rtl open)      OPEN (rtl)
setup func SS / TT / FF (ps)               +36.49 / +172.66 / +247.61  +41.13 / +176.29 / +251.12
setup shift and capture SS (ps)            +3,491.75                   +3,489.23
hold func SS / TT / FF (ps)                22.76 / 5.40 / -5.59        28.54 / 14.67 / 8.00
hold shift and capture SS / TT / FF (ps)   22.76 / 5.40 / -5.59        28.54 / 14.67 / 7.56
power / clock power (mW)                   64.46 / 10.61               64.49 / 10.63
clock skew, sign-off (ps)                  53.4                        56.6
port skew func SS / FF, clk (ps)           31.0 / 27.7                 22.1 / 18.7
clock slew at register pins, TT (ps)       46.9                        32.4
worst data slew at SS (ps)                 296.1                       274.8
hold buffers                               1,702                       1,801
cells, placed / synthesized                54,386 / 48,828             54,489 / 48,828
static IR drop, VDD / VSS                  0.83% / 1.08%               0.83% / 1.08%
router markers / DRC                       0 / 0                       0 / 0
lock item                                  pass                        pass
=========================================  ==========================  ==========================

The ECO did not lower func setup at SS: it rose from +36.49 to +41.13 ps at sign-off, and in the ECO's own
timing from +37.81 to +42.35 ps in the clock round, where the hold round kept it. Which paths gained was not
examined.

The second build
----------------

r30b cloned the same commit one minute after r30 and ran ``make final`` at 8 threads under ``nice -n 19``.
Every stage database from ``1_2_yosys.v`` to ``6_final.odb``, ``6_final.def``, ``6_final.v`` and the scan
chain files has the same SHA-1 as r30's. ``6_final.spef`` differs only in its ``*DATE`` line, ``6_final.sdc``
only in the order of the two derate lines of the bank macro, and the GDS files compare equal in KLayout's
layout comparison (their bytes differ in the stream's time stamps). Once r30's first sign-off had written its
report, activity and port files, r30b ran ``make eco-rounds`` on them, beside r30's own ECO: every round's
log reads as r30's apart from the times, and the clock round's and the final ECO databases (``6_final.odb``,
``6_final.def``, ``6_final.v``) have r30's SHA-1. So the flow repeats from synthesis to the ECO's layout at 8
threads, and the ECO's clock round gave the same layout at 6 threads (trial c3) as at 8.

The second build did slow the release run. r30's detailed route took 44 min 35 s with r30b's detailed route
beside it, where the same route of the same database took 36 min 30 s in r28 (trial t5), so the second build
probably cost the run about 8 minutes there, at the lowest priority or not. No time is taken from r30b.

Own checks
----------

``make signoff`` then ran the own checks on r30e. Every one passed but the pass-through route:

========================  ======  ==============================================================================
check                     result  figures
========================  ======  ==============================================================================
own-scan                  PASS    8 chains of 1,280 and 1,281 flops, 2,578 shift cycles at 100 MHz, no wrong bit
own-reset, own-reset-rtl  PASS    no gated clock unknown after the first reset cycle, on the netlist and the RTL
own-vt                    PASS    SLVT 4,828 of 54,489 cells, 8.86%
own-pins                  PASS    288 pass-through pairs at their heights, 0 problems
own-clocks                PASS    every mode at SS, TT and FF: transition 51.9 / 48.5 / 49.3 ps at most,
                                  insertion 303.3 to 365.0 ps and skew 61.7 ps at SS, skew 50.4 ps at FF, every
                                  macro 14.0 to 52.9 ps (SS) and 5.9 to 32.0 ps (FF) before the flops' mean
own-floorplan             PASS    utilization 52.94%, die 189.43 x 135.27 um, 10 macros, 8 chains
own-passthrough           FAIL    146 of 288 bits detour around the bank row's height on the input stage, as in
                                  r28e and r29b; every bit crosses in the row (stage mid 288)
own-rtl-synth             PASS    sign-off's rtl check on the synthesized netlist
========================  ======  ==============================================================================

Hold buffers by place, from ``scripts/hold_place.tcl`` on r30e (1,390 from the tree stage, 44 from its test
sessions, 367 from global route and the ECO):

============================================  =======
class                                         r30e
============================================  =======
first stage: pass-through (pt_in_*)               288
first stage: other inputs                         189
register port                                      40
internal: warp unit                               198
internal: fill lanes 0 and 1                      221
internal: fill window and fill controller         160
internal: configuration                            58
internal: output formatter                         12
internal: other units                              11
macro inputs                                      443
shared                                            181
total                                           1,801
============================================  =======

The pass-through stage takes one hold cell a bit (r23e: 976 buffers, 2 to 4 a bit). The macro inputs now
hold the largest share, 443 of 1,801 against 234 in r23e. The memories' views ask for about 50 ps of hold at
every input (the sign-off command's closing notes, section asap7), but why the count at them nearly doubled
was not examined.

Time
----

``make signoff`` ran from 04:24:42 to 09:26:42, 5 h 2 min (``/usr/bin/time``: 5:02:00, 11.1 GB at most, in
the detailed route), beside r30b and, for its last 22 minutes, a CI run:

=====================================================  ===========  ===========
step                                                   ended        time
=====================================================  ===========  ===========
flow from synthesis to the GDS (``make final``)        06:21:41     1 h 57 min
sign-off on the flow's layout                          06:35:26     14 min
clock checks (``make eco-clock-logs``), ECO decision   06:38:16     3 min
ECO: round 0                                           06:48:53     11 min
ECO: clock round (two route attempts of 20 min)        07:51:24     62 min
ECO: hold round                                        08:43:43     52 min
sign-off on the ECO's layout                           08:59:47     16 min
own checks                                             09:26:42     27 min
=====================================================  ===========  ===========

The release verdict and the views
---------------------------------

The same job then ran ``signoff run signoff/tenon_cwf.toml --release -D results=`` r30e's results ``--out
build/signoff/release`` (14 minutes), so that the flow layout's sign-off folder kept its report of func setup
before the ECO. It failed on the rtl row alone, which a release bar does not excuse, and its record item
compared r30e with the figures that the second sign-off had just recorded::

   FAIL  rtl          6 of 7 items passed, 790 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tenon_cwf (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote the views of r30e in 7 minutes, each timing model in a session with only its
corner loaded, and its cross-check passed at all 846 ports::

   check_handoff: tenon_cwf_ss.lib against the budgets, least margin: setup 96.1 ps at out_ready, hold 86.1 ps at out_ready, clock-to-output 204.0 ps at out_valid
   check_handoff: tenon_cwf_ff.lib against the budgets, least margin: setup 283.6 ps at out_ready, hold 34.5 ps at out_ready, clock-to-output 353.5 ps at pt_out_data[26]
   check_handoff: 0 problems
   check_handoff: PASS

The models' mean clk arrival is 298.7, 233.6 and 196.4 ps at SS, TT and FF, from the clock pin.

Release 1.1
-----------

Every condition of the cut holds on r30e, so release 1.1 is the views of r30e (*Tenon-CWF release notes*):

================================================  ==========================  ==========================
condition                                         bar                         r30e
================================================  ==========================  ==========================
sign-off                                          OPEN on the rtl row alone   OPEN, rtl only
``--release``                                     fails on the rtl row alone  FAIL, rtl only
own checks that passed in 1.0                     pass                        scan, reset, reset on the
                                                                              RTL, SLVT, pins, floorplan,
                                                                              rtl on the netlist: pass
power_mw                                          under 65.28 - 0.01          64.49
clock_power_mw                                    under 10.78 - 0.08          10.63
hold buffers                                      under 6,292 - 241           1,801
func setup at SS lost by the ECO                  at most 5 ps                none (+36.49 to +41.13)
``make own-clocks``                               passes everywhere           passes everywhere
================================================  ==========================  ==========================

The exception for a clock transition miss at SS (review row R46) was not needed. The pass-through route stays
listed with its best figure, 146 of 288 bits, which r30e equals.

What was not run or is open
---------------------------

* The rtl ``tool:`` row, unchanged (98 differences in cycle 0).
* The pass-through route (146 of 288 bits leave the bank row's height), listed; no run was spent on it.
* r30b's ECO ran beside r30's at the lowest priority and was not timed; its sign-off, own checks and
  hand-off were not run, since its layout equals r30e's.
* Which paths gave func setup its 4.6 ps in the clock round, and why the macro inputs hold twice r23e's hold
  buffers, were not examined.
* The clock round's prediction on a global route can still be far off on a long net with one load (run
  record r29); here no such twin was made.
