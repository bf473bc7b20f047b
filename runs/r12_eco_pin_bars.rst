r12: ECO stage on r10's routed database, second attempt
=======================================================

We ran ``make eco -o final`` with the working tree's ``flow/eco.tcl`` and ``flow/flow.mk`` on a copy of
r10's flow results, at 8 threads, with sign-off's routing report of r10 as ``ECO_ROUTING_REPORT``. The
``-o final`` keeps make from rebuilding the copied base results from RTL that had changed since. This
version of the script locks the cells that it did not add and tears up the nets of every cell within one
row and half a micron of a new cell. Detailed routing again stopped with DRT-1231, this time in its third
iteration, 116 minutes after the start. We now know the cause, and the script has a new tear-up rule for
it. That rule has been run up to the routing step but not yet through it.

Cause
-----

In r11 the detailed placer could move every cell, and it moved existing cells aside to make room for the
hold buffers (1,076 um of displacement in all, against 807 um here with only the new cells free). Nets on a
moved cell were routed again, and the rest were kept. That run stopped on two pins whose nets had been kept.
This run locked every cell other than the new ones, so no existing cell moved. It also tore up every net on a
standard cell near a new cell, 15,123 nets in all. It still stopped on a kept net:

::

    [INFO FLW-0942] 7 clock buffers split, 943 cells new or moved, 15123 nets to route again: 1884 touched,
      13239 beside them, 0 from the routing report
    [INFO DRT-0199]   Number of violations = 16756.
    [INFO DRT-0199]   Number of violations = 1234.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_cfg_core.fill_weights\[166\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 247 DRT-1231

The nearest new cell was 4.7 um away in the same row, so the new cells were not the cause. The three pins
that failed in r11 and r12 are SI, D and SE of SDFHx1. Of ASAP7's standard cells, these three pins and the SE
pins of SDFHx2 to SDFHx4 are among the few with a shape on M2, a bar about 1 um long across the cell. The
kept wire of the SE net (net6844) starts at the pin's access point at x = 41.049 um, runs along the bar on
M2, and goes up through a VIA23 at x = 42.021 um, which is still on the bar. From iteration 1 on, the router
tears up and routes again every net inside each worker's box, and it collects a net's pins from the points
where the net's wires touch pin shapes. A worker whose box held the via but not the access point found the
pin but none of its access points, and the router's worker raises DRT-1231 in exactly that case. r10's own
route, which started with no wires, never met it.

OpenROAD's ``pin_access`` command runs the router's pin access step alone. It reports pins with no access
point at all, and there were none, in r11 and again here:

::

    #stdCellPinNoAp        = 0
    #macroNoAp             = 0

So it cannot find these pins before routing, and the script does not use it.

Fix
---

The script now tears up, besides the nets whose pins changed and the nets of new cells, every kept net
whose wire has a via or a segment end on a pin's M2 shape anywhere other than that pin's preferred access
point. It reads the pin shapes from the LEF (``dbMPin getGeometry``, flipped with the cell), the access
points from the database (``dbITerm getPrefAccessPoints``, stored already oriented) and the wires with
``odb::dbWireDecoder``. The check takes about 10 s. It replaces the tear-up of neighbours, which did not
help. We ran the script as it stands up to the start of detailed routing and then stopped it:

::

    [INFO FLW-0942] 7 clock buffers split, 943 cells new or moved, 14786 nets to route again: 1884 touched,
      12901 landing on pin bars, 1 from the routing report

On the placed database of the failed run the same check also selects net6844. The 12,901 nets include
those that land on one of a pin's other access points, which is safe but more than needed, so the route will
take about as long as this one.

The other changes hold as run here:

* Cells that the script did not add are locked around ``detailed_placement``. None moved, and the 943 new
  cells (936 hold buffers, 7 twin clock buffers) moved 806.6 um in all and 13.3 um at most.
* The nets that sign-off's router check flagged are read from its report (``ECO_ROUTING_REPORT``, by default
  sign-off's folder in ``build/``), so ``flow/eco_reroute.txt`` is gone. Both nets of the r10 marker
  (``clknet_leaf_9_u_cfg_core.g_fill_set[1].fill_set_clk`` and ``net7110``) are torn up: in the failed run
  both were already among the neighbours' nets, and with the new rule the report adds the clock net.
* ``6_0_eco_placed.odb`` is written before routing. This run wrote it, and the analysis above read it
  back. ``6_0_eco_routed.odb`` is written after routing, and the script stops with FLW-0945 when the router
  leaves a violation or an unrouted net. The router's own error stops it too, and ``make eco`` failed, as it
  should.

Hold margin
-----------

The ECO repairs hold at SS, TT and FF with a margin of 4 ps on the final report's extraction
(``6_final.spef``). On r10, sign-off's ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` are identical to
``6_final.spef`` except for the date line, because both come from OpenRCX with the same rules. Reading
sign-off's files instead would change nothing. We compared the ECO's own three-corner timing of r10 with
sign-off's hold slack at every endpoint:

======  ============================  ==========================  =====================
corner  endpoints under 20 ps         ECO minus sign-off (ps)     equal within 0.1 ps
======  ============================  ==========================  =====================
SS      336                           -8.28 to 0.00               305
TT      3,377                         -7.36 to 0.00               3,314
FF      10,509                        -6.52 to 0.00               10,196
======  ============================  ==========================  =====================

Where the two differ, the ECO is the more pessimistic one. This happens on paths from the input buses
(pt_in, pix, luma, reg), by up to 8.3 ps. The ECO reads -13.1 ps at FF with 175 misses, where sign-off reads
-8.6 ps with 148. No endpoint under 20 ps of sign-off slack reads better in the ECO. At FF, 367 endpoints
read up to 5.8 ps better, but all of them have more than 60 ps of slack. The extraction therefore needs no
margin. The 4 ps are kept for the nets that are routed again, whose new parasitics the repair cannot see.

Figures
-------

==========================================  ==================  =======================================
figure                                      r11                 r12
==========================================  ==================  =======================================
clock leaf nets split                       7                   7
hold buffers                                671 (RSZ count)     671 (RSZ count), 936 cells
existing cells moved by the placer          yes (1,076 um)      none (806.6 um, new cells only)
nets routed again                           3,628               15,123
violations after iterations 1, 2            4,558, 855          16,756, 1,234
time to the stop                            75 min              116 min (pin access 6.5, iterations
                                                                41 and 47, then 16)
peak memory in detailed routing             24.6 GB             24.6 GB
result                                      DRT-1231 on SI, D   DRT-1231 on SE
==========================================  ==================  =======================================

What failed or went unchecked
-----------------------------

No routed ECO database exists yet, so sign-off did not run. The sign-off failures of r10 that the ECO
addresses (hold at TT and FF, fanout, clock slew, the M3 corner-spacing marker) therefore stand with their
r10 figures. The drop check is not part of the ECO. The new tear-up rule was run only up to the routing
step. Its complete run, about two hours and 25 GB at 8 threads as the iterations above suggest, is the next
step. The effect of rerouting on hold, which the 4 ps margin is meant to cover, has not been measured.
