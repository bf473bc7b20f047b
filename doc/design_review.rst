=========================
Tenon-CWF design review
=========================

The architecture plan was reviewed before any design work by reviewers who had no part in it and worked
only from the requirements and the plan. They looked for faults in ordinary operation, in limits, errors and
mode changes, and in the budgets, and reported each with a failing case. R1 to R10 came from that review and
R11 to R13 from a second review of the plan, which worked cases through it by reading alone. R14 was found
while the interfaces between the units were fixed. All of these were settled in the specification before the
RTL was written. R15 was found later by a simulation and fixed in the specification and the RTL. R16 to R21 were found in
the layout runs and fixed in the flow. R22 to R26 came from a reading of the plan for release 1.1 against the
flow scripts and the run records, R27 to R33 from a reading of the plan for its second round and from run r23e, and R34 to R41 from a reading
of the plan for its third round and from runs r27 and r27e, R42 to R46 from a reading of the plan for its
fourth round and from run r28, R47 to R51 from a reading of the plan for the release run of 1.1, R52 to
R56 from a reading of the plan for release 1.2, the FILLSTAT ECO, against the Makefile, the own checks, the
ECO scripts, the floorplan check and run record r30, and R57 to R61 from a reading of the plan for the
second part of release 1.2 against run record r31, the ECO's scripts and its make file.

