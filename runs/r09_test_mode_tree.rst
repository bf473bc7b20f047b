r09: clock mux off the tree, test-mode hold, global route without antenna repair
=================================================================================

The placement of r05 (commit 83f76b7), then the clock-tree hooks of commit d82ace2: the clock mux's test
input is held back from the tree builder like the macro clock pins and connected afterwards, and each test
mode gets a hold repair in a session of its own (``flow/test_hold.tcl``). Global routing then ran with the
antenna repair switched off and clock nets on M5 to M7. 8 threads throughout.

::

    [INFO FLW-0936] clock mux test input on clknet_1_1__leaf_clk, 147 um away, 0.7 ps from the target arrival of 195.9 ps
    [INFO RSZ-0032] Inserted 4762 hold buffers.
    [INFO FLW-0937] capture: hold -55.9 ps, setup 3590.0 ps before repair
    [INFO RSZ-0032] Inserted 445 hold buffers.
    [INFO FLW-0938] capture: hold 0.0 ps, setup 3561.5 ps after repair
    [INFO FLW-0937] shift: hold 0.1 ps, setup 3561.5 ps before repair

With the mux on a tree net near the core's mean arrival, the register port lands 56 ps late at worst in
capture instead of 500 ps, and 445 buffers close it. Shift needed none, because the scan links into the
register port were already repaired in func, where the scan input's hold check stands whatever scan_en is. The func
repair took 4,762 hold buffers (5,284 in r06), since the mux's 16 delay buffers are gone and with them part
of the skew.

=====================================  ==============  ==============
figure                                 r07 / r08       r09
=====================================  ==============  ==============
capture hold after the tree            -499.4 ps       0.0 ps
hold buffers, func repair              5,284           4,762
hold buffers, capture repair           none            445
global-route stage                     47 min 49 s     15 min 3 s
overflow                               0               0
wire after global route                466,425 um      465,276 um
=====================================  ==============  ==============

The global-route stage took a third of r07's time. The difference is the antenna repair, which finds nothing
on ASAP7 (the technology has no antenna rules) and cost about half an hour.

While this run was in detailed routing we found that scan_en had 10,088 loads on the input port's net. The
func constraints hold it at 0, and the resizer does not repair a net under case analysis, so placement left
it unbuffered. The fix (a repair with scan_en freed, just before the tree) went into commit f7c64ba, and the
run was stopped in its second detailed-routing iteration in favour of a clean rebuild of that commit (r10).
