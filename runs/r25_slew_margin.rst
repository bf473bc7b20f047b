r25: a slew margin for the repairs, and the kit's hold cells
============================================================

Run r25 ran no whole flow. It measured the flow's slew estimates against the extraction and sign-off on two
layouts (r17's, and r23b, the rebuild of r23's commit ff7ea37), and tried the kit's hold cells at the tree
stage and at global route on r23's placed database (``3_place.odb`` of r23b, byte-identical to r23's).
Tools: OpenROAD 26Q2 (OpenSTA 3.1.0), signoff 1.6d. The trials ran at 8 threads, each in one of the
machine's two slots; the measurement sessions ran on 2 threads.

Slew at the limit
-----------------

Sign-off passed r23's electrical item with the worst data slew at SS exactly at the Liberty limit, and r23b
repeats it at the same pin:

::

   max slew (signoff, r23b, func, SS)
   g_lane[1].u_fill_lane.stage1_chroma[60]$_DFF_P_/SI    0.320000    0.319982    0.000018 (MET)

Nothing in the flow asked for less than the limit. The global-route stage's repair_design repairs up to 320
ps on its routing estimate (on r23b: 9 nets, 20 buffers), and the tree stage had no slew repair at all,
although the scan re-stitch and the gate clones make new nets there. On r23's tree-stage database
(``4_cts.odb``) with placement parasitics, 24 pins were over 320 ps at SS, the worst at 510.6 ps
(``u_out_format.out_data[31]/SI``).

Each layout was timed three ways at SS, TT and FF: its ``6_final.spef``, and the final netlist
(``5_1_grt.odb``) with the placement estimate and with a new global route and its estimate, as the flow's
sessions make it. Our extraction gives sign-off's worst pin at each corner to 0.01 ps:

======  ======  ===================================================  ===========  ===========
layout  corner  sign-off's worst pin                                 sign-off ps  our SPEF ps
======  ======  ===================================================  ===========  ===========
r17     SS      place4982/A                                          325.918      325.92
r17     TT      place4982/A                                          225.6        225.60
r17     FF      _51397_/A                                            202.0        202.00
r23b    SS      g_lane[1].u_fill_lane.stage1_chroma[60]/SI           319.982      319.98
r23b    TT      u_bank_pair_3.g_buffer[1].u_request_gate.u_icg/CLK   251.405      251.41
r23b    FF      u_bank_pair_3.g_buffer[1].u_request_gate.u_icg/CLK   264.861      264.86
======  ======  ===================================================  ===========  ===========

Error of the estimates, extracted minus estimated slew at SS, on the pins that the extraction puts at 280 ps
or more (a pin under the estimate's list counts at the list's floor, so the error is a lower bound there):

======  ====  ===========================  ===========================
layout  pins  global route: median, 95th,  placement: median, 95th,
              largest (ps)                 largest (ps)
======  ====  ===========================  ===========================
r17     16    +17.6, +18.1, +18.1          +31.3, +107.9, +107.9
r23b    48    +12.3, +31.4, +32.5          +12.2, +85.8, +88.4
======  ====  ===========================  ===========================

The largest errors on r23b sit on ``_65935_/B`` and ``_66931_/B`` (283.4 ps extracted, 250.9 ps estimated)
and ``u_reg_port.reg_ack/SI`` (302.3 against 270.9 ps).

The margin
----------

