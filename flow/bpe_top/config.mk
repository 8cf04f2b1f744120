# ============================================================================
# config.mk : ORFS settings for the bpe_top level
# ============================================================================

export TOP_FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR     := $(abspath $(TOP_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = bpe_top
export DESIGN_NICKNAME = bpe_top

export KIT_DIR = $(FLOW_HOME)/platforms/asap7

# Sources and synthesis settings sit apart, so that a floorplan or
# placement change leaves the synthesized netlist standing.
include $(TOP_FLOW_DIR)/synth.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from outline.tcl on the make command line.
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's own logic fills a tenth of the strip. At a density of 0.60 the
# placer packed it into a band about 15 um tall under the lanes' ports,
# where global routing could not remove the overflow, so it spreads wider.
export PLACE_DENSITY          = 0.30
export GPL_TIMING_DRIVEN      = 1
# Routability-driven placement kept inflating the crossbar under the lanes'
# 3,000 south-edge pins and did not settle, so the top places for timing.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS            = clk_core 80 28 clk_reg 108 1
export POST_RESIZE_TCL        = $(TOP_FLOW_DIR)/resize_post.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW_DIR)/post_place.tcl
