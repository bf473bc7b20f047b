# Own checks of what signoff does not measure, on the final layout (make signoff runs own-checks).
# Included by the top Makefile after flow/flow.mk. OWN_ODB selects another database, for example
# make own-vt OWN_ODB=build/flow/results/asap7/tenon_cwf/base/3_place.odb

OWN_WORK ?= build/own
OWN_ODB ?= $(FLOW_RESULTS)/6_final.odb
OWN_SPEF ?= $(FLOW_RESULTS)/6_final.spef
OWN_SYNTH ?= $(FLOW_RESULTS)/1_2_yosys.v
OWN_DEF ?= $(FLOW_RESULTS)/6_final.def
# the design description, sign-off configuration and synthesis results that the RTL-side checks read
OWN_DESIGN ?= design.json
OWN_CONFIG ?= $(SIGNOFF_CONFIG)
OWN_SYNTH_RESULTS ?= $(FLOW_RESULTS)
OWN_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# Bounds of the specification, section Clock tree
CLOCK_INSERTION_LIMIT_PS ?= 400
CLOCK_SKEW_LIMIT_PS ?= 80
MACRO_OFFSET_LIMIT_PS ?= 120

.PHONY: own-checks own-scan own-reset own-vt own-pins own-clocks own-floorplan
.PHONY: own-faults own-scan-broken own-reset-enable-x own-vt-low own-pins-swapped own-clocks-slew-tiny

own-checks: own-scan own-reset own-reset-rtl own-vt own-pins own-clocks own-floorplan own-passthrough own-rtl-synth

own-scan:
	scripts/scan_shift.sh --odb $(OWN_ODB) --work $(OWN_WORK)/scan

own-reset:
	scripts/reset_4state.sh --netlist $(OWN_SYNTH) --work $(OWN_WORK)/reset

.PHONY: own-reset-rtl own-reset-rtl-enable-x

# the source files of design.json, as integrators simulate them
own-reset-rtl:
	scripts/reset_4state.sh --rtl --design $(OWN_DESIGN) --work $(OWN_WORK)/reset_rtl

own-vt:
	CHECK_DB=$(OWN_ODB) $(OWN_OPENROAD) scripts/check_vt.tcl

own-pins:
	CHECK_DB=$(OWN_ODB) $(OWN_OPENROAD) scripts/check_pins.tcl

# utilization, outline, keep-outs, pins, chains and layers on the final layout
own-floorplan:
	FLOORPLAN_DB=$(abspath $(OWN_ODB)) $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=own_floorplan > /dev/null 2>&1
	grep '^check_floorplan:' $(FLOW_LOGS)/own_floorplan.log
	grep -q '^check_floorplan: 0 problems' $(FLOW_LOGS)/own_floorplan.log

# One session for each mode and corner. The flow's own environment gives the Liberty files of each
# corner, and the log is read because the flow's run target does not return the script's status.
# The bounds hold at SS and FF, and the clock-path slew at every corner, so TT judges slew alone.
own-clocks:
	status=0; \
	for mode in func shift capture; do \
		for corner in slow typical fast; do \
			stem=own_clocks_$${mode}_$${corner}; \
			rm -f $(OWN_WORK)/clocks/$$stem.log; \
			CHECK_DB=$(abspath $(OWN_ODB)) CHECK_SPEF=$(if $(OWN_SPEF),$(abspath $(OWN_SPEF))) \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SLEW_ONLY=$$([ $$corner = typical ] && echo 1) \
			CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
			MACRO_OFFSET_LIMIT_PS=$(MACRO_OFFSET_LIMIT_PS) \
			$(ORFS) NUM_CORES=4 LOG_DIR=$(abspath $(OWN_WORK))/clocks run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_clocks.tcl \
				RUN_LOG_NAME_STEM=$$stem > /dev/null 2>&1; \
			grep '^check_clocks:' $(OWN_WORK)/clocks/$$stem.log | grep -v '^check_clocks: [0-9]* problems'; \
			grep -q '^check_clocks: PASS' $(OWN_WORK)/clocks/$$stem.log || status=1; \
		done; \
	done; \
	exit $$status

# Each of these plants one fault and must fail; own-faults passes only when all of them do.
own-faults: own-scan-broken own-reset-enable-x own-reset-rtl-enable-x own-passthrough-detour own-passthrough-placed-detour \
	own-vt-low own-pins-swapped own-clocks-slew-tiny

own-scan-broken:
	! scripts/scan_shift.sh --odb $(OWN_ODB) --break-chain 3 --work $(OWN_WORK)/scan_broken

# The held gate itself must be reported, since the plain run may fail on findings of its own.
own-reset-enable-x:
	mkdir -p $(OWN_WORK)
	! scripts/reset_4state.sh --netlist $(OWN_SYNTH) --enable-x --work $(OWN_WORK)/reset_enable_x \
		> $(OWN_WORK)/reset_enable_x.out
	cat $(OWN_WORK)/reset_enable_x.out
	gate=$$(sed -n 's/^reset_4state: enable of \(.*\) held at X.*/\1/p' $(OWN_WORK)/reset_enable_x.out); \
	grep -qF "gated clock of $$gate is unknown" $(OWN_WORK)/reset_enable_x.out

own-reset-rtl-enable-x:
	mkdir -p $(OWN_WORK)
	! scripts/reset_4state.sh --rtl --design $(OWN_DESIGN) --enable-x --work $(OWN_WORK)/reset_rtl_enable_x \
		> $(OWN_WORK)/reset_rtl_enable_x.out
	cat $(OWN_WORK)/reset_rtl_enable_x.out
	gate=$$(sed -n 's/^reset_4state: enable of \(.*\) held at X.*/\1/p' $(OWN_WORK)/reset_rtl_enable_x.out); \
	grep -qF "gated clock of $$gate is unknown" $(OWN_WORK)/reset_rtl_enable_x.out

