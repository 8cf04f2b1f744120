# ============================================================================
# checks.mk : scan shift and four-state reset simulations
# ============================================================================

.PHONY: scan-sim scan-sim-fault fourstate fourstate-fault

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
