r27: the new clock tree from r23's placement to sign-off
========================================================

Runs r24 and r25 changed the tree stage and the repairs and judged them at the tree stage and at global
route. This run took them through the detailed route, the final report and sign-off, on r23's placed
database (``3_place.odb`` of r23b, byte-identical to r23's), so that the routed clock figures are known
before a release run. Both runs took the flow's stages as ``flow/flow.mk`` runs them, from the tree stage to
the GDS, with the flow files of one commit each, at 8 threads, followed by sign-off and ``make own-clocks``
on the flow's layout, and the ECO ran on rh1's layout last. Tools: OpenROAD 26Q2 (OpenSTA 3.1.0), signoff 1.6d.

* rh1, commit 6be727b: the clock transition of 60 ps with the tree stage's repair of it, the macros on a
  BUFx24 two levels above the leaves, the pass-through stage tapped on the register tree (run record r24),
  the kit's hold cells in the func repairs and the slew margin (run record r25).
* rh2, commit 4414661: rh1 and the gated branches balanced by the drive of their leaves, a tap on the gates'
  tree and delay buffers of two sizes, with no raise.

The three runs shared the machine with each other and with the ECO trials of run r26, 15 threads on 15
cores at the least, so their times are long: rh1 took 1 h 44 min from the tree stage to the GDS, of which the
detailed route took 50 min at 11.2 GB.

Where the skew came from
------------------------

Each figure comes from a session with one corner's Liberty, the func constraints and propagated clocks,
on placement parasitics with the flow's clock wire, or on the final extraction (run record r24 gives the
commands). "Later stages" is the final layout on the same estimate as the tree stage.

==========  ======  ================  ================  ============  =================
layout      corner  tree stage,       later stages      extraction    final, extracted
                    estimate
==========  ======  ================  ================  ============  =================
r23b        SS      64.3 ps           +0.0 ps           +45.0 ps      109.2 ps
r23b        FF      57.2 ps           +0.0 ps           +38.9 ps      96.1 ps
rh1         SS      55.7 ps           (not measured)    (+2.8 ps)     58.5 ps
rh1         FF      47.3 ps           (not measured)    (+1.2 ps)     48.5 ps
rh2         SS      62.8 ps           (not measured)    (+23.5 ps)    86.3 ps
rh2         FF      51.5 ps           (not measured)    (+6.4 ps)     57.9 ps
==========  ======  ================  ================  ============  =================