Sign-off's worst data slew at SS must be at most 315 ps: 5 ps, as for hold, kept for the chip's own
extraction, which we cannot measure (ours and sign-off's agree to 0.01 ps). The repairs add the
global-route estimate's largest error near the limit, 32.5 ps on r23b, and round 37.5 ps up to 12% of the
limit (``REPAIR_SLEW_MARGIN = 12``, repairs to 281.6 ps). ORFS's ``SLEW_MARGIN`` has no stage in its
variable list, so set in ``flow/config.mk`` it would reach ``resize.tcl`` at placement (``3_4_place_resized``)
as well as ``global_route.tcl``; ``flow/grt_pre.tcl`` sets it, so that only global route takes it and the
placed database stays r23's. The tree stage gets a repair_design of its own in ``flow/cts_post.tcl``, and
the ECO's slew step lowers the design's limit with ``set_max_transition`` (OpenSTA takes the lower of that
and the Liberty limit; checked on r17's layout with 300 ps, which listed 14 pins against 1).

On r23b's layout the ECO's slew step, run without edits, finds 44 pins over 281.6 ps at SS, on the nets of
6 drivers (4 at 297.6 ps, 2 at 310 ps, none at 320 ps).

Global route at 12% on s3's tree stage (trial s4g): the stage's repair_design found 6 pins over 281.6 ps
on its own estimate and added 11 buffers on 5 nets (s3g at 7%: 5 pins, 10 buffers; r23b at 0%: 9 nets, 20
buffers):

::

   repair_design -verbose -slew_margin 12
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 5 nets.

A new global route of s4g's final ``5_1_grt.odb`` (as in the comparison above) still read 3 pins of one net
over 320 ps at SS (``_64263_/A2`` 326.24 ps, ``_65051_/A2`` 326.22, ``_64261_/Y`` 321.60; INVx1 ``_64261_``
driving net ``_30247_``, about 37 um), 7 pins over 297.6 ps and 19 over 281.6 ps. The same timing of s3g's
database read every pin under 295 ps (worst 294.95 ps), with the same cells on that net, so its route moved by
more than 30 ps with changes elsewhere. The repair at global route does not bound the routed slews alone; the
ECO's slew step is the backstop, and it runs only when make signoff takes the ECO (hold under 5 ps or a
failed verdict). A slew reason in ``scripts/eco_needed.py`` (sign-off's worst data slew over 315 ps) would
hold the flow to the margin, but needs new cases under tests/cases/eco_needed, which were left alone.

Hold cells
----------

The platform bars HB1xp67 to HB4xp67 with every xp67 cell, and the list reaches synthesis. The flow now
frees them (``HOLD_CELLS``) around the hold repairs in func only: the tree stage's repair in
``flow/cts_post.tcl``, the func session of ``flow/test_hold.tcl``, and the ECO's func repairs in
``flow/eco.tcl`` and ``flow/eco_hold.tcl``. The resizer chose HB4xp67_ASAP7_75t_R everywhere (best delay per
area at its fastest corner).

Liberty (input slew 20 ps, load 1 fF): BUFx2 RVT 0.073 um2, 16.9 ps at FF, 29.9 at SS; HB4xp67 RVT
0.102 um2, 46.1 ps at FF, 93.9 at SS; HB4xp67 LVT 38.0 and 70.0 ps; all with the 320 ps slew limit. Input
capacitance 0.68 to 0.80 fF (HB4xp67 RVT) against 0.51 to 0.58 fF (BUFx2 RVT). LEF: 0.378 um (7 sites) against
0.27 um, pins A and Y on M1 at the cell's ends, drawn like BUFx2's.

Trial s1 freed the cells in the capture and shift sessions too. Those sessions check setup at 100 MHz, and
36 of their buffers, HB4xp67 at about 105 ps at SS, broke func setup:

::

   MEAS func max -107.49 / 84.06 / 186.92        (s1, SS / TT / FF, placement estimate)
   luma_valid (in)  hold8405/Y (HB4xp67_ASAP7_75t_R)  104.8 ps ...  -107.5 slack (VIOLATED)
   MEAS setup failing endpoints at SS: 64, 64 through hold buffers

Trials s2 and s3 keep BUFx2 there; s3 also has the slew repair at the tree stage (at 7%, which found 14
nets and added 27 buffers). Both gave the same hold counts.

=========================================  ==============  ==============  ==============  ==============
figure (r23's placed database)             r23 (r23b)      s3 tree         s3g global      s4g global
                                                                           route (7%)      route (12%)
=========================================  ==============  ==============  ==============  ==============
hold cells after the tree stage's repair   2,294           1,300           1,300           1,300
after the tree's capture and shift         2,523           1,338           1,338           1,338
after global route and its sessions        3,326           -               1,643           1,655
of which HB4xp67 / BUFx2                   0 / 3,326       1,300 / 38      1,360 / 283     1,327 / 328
first stage per bit: pixel, luma            2 to 6          1 or 2          1 or 2          1 or 2
first stage per bit: pass-through (total)  2 to 4 (771)    1 (288)         1 or 2 (337)    1 or 2 (337)
func setup at SS, tree stage (ps, TNS)     -51.4, -159     -49.0, -981     -               -
func after global route: setup SS / hold   +0.12 / +8.05   -               +2.43 / +8.01   +2.44 / +7.69
FF (ps)
capture, shift hold at FF after global     +6.08, +8.14    -               +8.01, +8.05    +8.03, +8.32
route (ps)
pin access: pins without an access point   0 of 190,562    0 of 188,240    -               -
=========================================  ==============  ==============  ==============  ==============

The pass-through input stage's cells all stand within the west strip's width (x 2.3 to 6.0 um in r23b, s3
and s3g). 185 bits of s3 (209 of r23b) have a cell north or south of the bank row's height, next to pins
that spread over the whole west edge (5.7 to 129.6 um). The placed pass-through check
(``check_passthrough.py --placed``) reads 1 bit outside in both.

Not run or unchecked
--------------------

- No layout with the margin or the hold cells was routed, extracted or signed off, so sign-off's slew,
  hold and setup with them, the ECO's count and the routed pass-through check are not known. The hold counts
  after global route (1,643 and 1,655) are the flow's view before the ECO; r23's ECO added 145.
- s4g's func session ended at +7.69 ps of hold at FF, under its 8 ps, after the incremental route and
  legalization that follow the repair (as r23's capture session did, +6.08 ps).
- s3g and s4g start from s3's tree stage, whose slew repair ran at 7%, not 12%.
- ORFS's own repair at global route (``global_route.tcl``) still uses BUFx2 only (199 in s3g), because it
  repairs setup and hold in one call.
- The chip's extraction was not measured; its 5 ps are a choice, not a figure.
- The slew comparison uses sign-off's worst pin for each corner only; the per-pin errors are between our
  estimates and our extraction.
- Clock pins of bank pair 3's request gates read 251.4 ps at TT and 264.9 ps at FF in sign-off's own slew
  report on r23b, under the 320 ps Liberty limit that sign-off holds them to. Run record r24 takes them up.
