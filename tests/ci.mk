# ============================================================================
# ci.mk : the checks that run at every landing
# ============================================================================

# Each step appends one line to the tally, and the last line of the run
# says how many passed and failed.
CI_OUT   = build/ci
CI_TALLY = $(CI_OUT)/tally.txt
CI_STEP  = bash $(CURDIR)/tests/ci_step.sh $(CI_TALLY)

.PHONY: ci ci-function ci-lane-flow ci-early-top ci-checks

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	-$(MAKE) --no-print-directory -j2 ci-function ci-lane-flow
	-$(MAKE) --no-print-directory ci-early-top ci-checks
	bash $(CURDIR)/tests/ci_step.sh $(CI_TALLY) --summary

# Lock, RTL and bench at both levels, with coverage and mutants
ci-function:
	-$(CI_STEP) model-selftest python3 -m pytest -q tests/test_model.py
	-$(CI_STEP) lock signoff lock
	-$(CI_STEP) lane-function signoff run signoff/bpe_lane.toml \
	  --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lane-function
	-$(CI_STEP) top-function signoff run signoff/bpe_top.toml \
	  --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function

# The lane through placement, held to its floorplan, scan and constraint
# targets, and to its constraints' early sign-off
ci-lane-flow:
	-$(CI_STEP) lane-place $(MAKE) --no-print-directory lane-place
	-$(CI_STEP) lane-floorplan-check $(MAKE) --no-print-directory lane-check
	-$(CI_STEP) lane-floorplan-check-fault $(MAKE) --no-print-directory lane-check-fault
	-$(CI_STEP) lane-early signoff run signoff/bpe_lane.toml --early \
	  $(LANE_RESULTS)/3_place.odb --out $(CI_OUT)/lane-early

# The top's constraints on its synthesized netlist
ci-early-top:
	-$(CI_STEP) top-synth $(MAKE) --no-print-directory top-synth
	-$(CI_STEP) top-early signoff run signoff/bpe_top.toml --early \
	  $(TOP_RESULTS)/1_2_yosys.v -D lane_views=build/bpe_lane/views --out $(CI_OUT)/top-early

# Four-state reset simulation of the RTL
ci-checks:
	-$(CI_STEP) fourstate $(MAKE) --no-print-directory fourstate
