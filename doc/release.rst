==========================
Tenon-CWF release 1.0
==========================

Release 1.0 of ``tenon_cwf`` hands the block to chip integration as a hard macro. It is built from commit
RELEASE_COMMIT by run r14, the closure run. RELEASE_VERDICT

Views
=====

``make handoff`` writes the views to ``build/handoff`` from the run's routed and filled layout and checks them
against each other with ``scripts/check_handoff.py``. On r14 the cross-check HANDOFF_RESULT.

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

SIGNOFF_SECTION

Open items
==========

OPEN_SECTION

Known weaknesses
================

* The memories have typical-only timing views, so all timing through them is an estimate with a 10% derate.
* The timing models carry no on-chip variation, and the mean clock arrival in the single-corner sessions that
  write them differs from sign-off's at SS and FF (see *Tenon-CWF integration notes*, section Known
  weaknesses).
* WEAKNESS_EXTRA
