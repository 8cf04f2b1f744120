# ============================================================================
# config.mk : ORFS settings for the bpe_lane partition
# ============================================================================

export LANE_FLOW_DIR   := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR     := $(abspath $(LANE_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = bpe_lane
export DESIGN_NICKNAME = bpe_lane

export KIT_DIR = $(FLOW_HOME)/platforms/asap7

# Sources and synthesis settings sit apart, so that a floorplan or
# placement change leaves the synthesized netlist standing.
include $(LANE_FLOW_DIR)/synth.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from core_size.tcl on the make command line,
# which keeps the outline frozen with the RTL.
export FROZEN_DIE_SIZE     = 114.48 183.60
export FOOTPRINT_TCL       = $(LANE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(LANE_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
# Routability-driven placement ran ten inflation rounds on the lane of the
# ninth pass without reaching its target (weighted congestion 1.061 to
# 1.069), kept 0.17% of inflation, and took 30.5 of the stage's 44
# minutes. Placed without it (5.3 minutes for global placement and 10 for
# the stage, on 4 threads), the same floorplan routed globally in the same
# time without overflow, and read 1.3 ps better setup and no slew miss
# against 30 on its global routes.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = clk_core 0 20
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW_DIR)/post_place.tcl