For rh1 and rh2 the later stages were not timed on the estimate, so the last two columns before the final
one are one step: later stages and extraction together. r23's spread grew by 45 ps in extraction because its
slow edges (up to 250 ps at a clock gate's pin) are slower still when routed. With the clock transition held
to 60 ps on the estimate, rh1's final skew is within 3 ps of its tree stage. Of rh1's 58.5 ps at SS, the
ungated flops span 47.6 ps and the gated ones 58.5 ps, and the gated mean sits 2.9 ps before the ungated
mean (the pass-through input stage, 17 to 23 ps before the flops' mean by design, is among the ungated).
The latest flop is ``u_fill_ctrl.pack[46]`` at 371.3 ps, behind the gate clone whose input edge is the
slowest of the layout (below).

rh2's leaf step made the gated branches no better balanced on the routed layout and its tail worse: the
fill controller's pack gate clone got a BUFx6f leaf over 62.5 um, whose edge reads 73.6 ps at SS extracted,
and its flops clock up to 394.6 ps. The step is not in the flow.

Figures
-------

==========================================  ========================  ========================  ========================
figure                                      r23b (r23's layout)       rh1                       rh2
==========================================  ========================  ========================  ========================
sign-off verdict                            FAIL (slack)              FAIL (electrical, slack)  FAIL (clocks, slack)
setup func SS / TT / FF (ps)                18.86 / 165.47 / 243.87   29.43 / 168.63 / 244.18   25.14 / 168.62 / 244.90
hold func SS / TT / FF (ps)                 17.46 / 9.50 / -4.27      26.30 / 7.94 / -2.74      26.66 / 9.63 / -1.55
hold shift and capture (ps)                 -1.86 / -0.74 / -4.27     26.30 / 7.94 / -2.74      26.66 / 9.63 / -5.98
power, clock power (mW)                     64.91, 10.61              64.49, 10.60              64.19, 10.26
sign-off clock skew, port skew (ps)         98.3, 35.6                56.0, 28.0                81.6, 36.2
clock slew at TT, registers (ps)            49.7                      32.3                      63.3 (over 60)
own check: skew SS / FF (ps)                109.2 / 96.1              58.5 / 48.5               86.3 / 57.9
own check: latest flop at SS (ps)           406.4                     371.3                     394.6
macros before the flops' mean, SS (ps)      see run record r24        7.0 to 51.2               4.6 to 50.3
macros before the flops' mean, FF (ps)      see run record r24        0.7 to 31.7               -1.1 to 30.7
largest clock-network transition, SS (ps)   250.0                     84.2                      77.9
clock nets over 60 ps at SS                 12 (estimate)             3                         3
worst data slew at SS (ps)                  320.0                     344.5                     319.8
hold buffers (hold cells among them)        3,326 (0)                 1,882 (1,689)             1,998 (1,658)
cells, logic after routing                  55,972                    54,579                    54,705
IR drop VDD, VSS                            0.84%, 1.08%              0.83%, 1.07%              0.85%, 1.06%
router and DRC markers                      0, 0                      0, 0                      0, 0
==========================================  ========================  ========================  ========================

The r23b column's own-check figures are from run record r24's sessions, whose clock transition is the
largest at SS on the extraction; sign-off's own figures are from its run on r23b (run record r26). The
sign-off of rh1 and rh2 ran with the pending rows of their commits, which still listed hold at FF, so their
hold misses show as open, not failed. rh2 lowered clock power by 0.34 mW against rh1, but failed sign-off's
clock slew at TT (63.3 ps at ``u_fill_ctrl.pack[46]``) and clocked one macro 1.1 ps after the flops' mean at
FF.

What is left
------------

rh1 meets the skew bound at both corners (58.5 and 48.5 ps against 80), clocks every macro early at SS and
FF, and lowers power by 0.42 mW and the hold buffers by 1,444 against r23's layout. Three things remain, each
for the ECO or for the next change:

* Hold at FF, -2.74 ps on three endpoints in the fill lanes. This is what the ECO is for.
* The data slew at SS on three pins: 344.5 ps at ``u_bank_pair_3.g_buffer[0].macro_wdata[2]/SI`` and 337.7 ps
  at ``_81462_/A``, against 320 ps. The global-route repair worked to 281.6 ps on its estimate, which these
  routes exceed by more than 60 ps. ``make signoff`` sends this layout to the ECO on the electrical failure,
  whose slew step works on the extraction.
* The clock transition on three nets, which read under 60 ps at the tree stage and 70 to 84 ps extracted:

  ::

     check_clocks: clock slew at 28884 pin transitions, worst u_fill_ctrl.u_pack_gate.u_icg_clone1/CLK rise 84.2 ps against 60
     check_clocks: clock slew over its limit at u_reg_clock_mux.u_select/A1 rise 79.4 ps
     check_clocks: clock slew over its limit at u_fill_ctrl.u_pack_gate.u_icg_clone1/GCLK rise 73.3 ps
     check_clocks: clock slew over its limit at clkbuf_0_u_fill_ctrl.pack_clk_clone1/A rise 74.9 ps

  The gate clone's input net spans 106.7 um with 6 loads, the clock mux's test input hangs on a net 107.3 um
  from its tap, and the clone's own output drives 30 um to a BUFx24. The tree stage's estimate reads long
  clock nets up to 25 ps faster than they route, so it must repair to a target below 60 ps by that much, or
  bound the span of a clock net, and the clock mux's tap must weigh its distance. Neither is in the flow yet,
  and the ECO moves only leaf buffers, so ``make own-clocks`` fails on rh1 on these pins alone (skew,
  insertion delay and the macros pass in every mode).

The ECO on rh1
--------------

Last, the ECO stage of commit 7823700 ran on rh1's layout for one round (``make eco-rounds ECO_ROUNDS=1``,
8 threads), with the kit's hold cells in its func repair and the slew margin in its slew step. Its slew step
sized up four drivers (two scan flops and two NOR2), and its hold sessions added 94 hold buffers in capture
and none in shift or func, where one cell was resized for setup. The round's timing then stopped on a name:
the worst slew at SS in shift was a bit of a row copy's bus output (``u_row_copy_1.u_macro/rdata_out[36]``),
which the script looked up with its index escaped and did not find (``FLW-1109``). Commit aca503c looks such
a pin up with its index as it is; the timing of the same round was run again with it, and the round went on
to its GDS and to sign-off:

::

   eco rounds: eco_1 func: hold 28.32 / 14.47 / 6.43 ps, setup 3.13 / 150.55 / 231.26 ps (SS / TT / FF)
   eco rounds: eco_1: slew 273.8 of 320.0 ps at SS (capture, fanout6623/A), 0 router markers
   eco rounds: best 1: 1 rounds run, hold still 6.43 ps in capture at FF
   PASS  slack        54 of 54 items passed, 214 s
   PASS  electrical   28 of 28 items passed, 200 s
   SIGNOFF OPEN tenon_cwf (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, ...

Sign-off on that layout is open on the rtl check's ``tool:`` row alone. Hold is at least 6.43 ps in every mode
and corner, setup +2.59 ps at SS (+150.64 at TT, +230.89 at FF), the worst data slew 273.8 ps at SS, power
64.50 mW with 10.60 mW in the clock, 1,976 hold buffers (1,689 HB4xp67), sign-off's clock skew 56.0 ps, port
skew 28.0 ps, clock slew at TT 32.3 ps, IR drop 0.83% and 1.07%, and no router or DRC marker. The lock item
does not apply, because the run's folder is not beside the project's checkout.

The ECO's own timing read the clock transition at the gate clone's pin (84.2 ps at SS) against the Liberty
limit of 320 ps, not against the constraints' 60 ps: OpenSTA's slew report there gives the Liberty limit
for a clock-network pin, as sign-off's electrical check does, so the rounds do not see the clock transition.
``make own-clocks`` on the ECO's layout gives what it gave on rh1's: skew 58.5 ps at SS and 48.5 ps at FF,
the latest flop at 371.2 ps, the macros 7.0 to 51.2 ps (SS) and 0.7 to 31.7 ps (FF) before the flops' mean,
and a failure on the clock transition alone (84.2 ps at SS at ``u_fill_ctrl.u_pack_gate.u_icg_clone1/CLK``).

Not run
-------

* The later stages were not timed on the estimate for rh1 and rh2, so their share and extraction's are
  given together.
* No ECO ran on rh2. The ECO on rh1 ran one round only, so a second round was not tried there.
* The own pass-through check and the scan simulation were not run on these layouts.
