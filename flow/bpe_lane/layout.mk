# ============================================================================
# layout.mk : bpe_lane settings from clock tree to GDS
# ============================================================================

# These settings sit apart from config.mk, whose content the floorplan and
# placement stages depend on, so that adding them leaves placement standing.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, so it serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export HOLD_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing repair waits for POST_CTS_TCL, which reads the constraints again
# with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_FLOW_DIR)/tree_pre.tcl
export POST_CTS_TCL           = $(COMMON_FLOW_DIR)/tree_post.tcl
export TREE_SDC_FILE          = $(LANE_FLOW_DIR)/flow.sdc

# Leaves whose registers stand more than 50 um apart, the tree builder's own
# clustering diameter, are split after the tree (tree_post.tcl).
export LEAF_SPLIT_SPAN        = 50
