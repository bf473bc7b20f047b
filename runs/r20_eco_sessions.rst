r20: hold margins for the ECO, and its sessions by mode
=======================================================

Run r17 passed sign-off's hold with +0.03 ps in shift and capture at FF and +6.2 ps in func at FF. Had
the slew miss not failed it, ``make signoff`` would have kept that layout, because the ECO stage ran only on
SIGNOFF FAIL. It now also runs when any ``hold_slack_<mode>_<corner>_ns`` in sign-off's ``report.json`` is
under 5 ps, and the ECO repairs to 8 ps (*Tenon-CWF specification*, section Clock tree). Run r20 measured the
figures behind both margins on r17's base layout (``6_final.odb`` and ``6_final.spef``, copied) and tried to
time the three modes in one session. Every session ran at one or two threads on a copy of r17's results,
with the flow's environment (``make orfs-run``).

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), signoff 1.6d.

Three modes in one session
--------------------------

This OpenROAD (26Q2, OpenSTA 3.1.0) has modes: ``set_mode``, ``define_scene -mode`` and ``read_sdc
-mode``. On a test netlist of three cells with two modes at SS and FF, ``repair_timing -hold`` repaired a
violation that only the other mode had, so the resizer does time every scene. On the block it is not
usable yet:

- ``set_mode`` switches only to a mode that is new (``set_mode a; set_mode b; set_mode a`` leaves b), and
  ``read_sdc -mode`` relies on it, so every constraint file went into the last mode. A switch of the
  command scene (``sta::set_cmd_scene``) does work.
- With each mode's scenes given their corner's Liberty by ``define_scene -liberty``, TT and FF read
  differently from sign-off even where the constraints are sign-off's own (each mode and corner a mode of
  its own, read from sign-off's ``effective.sdc``): func hold at TT 17.09 ps against 19.05 ps, capture at FF
  -0.69 ps against +0.03 ps, and sampled func endpoints up to 47.7 ps apart at SS.
- Shift reads setup at SS of 9,029.4 ps against sign-off's 3,503.6 ps, where a session of shift alone
  reads 3,503.6 ps.
- Layer parasitics set before ``define_scene`` crash the placement estimate (an assertion in
  ``est::ParasiticsCapacitance``). A path end from ``find_timing_paths`` that was read after the next search
  ended the session with a segmentation fault.

The ECO therefore repairs hold in one session a mode (``flow/eco_hold.tcl``), as ``flow/test_hold.tcl`` does
before routing: capture, shift, then func with setup. The section "The three-mode ECO on r17's layout" below
gives its run.

The ECO's session against sign-off
----------------------------------

For each mode we set up a session as ``flow/eco.tcl`` does for func: ``define_corners ss tt ff``, the
Liberty of each corner, the mode's constraints and then the final report's extraction at each corner. Each
compares its worst hold slack with sign-off's and, on 40 endpoints per mode and corner (sign-off's 15
worst and 25 at random from its ``sta.tsv``), the slack at the endpoint. Positive differences are the
session reading more slack than sign-off. In ps:

=======  ======  ==============  ==============  ========  ====================  ==========
mode     corner  sign-off worst  session worst   compared  sample, session -     not timed
                                                           sign-off              in session
=======  ======  ==============  ==============  ========  ====================  ==========
func     SS      27.56           27.56           40        0.00 to +0.31         0
func     TT      19.05           19.05           39        0.00 to 0.00          0
func     FF      6.22            6.22            36        0.00 to +2.55         0
capture  SS      10.68           13.54           40        0.00 to +2.86         0
capture  TT      4.71            7.18            39        0.00 to +2.47         0
capture  FF      0.03            0.25            40        0.00 to +2.40         0
shift    SS      10.68           29.14           10        -3.23 to +239.15      27
shift    TT      4.71            14.89           13        -5.17 to +44.81       25
shift    FF      0.03            5.19            13        -8.26 to +146.26      27
=======  ======  ==============  ==============  ========  ====================  ==========

Eleven sampled names were ports or macro pins, which the sessions' pin search did not find, so fewer than 40
endpoints were compared in some rows.

In func and capture the session never reads less than sign-off, and up to 2.9 ps more. The largest
differences are on port inputs (capture at SS: ``u_reg_port.xfer_wdata[13]`` from reg_wdata[13], 13.54
against 10.68 ps, and ``u_pt_pipe.west_stage_data[167]``, 66.21 against 63.36 ps). The session picks the
port budgets' reference register from its own arrivals, over three corners and before the extraction is
read, where sign-off picks it at each corner on the extraction. The ECO's margin of 8 ps is the trigger
and 3 ps for this difference.

