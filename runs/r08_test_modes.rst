r08: test-mode hold on the global-route database, detailed routing stopped
==========================================================================

The global-route stage of r07 (commit 83f76b7) did finish after its record was written: the antenna repair
found nothing and the stage wrote its database after 47 min 49 s. From that database we started the flow's
detailed routing on 8 threads and, in separate sessions, timed the two test modes with their own constraints
(global-route parasitics, both corners loaded).

::

    === capture hold
    worst slack min -499.4
    tns min -48741.2
    u_reg_port.xfer_wdata[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  908.3  408.9 -499.4 (VIOLATED)
    === shift hold
    worst slack min -464.7
    u_reg_reset_sync.first_stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  873.4  408.7 -464.7 (VIOLATED)

The capture path above launches from a configuration register at 227 ps (fast corner) and is captured by a
register-port flop whose clock arrives at 572 ps. On the way to the register port the clock passes 16 delay
buffers that serve nothing else (``delaybuf_23_clk``, ``delaybuf_24_clk`` and ``delaybuf_9_clk`` to
``delaybuf_22_clk``) and then the clock mux:

::

    186.4 ^ clkbuf_leaf_1_clk/Y (BUFx24_ASAP7_75t_L)
    204.8 ^ delaybuf_23_clk/Y (BUFx24_ASAP7_75t_L)
    ...
    449.2 ^ delaybuf_22_clk/Y (BUFx24_ASAP7_75t_L)
    476.0 ^ u_reg_clock_mux.u_select/Y (AO22x2_ASAP7_75t_L)
    571.5 ^ u_reg_port.xfer_wdata[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder treats the mux's test input as a sink of clk and delays it to the latency of the whole tree,
without knowing that the register port's own tree follows the mux. The func constraints never see this path,
since clk reaches the register port only in test mode, so the flow's repair left every one of these paths
open.

The fix went into the clock-tree hooks and a new step after them (run r09): the mux's test input is taken off
clk before the tree is built, like the macro clock pins, and connected afterwards to the ungated tree net at
which the register port lands nearest the core's mean arrival; then each test mode gets a hold repair in a
session with its own constraints.

Detailed routing of this database was stopped during its second iteration (19,770 violations after the
first), because r09 superseded it and two routers at 8 threads each did not fit the machine's 15 cores and
47 GB together. No routed database was saved.

=========================  ==============  ==============
figure                     r08             r09 (tree)
=========================  ==============  ==============
capture hold, worst        -499.4 ps       0.0 ps
capture hold, total        -48,741 ps      0 ps
shift hold, worst          -464.7 ps       +0.1 ps
=========================  ==============  ==============
