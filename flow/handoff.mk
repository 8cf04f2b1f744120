# ============================================================================
# handoff.mk : hand-off views of lane and top from their final databases
# ============================================================================

.PHONY: handoff handoff-views handoff-lane-abstract handoff-lane-views \
        handoff-top-abstract handoff-top-views handoff-fault

HANDOFF_DIR     = $(CURDIR)/build/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_THREADS = 4
HANDOFF_BUDGETS = $(CURDIR)/doc/budgets.rst

HANDOFF_LANE_DB = $(LANE_RESULTS)/6_final.odb
HANDOFF_TOP_DB  = $(TOP_RESULTS)/6_final.odb

HANDOFF_COMMIT = $(shell git -C $(CURDIR) rev-parse --short=12 HEAD)$(shell \
                   git -C $(CURDIR) diff --quiet HEAD -- || echo -dirty)

HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
              HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_BUDGETS=$(HANDOFF_BUDGETS) \
              LANE_RESULTS=$(LANE_RESULTS) TOP_RESULTS=$(TOP_RESULTS) \
              LANE_FLOW=$(LANE_FLOW) TOP_FLOW=$(TOP_FLOW) FLAT_WORK=$(FLAT_WORK) \
              bash $(CURDIR)/flow/handoff.sh

# Every session of the hand-off runs in its own work folder, so the
# databases' folders are only read.
HANDOFF_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS='$(DONT_USE)'

HANDOFF_LANE_ORFS = mkdir -p $(HANDOFF_WORK) && cd $(HANDOFF_WORK) \
                    && $(HANDOFF_ORFS) DESIGN_CONFIG=$(LANE_FLOW)/config.mk \
                       WORK_HOME=$(HANDOFF_WORK)/bpe_lane LANE_RTL='$(LANE_RTL)'

HANDOFF_TOP_ORFS = mkdir -p $(HANDOFF_WORK) && cd $(HANDOFF_WORK) \
                   && $(HANDOFF_ORFS) DESIGN_CONFIG=$(TOP_FLOW)/layout.mk \
                      WORK_HOME=$(HANDOFF_WORK)/bpe_top LANE_BUILD=$(LANE_WORK)

# $(call handoff_record,FOLDER,INPUTS) notes the commit and the checksum of
# each input that a view session reads, the database first. The session's
# command follows, and $(call handoff_unchanged,FOLDER) then fails if an
# input changed while it ran.
handoff_record    = mkdir -p $(1) && { echo \"commit $(HANDOFF_COMMIT)\"; sha256sum $(2); } > $(1)/record.txt
handoff_unchanged = tail -n +2 $(1)/record.txt | sha256sum --check --quiet

# ============================================================================
# bpe_lane
# ============================================================================

HANDOFF_LANE_ABSTRACT = $(HANDOFF_WORK)/lane_abstract
HANDOFF_LANE_VIEWS    = $(HANDOFF_WORK)/lane_views

handoff-lane-abstract:
	$(STAGE) $(HANDOFF_LANE_ABSTRACT)/bpe_lane.lef "$(FLOW_HOME)" $(HANDOFF_LANE_DB) \
	  $(CURDIR)/flow/handoff_abstract.tcl $(LANE_FLOW)/abstract.tcl $(CURDIR)/flow/common/bands.tcl -- \
	  bash -c "$(call handoff_record,$(HANDOFF_LANE_ABSTRACT),$(HANDOFF_LANE_DB)) \
	           && ABSTRACT_DB=$(HANDOFF_LANE_DB) ABSTRACT_LEF=$(HANDOFF_LANE_ABSTRACT)/bpe_lane.lef \
	              COMMON_FLOW_DIR=$(CURDIR)/flow/common \
	              openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	                $(CURDIR)/flow/handoff_abstract.tcl > $(HANDOFF_LANE_ABSTRACT)/abstract.log 2>&1 \
	           && $(call handoff_unchanged,$(HANDOFF_LANE_ABSTRACT))"

# The lane's Liberty comes from the flow's own view sessions, one a corner,
# run here in the hand-off's work folder.
handoff-lane-views: LANE_ORFS = $(HANDOFF_LANE_ORFS)
handoff-lane-views:
	$(STAGE) $(HANDOFF_LANE_VIEWS)/bpe_lane_slow.lib "$(FLOW_HOME)" $(HANDOFF_LANE_DB) \
	  $(LANE_RESULTS)/6_final.spef $(LANE_FLOW)/func.sdc $(CURDIR)/flow/common/views.tcl -- \
	  bash -c "$(call handoff_record,$(HANDOFF_LANE_VIEWS),$(HANDOFF_LANE_DB) $(LANE_RESULTS)/6_final.spef) \
	           && $(call lane_views,$(HANDOFF_LANE_DB),$(HANDOFF_LANE_VIEWS),VIEW_SPEF=$(LANE_RESULTS)/6_final.spef) \
	           && $(call handoff_unchanged,$(HANDOFF_LANE_VIEWS))"

# ============================================================================
# bpe_top
# ============================================================================

HANDOFF_TOP_ABSTRACT = $(HANDOFF_WORK)/top_abstract
HANDOFF_TOP_VIEWS    = $(HANDOFF_WORK)/top_views

HANDOFF_SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
                      fakeram7_2048x39.lib fakeram_256x128.lib fakeram7_256x32.lib)

