==========================
Tenon-CWF release 1.0
==========================

Release 1.0 of ``tenon_cwf`` hands the block to chip integration as a hard macro. Its layout is that of run
r14, built from a clean copy of commit 628991f. The block is **not signed off**: setup, static IR drop,
routing, DRC and LVS are met, and four hold endpoints at FF, the clock slew at 29 flop clock pins at TT, one
port register's skew and the random part of the rtl check are not.

Views
=====

``make handoff`` writes the views to ``build/handoff`` from the run's routed and filled layout and checks them
against each other with ``scripts/check_handoff.py``. On r14 the cross-check fails at one port: scan_in[0]
has no clk arc in the func models, because its chain began on a register-port flop clocked by reg_clk. Every
other port, the pins, the pin order and the budgets pass, and ``make handoff-faults`` shows the cross-check
reporting each of its planted faults on these views.

===========================  ==================================  ==========================================
file                         view                                corners and modes
===========================  ==================================  ==========================================
``tenon_cwf.gds``            filled layout                       none
``tenon_cwf.lef``            abstract: size, pins, obstructions  none
                             on M1 to M7, power pins on M8, M9
``tenon_cwf.v``              netlist, without fill and taps      none
``tenon_cwf.spef``           extracted parasitics                the kit's one set of extraction rules
``tenon_cwf_ss.lib``         timing model                        SS, func
``tenon_cwf_tt.lib``         timing model                        TT, func
``tenon_cwf_ff.lib``         timing model                        FF, func
``tenon_cwf.func.sdc``       constraints                         func
``tenon_cwf.shift.sdc``      constraints                         shift
``tenon_cwf.capture.sdc``    constraints                         capture
``tenon_cwf.pin_order``      pass-through pin order              none
``tenon_cwf.scan_chains``    scan chain order                    shift
===========================  ==================================  ==========================================

Each timing model was written in an OpenROAD session with only its own corner loaded, from constraints
without the ports' driving cells, so the chip's own drivers apply. The models carry no on-chip variation.

Sign-off
========

``signoff run signoff/tenon_cwf.toml --record`` on r14 gave SIGNOFF FAIL, and ``signoff run
signoff/tenon_cwf.toml --release`` on the same layout gave SIGNOFF FAIL with 26 checks passed and rtl, slack
and clocks failed. Frozen, rebuilt, antenna, levels and faults do not apply. The figures are in the README and
in run record r14.

=========================  ===============================================================================
check                      r14
=========================  ===============================================================================
slack                      setup met in every mode and corner (+13.5 ps at SS); hold -0.3 ps at FF in func
                           (1 endpoint) and -2.0 ps at FF in shift and capture (3 scan links)
clocks                     clock slew 90.4 ps at TT against 60 ps at 29 flop clock pins; one port register
                           62.0 ps from the mean against 50 ps
rtl                        the formal part passes; the random runs report 99 differences at cycle 0, all in
                           registers that read register clones, which the command does not start from their
                           originals' values (listed as a fault of the command)
=========================  ===============================================================================

Open items
==========

Besides the three failed checks, the project's own clock check fails (skew 113.7 ps against 80 ps, insertion
delay 492.1 ps against 400 ps, row copies clocked after the flops' mean), the pass-through bus leaves the bank
row's height on 201 of its 288 bits, the output formatter sits east of the row copies rather than at the south
center, and the ECO stage has not routed clean. ``signoff/pending`` and the README give each with its cause.
The flow has changes for the hold, slew, skew and chain-head misses that no run has checked yet.

Known weaknesses
================

* The memories have typical-only timing views, so all timing through them is an estimate with a 10% derate.
* The timing models carry no on-chip variation, and the mean clock arrival in the single-corner sessions that
  write them differs from sign-off's at SS and FF (see *Tenon-CWF integration notes*, section Known
  weaknesses).
* The four-state reset simulation, the scan shift simulation and the bench on the netlists are the project's
  and sign-off's own. Nothing has run at chip level.
