r18: hold margins measured on r17's layout
==========================================

Run r17 ended with 6,533 hold buffers, where we aim for at most 3,000. The flow repairs hold three times: to
15 ps at the clock-tree stage on placement parasitics and at global route on the routing estimate, and to 4
ps, in func alone, in the ECO on the extracted layout, which runs only when sign-off fails. Run r18 ran no
flow. It times r17's own databases to find how far each stage's estimate is from sign-off and how many of
the buffers sign-off's hold timing still needs. ``scripts/hold_margins.sh`` from commit 4526929 ran on r17's
results and sign-off folders: 18 STA sessions on one thread each, then 9 more with the surplus buffers taken
out, 15 minutes at four sessions at a time, with the same files on a second run. Every figure below is from
r18 unless it names another run.

Tools: OpenROAD 26Q2 (OpenSTA 3.1.0); the sign-off figures compared are r17's, from signoff 1.6d.

The sessions
------------

The extracted sessions read ``6_final.spef`` and time one corner at a time, as sign-off does. Sign-off
extracts the layout again with its own via resistances, but func and capture agree with its figures to 1 fs
at every endpoint and corner:

=======  ======  ==============  ==============  =========
mode     corner  sign-off worst  r18 worst       endpoints
=======  ======  ==============  ==============  =========
func     FF      +6.22           +6.22           21,536
func     TT      +19.05          +19.05          21,536
func     SS      +27.56          +27.56          21,513
capture  FF      +0.03           +0.03           21,589
capture  TT      +4.71           +4.71           21,589
capture  SS      +10.68          +10.68          21,566
shift    FF      +0.03           +8.31           8,948
shift    TT      +4.71           +19.05          8,948
shift    SS      +10.68          +29.14          8,617
=======  ======  ==============  ==============  =========

Two things had to match. First, the port budgets count from the register nearest the mean clock arrival,
and that register is chosen when the constraints are read. Sign-off reads them after the SPEF. Read before
it, as the flow's repairs do, the choice moved to another register and every port path at FF in capture
read 6.87 ps lower (inputs) or higher (outputs). The extracted sessions therefore read the SPEF first, and
the estimate sessions read the constraints first, as the flow does. Second, sign-off's shift session times
the same 21,589 endpoints as capture, D pins included, with the same slacks. Our session with the same
``constraints/shift.sdc`` applies scan_en = 1 and times 8,948 endpoints (scan inputs, macros and ports),
worst +8.31 ps at FF. We did not find why sign-off keeps the D checks in shift. The surplus count below
takes its budgets from sign-off's own figures, so it covers the D paths either way.

The estimate sessions time all three corners at once, as the flow's repairs do: the tree stage's
``4_cts.odb`` with placement parasitics (``set_wire_rc -clock -layer M5``), and the final netlist
(``5_1_grt.odb``, the same netlist as ``6_final.odb``) with placement parasitics and with a fresh global
route. The stored guides give no parasitics (GRT-0008), so the session routes again as
``flow/test_hold.tcl`` does.

Which stage placed each buffer
------------------------------

The names tell the stage. ``4_1_cts.odb`` holds 5,360 hold buffers, ``hold7042`` to ``hold12406``. The
capture session at the tree adds 385 (``hold12407`` to ``hold12791``) in ``4_cts.odb``, and global route
adds 788 (``hold12809`` to ``hold13598``) in ``5_1_grt.odb``. None is removed later, and ``6_final.odb``
holds the same 6,533. Within the 788, the split into the stage's own repair with its capture session (578),
shift (6) and func (204) follows the FLW-0938 counts in numbering order, because the sessions overwrite
their database and the split cannot be checked against one.

Estimate error
--------------

For each endpoint with an extracted slack under 30 ps we take the estimate's slack minus the extracted one,
so a positive error is an estimate that reads hold better than sign-off. At SS only 1 to 17 endpoints are
under 30 ps, so the table gives FF and TT (figures in ps):

