r22: scan chains by clock subtree, walked in tree order
=======================================================

In r17, 1,747 of the 6,533 hold buffers sat on scan links (every endpoint an SI pin, *run r17*, section Hold
buffers by place). The re-stitch at the clock-tree stage already ordered each chain by clock net, but two things
were left. Each chain kept the flops that placement gave it, a vertical stripe of the die, so several chains met
on one clock leaf. And the walk went from leaf to leaf by distance, so the next leaf was often under another
branch of the tree.

Tools: Yosys 0.69+post, OpenROAD 26Q2 (OpenSTA 3.1.0), signoff 1.6d (not run on the trial).

Cause
-----

We counted the scan links of r17 against the clock tree. A leaf is the net at a flop's clock pin, and its parent
is the net at the input of the buffer or gate that drives the leaf. The counts are the same on r17's tree-stage
database (``4_cts.odb``) and its routed one (``6_final.odb``), since nothing after the tree stage moves a link:

=====================================================  ===============  ==============
r17, 10,239 links                                      tree stage       final
=====================================================  ===============  ==============
links between two leaves                               1,355            1,355
links between leaves under different parents           1,090            1,090
hold buffers on links, all                             1,881            2,138
hold buffers on links between two leaves               1,787            1,977
hold buffers on links across parents                   1,649            1,831
=====================================================  ===============  ==============

Hold buffers on a link are those that the link passes through from QN to SI, so a few of them also serve
functional loads (1,747 buffers in r17 have SI pins alone as endpoints). At the tree stage a link across
parents carried 1.5 hold buffers on average, a link between siblings 0.5, and a link inside one leaf 0.01. The
923 leaves with scan flops need at least 915 links between leaves in eight chains, so we expected about 1,100
fewer hold buffers at the tree stage if most of the remaining links joined siblings.

Fix
---

``flow/scan_restitch.tcl`` now lists the leaves in tree order, depth first from the root, and at each net it
takes the child nearest to the last leaf first. The list is cut into the eight chains, so every leaf stays in
one chain and siblings follow each other. The chains are balanced to within one flop. A leaf holds up to 24
flops, so the gap left at the end of a chain rarely fits the next leaf. The last 40 or so flops of a chain are
therefore a set of whole leaves, from just further down the list, whose sizes add up exactly. No leaf was split
in the trial. Each chain keeps its ports and the head and tail flops that placement gave it, with their leaves,
for the reasons in *Tenon-CWF design review*, row R19. A synchronizer's two stages stay together, first stage
ahead. Flops within a leaf go by nearest neighbour, as before. ``flow/scan_report.tcl`` now also counts the
links between leaves under different parents.

The trial
---------

We ran the clock-tree stage alone (``do-cts``, then the capture and shift sessions of ``flow/test_hold.tcl``) on
r17's placed database (``3_place.odb``) and objects, at 8 threads, with commit 49b1e59. Up to the re-stitch the
stage repeats r17 exactly (the same 6,639 links across leaves as placed):

::

   [INFO FLW-0966] scan chains re-stitched along the clock tree: 10239 links, across clock leaves 6639 before
     and 916 after, across parent nets 5429 before and 205 after; 923 leaves, 0 split; chains of 1281, 1280,
     1281, 1281, 1281, 1281, 1281, 1281
   [INFO RSZ-0046] Found 2613 endpoints with hold violations.
   [INFO FLW-0980] 4207 hold buffers in the design after the tree stage's repair
   [INFO FLW-0938] cts capture after repair: hold 25.77 / 22.0 / 14.98 ps, ... 4545 hold buffers in the design
   [INFO FLW-0938] cts shift after repair: hold 31.9 / 22.55 / 15.0 ps, ... 4545 hold buffers in the design

The before column is r17's own tree stage, which ran the same flow from the same placement at 8 threads.
Hold buffers on scan links are counted on ``4_cts.odb``.

====================================================  ======================  ======================
figure                                                r17                     r22
====================================================  ======================  ======================
links between two leaves                              1,355                   916
links between leaves under different parents          1,090                   205
chain lengths                                         1,280 (chain 0), else   1,280 (chain 1), else
                                                      1,281                   1,281
hold endpoints found by the tree stage's repair       3,309                   2,613
hold buffers after the tree stage (FLW-0980)          5,360                   4,207
hold buffers after capture (FLW-0938)                 5,745                   4,545
hold buffers after shift (FLW-0938)                   5,745                   4,545
capture hold after repair, SS / TT / FF               22.66 / 16.49 / 15.0    25.77 / 22.0 / 14.98
hold buffers on links, all                            1,881                   559
hold buffers on links between two leaves              1,787                   466
hold buffers on links across parents                  1,649                   153
hold buffers with SI pins alone as endpoints          1,553                   531
====================================================  ======================  ======================

The tree stage placed 1,200 fewer hold buffers, 1,153 in func and 47 fewer in capture. Shift added none in
either run. The output formatter still has 142 hold buffers, all of them on scan links (r17: 427 at the tree
stage). The warp unit fell from 1,091 to 785 and the buffers shared between units from 538 to 378. The
figures by unit come from ``scripts/hold_place.tcl``, read on ``4_cts.odb`` in place of the final database.

Scan shift
----------

``scripts/scan_shift.sh`` ran on the netlist of the trial's ``4_cts.odb`` with the trial's
``tenon_cwf.scan_chains``, and passed. It failed, as it should, on two copies of that netlist with one link broken:
chain 3 cut in its middle flop (``--break-chain 3``), and chain 5's middle flop connected to the scan input of
the flop ahead of it, so that the link between the two is lost.

=========================================  ==========  =========================================
netlist                                    result      scan_out bits wrong
=========================================  ==========  =========================================
trial's ``4_cts.odb``                      SCAN PASS   none (2,578 shift cycles at 100 MHz)
chain 3 cut in its middle flop             SCAN FAIL   654 of 1,298 on chain 3, 1,296 errors
chain 5's middle link lost                 SCAN FAIL   654 of 1,298 on chain 5, 1,300 errors
=========================================  ==========  =========================================

Not run
-------

The trial stops at the tree stage, so global route, its hold sessions, detailed route, sign-off and the
hand-off cross-check have not run with the new chains. ``scripts/check_floorplan.tcl`` read the trial's
``4_cts.odb`` (with r17's ``1_synth.odb`` for the utilization) and found 0 problems, the chains included. The capture session's hold at FF ended at 14.98 ps, 0.02 ps under its 15 ps margin (r17: 15.0).
