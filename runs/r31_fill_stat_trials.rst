r31: trials of the FILLSTAT ECO on the 1.1 layout
=================================================

Run r31 is the set of trials of release 1.2's ECO (specification, section Fill statistics) on the layout of
release 1.1. The start is run r30e's ECO layout itself: the clone of the release run was still on the
machine, and its results were copied into this checkout's build folder. Tools as in run r30 (Yosys 0.69+post,
OpenROAD 26Q2, signoff 1.6d), 8 threads.

The start
---------

``make fill-stat-start`` read the sign-off report of r30e's layout and compared its figures with the run
record of release 1.1 (``runs/signoff.csv``) before it wrote the start's SHA-1s::

   start_figures: setup_slack_ns 0.041128
   start_figures: hold_slack_ns 0.007562
   start_figures: placed_cells 54489
   start_figures: power_mw 64.4882680395797
   start_figures: router_violations 0
   start_figures: 18 figures equal the record

The SHA-1s are those of r30b's ECO layout too, the second build of the release run. With one setup slack of
the record changed by one digit (0.041129), the comparison failed on that figure and wrote nothing. ``make
eco-fill-stat`` checks the start against ``eco/fill_stat/start.sha1`` before anything else.

The patched synthesis
---------------------

``make fill-stat-synth`` took 4 minutes. The patched netlist has the 1.1 registers and 35 new ones, and 49,080
cell instances against 48,838 in 1.1's (both counted in the netlists). ``eco/fill_stat/added_logic.py``
found::

   added_logic: 35 registers, 146 cone cells, 25 read path cells, 206 cells in all, 195 new nets, sources:
     port out_ready, port rst_n, port test_mode, qn g_lane[0].u_fill_lane.buffer_stage[8]$_DFF_P_, ...
   added_logic: 45 registers of 1.1 are named after a merged twin in the patched synthesis, such as
     g_lane[0].u_fill_lane.divisor_half[0][0]$_DFF_P_

The merged twins are equal bits of ``divisor_half`` and ``divisor_half_triple`` in the lanes. An earlier
synthesis of the same change kept every 1.1 name, so which twin's name survives is not stable from one
synthesis to the next. An earlier form of the RTL, which read the lane's select-stage registers through a
new port of ``fill_lane``, renamed 90 lane registers, so the change now reads the lanes' output registers and
leaves ``fill_lane.sv`` as it is.

Sessions before the first whole trial
-------------------------------------

The edit session (``eco/fill_stat/eco_fill_stat.tcl``) and the func hold session were run by hand on the start
while they were written. Each change below went into the next session:

* With every pin weighing the same, the new cells settled 55 um north of out_ready, and the func session read
  -52.8 ps at SS before any repair: out_ready (450 ps of input delay) through seven gates to
  ``u_fill_stat.fill_stat[3]``, with the capture clock at 293.2 ps against the port registers' 329.1 ps.
  Placed pins on a port's net now weigh eight, and each new flop takes a leaf whose sinks arrive near the
  leaves' mean (327.4 ps at SS) instead of the nearest leaf.
* The next session read -49.6 ps to ``u_fill_stat.hole_count[20]``: the clear of the count came ahead of the
  adder in the RTL, and synthesis put out_ready through the carry chain. The clear now selects after the
  adder.
* A repair with the 1.1 cells marked dont_touch stopped::

     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_fill_stat.fill_stat[10]$_SDFFE_PP0P_/QN'.

  The hold repair only adds buffers, so the 1.1 cells are held only while the new cells are resized for
  setup, and a session stops on any 1.1 cell that changes size.
* Resizing the new cells for setup to a margin of 45 ps (four to eight cells, mostly by a lower threshold
  voltage) took the estimate from -63.8 to +38.2 ps at SS.

Attempt a
---------

The capture session could not read the database that the func session had written (setup resizing and hold
repair in one session)::

   /usr/include/c++/14/bits/stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
   Signal 6 received
    7# odb::operator>>(odb::dbIStream&, odb::_dbBlock&) in /usr/local/bin/openroad.bin

The setup resizing got a session of its own, whose database read back, and func's hold session on it wrote a
database that read back too.

Attempt b
---------