=====================================  =======  ======  =========  ======  ========  =====  =======
estimate                               mode     corner  endpoints  median  95th pct  worst  5th pct
=====================================  =======  ======  =========  ======  ========  =====  =======
tree stage (4_cts.odb), placement      func     FF      13,928     +0.1    +3.0      +23.6  -4.5
tree stage (4_cts.odb), placement      capture  FF      13,998     +0.1    +3.2      +23.6  -4.8
tree stage (4_cts.odb), placement      shift    FF      5,112      +0.3    +2.2      +17.5  -2.1
tree stage (4_cts.odb), placement      func     TT      6,247      +0.3    +1.5      +19.5  -0.8
final netlist, placement               func     FF      13,928     +0.2    +6.1      +24.2  -2.3
final netlist, placement               capture  FF      13,998     +0.2    +6.8      +24.2  -2.3
final netlist, global route            func     FF      13,928     +0.6    +13.1     +40.5  -7.8
final netlist, global route            capture  FF      13,998     +0.6    +12.4     +40.2  -7.9
final netlist, global route            shift    FF      5,112      +0.6    +2.7      +30.0  -2.1
final netlist, global route            func     TT      6,247      +1.0    +2.3      +33.4  -0.2
=====================================  =======  ======  =========  ======  ========  =====  =======

The estimates are right on most endpoints, but both have an optimistic tail, and the global-route one is
the longer. In func at FF, 413 endpoints read more than 5 ps better at the tree stage than at sign-off and
195 more than 10 ps; with the global route 1,082 and 803 do. The tail sits behind clock gates: the warp
unit's write-queue entries (``entry_word``, ``stored_address``), the tile controller's entries, the
configuration's committed set and the fill controller's write data. There the capture clock is later on
the extracted layout than either estimate says. For example, at ``u_fill_ctrl.fill_bank_wdata[83]`` the
capture clock runs through ``clkbuf_leaf_5_clk``, a leaf that drives gate clones, which takes 68.5 ps with
the tree stage's estimate and 82.8 ps extracted, while the launch clock comes 7 ps earlier extracted. The
path reads 36.7 ps at the tree stage and 14.3 ps at sign-off.

Port paths carry two clock branches, the reference register's and the capture flop's, and the choice of
reference on top. This is the miss left open after r17e: ``reg_wdata[13]`` into the register port's write
data reads +15.3 ps at the tree stage in capture and +8.1 ps with the global route, and +0.03 ps at
sign-off. The specification's figure of 10.3 ps for the global-route estimate's error (section Clock tree)
came from the worst endpoints of r10 and r14. Over all endpoints under 30 ps the error reaches 40 ps on
r17's layout, on endpoints that the two repairs had left well above 15 ps in their own view.

What the buffers are worth
--------------------------

The 6,533 buffers form 3,716 chains (hold buffers joined output to input), with a median of one buffer
and at most seven. Each buffer's early delay at FF, counted from its driver's output to its own output with
the wire between, has a median of 13.8 ps (13.6 ps at the tree stage, 5th to 95th percentile 11.3 to
19.0 ps).

A buffer can go when every endpoint behind it keeps a margin in every mode and corner after its delay is
taken off. Each endpoint's budget is sign-off's worst hold slack over the three modes at each corner. We
take the tree stage's buffers first and, within a stage, the smallest delays first, and a removed buffer's
delay is taken off every endpoint behind it, whether its worst path runs through that buffer or not.

======  ==========  ===========  ============  ===========  ===========  =======
margin  tree stage  capture at   global route  shift at     func at      all
        (5,360)     the tree     and capture   global       global       (6,533)
                    (385)        (578)         route (6)    route (204)
======  ==========  ===========  ============  ===========  ===========  =======
0 ps    3,282       100          237           5            66           3,690
3 ps    2,840       58           204           5            57           3,164
5 ps    2,469       45           196           5            51           2,766
======  ==========  ===========  ============  ===========  ===========  =======

To see how good that count is, the sessions took the 3,164 buffers of the 3 ps row out of the extracted
layout (``remove_buffers``) and timed every mode and corner again. A net that joins the driver to the
buffer's loads keeps no wire in that timing, so its arrival is early and the check errs on the safe side.

=======  ======  ============  ===========  =========  ==========  ===================
mode     corner  worst before  worst after  predicted  under 3 ps  actual / predicted
                                            after                  change (median,
                                                                   95th pct)
=======  ======  ============  ===========  =========  ==========  ===================
func     FF      +6.22         +0.70        +3.00      68          0.98, 1.08
func     TT      +19.05        +5.71        +3.92      0           0.94, 1.05
func     SS      +27.56        +9.31        +4.68      0           0.89, 1.05
shift    FF      +8.31         +1.66        +3.02      9           0.93, 1.08
shift    TT      +19.05        +10.47       +10.86     0           0.89, 1.06
shift    SS      +29.14        +24.36       +23.01     0           0.89, 1.06
capture  FF      +0.03         +0.03        +0.03      44          0.98, 1.08
capture  TT      +4.71         +4.71        +3.92      0           0.94, 1.05
capture  SS      +10.68        +9.31        +3.57      0           0.89, 1.05
=======  ======  ============  ===========  =========  ==========  ===================