Shift does not compare. The session does not time 25 to 27 of the 40 sampled endpoints, the register
port's data registers among them, and reads up to 239 ps more on others. Those flops sit behind clock gates.
Sign-off reads the kit's sequential Liberty from a copy of its own, which drops the condition ``when :
"(ENA) + (!ENA * SE)"`` from the clock gates, while the flow's sessions read the kit's files. With scan_en
held at 1, the session then leaves the flops behind the gates without a clock. The same shift session with
sign-off's copies of the sequential Liberty times every sampled endpoint, and reads its worst at
``u_reg_port.xfer_wdata[13]`` like capture (13.54, 7.18 and 0.25 ps at SS, TT and FF), with its samples
0.00 to +2.86 ps from sign-off. ``flow/test_hold.tcl`` reads the kit's files too, so the flow's shift repair
before routing does not see the flops behind clock gates either. A per-mode ECO in shift needs the same
Liberty as sign-off.

Decision in make signoff
------------------------

``scripts/eco_needed.py`` reads sign-off's ``report.json`` and fails, with each reason, on SIGNOFF FAIL or
on a hold figure that is under the trigger, missing or not a number. On r17's report:

::

   eco needed: verdict SIGNOFF FAIL
   eco needed: hold_slack_shift_TT_ns = 4.71 ps, below 5 ps
   eco needed: hold_slack_shift_FF_ns = 0.03 ps, below 5 ps
   eco needed: hold_slack_capture_TT_ns = 4.71 ps, below 5 ps
   eco needed: hold_slack_capture_FF_ns = 0.03 ps, below 5 ps

On r17e's report only the four hold lines remain, so r17e would go to the ECO again. ``make
eco-needed-cases`` (in CI, under a second) shows the script failing on ``tests/cases/eco_needed``: r17's hold
figures, and a report with one figure missing and one not a number. ``make signoff`` writes the results
folder that sign-off judged last to ``build/signoff/judged_results``, and ``make handoff`` takes its views
from there. With a stand-in for the sign-off command, the target took the ECO on r17's figures and on a
missing report, and kept the base layout on a clear one. It has not run with the real command.

The three-mode ECO on r17's layout
----------------------------------

``make eco`` of commit 9d8aea1 ran on a copy of r17's routed base layout at 8 threads, with r17's sign-off
reports, beside the other builds of this session (load 12 to 17 on 15 cores). ``flow/eco.tcl`` resized the
slew pin's driver as in r17e and repaired func to 8 ps, and then ``flow/eco_hold.tcl`` ran a session each for
capture, shift and func. Each session reads the extraction without the nets that have lost their wires
(224 one-pin nets of the design and the ECO's rerouted ones, which take the placement estimate), and then the
mode's constraints:

::

   [INFO FLW-0985] eco capture before repair: hold 13.94 / 6.15 / -9.15 ps ... 6535 hold buffers, 230 nets on the placement estimate
   [INFO FLW-0986] eco capture after repair: hold 23.89 / 17.33 / 8.27 ps ... 6545 hold buffers, 20 nets to route again
   [INFO FLW-0985] eco shift before repair: hold 29.14 / 19.05 / 8.31 ps ... 6545 hold buffers, 249 nets on the placement estimate
   [INFO FLW-0986] eco shift after repair: hold 29.14 / 19.05 / 8.31 ps ... 6545 hold buffers, 0 nets to route again
   [INFO FLW-0985] eco func before repair: hold 27.56 / 19.05 / 0.07 ps ... 6545 hold buffers, 249 nets on the placement estimate
   [INFO FLW-0986] eco func after repair: hold 27.56 / 19.05 / 8.31 ps ... 6546 hold buffers, 2 nets to route again

The capture session's -9.15 ps at FF is at ``u_fill_ctrl.pack[20]``, behind the slew fix's rerouted net,
whose placement estimate reads faster than its old wire. The ECO added 13 hold buffers in all (2 in
``flow/eco.tcl``, 10 in capture, 1 in func) and resized one inverter, and the first route attempt routed every
net clean.

=============================  ==========
step                           minutes
=============================  ==========
``flow/eco.tcl``               4.8
capture session                3.5
shift session                  3.7
func session                   4.3
detailed route, attempt 1      27.6
final report and GDS           5.2
whole ECO                      49.1
=============================  ==========

``signoff run signoff/tenon_cwf.toml`` on the ECO's results (its own output folder, outside the checkout, so
the lock item did not apply) gave SIGNOFF OPEN: 27 checks passed, rtl open on its ``tool:`` row. Hold in ps at
SS / TT / FF:

=======  ========================  ========================
mode     r17 (sign-off)            after the ECO
=======  ========================  ========================
func     27.56 / 19.05 / 6.22      27.56 / 19.17 / 8.31
shift    10.68 / 4.71 / 0.03       23.89 / 17.33 / 8.31
capture  10.68 / 4.71 / 0.03       23.89 / 17.33 / 8.31
=======  ========================  ========================

Setup at SS stayed at +29.0 ps, power at 65.29 mW and the drop at 1.13%. Cells as routed went from 59,164 to
59,177. Every hold figure is above the trigger, so ``scripts/eco_needed.py`` keeps this layout.

Not run
-------

``make signoff`` as a whole with the new trigger; the release run (run record r23) is the first.