handoff-top-abstract:
	$(STAGE) $(HANDOFF_TOP_ABSTRACT)/bpe_top.lef "$(FLOW_HOME)" $(HANDOFF_TOP_DB) \
	  $(CURDIR)/flow/handoff_abstract.tcl $(CURDIR)/flow/common/bands.tcl -- \
	  bash -c "$(call handoff_record,$(HANDOFF_TOP_ABSTRACT),$(HANDOFF_TOP_DB)) \
	           && ABSTRACT_DB=$(HANDOFF_TOP_DB) ABSTRACT_LEF=$(HANDOFF_TOP_ABSTRACT)/bpe_top.lef \
	              COMMON_FLOW_DIR=$(CURDIR)/flow/common \
	              openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	                $(CURDIR)/flow/handoff_abstract.tcl > $(HANDOFF_TOP_ABSTRACT)/abstract.log 2>&1 \
	           && $(call handoff_unchanged,$(HANDOFF_TOP_ABSTRACT))"

# Top-level timing models, one session a corner, each with the lane's
# hand-off model of the same corner. The top's own settings name the
# lane's slow model at every corner, so the libraries are given here.
handoff-top-views: handoff-lane-views
	$(STAGE) $(HANDOFF_TOP_VIEWS)/bpe_top_slow.lib "$(FLOW_HOME)" $(HANDOFF_TOP_DB) \
	  $(TOP_RESULTS)/6_final.spef $(TOP_FLOW)/func.sdc $(CURDIR)/flow/handoff_model.tcl \
	  $(HANDOFF_LANE_VIEWS)/bpe_lane_slow.lib $(HANDOFF_LANE_VIEWS)/bpe_lane_fast.lib \
	  $(HANDOFF_LANE_VIEWS)/bpe_lane_typical.lib -- \
	  bash -c "$(call handoff_record,$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_DB) $(TOP_RESULTS)/6_final.spef \
	             $(HANDOFF_LANE_VIEWS)/bpe_lane_slow.lib $(HANDOFF_LANE_VIEWS)/bpe_lane_fast.lib \
	             $(HANDOFF_LANE_VIEWS)/bpe_lane_typical.lib) \
	           && for view in WC:slow BC:fast TC:typical; do \
	                $(HANDOFF_TOP_ORFS) CORNER=\$${view%%:*} run RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl \
	                  RUN_LOG_NAME_STEM=model_\$${view##*:} VIEW_DB=$(HANDOFF_TOP_DB) \
	                  VIEW_SDC=$(TOP_FLOW)/func.sdc VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	                  VIEW_LIB=$(HANDOFF_TOP_VIEWS)/bpe_top_\$${view##*:}.lib \
	                  ADDITIONAL_LIBS=\"$(HANDOFF_SRAM_LIBS) $(HANDOFF_LANE_VIEWS)/bpe_lane_\$${view##*:}.lib\" \
	                || exit 1; \
	              done \
	           && $(call handoff_unchanged,$(HANDOFF_TOP_VIEWS))"

# ============================================================================
# Hand-off folder
# ============================================================================

handoff-views: handoff-lane-abstract handoff-lane-views handoff-top-abstract handoff-top-views

# The folder and its manifest are written anew from the views and the
# flow's final results, then checked. A missing file, such as the budget
# record, is listed as missing, and the check fails on it.
handoff: handoff-views
	$(HANDOFF_RUN) collect; collected=$$?; \
	$(HANDOFF_RUN) check && [ $$collected = 0 ]

# The check on damaged copies of the hand-off folder, each of which must
# fail with its own message: an empty Liberty, a Liberty cut short, a model
# from another database, a netlist that differs from the flow's, and flat
# timing with ideal clocks.
handoff-fault: handoff-views
	$(HANDOFF_RUN) collect; \
	$(HANDOFF_RUN) fault
