r11: ECO stage on the routed database of r10
============================================

``make eco`` with ``flow/eco.tcl`` on r10's final database, as a flow variant of its own (``eco``), 8 threads.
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

The detailed router was in its second iteration (4,558 violations after the first) when this record was
written. The final report, GDS and the sign-off run of this variant follow it.
