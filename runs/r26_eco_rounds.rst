r26: the ECO in rounds on r23's routed layout
=============================================

Run r23e left one endpoint 0.83 ps short of hold at FF. Its ECO had moved a leaf buffer whose flops' clock
edge was over the script's own 50 ps target, and every ECO session then timed the net above that leaf as if
it had no wire. Nothing timed the layout that the ECO routed before sign-off did. This run rebuilt the ECO and
ran it alone on r23's routed layout, twice, with sign-off on the layout that it handed on.

The layout is r23b, a second build of commit ff7ea37 routed again for this run. Its stages through the tree
stage are byte-identical to r23's, and sign-off reads the same figures on it as on r23's flow layout (hold
-4.27 ps at FF in func at ``u_fill_ctrl.pack[40]``, -1.86 ps at SS in the test modes at ``reg_wdata[24]``,
setup +18.86 ps at SS, power 64.91 mW), so the global and detailed route repeated as well. Tools: OpenROAD
26Q2 (OpenSTA 3.1.0), signoff 1.6d, 8 threads.

Cause
-----

Two faults, both in the ECO's own sessions:

* ``flow/eco.tcl`` compared ``get_property slew_max`` with 50 ps. That property is the largest slew over all
  corners, which is the SS one, while sign-off's clock slew limit is 60 ps at TT. A flop clocked within
  sign-off's limit made the script move its leaf, and the net above the leaf lost its wire.
* The sessions estimated the parasitics on placement and then read the extraction without the nets that had
  lost their wires. In OpenSTA 3.1 ``read_spef`` drops every estimate made before it for the nets that the
  file does not hold, with or without ``-corner``. Those nets therefore carried no wire at all. A test twin
  leaf's net had 1.89 fF of wire on the estimate and 0.00 fF after the read. The repair's own incremental
  estimate gave the changed nets wire again, which is why r23e's func session read -15.81 ps before its
  repair and +8.01 ps after it with no cell changed.

Fix
---

* A leaf buffer moves only for a sink over sign-off's 60 ps at TT or with negative slack against a clock-path
  limit of the constraints, and the log names the pin, its slew and the limit.
* Each hold session defines the mode's clocks first, routes every net without a wire globally, writes that
  estimate for those nets, splices it into the source's extraction (``flow/eco_spef.py``) and reads the
  result for each corner on its own, as sign-off reads it. The rest of the constraints follow, because the
  port budgets' reference register is picked when they are read. The repair runs with the incremental
  global route active, so the resizer estimates every net that it changes from its own route.
* After its detailed route and final report, each round is timed in func, shift and capture at SS, TT and FF
  on its own extraction (``flow/eco_time.tcl``), and ``scripts/eco_rounds.py`` decides whether another round
  runs (hold under 8 ps, up to three rounds) and which round goes on.

Trials
------

Both trials ran ``make eco-rounds`` at 8 threads from a clean clone, on a copy of r23b's results. Trial 1
(commit 611676b) ran beside two tree-stage trials, trial 2 (a13c8ca) beside two flow runs of run r27.

Trial 1 made no edits. Every register and macro clock pin was within 52.5 / 49.7 / 48.7 ps at SS / TT / FF, so
no leaf moved, and no slew was over the limit. Its sessions read the same figures before and after a repair
that changed nothing:

::

   [INFO FLW-0985] eco func before repair: hold 26.15 / 14.72 / 8.02 ps, setup 19.39 / 171.82 / 251.9 ps ...
   [INFO FLW-0986] eco func after repair: hold 26.15 / 14.72 / 8.02 ps, setup 19.39 / 171.82 / 251.9 ps ...

Round 1 added 208 hold buffers and was timed at 3.92 ps at FF. Round 2's capture session read that layout
at 6.86 ps, where the timing of the round read 3.92 ps on the same files. Trial 1 read the spliced extraction
once for all corners, and OpenSTA then times FF on other values than a read per corner. Round 2 repaired
the wrong endpoints, did not raise the worst hold, and the decision handed on round 1:

::

   eco rounds: next: hold 3.92 ps in capture at FF, under 8 ps
   eco rounds: best 1: eco_2 does not raise the worst hold (3.92 ps after 3.92 ps)

Sign-off on round 1's layout passed hold in every mode and corner, with 3.27 ps at FF
(``scan_in[7]`` to ``u_warp_unit.g_bank[3].entry_word[253]``), and failed only the three pending rows of
hold at FF from r23e, under which nothing failed any more:

::

   FAIL  slack        54 of 57 items passed, 442 s
     fail pending/hold/func/FF: nothing fails under the pending row tenon_cwf:slack:hold/func/FF: remove the row
   SIGNOFF FAIL tenon_cwf (not signed off): 26 passed; failed: slack; open: rtl; ...

Commit a13c8ca reads the spliced extraction for each corner. Trial 2 is that commit. Round 1 added 150 hold
buffers (145 in capture, 4 in shift, 1 in func) and was timed at 7.57 ps at FF. Round 2's capture session
then read that layout exactly as the round's timing had, and two more buffers took it to the margin:

::

   eco rounds: next: hold 7.57 ps in capture at FF, under 8 ps
   [INFO FLW-0985] eco capture before repair: hold 11.37 / 12.37 / 7.57 ps ... 3476 hold buffers, 0 nets on their global route
   [INFO FLW-0986] eco capture after repair: hold 11.37 / 12.37 / 8.04 ps ... 2 hold buffers added, 0 cells resized
   eco rounds: eco_2 capture: hold 11.37 / 12.37 / 8.04 ps, setup 3482.08 / 3644.26 / 3734.58 ps (SS / TT / FF)
   eco rounds: best 2: hold at least 8 ps everywhere (least 8.04 ps in capture at FF)

The trial took 118 minutes at 8 threads beside the two flow runs of run r27 and a CI run, with a peak of
10.4 GB. Sign-off on the round that it handed on:

::

   FAIL  slack        54 of 57 items passed, 277 s
     fail pending/hold/func/FF: nothing fails under the pending row tenon_cwf:slack:hold/func/FF: remove the row
   SIGNOFF FAIL tenon_cwf (not signed off): 26 passed; failed: slack; open: rtl; ...

Every hold figure in every mode and corner is at least 7.51 ps (shift and capture at FF, on ``reg_wdata[1]``),
above the 5 ps at which ``make signoff`` takes the ECO, and only the three pending rows of hold at FF fail,
because nothing fails under them. They are out of ``signoff/pending`` now.

=====================================  ========================  ========================  ========================
figure                                 r23b, sign-off            trial 1 round 1,          trial 2 round 2,
                                                                 sign-off                  sign-off
=====================================  ========================  ========================  ========================
hold func SS / TT / FF (ps)            17.46 / 9.50 / -4.27      26.25 / 15.07 / 3.27      24.65 / 14.64 / 8.04
hold shift and capture (ps)            -1.86 / -0.74 / -4.27     11.37 / 12.62 / 3.28      11.37 / 12.02 / 7.51
setup func SS / TT / FF (ps)           18.86 / 165.47 / 243.87   18.92 / 166.69 / 243.84   18.79 / 166.62 / 243.84
hold buffers                           3,326                     3,534                     3,478
power, clock power (mW)                64.91, 10.61              64.93, 10.61              64.92, 10.61
worst data slew at SS (ps)             320.0                     320.0                     320.0
router and DRC markers                 0, 0                      0, 0                      0, 0
=====================================  ========================  ========================  ========================

Time per round at 8 threads, in seconds:

=================================  ===============  ===============  ===============  ===============
step                               trial 1 round 1  trial 1 round 2  trial 2 round 1  trial 2 round 2
=================================  ===============  ===============  ===============  ===============
edits (``flow/eco.tcl``)           205              -                428              -
hold capture / shift / func        198 / 156 / 157  176 / 166 / 157  307 / 352 / 296  207 / 256 / 423
detailed route, first attempt      1,291            1,222            1,574            1,502
final report                       234              291              305              395
timing func / shift / capture      137 / 118 / 135  198 / 169 / 156  187 / 185 / 182        199 / 166 / 154
=================================  ===============  ===============  ===============  ===============

Not run or open
---------------

* No leaf move and no clock-path limit came up on r23's layout, so neither rule ran on a real case. The
  global route of a clock net was shown on a test database with a twin leaf made by script
  (``clknet_2_0__leaf_clk``, 12.20 fF of wire on its global route).
* A round judges slew and the clock transition by their absolute figures. On a layout that arrives with a
  figure over its limit that the ECO does not repair, such as a clock net above the leaves, every round
  counts as broken and the loop stops after the first. Judging a round against the layout it started from
  is left open.
* A round that changes a few cells still pays a full detailed route of about 20 minutes.
* Both trials ran the ECO of their own commits, without the kit's hold cells and the slew margin of run
  record r25, which the flow now has. The worst data slew stayed at 320.0 ps at SS, which ``make signoff``
  would now send to the ECO again. The ECO with those changes ran on run r27's layout only.