Edits 141 s, setup 274 s, hold in func 235 s (11 hold buffers), capture 233 s and shift 232 s (none). The
route's first attempt stopped after 1,331 s on a scan input next to a spliced link::

   [ERROR DRT-1231] Pin u_cfg_core.warp_col_limit\[6\]$_SDFF_PP1_/SI does not have access point

and the second attempt, with that pin's net torn up too, routed clean in 1,385 s (0 markers). The final report
then stopped reading ``6_1_fill.odb`` with the same assertion. The routed database before the fill step read
back. Run by hand, the fill step alone (1,515 fillers) again wrote a database that could not be read, on the
routed database and on the edit session's own. On r30e's layout, 200 fillers taken out and put back read
back, and so did the edit session's database before its detailed placement. With part of the fill kept
through the edit session's detailed placement, the later fill step's database was unreadable. With all fill
taken out before that placement, as ``flow/eco.tcl`` does, the fill step placed 68,822 fillers and the
database read back. The edit session and the hold sessions now take out all fill, as the 1.1 ECO does, and the
router's fill step puts it back, named by site. The cause inside OpenROAD was not found.

CI through global placement
---------------------------

CI's checks were tried on the global placement's database (``3_3_place_gp.odb``, 400 s to build, against
82 s and 88 s more for the resizing and the detailed placement). The constraint checks in all three modes,
the floorplan and scan targets and the early sign-off hold there, but the supply check does not, because
cells off their rows do not touch the rails::

   flow-check func: legal placement not judged on the global placement
   [ERROR PSM-0069] Check connectivity failed on VDD.
   [ERROR PSM-0069] Check connectivity failed on VSS.
   flow-check func: 2 problems

CI's flow therefore still ends at the detailed placement, which the supply check and the legal-placement
check need.

Attempt c, round 1
------------------

``make eco-fill-stat`` with all fill taken out. The stage times, from the rounds' log::

   fill_stat round 1: edits took 68 s
   fill_stat round 1: setup took 179 s
   fill_stat round 1: hold func took 193 s
   fill_stat round 1: hold capture took 199 s
   fill_stat round 1: hold shift took 180 s
   fill_stat round 1: route attempt 1 took 1087 s
   fill_stat round 1: route attempt 2 took 1163 s
   fill_stat round 1: final report took 220 s

The edit session::

   [INFO FLW-1305] 206 cells added, 35 of them flops, 11 hold register inputs rewired
   [INFO FLW-1306] 68955 fill and decap cells taken out
   [INFO FLW-1307] new cells placed, at most 17.6 um from their targets
   [INFO FLW-1323] 246 register leaves, their sinks' mean arrival 327.4 ps at SS
   [INFO FLW-1312] chains before: 1281 1281 1281 1281 1281 1280 1281 1281
   [INFO FLW-1315] chains after: 1286 1285 1285 1285 1285 1286 1285 1285, 10282 flops in all

Chains 0 and 5 took 5 and 6 new flops, the others 4 each, each in one run between two neighbouring flops of
the fill side, such as chain 6 between ``g_lane[1].u_fill_lane.center_stage[0][247]`` and
``u_fill_ctrl.copy_write_enable[0]``. The new flops' leaves arrive at 320.0 to 336.4 ps at SS. The setup
session resized new cells (``Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT``) and took the estimate of
func setup at SS from -37.54 to +38.22 ps; the hold sessions added 10 hold buffers in func and none in the
test modes. The first route attempt stopped on DRT-1231 at the same pin as in attempt b, the second routed
clean (0 markers), and the final report wrote a database that reads back.

Timed on its own extraction, against the start's round-0 figures (``scripts/eco_rounds.py``)::

   eco rounds: eco func: hold 28.54 / 14.67 / 8.00 ps, setup 42.34 / 177.19 / 251.31 ps (SS / TT / FF)
   eco rounds: fill_stat_1 func: hold 5.39 / -3.94 / -12.44 ps, setup 38.61 / 173.77 / 248.60 ps (SS / TT / FF)
   eco rounds: fill_stat_1 func: clock transition 52.0 / 48.6 / 49.3 ps against 60 / 60 / 60 ps, ...
   eco rounds: fill_stat_1 func: clock clk skew 63.6 / 51.8 ps, latest sink 367.4 / 246.6 ps; ...
   eco rounds: fill_stat_1: clock power 10.6624 mW against 10.70 mW
   eco rounds: next: hold -12.44 ps in capture at FF, under 8 ps

