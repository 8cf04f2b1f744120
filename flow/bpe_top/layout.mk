# ============================================================================
# layout.mk : bpe_top settings from clock tree to GDS
# ============================================================================

# These settings sit apart from config.mk, whose content the floorplan and
# placement stages depend on, so that adding them leaves placement standing.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Corners and lane views
# ----------------------------------------------------------------------------

# Placement saw the lane with an ideal clock. From the tree on, the views
# of the routed lane give its clock tree path. Those of its global-route
# stage put the mean register arrival 66 ps later than the routed lane.
LANE_VIEWS = $(LANE_BUILD)/views/final
SRAM_LIBS       = $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                  $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
                  $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/bpe_lane_slow.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/bpe_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/bpe_lane_fast.lib

export HOLD_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/tree_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/tree_post.tcl
export TREE_SDC_FILE          = $(TOP_FLOW_DIR)/tree.sdc

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which stops the drop
# analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
export ADDITIONAL_GDS       = $(LANE_BUILD)/results/asap7/bpe_lane/base/6_final.gds
