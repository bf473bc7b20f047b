# Tenon-CWF: model, bench, flow and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
SIGNOFF_CONFIG := signoff/tenon_cwf.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include scripts/own_checks.mk

.PHONY: all ci test model-test cases cases-check eco-needed-cases eco-rounds-cases unit bench sign-function sign-early signoff handoff clean

all: place

# continuous integration: everything below, about twenty minutes
ci: model-test cases-check eco-needed-cases eco-rounds-cases unit sign-function flow-check sign-early floorplan-bad

test: ci

# reference model
model-test:
	python3 model/test_cwf_model.py

cases:
	python3 model/gen_cases.py

# the committed vectors must be what the model writes today
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -x README.rst -x floorplan_bad -x handoff_bad -x passthrough_detour -x eco_needed -x eco_rounds -x clock_slew_tiny tests/cases build/cases

# unit benches
unit:
	for script in tb/unit/run_*.sh; do bash $$script || exit 1; done

# top-level bench alone, as signoff runs it
bench:
	bash tb/run_bench.sh

# signoff: function checks on the RTL
sign-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# signoff: constraints and taps on the placed database
sign-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

clean:
	rm -rf build/*

# Full sign-off, outside CI and some hours long: the flow to GDS, the sign-off command on the routed
# design and our own checks. The ECO stage (make eco) takes the flow's layout when the command fails on it
# or when its hold slack in any mode and corner is under the trigger of the specification, section Clock
# tree (scripts/eco_needed.py prints each reason). The command and our checks then judge the ECO's layout.
# Every part runs, and the target fails unless the last verdict is SIGNOFF PASS and every own check passes.
# SIGNOFF_JUDGED names the results that sign-off judged last, for make handoff.
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/eco
signoff: final
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_JUDGED)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record 2>&1 | tee $(SIGNOFF_OUT)/full.log; \
	python3 scripts/eco_needed.py --trigger-ps $(ECO_HOLD_TRIGGER_PS) --slew-margin-ps $(ECO_SLEW_TRIGGER_PS) $(SIGNOFF_OUT)/tenon_cwf/report.json \
		> $(SIGNOFF_OUT)/eco_needed.log; \
	needed=$$?; \
	cat $(SIGNOFF_OUT)/eco_needed.log; \
	if [ $$needed -ne 0 ] || grep -q "^SIGNOFF FAIL" $(SIGNOFF_OUT)/full.log; then \
		$(MAKE) --no-print-directory eco || status=1; \
		signoff run $(SIGNOFF_CONFIG) --record -D results=$(ECO_RESULTS) --out $(ECO_SIGNOFF_OUT) 2>&1 | \
			tee $(SIGNOFF_OUT)/eco.log; \
		echo $(abspath $(ECO_RESULTS)) > $(SIGNOFF_JUDGED); \
		grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/eco.log || status=1; \
		$(MAKE) -k --no-print-directory own-checks OWN_ODB=$(ECO_RESULTS)/6_final.odb \
			OWN_SPEF=$(ECO_RESULTS)/6_final.spef OWN_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	else \
		echo $(abspath $(FLOW_RESULTS)) > $(SIGNOFF_JUDGED); \
		grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/full.log || status=1; \
		$(MAKE) -k --no-print-directory own-checks || status=1; \
	fi; \
	exit $$status

# The ECO decision must fail on a hold figure under the trigger and on a missing one, each with its
# reason, and keep a report whose figures are all clear.
eco-needed-cases:
	mkdir -p build/eco_needed
	for case in below_margin missing_figure slew_near_limit; do \
		! python3 scripts/eco_needed.py --trigger-ps $(ECO_HOLD_TRIGGER_PS) --slew-margin-ps $(ECO_SLEW_TRIGGER_PS) tests/cases/eco_needed/$$case.json \
			> build/eco_needed/$$case.out || { echo "eco-needed-cases: $$case kept the layout"; exit 1; }; \
		grep "^$$case: " tests/cases/eco_needed/expected.txt | \
		while read -r line; do \
			grep -qF -- "eco needed: $${line#$$case: }" build/eco_needed/$$case.out || { echo "not reported: $$line"; exit 1; }; \
		done || exit 1; \
	done
	python3 scripts/eco_needed.py --trigger-ps $(ECO_HOLD_TRIGGER_PS) --slew-margin-ps $(ECO_SLEW_TRIGGER_PS) tests/cases/eco_needed/clear.json

# The ECO's round decision must fail on bad or missing figures and clock logs, each with its reason, and
# when every round is broken, and take the expected decision on the other cases.
ECO_ROUNDS_CASES := tests/cases/eco_rounds
ECO_ROUNDS_JUDGE = python3 scripts/eco_rounds.py --margin-ps $(ECO_HOLD_MARGIN_PS) --limit $(ECO_ROUNDS) \
	--setup-drop-ps $(ECO_SETUP_DROP_PS)
ECO_ROUNDS_FAILING = missing_mode not_a_number missing_corner no_route_figure missing_clock_log unparsed_clock_log \
	clock_log_cut no_round setup_drop every_round_broken
ECO_ROUNDS_JUDGED = next raised not_raised broken limit setup_drop_later setup_still_negative setup_negative_worse \
	clock_still_over clock_over_worse slew_still_over markers_still_over
eco-rounds-cases:
	rm -rf build/eco_rounds && mkdir -p build/eco_rounds
	for case in $(ECO_ROUNDS_FAILING); do \
		! $(ECO_ROUNDS_JUDGE) $(ECO_ROUNDS_CASES)/$$case/eco_* > build/eco_rounds/$$case.out || \
			{ echo "eco-rounds-cases: $$case judged"; exit 1; }; \
	done
	for case in $(ECO_ROUNDS_JUDGED); do \
		$(ECO_ROUNDS_JUDGE) $(ECO_ROUNDS_CASES)/$$case/eco_* > build/eco_rounds/$$case.out || \
			{ echo "eco-rounds-cases: $$case not judged"; exit 1; }; \
	done
	for case in $(ECO_ROUNDS_FAILING) $(ECO_ROUNDS_JUDGED); do \
		grep -q "^$$case: " $(ECO_ROUNDS_CASES)/expected.txt || { echo "no expected message for $$case"; exit 1; }; \
		grep "^$$case: " $(ECO_ROUNDS_CASES)/expected.txt | \
		while read -r line; do \
			grep -qxF -- "$${line#$$case: }" build/eco_rounds/$$case.out || { echo "not reported: $$line"; exit 1; }; \
		done || exit 1; \
		grep "^eco rounds: \(eco_[0-9]* \(breaks\|still over\|comes in over\)\|next\|best\|every round\)" \
			build/eco_rounds/$$case.out | \
		while read -r line; do \
			grep -qxF -- "$$case: $$line" $(ECO_ROUNDS_CASES)/expected.txt || { echo "not expected: $$case: $$line"; exit 1; }; \
		done || exit 1; \
	done