The shift rows are our session's, without the D checks. No endpoint went below 0 ps in any mode or corner.
The change per endpoint is within 8% of the summed delays at the 95th percentile, and the worst endpoint
lands 2.3 ps under the prediction at FF, which the 3 ps margin covers. By this count about half the hold
buffers are surplus (3,164 of 6,533, and 2,840 of the tree stage's 5,360). Most repaired endpoints end one
buffer above what sign-off needs, because two repairs each aim at 15 ps with buffers of about 14 ps. The
count also shows the limit of margins. Even with sign-off's own figures in hand, 3,369 buffers stay at a 3
ps margin and 2,843 at 0 ps, so 3,000 cannot be reached by margins alone. The rest has to come from the
paths that need the buffers, such as the pass-through input stage (1,013 in r17) and the scan links (1,747
in r17).

Proposed margins
----------------

We modelled other margins on r17's layout. The tree stage keeps its buffers where its own estimate needs
them for its margin. Global route then removes or adds buffers against the fresh route's estimate, where
endpoints that read under 15 ps count at 15 ps, since r17's repairs left every endpoint there in their own
view. Every endpoint under the ECO margin on the extracted layout then costs one buffer per 13.8 ps that
it lacks. Added buffers are counted per endpoint, so the adds are an upper bound. At r17's own margins the
model finds one endpoint for the ECO, and sign-off has one endpoint under 4 ps (the +0.03 ps above).

===========  ============  ==========  =======  =======  =======  ==========  =======  =======
tree margin  route margin  ECO margin  tree     route    route    ECO         ECO      hold
                                       removes  removes  adds     endpoints   buffers  buffers
===========  ============  ==========  =======  =======  =======  ==========  =======  =======
15 ps        15 ps         4 ps        135      0        79       1           1        6,478
8 ps         15 ps         4 ps        1,597    0        1,370    24          24       6,330
10 ps        10 ps         4 ps        1,065    492      412      269         293      5,681
8 ps         10 ps         4 ps        1,597    464      769      290         318      5,559
8 ps         8 ps          4 ps        1,597    516      609      303         333      5,362
5 ps         8 ps          4 ps        2,172    444      994      406         444      5,355
5 ps         5 ps          4 ps        2,172    496      658      451         501      5,024
none         15 ps         4 ps        5,745    0        7,570    130         138      8,496
none         8 ps          4 ps        5,745    276      5,720    535         599      6,831
===========  ============  ==========  =======  =======  =======  ==========  =======  =======

The total follows the margin at global route, because that repair lifts every endpoint to its margin
whatever the tree stage left. A lower tree margin alone saves little (6,330 buffers at 8 ps against
6,478), and no repair at the tree stage puts about 5,700 buffers into the routed design and about 600
into the ECO. We propose:

- Tree stage: 8 ps. Its estimate is the closer of the two (95th percentile +3.0 ps at FF), so it should
  place the bulk of the buffers, with 5 ps over that percentile.
- Global route: 8 ps. Its estimate's tail is long (95th percentile +13 ps at FF), and at 15 ps most of its
  margin pays for its own error. At 5 ps the ECO takes 451 endpoints.
- ECO: 4 ps on the extracted layout, in every mode, and run whenever an endpoint is under it. Today the
  ECO repairs func alone and runs only after a failed sign-off, which would leave the endpoints that the
  lower margins put between 0 and 4 ps unrepaired.

By the model this takes 1,597 buffers off the tree stage, removes 516 and adds 609 at global route, and
leaves about 330 buffers on about 300 endpoints to the ECO, about 5,360 hold buffers in all, 1,170 fewer
than r17. Two flow changes would shorten the estimates' tail before the margins go lower: a clock estimate
that matches the gate-feeding leaves, and reading the constraints after the parasitics in the repair
sessions, so that the port budgets count from sign-off's reference register.

Not checked
-----------

No flow ran with the proposed margins, so their counts are the model's, and the next trial should build
r17's placement with them. The removal check timed the joined nets without wire and did not route them.
The split of the global-route buffers between its sessions rests on the log counts. Why sign-off keeps the
D checks in shift is open. The SS rows rest on 1 to 17 endpoints each.