Tests are runs of the top-level testbench (``+test=NAME``) unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every landed pixel needs a read slot and a later write slot on a single-port bank, so a read also
       collides with an earlier pixel's write. Where the rounded shift steps from 11 to 10 at source column 40,
       bank 3 must write address 6 and read address 7 in one cycle. Cycle models gave about 1,520 cycles a
       tile at a slope of 1 pixel per column, 1,600 at disparity noise of 1 pixel and 1,648 at a slope of 3,
       against the goal of 1,550.
     - high
     - A posted-write queue of 8 entries per bank with forwarding and merging, draining into any free
       cycle of its bank, so no fixed read-to-write distance is needed. The depth comes from the cycle model
       of the warp side, and the specification states the scenes that run at full rate and those with every
       row alike that do not (a plane falling exactly 3 pixels per column, zig-zags of 0.5 and 1 pixel per
       column), with their tile periods.
     - workload (FIGURE tile_cycles, noisy and sloped disparity), warp_cases (a read and an older write to
       different words of one bank, runs of pixels on one word), stalls (two seeds), the warp side's unit
       bench (forwarding checked inside the unit, since the ports cannot see which copy was used), run
       records r33 and r36 (the scenes with every row alike, at the ports)
   * - R2
     - Geometry was taken at the warp's tile start and the fill parameters about 1,536 cycles later, so a
       register write in between split a tile. A weight table takes at least six writes, so a snapshot could
       fall inside an update. With tiles back to back the tail of tile T is still in the weight lookup and
       neutral stages when tile T+1 starts, so it would use T+1's weights and neutral value, and a last-pass
       flag taken from the controller would write T's last row into T+1's buffer.
     - high
     - A COMMIT register copies the programmed set into a committed set, which is copied into the tile's own
       set when its first luma beat is accepted. Every pixel pair carries its buffer bit and last-pass bit,
       and the neutral value is applied in the lane's last stage, before the output FIFO.
     - registers (every register rewritten between and during tiles, back to back, with output
       back-pressure, checked tile by tile)
   * - R3
     - rst_n pulsed after 400 of a tile's 1,024 color beats while the sources run on. The block takes the next
       tile's luma and the old tile's remaining color beats as a new tile, and every later tile is off by 624
       beats.
     - high
     - pix_first and luma_first mark each tile's first beat. After a core reset the block drops beats up to a
       flagged beat, and a misplaced flag is handled alike and counted in STATUS.
     - reset_traffic (core reset after 400 color beats with both sources running on), framing (skipped,
       cut and unflagged tiles on each stream, STATUS count)
   * - R4
     - pix_ready is a flop at 1, pix_valid is high and rst_n falls mid-cycle. The flop resets only at the
       next edge, where the source counts a beat that the core drops.
     - medium
     - pix_ready, luma_ready and out_valid are gated by the core's synchronized reset and reg_ack by the
       register port's, so each port falls in the same cycle as the logic behind it. R12 moved the assertion
       to a clock edge.
     - reset_traffic (reset asserted with valid high and with the clock stopped, transfers counted at the
       ports)
   * - R5
     - A clock gate's enable flop starts at 0, so the first reset edge is blocked and the gate stays closed.
       The gated valid bits keep their power-up values and push garbage when the gate opens. Icarus counts
       0 to X to 1 on a gated clock as an edge, so a four-state simulation would pass.
     - medium
     - Every gate whose flops have a reset is held open while its domain is in reset.
     - four-state reset simulation of the synthesized netlist and of the RTL (no gated clock unknown after
       the first reset cycle, run and passing); every bench run on the synthesized and the final netlist
       from three random starts and from all ones (sign-off's gatesim, runs r10 and r14, passing)
   * - R6
     - With one or two passes the fill finishes before the next buffer is loaded. If the last center row
       waits for the next tile's first-row read, the last 32 beats are held for hundreds of cycles, and the
       last tile before a gap never gets out_last.
     - medium
     - The last row runs alone when the next buffer is not ready, and the next tile reads its first row later
       as a row of its own.
     - latency (one tile followed by idle inputs at 1, 2 and 3 passes, out_last at the specified latency)
   * - R7
     - "From the read of the lower-right neighbor" has no read for row 15 or column 63, and with a whole word
       written in one slot the last pixel of a word would have a latency 2 cycles shorter than the others.
     - low
     - The latency is defined per center word, from the schedule's read slot of the lead word below and to
       the right (an idle slot where no read is needed) to the write slot.
     - latency (exact tile latency at 1, 2 and 3 passes)
   * - R8
     - One read slot returns four lead pixels, which are two row-copy words, and the macro has one write port.
     - low
     - The second word is written in the odd cycle of the slot pair.
     - fill_cases, workload (bit-exact fill over all rows and passes)
   * - R9
     - d + 2 in 8 bits wraps at d = 255 and gives a shift of 0 instead of 64.
     - low
     - The rounding is done in 9 bits.
     - warp_cases (disparity 255 across the apron)
   * - R10
     - The platform's 10 um halo around each bank takes the whole of a 10 um channel and leaves no room for
       the column's multiplexers, queues and hold buffers.
     - low
     - The floorplan sets its own halos (1.08 um) and channel widths.
     - CI floorplan check (keep-outs, macro placement and orientation)
   * - R11
     - First flags alone cannot tell which tile a stream is on. A core reset lands after tile T's luma has been
       sent but before its color. The luma source moves on to T+1 while the color source sends T, so the
       block pairs T+1's luma with T's color, and every later tile stays one apart.
     - high
     - pix_tile and luma_tile carry a tile number with each first flag. The block compares them and drops
       the stream that is behind up to its next first flag. A mismatch outside the first resynchronization
       after a reset is counted.
     - reset_traffic (core reset with a tile's luma half loaded and its first color beat offered, and held
       back), framing (a luma or color tile skipped, so the numbers differ in both directions)
   * - R12
     - With the reset asserted asynchronously, pix_ready, luma_ready, out_valid and reg_ack could fall
       between clock edges, inside the neighbor's setup and hold window, and the neighbor could count a
       transfer that the block did not make.
     - medium
     - The reset synchronizers synchronize the assertion too, so every port output changes only at a clock
       edge, two or three edges after the reset input falls. Each reset needs its clock running for its
       minimum length.
     - every run (no transfer after the reset takes effect, port outputs changing only at clock edges),
       reset_traffic, reset_min (two seeds, each reset at its minimum length, alone and together, in every
       cycle of a register transfer)
   * - R13
     - In capture (test_mode = 1, scan_en = 0) both domains run on clk through the clock mux, but the
       register crossing was constrained only as asynchronous for func. Its paths were untimed in the capture
       cycle and could miss hold between the two branches of the tree.
     - medium
     - A capture mode is added to the constraints and to sign-off, with the crossing timed as a synchronous
       path at 100 MHz.
     - capture (register port on clk, synchronizers bypassed, tiles and resets); ``signoff --early`` judges
       the capture constraints in CI; the full sign-off times capture at SS, TT and FF. The first routed
       tree clocked the register port 345 ps late in capture (run r08), fixed by the clock mux tap and a hold
       repair in each test mode (runs r09, r10). Run r14: capture setup +3,585 ps at SS, hold +10.0 ps at SS
       and +3.2 ps at TT, and -2.0 ps at FF on three scan links, which stay open
   * - R14
     - The fill side releases its buffer at the start of the last center row of the last pass. The warp side
       can then accept the next tile's first luma beat into that buffer and overwrite its tile set while the
       last row is still in the fill pipeline, which would then use the new tile's weights and neutral value.
     - high
     - Three levels of tile sets: the committed set is copied into the warp set at the first luma beat, and
       the warp set into the buffer's fill set when the fill side takes the tile. Fill stages select the
       fill set by the buffer bit that their pixel pair carries.
     - registers (back-to-back tiles with the settings changed during tiles, output back-pressure)
   * - R15
     - Found by the four-state reset simulation of the synthesized netlist, not by a reviewer. At power-up
       with both resets at their minimum lengths, the core leaves reset after 4 clk cycles while the register
       port is still waiting for its third reg_clk edge. Its request flop still holds its power-up value, and
       the core's request synchronizer, which has no reset by design, takes a 1 there as a request with
       unknown address and data. Three clock-gate enables of cfg_core went unknown.
     - medium
     - At power-up rst_n must stay low until reg_rst_n has been low for its 3 reg_clk cycles, and then for 4
       more clk cycles (*Tenon-CWF interface*, Resets). The same run found out_last without a reset, unknown
       until the first beat; it now has one.
     - four-state reset simulation (scripts/reset_4state.sh), which fails when rst_n is released without
       waiting (its --independent option) and passes with the rule
   * - R16
     - Found in the layout runs. The clock tree was built with the tree builder's stock settings and then
       edited by hand. The builder placed the leaves of each clock gate's own tree up to 80 um from their
       flops (r15: 30 flop clock pins over the 60 ps slew limit at TT), and matched the whole flops' tree
       to the deepest gated branch, 100 ps of delay at the root (r15: insertion delay 492 ps, skew 133 ps at
       SS, against the specification's 400 and 80 ps).
     - high
     - The clock tree is planned in *Tenon-CWF specification*, section Clock tree: gates split into clones of
       at most 64 flops within 60 um at their flops' centroid before the build, leaf buffers moved to their
       flops after it, late gates raised and early ones delayed, macros that clock late raised a level.
     - clock-tree trials on r15's placement (run record r16, trial c1), run r16 with sign-off's clocks check
       and the own clock check
   * - R17
     - Found in the layout runs. The output formatter's pins are centred on the south edge, but the first
       placement, which runs before any pin exists, put the formatter in the free north-east of the die and
       the pins followed it east (r15: formatter centred at 149.3, 70.3 um). Its entry gates held the worst
       setup paths.
     - medium
     - The formatter's data registers are set as an array at the south centre before the first placement and
       freed after it (*Tenon-CWF specification*, section Floorplan).
     - run r16 (placement report and setup paths at SS)
   * - R18
     - Found in the layout runs. The pass-through bus held the bank row at placement, but the hold buffers of
       its input stage crowded the west strip after the clock tree, and legalization pushed 143 of the bits'
       first cells out of the row (r15: 201 of 288 bits left the bank row's height).
     - medium
     - Each bit gets a repeater in every bank channel, fixed with its nets, and the script runs again after
       each later repair to put new repeaters back (``flow/pt_repeaters.tcl``).
     - ``make own-passthrough`` on run r16; the placed check in own-faults fails on a planted detour
   * - R19
     - Found in the layout runs. Re-stitching the scan chains by clock net let a chain begin or end on a
       register-port flop on reg_clk (r14: scan_in[0], r15: scan_out[0] on xfer_req), so the crossings
       check saw the synchronizer's source reach a scan port, and the hand-off views lost the clk arc there.
     - medium
     - The re-stitch keeps each chain's placed head and tail, which are clk flops.
     - run r16: sign-off's crossings check and ``scripts/check_handoff.py`` at every port
   * - R20
     - Found in the layout runs. The paths between the configuration and the register port are timed for
       hold only in shift and capture, and only the clock-tree stage repaired hold in those modes. The
       global-route stage repaired func alone, and its routing estimate moved those paths (r16: -0.09 ps in
       shift and capture at FF, u_cfg_core.xfer_rdata[2] to u_reg_port.reg_rdata[2]).
     - medium
     - After global route each test mode gets the hold repair again in a session of its own, and func is
       repaired once more after them (*Tenon-CWF specification*, section Clock tree).
     - run r17: sign-off's slack check passes in shift and capture at FF (+0.03 ps)
   * - R21
     - Found in the layout runs. The pass-through input stage takes inputs with no minimum delay after the
       mean clock, but clocked up to 21 ps after the flops' mean at FF (r16), and sign-off times its hold
       from the reference register's early clock to the flop's late one. Each bit then needed 4 to 7 hold
       buffers, 1,618 in all, which overflowed the 5 um west strip, and 283 of 288 bits left the bank row's
       height.
     - medium
     - The stage's leaves get a clock branch of their own, tapped so that the stage clocks about 30 ps
       before the flops' mean at SS (*Tenon-CWF specification*, section Clock tree).
     - trials w0 to w4 on r16's placement and run r17: hold buffers per bit fell from 4 to 7 to 3 to 5, but
       ``make own-passthrough`` still fails (162 bits leave the row's height), so the row stays open
   * - R22
     - Two builds of one commit differ. Run r19 rebuilt d54561b, the release 1.0 commit, with the flow files
       of run r17: hold in shift and capture at FF came out at -7.1 ps where r17 had +0.03 ps, and the
       design held 6,292 hold buffers where r17 had 6,533. A trial whose gain is smaller than that spread
       shows nothing.
     - medium
     - Run r19 compared every stage with r17 and found the first difference in global placement, caused by
       the register-clone hook, which removed repeaters in the order of their memory addresses. The hook now
       removes them in the order found (run record r19).
     - run r19 (the cause, and the step repeated from one floorplan) and run r23 (two builds of the release
       commit identical through the clock-tree stage; later stages built once)
   * - R23
     - The clock tree's depth was never planned from the sink count. A flop's clock passed nine cells after
       the pin, and the pin sat at the die's north-east corner, 177 um from the core's centre, so the mean
       insertion delay at SS was 356.7 ps on r17's extracted layout and the latest flop 406.8 ps.
     - medium
     - The specification plans the depth from the sinks, the fanout limit and the measured stage delays
       (section Clock tree). A planned trunk of five stages was tried and not adopted, because its tree-stage
       timing and port spread were worse; the clk pin moves to the middle of the north edge.
     - trials t1 to t5 of run record r21 at the clock-tree stage, and run r23e: the latest flop at SS fell
       from 406.8 to 390.8 ps, but skew rose to 93.6 ps at SS and 81.1 ps at FF, so the row stays open
   * - R24
     - Hold was repaired twice to the same 15 ps margin, at the tree stage on placement parasitics and at global
       route on the routing estimate, and only a failing layout went to the ECO. Half of r17's 6,533 hold
       buffers were surplus at sign-off (run record r18), and a layout that passed with +0.03 ps kept it.
     - medium
     - Both repairs before routing stop at 8 ps, and ``make signoff`` sends every layout with hold under 5 ps in
       any mode and corner to the ECO, which repairs to 8 ps on the extraction (section Clock tree, Hold
       margins).
     - run record r18 (estimate errors and surplus), run r20 (the ECO's sessions on r17's layout) and run
       r23e: 3,471 hold buffers against 6,533, but one endpoint misses by 0.83 ps at FF behind a clock net
       that the ECO timed on the placement estimate, so the row stays open
   * - R25
     - Scan chains keep the flops that placement gave them, so several chains share one clock leaf and a
       chain's walk between leaves goes by distance, not by where the leaves join the tree. 1,747 of r17's hold
       buffers sit on scan links.
     - low
     - The re-stitch lists the clock leaves in tree order, depth first from the root, and cuts the list into
       eight balanced chains of whole leaves, keeping each chain's head and tail and each synchronizer's two
       stages together (*Tenon-CWF specification*, section Scan).
     - run r22 at the tree stage on r17's placement (links across leaves 1,355 to 916, hold buffers after the
       tree stage 5,745 to 4,545, scan shift simulation passing), and run r23e (hold buffers on scan links
       1,747 to 151, the scan shift simulation passing)
   * - R26
     - The ECO repaired timing in func alone. A layout with a hold miss in shift or capture at FF kept it.
     - medium
     - ``flow/eco_hold.tcl`` repairs hold in capture, shift and func on the extraction, a session each and func
       last, each reading the constraints after the extraction as sign-off does.
     - run r20 (the three sessions on r17's layout: hold +8.31 ps in every mode at FF) and run r23e (after
       the ECO, one endpoint still misses hold, the one of row R24)
   * - R27
     - Found in the reading of the plan for release 1.1's second round. ``signoff/pending`` lists hold at FF in
       func, shift and capture from run r23e. If the ECO closes hold, sign-off fails each row under which
       nothing fails, so a clean release run ends in SIGNOFF FAIL.
     - high
     - Rows that the ECO's trial on r23's layout shows closed come out before the release run, and go back
       with their new figure only if that run misses.
     - run r26 (the ECO alone on r23's routed layout, then sign-off on its layout: only those three rows
       failed, and they are out)
   * - R28
     - The ECO timed the nets that it moved or rerouted on the placement estimate, read before the
       constraints named the clocks, and then read the extraction, which drops every estimate: those nets
       carried no wire at all. In r23e the func session read -15.81 ps before its repair and +8.01 ps after it
       with no cell changed, and one flop missed hold by 0.83 ps at FF behind a moved leaf's clock net.
       Nothing timed the layout that the ECO routed before sign-off did.
     - high
     - Each ECO session defines the mode's clocks first, routes every net without a wire globally, times those
       nets on that route and the rest on the extraction, read for each corner on its own, and reads the port
       budgets after it. A leaf moves only for a pin over a clock slew limit that sign-off or the
       specification holds. After its route the ECO times its own extraction in every mode and corner
       (*Tenon-CWF specification*, section Clock tree, Hold margins).
     - run r26 (two rounds on r23's layout, sign-off 7.51 ps of hold at least in every mode and corner); the
       leaf-move rule did not come up there
   * - R29
     - An ECO that loops until hold is met hands on its last round, although each round reroutes nets beside
       the ones it touches and may break setup (+19.3 ps at SS in r23e) or slew (320.0 of 320 ps).
     - medium
     - Each round is judged on hold, setup, slew, the clock transition and the router's markers; the loop stops
       when a round does not raise the worst hold or breaks another figure, and hands on the best round
       (``scripts/eco_rounds.py``).
     - ``make eco-rounds-cases`` in CI (bad figure files fail, five decisions taken as expected) and run r26
   * - R30
     - Release 1.1 needs clock power under 10.70 mW (r23e: 10.60 mW), but no trial of the clock tree measured
       clock power, so a tree that spends the headroom would first show it in the release run.
     - medium
     - Every tree trial reports the clock network's power at TT and the clock cells added against r23's tree
       stage; a tree that spends more than about half the headroom there is rejected.
     - trials of run record r24 and run r27 (clock power 10.60 mW on rh1's layout, 10.61 mW on r23's)
   * - R31
     - Nothing bounded the clock transition inside the tree: the constraints set no clock-path limit, and
       sign-off reads the registers' and macros' clock pins only. On r23's layout the clock pin of bank pair 3's
       request gate read 250 ps at SS and 251 ps at TT, on a net of 142 um, and the macros behind it clocked
       15 ps early at SS and 13 ps late at FF. A limit per corner cannot be set, because
       ``set_max_transition`` takes no corner and every stage loads SS, TT and FF together.
     - medium
     - One clock transition of 60 ps at every clock-network pin, derived at SS (*Tenon-CWF specification*,
       section Clock tree, Clock transition), set in the constraints of every mode, repaired by the tree stage
       and judged by ``make own-clocks`` at SS, TT and FF in every mode. Sign-off's electrical check does not
       judge the constraints' clock-path limit, so our clock script holds it.
     - trial k4 of run record r24 (59.4 ps at the slowest pin at SS), ``make own-clocks-slew-tiny``, and run
       r27 (skew 58.5 ps at SS and 48.5 ps at FF on the extracted layout, every macro early at both corners,
       but three routed clock nets at 73 to 84 ps) and run r28 (three nets at 60.7 to 64.1 ps), so the row
       stays open
   * - R32
     - The gated branches were balanced to a window, not to a target: a gate was raised one tree level (about
       35 ps at SS) when its flops landed more than 20 ps late and delayed when more than 10 ps early, so the
       rule alone allowed 30 ps between gates (r23's tree stage: 16.6 ps early to 19.0 ps late).
     - medium
     - Tried: each gate brought to the ungated flops' mean by the drive of its leaves, a tap on the gates' own
       tree and delay buffers of two sizes, with no raise onto upper nets. On the routed layout it spread the
       flops further (86.3 ps at SS against 58.5 ps without it), so the flow keeps the window. The clock
       transition of row R31 removed most of the spread that the window was blamed for.
     - run r27 (rh1 without the change, rh2 with it); the row stays open for the gates' own spread
   * - R33
     - The repairs worked to the Liberty slew limit itself, and r23's worst data slew at SS was 320.0 ps
       against 320 ps at sign-off, with nothing kept for the chip's own extraction.
     - medium
     - Sign-off's worst slew must stay 5 ps inside the limit, the repairs at the tree stage, global route and in
       the ECO work 12% inside it, and ``make signoff`` takes the ECO when sign-off's worst slew is within 5 ps
       of its limit (section Slew margin).
     - run record r25 (estimate errors, trials to global route), ``make eco-needed-cases``, and run r27, whose
       routed layout still has three pins over the limit at SS before its ECO, so the row stays open
   * - R34
     - A setup guard at the func period on the test modes' hold repair fails their port paths: shift and capture
       give every port 3,000 ps of input delay, so those paths miss a 1,000 ps guard by about 2 ns and the repair
       adds nothing on ``reg_wdata`` and ``scan_in``, whose hold has been the tightest (``reg_wdata[24]`` -1.86
       ps at SS on r23b).
     - high
     - The test modes keep their own period. Each func repair writes the nets whose func setup at SS is under
       one BUFx2 and a margin (45 ps), and the test-mode sessions keep their hold buffers off those nets alone
       (*Tenon-CWF specification*, section Clock tree, Hold margins).
     - run r28 (t5 barred 59 nets at the tree stage and 372 at global route; the rehearsal's ECO kept func
       setup at SS from +37.81 to +37.79 ps)
   * - R35
     - The func hold session can spend the setup too: ``SETUP_SLACK_MARGIN`` was 0 and an HB4xp67 is about 94 ps
       at SS, so a func repair of endpoints that capture no longer repairs could take setup from +29.43 ps to
       near zero, and a loop with no other round would hand that on.
     - high
     - Func's hold repairs keep 10 ps of func setup at SS, the ECO's within 4 ps of where it started;
       endpoints left unrepaired are printed by name; a round that loses more than 5 ps of func setup at SS
       against the ECO's input layout breaks, and ``make eco`` fails when every round breaks.
     - ``make eco-rounds-cases`` (cases setup_drop, every_round_broken) and run r28
   * - R36
     - The changed ECO would first meet a routed layout inside the release run, which takes about 4.5 hours;
       r27e's first ECO on a new layout stopped on a pin name (FLW-1109).
     - high
     - A routed rehearsal on r23's placement with the new tree, the changed ECO and sign-off lands with those
       changes, and the release run comes after it.
     - run r28 (two ECO rounds on a routed extraction, sign-off OPEN on the rtl row alone)
   * - R37
     - The trials' clock power cannot resolve the headroom: 0.10 mW is left under 10.70 mW, the trials read
       ``report_power`` at TT with the default activity (12.26 mW on r23 against sign-off's 10.61), and the same
       buffers read 0.050 mW apart between sessions.
     - medium
     - One script (``scripts/clock_power.tcl``) measures rh1 and each trial at one stage with sign-off's
       activity, and rh1 is measured twice to bound the drift.
     - run r28 (rh1: 10.5964 mW against sign-off's 10.5962 on the final layout, 10.6459 mW twice at the tree
       stage; t3 +0.054 mW, rejected; t5 +0.012 mW)
   * - R38
     - The release gate waived the clock transition on the strength of a figure that was r23b's, while the
       requirements have ``make signoff`` fail where a clock-path slew is over the constraints' limit.
     - medium
     - Release 1.1 is cut only when ``make own-clocks`` passes in every mode and corner; a miss stays pending
       with its figure.
     - run r28, whose layout fails ``make own-clocks`` at SS, so no release was cut from it
   * - R39
     - The placement estimate reads some long clock nets fast: on rh1 a split clock net ending at a raised gate
       clone read 43.7 ps at the tree stage and 84.2 ps extracted, the clock mux's test input 56.0 and 79.4 ps,
       although the router used the layers that the estimate assumes.
     - high
     - The tree stage shapes no such net: a split net that carries a gate or the mux spans at most 60 um, the
       mux's tap weighs distance with repeaters, a gate's first buffer stands beside it, and the transition
       repair runs before the delay chains (section Clock tree, Clock transition).
     - run record r28 (rh1's nets on three parasitics, trials t1 to t8, rehearsal: slowest clock pin at SS
       64.1 ps against rh1's 84.2, three nets still over 60 ps), so the row stays open
   * - R40
     - The test modes' hold repairs spend func setup: in r27e the capture session's BUFx2 on ``out_ready`` took
       the port's path to the output FIFO's entry gates from +30.8 to +2.6 ps at SS; in r23 the same sessions at
       the tree stage left func setup at -51.4 ps where the estimate read -3.6 ps before them.
     - high
     - As R34.
     - run r28 (sign-off on r28e: func setup +37.57 ps at SS)
   * - R41
     - The ECO's rounds judged every figure by its absolute value, so a layout that came in over a limit that
       the ECO does not repair (rh1's clock nets over 60 ps) made every round broken, and a figure that got
       worse inside its limit went unjudged; and the rounds read Liberty's slew limit at clock pins, not the
       constraints' clock transition.
     - medium
     - Round 0 measures the ECO's input layout; each figure of a round is judged against the layout that the
       round started from, and func setup against the input layout; the clock transition is judged by the
       own clock script.
     - ``make eco-rounds-cases`` (clock_still_over, clock_over_worse, slew_still_over) and run r28
   * - R42
     - Global route does not bound a long clock net's routed transition: over r28's 1,407 clock nets the routed
       figure at SS read up to 10.3 ps over the flow's global route, and ``clknet_4_5_0_clk_regs`` read 8.6 ps
       over it on r28 and 6.9 ps under it on rh1, so a tree-stage rule judged at global route leaves nets
       over 60 ps that only the routed layout shows.
     - high
     - The tree stage stays as rehearsed in r28, and the ECO repairs the clock nets on the routed layout
       (section Clock transition), with a margin of 11 ps under the limit for the nets that it routes again.
     - run r29 (the ECO's clock round on r28's layout), trial c3 and run r29b (``make own-clocks`` passes),
       and run r30e, the clock round's first whole run in ``make signoff`` (every clock pin within 51.9 ps at SS)
   * - R43
     - The ECO's clock step saw only register and macro clock pins, at Liberty's 320 ps through
       ``report_check_types``, and ``scripts/eco_needed.py`` had no clock reason, so a layout like r28e (OPEN,
       hold 8.00 ps) with clock nets over 60 ps went to the own checks without a repair.
     - high
     - ``make signoff`` writes the clock checks of the flow's layout (``make eco-clock-logs``) and a pin over
       the clock transition in any mode and corner sends the layout to the ECO; the clock round and the leaf
       move read every clock-network pin from the clock script's slew lists.
     - ``make eco-needed-cases`` (clock_over, clock_log_missing), run r29 (the clock reasons printed on
       r28's layout) and run r30 (the same reasons printed inside ``make signoff``)
   * - R44
     - A broken clock edit throws away the hold repair: sharing a round with the hold repair, a clock edit that
       leaves one pin at 60.1 ps breaks the round, and with every round broken the hold repair is lost.
     - high
     - The clock edits run in a round of their own, first, judged against the input layout; a round that
       breaks a figure or does not complete is dropped with its reason and the hold rounds start from the
       input layout.
     - ``make eco-rounds-cases`` (clock_round_kept, clock_round_hold_drop, clock_round_new_corner,
       clock_round_skew, clock_round_again) and run r29, whose clock round broke the transition at TT and was
       dropped before the hold rounds
   * - R45
     - Upsizing cannot reach the tree's nets: they are driven by BUFx24, the kit's largest, and shaped by the
       wire; a buffer beside the far loads adds a stage of about 32 ps at SS, and a load buffer moved toward
       the driver leaves a long net under it.
     - high
     - A gate's net gets a larger gate; a buffer far from a tight group of loads moves to their centre where
       the net above does not grow; another BUFx24 gets a twin on the same input with half the loads; each
       step is predicted on its global route and priced in clock power against the 0.09 mW left.
     - run r29 (a twin on a net with two loads left its far load at 62.8 ps at SS and 60.2 ps at TT), trial c3
       (the move in its place), run r29b (every clock pin within 51.9 ps at SS after the hold round) and run
       r30e (the same repairs in ``make signoff``)
   * - R46
     - The listing rule counted a rerun as an attempt and had no bound: a release run that rebuilds the same
       tree reads the same 61.3 ps, and an edge of 80 ps at SS shaped by a cell reads about 59 ps at TT.
     - medium
     - Release 1.1 is cut only when ``make own-clocks`` passes, with one exception: after the rehearsal's
       attempt with a repair that acts on each net, a miss at SS alone, no pin over 64.1 ps, TT and FF
       within 60 ps and every other condition met, listed with its figure and a row here.
     - run r30e: ``make own-clocks`` passes in every mode and corner (51.9 ps at most at SS), so the
       exception was not needed
   * - R47
     - The second build cannot repeat the ECO. A build "through the GDS" ends at the flow's final stage, and the
       ECO runs only inside ``make signoff``, on sign-off's activity and port files, which exist only where a
       sign-off ran. A sign-off and the ECO in the second clone would put it near six hours.
     - high
     - The second build claims a repeat through the flow's GDS. Where that GDS is identical, ``make
       eco-rounds`` runs in the second clone on the release run's sign-off files, and otherwise the record
       says that the ECO's repeat was not run.
     - run r30b: the same databases as r30 from synthesis to ``6_final.odb`` (its SPEF and GDS differ only in
       their date stamps), and ``make eco-rounds`` on r30's sign-off files gave r30's rounds and ECO layout
       database for database
   * - R48
     - The release run ends at the landing deadline: the stage times of r28 and r29 add to about 5 h 20 min,
       and if the machine is replaced the next session finds the build gone and nothing of the run landed.
     - high
     - One background job runs ``make signoff``, then ``signoff run --release`` and ``make handoff`` whatever
       the first returned; the run record is written as stages end and lands as it goes; a lost build means a
       new release run.
     - run r30: one job ran ``make signoff``, ``signoff run --release`` and ``make handoff``, and run record
       r30 landed in two parts, the first after sign-off on the ECO's layout
   * - R49
     - Two 8-thread builds on 15 cores slow the release run: r27's detailed route at 15 threads on 15 cores took
       50 min against 37 to 41 min.
     - medium
     - The second build runs under ``nice -n 19``, and no time is taken from it.
     - run r30b, under ``nice -n 19``: r30's detailed route still took 45 minutes beside it, against 36
       minutes for the same route in r28, so the second build slowed the release run by about 8 minutes
   * - R50
     - ``--release`` without an ``--out`` of its own empties the flow layout's sign-off folder, which holds func
       setup before the ECO and the files that the ECO read; without ``-D results=`` it judges the flow's
       layout; and no verdict was set for it.
     - medium
     - ``--release`` runs on the ECO's results with its own ``--out``. The cut needs it to fail on the rtl
       ``tool:`` row alone, and the 5 ps bar on the ECO compares sign-off's func setup at SS on the two
       layouts.
     - run r30: ``--release`` on r30e, with its own ``--out``, failed on the rtl row alone; the flow layout's
       sign-off folder kept func setup of +36.49 ps before the ECO, against +41.13 ps after it
   * - R51
     - The recorded figures never reach the repository: ``make signoff`` rewrites the clone's
       ``runs/signoff.csv``, the checkout keeps r23e's setup of 0.019347 ns, and a later sign-off of the
       same layout from the checkout fails the record check, as r29b did at 0.041128 ns.
     - medium
     - The clone's ``runs/signoff.csv`` is committed with the run record.
     - run r30: its ``runs/signoff.csv`` is committed with run record r30
   * - R52
     - The release run of 1.2 cannot finish in a session: without r30's build, the 1.1 stages take about 4 h
       20 min to r30e's layout, ``make signoff`` judges 1.1 again for about an hour, and the ECO with its
       sign-off, own checks, ``--release`` and hand-off adds about 2 h 30 min.
     - high
     - This session found r30's build, checked it and ran the trials; the release run comes in a later
       session from a clean clone whose build starts from the checked 1.1 build, through ``make
       signoff-fill-stat``, which starts at the ECO, and its record lists what was reused.
     - run r31 (the start is r30e's own build, checked by ``make fill-stat-start``); the release run is left
       to a later session
   * - R53
     - Joining the nearest chain fails the chain balance: the 1.1 chains hold 1,280 and 1,281 flops, the
       floorplan check fails when two differ by more than 2, and 35 new flops in one chain's stripe would make
       it about 1,316.
     - high
     - The new flops are shared over the eight chains, the shortest first, so that no two differ by more than
       one, each chain taking its group in one run at its link nearest the new flops; the chain file is
       written again from the database.
     - run r31: chains of 1,285 and 1,286 flops; ``make own-floorplan`` and ``make own-scan`` (2,588 shift
       cycles, with the new chain file) pass on its first round's layout
   * - R54
     - The hold rounds never start on the new paths: sign-off's only hold figure before the ECO is r30e's
       7.56 ps, which is over the 5 ps trigger, and the counters, FILLSTAT, the hold register's D inputs and
       the new scan links would get no repair.
     - medium
     - The ECO's rounds repair hold from their own timing of the new layout, at the ECO's 8 ps margin, in
       every mode, and the trials run sign-off's slack and clocks checks.
     - run r31: its first round's own timing found hold -12.44 ps at FF at five scan links and started a
       second round, whose sessions read them as met (both views were wrong, R59); run r32: the release run's
       first round read 7.23 ps at FF on the extraction, the second round repaired it with 15 hold buffers
       to 8.00 ps, and sign-off's slack check on the ECO's layout passed
   * - R55
     - The start's SHA-1 had nothing to compare against: run record r30 gives only an eight-digit hash of
       ``3_place.odb``, so a check against r30's SHA-1s fails on every start or checks nothing.
     - medium
     - ``make fill-stat-start`` compares the start's sign-off figures with the record of 1.1 digit for digit
       and only then writes the SHA-1s of its ``6_final.odb``, ``.def`` and ``.v``, which ``make
       eco-fill-stat`` checks first.
     - run r31: 18 figures equal the record; with one figure changed by one digit the comparison failed
   * - R56
     - Three own checks would judge 1.1's files: ``make signoff`` passed only the layout's files, so
       own-reset simulated the base synthesis, own-reset-rtl read ``design.json`` and own-rtl-synth used the
       base configuration.
     - medium
     - The own checks take the design description, configuration and synthesis results as settings, and
       ``make signoff-fill-stat`` points them at the patched synthesis, the ECO's design description and the
       ECO's configuration.
     - run r31: own-reset on the patched synthesis, own-reset-rtl on the ECO's design description (and its
       planted held gate reported) and own-rtl-synth with the ECO's configuration all pass
   * - R57
     - The run order puts the skew on the exit link: with the run ordered latest first, the last new flop is
       the earliest, so the link out of the run launches from the earliest new leaf into a 1.1 leaf about 40
       ps later at FF (``u_fill_ctrl.copy_write_enable[0]``), and a link holds the 8 ps margin only up to
       about 20 ps of late capture.
     - high
     - The run is ordered by clock arrival at FF from that of the flop before the splice towards that of the
       flop after it. Each candidate splice is scored by its worst link and the best kept, and every link
       under the margin takes the smallest hold cell that lifts it over, timed again.
     - run r32: the scan session's lines for all eight chains (links, candidates, 13 hold cells) and the
       routed rounds' timing of the same links
   * - R58
     - The splice estimate had no FF view and left out what the judge counts: the edit session read only the
       SS libraries, and an estimate from arrivals leaves out the 8 ps hold uncertainty, the derates and the
       common clock path credit, so a link estimated at +9 ps could read about -9 ps in the judge.
     - high
     - The splices are timed by the STA at SS and FF with func's constraints, in a session of their own
       (the edit session's STA gave the new flops no output arrival). It reads the global route's estimate
       for the changed nets, because without wire on the new clock pins the links into the runs read 4 to 6
       ps better than the routed round. The 20 ps rule for links near the margin was not needed: the 20 ps
       difference of r31 was explained (R59).
     - run r32: the trial's 43 links timed by the splice session and by the routed round side by side
   * - R59
     - A view check before repair alone passes round 2: r31's func session read -12.44 ps before repair and
       +8.0 ps after with no buffer on the links, and the round routed for 1,058 s before the judge read
       -12.44 ps again.
     - high
     - Each hold session times the round's named paths (its 20 worst hold endpoints at FF and every new scan
       link) before and after its repair, and an unchanged one more than 1 ps from the round's timing stops
       it. The cause of r31's difference was found: the new cells' names had plain brackets, so every reader
       of the extraction, sign-off's included, missed their pins (STA-1648) and timed their nets without
       wire, and the resizer estimated those nets once it had changed the layout. The names are escaped now,
       and a round's timing stops on STA-1648 or STA-1650.
     - run r32: the sessions of the trial and the release run within 1 ps on every unchanged path; a planted
       read of another round's extraction stopped the func session with FLW-1333
   * - R60
     - A stop in a later round left the release run with no layout: ``make eco-fill-stat`` exited after it
       had emptied its results folder, so sign-off, ``--release`` and the hand-off would judge an empty
       folder.
     - high
     - A stopped round ends the rounds, the best routed and judged round so far goes on, and the stop is in
       the rounds log. Only a stop in round 1 fails the ECO. ``FILL_STAT_FIRST_ROUND`` starts at a later
       round and keeps the earlier ones.
     - run r32: a planted difference in round 1's named paths stopped round 2's func session, and round 1
       went on to the GDS
   * - R61
     - A new machine would land untried fixes: without the start, ``make signoff`` runs on into the ECO in
       the same checkout after about 4 h 20 min, deleting the trial rounds.
     - medium
     - ``make fill-stat-build-start`` builds the start alone and stops after the start check.
     - not run: this machine held r30's checked build, so run r32 started from it (the start check passed in
       the release run's clone)
