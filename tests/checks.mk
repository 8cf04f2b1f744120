# ============================================================================
# checks.mk : scan shift and four-state reset simulations
# ============================================================================

.PHONY: scan-sim scan-sim-fault scan-sim-final fourstate fourstate-fault

# Chains of both levels, from the netlists of the placed databases
scan-sim:
	bash $(CURDIR)/tests/scan/run.sh check

# Two broken lane chains, both of which must be caught
scan-sim-fault:
	bash $(CURDIR)/tests/scan/run.sh fault

# Control outputs of both levels after minimum resets from an unknown state
fourstate:
	bash $(CURDIR)/tests/fourstate/run.sh check

# One reset removed at each level, both of which must be caught
fourstate-fault:
	bash $(CURDIR)/tests/fourstate/run.sh fault

# Chains of both levels, from the final databases
scan-sim-final: lane-final top-final
	LANE_DB=$(LANE_RESULTS)/6_final.odb TOP_DB=$(TOP_RESULTS)/6_final.odb \
	  SCAN_WORK=$(CURDIR)/build/checks/scan-final bash $(CURDIR)/tests/scan/run.sh check
