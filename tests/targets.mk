# ============================================================================
# targets.mk : specification targets that the sign-off command leaves out
# ============================================================================

# Final databases, the lane's abstract and each level's whole sign-off run
LANE_DB      ?= $(CURDIR)/build/bpe_lane/results/asap7/bpe_lane/base/6_final.odb
TOP_DB       ?= $(CURDIR)/build/bpe_top/results/asap7/bpe_top/base/6_final.odb
LANE_LEF     ?= $(CURDIR)/build/bpe_lane/results/asap7/bpe_lane/base/bpe_lane.lef
LANE_SIGNOFF ?= $(CURDIR)/build/signoff/bpe_lane
TOP_SIGNOFF  ?= $(CURDIR)/build/signoff/bpe_top

TARGETS_RUN = LANE_DB=$(LANE_DB) TOP_DB=$(TOP_DB) LANE_LEF=$(LANE_LEF) \
              LANE_SIGNOFF=$(LANE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) \
              TARGETS_OUT=$(CURDIR)/build/targets \
              bash $(CURDIR)/tests/targets/run.sh

.PHONY: targets targets-fault

# Utilization, channels, SLVT, IR drop, scan, M6 bands and four-state
# reset, one line each, and build/targets/summary.txt
targets:
	$(TARGETS_RUN) check

# Every check on damaged copies of its inputs, each of which must fail
targets-fault:
	$(TARGETS_RUN) fault
