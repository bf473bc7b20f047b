r19: release 1.0 built again, and why the builds differed
=========================================================

Run r19 built commit d54561b, the release 1.0 commit, from a clean clone at 8 threads with ``make final``,
to compare every stage with run r17. The flow files of the two commits are the same for every stage up to
the GDS (d54561b changes only the ECO script and a comment), so the same inputs should give the same
databases. r17 ran beside a CI run for its first 28 minutes; r19 ran beside clock-tree trials of 8 threads
each, with the machine's load between 12 and 14 of its 15 cores, and its detailed route at a lowered
priority beside the release run. It took 6,523 s to the GDS. Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA
3.1.0), signoff 1.6d.

Stage by stage
--------------

We compared each stage's database by its SHA-1 and, where that differed, by a DEF written from it and by a
listing of every instance with its ID and every net with its pins in order.

========================  ==========  ==========================================================
stage                     same        difference
========================  ==========  ==========================================================
synthesis (netlist, odb)  yes
floorplan, macros,        yes
taps, grid
first global placement    DEF same    instance IDs differ: the register clones and their inverters
(``3_1``)                             take other IDs
pin placement (``3_2``)   DEF same    as ``3_1``
global placement          no          from the first conjugate-gradient step of the initial
(``3_3``)                             placement (residual 2.76e-4 against 5.08e-4)
every later stage         no
========================  ==========  ==========================================================

Cause
-----

``flow/clone_registers.tcl`` runs in the hook after the first global placement. For each register that it
clones, it removes the repeaters of the old load tree, and it listed them with ``lsort -unique`` on the
database handles. A handle's text holds the object's memory address, so the removal order followed the
addresses. Removed instances free their IDs, and the clones and inverters created next reuse them, so their
IDs followed the addresses too. The DEF lists the same cells at the same places, but the global placer visits
instances in ID order, and its sums then come out a little different and grow apart over the iterations.

Where the addresses fall depends on the allocator, and with threads that depends on the load. From r19's
floorplan, the first global placement ran twice with the old script, giving r17's database both times
(SHA-1 f58084a9), while r19 itself had given another (22af62eb). Commit 0911628 removes the repeaters in the
order the walk found them. Two runs of the same step from the same floorplan then gave identical databases
(687e0307).

No other hook sorts database handles. Two builds of the release commit ff7ea37 then ran 9 minutes apart: run
r23 itself, and a second build to the tree stage beside r19's detailed route, r20's ECO and its sign-off. They
gave byte-identical databases at every stage from synthesis through global and detailed placement to the
tree stage after its capture and shift sessions (``4_cts.odb``). Global route and the later stages were built
once only, so their repeatability is not shown.

What the difference came to
---------------------------

From global placement on, r19 and r17 are two layouts of one design. At the tree stage:

=============================================  ======================  ======================
figure                                         r17                     r19
=============================================  ======================  ======================
pass-through stage leaves (flops moved)        13 (190)                14 (210)
its tap and delay buffers                      clknet_2_1_0, 0         clknet_1_0_0, 1
stage against the flops' mean at SS            -26.5 to -22.1 ps       -32.3 to -28.1 ps
flops' mean clock at SS (placement estimate)   364.6 ps                367.1 ps
scan links across clock nets after re-stitch   1,355                   1,377
hold buffers after the tree stage's repair     5,360                   5,375
after the capture and shift sessions           5,745                   5,577
after global route's sessions                  6,533                   6,292
=============================================  ======================  ======================

Sign-off on r19's layout
------------------------

``signoff run signoff/tenon_cwf.toml`` on r19's routed layout (its own output folder, outside the checkout, so
the lock item did not apply) gave SIGNOFF FAIL: 24 checks passed, and slack, electrical and record failed,
with rtl open on its ``tool:`` row. r17's figures are from its sign-off before its ECO (r17e only resized one
driver).

===========================================  ========================  ========================
figure                                       r17                       r19
===========================================  ========================  ========================
verdict                                      FAIL (slew, one pin)      FAIL (hold, slew, record)
setup, func, SS / TT / FF (ps)               +29.0 / +161.9 / +231.4   +32.1 / +169.2 / +243.9
hold, func, SS / TT / FF (ps)                +27.6 / +19.1 / +6.2      +35.7 / +19.2 / +4.4
hold, shift and capture, SS / TT / FF (ps)   +10.7 / +4.7 / +0.03      +6.2 / -0.6 / -7.1
worst slew at SS (ps, at most 320)           325.9                     341.0
power / clock power (mW)                     65.29 / 10.78             65.28 / 10.86
hold buffers in the database                 6,533                     6,292
cells as routed                              59,164                    58,929
static IR drop, VDD                          1.13%                     1.16%
port skew / clock slew at TT (ps)            45.5 / 32.8               37.3 / 46.7
router and DRC markers                       0 / 0                     0 / 0
===========================================  ========================  ========================

r19's hold miss is at ``reg_wdata[25]`` into ``u_reg_port.xfer_wdata[25]``, 10 endpoints at FF in shift and
capture, the register-port inputs that only the test modes time. At global route the last sessions had left
every endpoint at 14.6 ps or more at FF. The flow's sessions picked the port budgets' reference register before the routing
estimate was read, which moved every port path by several ps against sign-off (run record r18), and r17
passed the same paths by only 0.03 ps. The record item failed because 650 endpoints were excepted against
the 638 recorded from r17e.

Between two builds of the same flow, then, hold in the test modes at FF differed by 7.1 ps, the hold
buffers by 241, power by 0.01 mW and clock power by 0.08 mW. Release 1.1 counts its gains against the lower
of the two builds by more than these spreads.
