# ============================================================================
# route.mk : clock tree, routing, fill and GDS of lane and top
# ============================================================================

.PHONY: lane-cts lane-grt lane-route lane-final lane-signoff

# ============================================================================
# bpe_lane
# ============================================================================

LANE_LAYOUT_ORFS = cd $(LANE_WORK) && $(ORFS) DESIGN_CONFIG=$(LANE_FLOW)/layout.mk \
                   WORK_HOME=$(LANE_WORK) LANE_RTL='$(LANE_RTL)'

LANE_LAYOUT_CONFIG = $(LANE_FLOW)/config.mk $(LANE_FLOW)/layout.mk

LANE_CTS_INPUTS = $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc \
                  $(LANE_LAYOUT_CONFIG) $(LANE_FLOW)/flow.sdc $(LANE_FLOW)/func.sdc \
                  $(CURDIR)/flow/common/tree_pre.tcl $(CURDIR)/flow/common/tree_post.tcl

LANE_GRT_INPUTS = $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_LAYOUT_CONFIG)

LANE_ROUTE_INPUTS = $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_LAYOUT_CONFIG)

LANE_FINAL_INPUTS = $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc $(LANE_LAYOUT_CONFIG)

lane-cts: lane-place
	$(STAGE) $(LANE_RESULTS)/4_cts.odb "$(LANE_SETTINGS)" $(LANE_CTS_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) do-cts"

lane-grt: lane-cts
	$(STAGE) $(LANE_RESULTS)/5_1_grt.odb "$(LANE_SETTINGS)" $(LANE_GRT_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) do-grt"

lane-route: lane-grt
	$(STAGE) $(LANE_RESULTS)/5_route.odb "$(LANE_SETTINGS)" $(LANE_ROUTE_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# The GDS is streamed from the flow's own results, since its layer
# technology finds the LEFs relative to the DEF and drops vias elsewhere.
lane-final: lane-route
	$(STAGE) $(LANE_RESULTS)/6_final.gds "$(LANE_SETTINGS)" $(LANE_FINAL_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) do-finish && $(LANE_LAYOUT_ORFS) do-gds"

lane-signoff: lane-final
	signoff run signoff/bpe_lane.toml --out build/signoff-lane
