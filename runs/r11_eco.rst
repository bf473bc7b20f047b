r11: ECO stage on the routed database of r10
============================================

``make eco`` with ``flow/eco.tcl`` as of commit 2618578 on r10's final database, as a flow variant of its own
(``eco``), 8 threads.
The script reads the three sign-off corners (SS, TT, FF) with the final report's extraction, splits clock
leaf nets, repairs hold, tears up the wires of every net whose pins changed or moved and of the two nets in
``flow/eco_reroute.txt``, and routes them again.

::

    [INFO FLW-0940] before: setup 8.5 ps, hold -13.1 ps
    [INFO FLW-0941] clknet_leaf_6_clk: 2 of 6 sinks moved to clkbuf_leaf_6_clk_twin
    [INFO FLW-0941] clknet_leaf_129_clk_regs: 13 of 26 sinks moved to clkbuf_leaf_129_clk_regs_twin
    [INFO FLW-0941] clknet_leaf_200_clk_regs: 4 of 21 sinks moved to clkbuf_leaf_200_clk_regs_twin
    ...
    [INFO RSZ-0046] Found 982 endpoints with hold violations.
        final |       0 |     671 |            0 |    +0.5% |   4.007 |   0.000 | ...
    [INFO RSZ-0032] Inserted 671 hold buffers.
    [INFO FLW-0942] 7 clock buffers split, 3628 nets to route again
    [INFO DRT-0199]   Number of violations = 4558.

Seven buffers were split: five leaf nets over the fanout limit, and two leaves that carry macro clock pins,
whose pins moved to a twin buffer on the same input. One of those is the leaf of the row copies, which broke
the clock slew limit at TT in r10. The hold repair works to a margin of 4 ps on all three corners, because the
flow's extraction and sign-off's differ by a few picoseconds on short paths; 982 endpoints were under that
margin and 671 buffers closed them. The placer then moved some neighbours, so 3,628 nets are routed again.

The router then failed in its third iteration, 75 minutes in, with 855 violations left after the second:

::

    [ERROR DRT-1231] Pin u_warp_unit.g_bank\[2\].entry_word\[27\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_out_format.g_entry\[3\].entry_beat\[21\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 160 DRT-1231

Neither pin's net was torn up, so the router found them blocked by wires that it had kept. This is a known
behaviour of an incremental detailed route on a routed block. The remedy is to tear up the nets of such pins
as well and route again. The script does not save its database before routing, so no result of this run was
kept, and ``make signoff`` goes on judging r10's layout until the ECO routes clean.

=========================================  ==============
figure                                     r11
=========================================  ==============
clock leaf nets split                      7
hold endpoints under 4 ps at start         982 (worst -13.1 ps with the margin)
hold buffers                               671 (+0.5% area)
nets routed again                          3,628
router violations after iterations 1, 2    4,558, 855
result                                     DRT-1231, stopped
=========================================  ==============