# The func constraints with a clock transition of 5 ps, which no clock pin meets: the slew must be
# judged and reported over the limit.
CLOCK_SLEW_CASE = tests/cases/clock_slew_tiny
own-clocks-slew-tiny:
	mkdir -p $(OWN_WORK)/clocks
	rm -f $(OWN_WORK)/clocks/own_clocks_slew_tiny.log
	CHECK_DB=$(abspath $(OWN_ODB)) CHECK_SPEF=$(if $(OWN_SPEF),$(abspath $(OWN_SPEF))) CHECK_MODE=func CHECK_CORNER=typical \
		CHECK_SLEW_ONLY=1 CHECK_SDC=$(CLOCK_SLEW_CASE)/tiny_limit.sdc \
		$(ORFS) NUM_CORES=4 LOG_DIR=$(abspath $(OWN_WORK))/clocks run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_clocks.tcl \
		RUN_LOG_NAME_STEM=own_clocks_slew_tiny > /dev/null 2>&1 || true
	grep '^check_clocks:' $(OWN_WORK)/clocks/own_clocks_slew_tiny.log
	! grep -q '^check_clocks: PASS' $(OWN_WORK)/clocks/own_clocks_slew_tiny.log
	while read -r line; do \
		grep -qF -- "$$line" $(OWN_WORK)/clocks/own_clocks_slew_tiny.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(CLOCK_SLEW_CASE)/expected.txt

own-vt-low:
	! CHECK_DB=$(OWN_ODB) SLVT_LIMIT_PCT=5 $(OWN_OPENROAD) scripts/check_vt.tcl

# Two east pins swapped in a copy of the committed pin-order file: the edge's order must be reported.
own-pins-swapped:
	mkdir -p $(OWN_WORK)
	awk '$$2 == "pt_out_data[5]" { $$2 = "pt_out_data[9]"; print; next } \
	     $$2 == "pt_out_data[9]" { $$2 = "pt_out_data[5]" } { print }' \
		$(FLOW_ROOT)/flow/tenon_cwf.pin_order > $(OWN_WORK)/swapped.pin_order
	! CHECK_DB=$(OWN_ODB) PIN_ORDER_FILE=$(OWN_WORK)/swapped.pin_order $(OWN_OPENROAD) scripts/check_pins.tcl \
		> $(OWN_WORK)/pins_swapped.out
	cat $(OWN_WORK)/pins_swapped.out
	grep -qF "east edge out of the pin-order file's order: pt_out_data[5] stands where pt_out_data[9] should" \
		$(OWN_WORK)/pins_swapped.out

.PHONY: own-passthrough own-passthrough-detour own-passthrough-placed-detour

# Bus route over the bank row, read from the routed DEF because this OpenROAD's odb has no wire shapes in Tcl
PASSTHROUGH_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

own-passthrough:
	mkdir -p $(OWN_WORK)
	scripts/check_passthrough.py --def $(OWN_DEF) --lef $(PASSTHROUGH_LEF) --report $(OWN_WORK)/passthrough.txt

# Bit 1 of the excerpt runs north of the row, so it must be named.
own-passthrough-detour:
	mkdir -p $(OWN_WORK)
	! scripts/check_passthrough.py --def tests/cases/passthrough_detour/detour.def --lef $(PASSTHROUGH_LEF) --bits 2 \
		> $(OWN_WORK)/passthrough_detour.out
	cat $(OWN_WORK)/passthrough_detour.out
	grep -q '^check_passthrough: pt_in_data\[1\] runs .* north' $(OWN_WORK)/passthrough_detour.out
	! grep -q '^check_passthrough: pt_in_data\[0\] ' $(OWN_WORK)/passthrough_detour.out

# The same on a placed excerpt: bit 1's repeater stands north of the row.
own-passthrough-placed-detour:
	mkdir -p $(OWN_WORK)
	! scripts/check_passthrough.py --placed --def tests/cases/passthrough_detour/placed.def --lef $(PASSTHROUGH_LEF) \
		--bits 2 > $(OWN_WORK)/passthrough_placed_detour.out
	cat $(OWN_WORK)/passthrough_placed_detour.out
	grep -q '^check_passthrough: pt_in_data\[1\] has 1 cells outside' $(OWN_WORK)/passthrough_placed_detour.out
	! grep -q '^check_passthrough: pt_in_data\[0\] ' $(OWN_WORK)/passthrough_placed_detour.out

# Stands in for sign-off's rtl check, whose random runs do not start register clones from their
# originals' values (signoff/pending): the same check on the synthesized netlist, which has no clones.
# Sign-off's equiv check then carries it to the final netlist.
.PHONY: own-rtl-synth
own-rtl-synth:
	rm -rf $(OWN_WORK)/rtl_synth && mkdir -p $(OWN_WORK)/rtl_synth/results
	ln -s $(abspath $(OWN_SYNTH_RESULTS))/1_synth.odb $(OWN_WORK)/rtl_synth/results/6_final.odb
	ln -s $(abspath $(OWN_SYNTH_RESULTS))/1_2_yosys.v $(OWN_WORK)/rtl_synth/results/1_2_yosys.v
	signoff run $(OWN_CONFIG) --only rtl -D results=$(OWN_WORK)/rtl_synth/results \
		--out $(OWN_WORK)/rtl_synth/signoff | tee $(OWN_WORK)/rtl_synth/signoff.log
	grep -q "^PASS  rtl" $(OWN_WORK)/rtl_synth/signoff.log