The worst setup path is 1.1's own, into an output FIFO clock gate, which reads out_ready through the input
buffer that now also drives the new logic (38.61 ps against 42.34 ps before). The hold misses are scan links
into and out of the new runs, such as ``u_fill_stat.fill_stat[0]``, on a leaf 40 ps earlier at FF than
``u_fill_ctrl.copy_write_enable[0]`` after it::

   u_fill_ctrl.copy_write_enable[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  228.91  216.46  -12.44 (VIOLATED)
   g_lane[0].u_fill_lane.out_pixel[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  223.74  215.69   -8.05 (VIOLATED)
   u_fill_stat.sent_buffer$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  222.79  219.18   -3.61 (VIOLATED)
   u_cfg_core.fill_neutral[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  227.22  223.92   -3.30 (VIOLATED)
   u_fill_window.lead_pixels[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  218.80  216.46   -2.34 (VIOLATED)

The hold sessions saw none of them on the global route's estimate of the new leaves and links, so round 2,
a hold round on round 1's extraction, followed.

.. image:: ../doc/images/r31_fill_stat_cells.png
   :width: 640

The picture shows round 1's layout from x = 20 to 120 um and y = 40 to 90 um (``scripts/layout_picture.py``
with a window), with the new cells in black. They sit at the south edge of the bank row, in and under the
channel between bank pairs 0 and 1, where the lanes' output registers and the path from out_ready meet, and
the read path's cells sit west of them, on the way to the hold register in the configuration unit. The copy of
the reset's test-mode multiplexer stands at the north edge by the reset synchronizer.

Round 2
-------

Round 2's func session, on round 1's extraction, repaired the links with seven hold buffers::

   [INFO FLW-0986] eco func after repair: hold 28.54 / 14.67 / 8.0 ps, setup 38.61 / 173.77 / 248.6 ps
     (SS / TT / FF), 7 hold buffers added, 0 cells resized

but the incremental global route that follows the legalization stopped::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and ``make eco-fill-stat`` stopped with it. The hold sessions now let that route finish with congestion
(``-allow_congestion``), since the detailed router that follows clears a few full edges and its markers
judge the round, and round 2 was run again by hand from round 1's layout, with the commands of the make
target::

   fill_stat round 2 (by hand): hold func took 253 s
   fill_stat round 2 (by hand): hold capture took 248 s
   fill_stat round 2 (by hand): hold shift took 324 s
   fill_stat round 2 (by hand): route attempt 1 took 1058 s
   fill_stat round 2 (by hand): final report took 214 s

The route ended congested in func's session (GRT-0115, now a warning), and the detailed route routed clean at
the first attempt (0 markers). The round added 8 hold buffers (7 in func, 1 in capture), but none on the five
links, and its own timing reads them as before::

   eco rounds: fill_stat_2 func: hold 10.18 / -3.93 / -12.44 ps, setup 38.47 / 173.94 / 249.03 ps (SS / TT / FF)
   eco rounds: fill_stat_2: clock power 10.6628 mW against 10.70 mW
   eco rounds: best 1: fill_stat_2 does not raise the worst hold (-12.44 ps after -12.44 ps)

The sessions did not see the links as they are. Func's session read -12.44 ps at FF before its repair and
8.0 ps after it, with its buffers on 1.1 paths of the configuration unit, and the shift session read 8.13 ps
at FF before any repair, where the round's own timing reads -12.44 ps in shift. The cause of the difference
between the two views was not found in this session.

Sign-off on round 1's layout
----------------------------

``signoff run signoff/tenon_cwf_fill_stat.toml --only frozen,equiv,rtl,gatesim,slack,clocks,goals -D
results=build/flow/results/asap7/tenon_cwf/fill_stat_1 --out build/signoff/fill_stat_trial1``::

   FAIL  frozen       5 of 6 items passed, 164 s
           fail listed: 2 frozen.except names that match no change: FILLER*, DECAP*
   PASS  equiv        6 of 6 items passed, 252 s
   FAIL  rtl          6 of 7 items passed, 253 s
           fail random: 97 differences from the RTL in 64 random runs of 20000 cycles:
             g_lane[0].u_fill_lane.stage0_index[0] in cycle 0, ...
   FAIL  slack        48 of 54 items passed, 257 s
           fail hold/func/FF: -0.012445 ns (at least 0), u_fill_stat.fill_stat[0]$_SDFFE_PP0P_/QN to
             u_fill_ctrl.copy_write_enable[0]$_SDFF_PP0_/SI; 5 of 21232 endpoints miss, by 0.02974 ns in all
   PASS  gatesim      24 of 24 items passed, 300 s
   PASS  clocks       18 of 18 items passed, 676 s
   ERROR goals        4 of 7 items passed, 0 s
           error bench_tile_cycles: this run measured no figure bench_tile_cycles; ...
   figures: period_ns=1 setup_slack_ns=0.039836 hold_slack_ns=-0.012445

Ports, pins, pin order, outline and placement held: no 1.1 cell moved or went. The frozen check does not
count the fill that gave way, so the exception for fill matched nothing and failed, and it is gone from the
configuration. Equivalence holds against the patched synthesis, merged twins included. The rtl check fails
as it does on 1.1's layouts, at cycle 0 in the registers that read the center-luma clones, so its ``tool:``
row carries over to the ECO's configuration. Slack misses hold only, at the links above. Func setup at SS is
+39.84 ps, 1.29 ps under r30e's +41.13 ps and within the 5 ps that the release allows. The clocks check
passes (clock slew 32.4 ps at TT, port skew 27.7 ps). The ECO's four goals pass:
216 cells added (206 and 10 hold buffers, against at most 295), none removed or moved, and 419 nets rerouted
(at most 450). The three goals of the limits file (tile cycles, die area, aspect) read figures of checks that
a run with ``--only`` leaves out, so they could not be judged here.

Own checks on round 1's layout: ``make own-floorplan`` passes (chains 1,286, 1,285, 1,285, 1,285, 1,285,
1,286, 1,285, 1,285), ``make own-scan`` passes with the new chain file (8 chains, 2,588 shift cycles), and
``make own-passthrough`` counts 146 of 288 bits detouring, as on r30e.

Before and after
----------------

Figures from ``scripts/eco_rounds.py`` on each layout's own extraction (SS / TT / FF):

==========================  ===============================  ===============================
figure                      start (r30e)                     round 1
==========================  ===============================  ===============================
func setup                  +42.34 / +177.19 / +251.31 ps    +38.61 / +173.77 / +248.60 ps
func hold                   28.54 / 14.67 / 8.00 ps          5.39 / -3.94 / -12.44 ps
clock transition, func      51.9 / 48.5 / 49.3 ps            52.0 / 48.6 / 49.3 ps
skew, clk (SS / FF)         61.7 / 50.4 ps                   63.6 / 51.8 ps
clock power                 10.6300 mW                       10.6624 mW
worst data slew at SS       274.8 ps                         276.2 ps
router markers              0                                0
scan chains                 1,280 to 1,281 flops             1,285 to 1,286 flops
hold buffers                1,801                            1,811
==========================  ===============================  ===============================

What stays open
---------------

* Hold misses at five scan links (-12.44 ps at FF) after both rounds: the hold sessions read those links 20 ps
  better than the round's own timing does, and round 2 repaired other paths. The next step is to compare the
  two sessions' view of ``u_fill_stat.fill_stat[0]``'s clock leaf and link, or to buffer the links named by
  the round's own timing (``insert_buffer -load_pins``), before the release run.
* The route's first attempt stops on DRT-1231 at ``u_cfg_core.warp_col_limit[6]``'s scan input, a net that the
  ECO does not touch, and the second attempt costs about 20 minutes more.
* Fill goes and comes back whole, against the plan's fill taken out only around the new cells, because of the
  unreadable database above. The frozen check shows no change to the 1.1 cells either way.
* The full sign-off of the ECO's configuration, ``--release`` and the hand-off were not run: they belong to
  the release run, which a later session runs from a clean clone whose build starts from the checked 1.1
  layout (``make signoff-fill-stat``).