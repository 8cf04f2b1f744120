# ============================================================================
# route.mk : clock tree, routing, fill and GDS of lane and top
# ============================================================================

.PHONY: lane-cts lane-grt lane-route lane-eco lane-fix lane-final lane-signoff \
        lane-views-tree lane-views-route lane-views-final lane-images-final \
        top-cts top-grt-route top-grt top-route top-eco top-swap top-final top-signoff top-bumps top-images-final

# ============================================================================
# bpe_lane
# ============================================================================

LANE_LAYOUT_ORFS = cd $(LANE_WORK) && $(ORFS) DESIGN_CONFIG=$(LANE_FLOW)/layout.mk \
                   WORK_HOME=$(LANE_WORK) LANE_RTL='$(LANE_RTL)'

LANE_LAYOUT_CONFIG = $(LANE_FLOW)/config.mk $(LANE_FLOW)/layout.mk

LANE_CTS_INPUTS = $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc \
                  $(LANE_LAYOUT_CONFIG) $(LANE_FLOW)/flow.sdc $(LANE_FLOW)/func.sdc \
                  $(CURDIR)/flow/common/tree_pre.tcl $(CURDIR)/flow/common/tree_post.tcl \
                  $(CURDIR)/flow/common/port_buffers.tcl

LANE_GRT_INPUTS = $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_LAYOUT_CONFIG) \
                  $(LANE_FLOW)/grt_post.tcl $(CURDIR)/flow/common/slew_split.tcl

LANE_ROUTE_INPUTS = $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_LAYOUT_CONFIG)

LANE_ECO_INPUTS = $(LANE_RESULTS)/5_3_fillcell.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_LAYOUT_CONFIG) \
                  $(LANE_FLOW)/flow.sdc $(CURDIR)/flow/common/eco.tcl \
                  $(CURDIR)/flow/common/port_buffers.tcl $(CURDIR)/flow/common/slew_split.tcl \
                  $(CURDIR)/flow/common/extract.tcl $(CURDIR)/flow/common/eco_swap.tcl \
                  $(CURDIR)/flow/common/vt_swap.tcl

LANE_FINAL_INPUTS = $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc $(LANE_LAYOUT_CONFIG)

lane-cts: lane-place
	$(STAGE) $(LANE_RESULTS)/4_cts.odb "$(LANE_SETTINGS)" $(LANE_CTS_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) do-cts"

# Crowded nets are split after the stage's repair (grt_post.tcl).
LANE_GRT_ARGS = POST_GLOBAL_ROUTE_TCL=$(LANE_FLOW)/grt_post.tcl \
                SLEW_SPLIT_LOADS=24 SLEW_SPLIT_FRACTION=0.65

lane-grt: lane-cts
	$(STAGE) $(LANE_RESULTS)/5_1_grt.odb "$(LANE_SETTINGS) $(LANE_GRT_ARGS)" $(LANE_GRT_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) $(LANE_GRT_ARGS) do-grt"

# The lane's detailed routes take 14 threads, beside the top's tree and
# global routes, which keep about two cores busy.
LANE_ROUTE_THREADS = 14

lane-route: lane-grt
	$(STAGE) $(LANE_RESULTS)/5_3_fillcell.odb "$(LANE_SETTINGS) $(LANE_ROUTE_THREADS)" $(LANE_ROUTE_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) do-5_2_route do-5_3_fillcell"

# Repair round on the routed lane: port buffers, slew and timing repaired
# on the extracted parasitics, then a full detailed route. Its result is
# the routed lane that the final stage reads.
# Its hold repair on the global routes keeps this setup margin free, by
# which the routed lane of the sixth pass read setup better on its global
# routes than extracted (15.0 ps).
# As at the top, eco_swap.tcl first tries threshold-voltage swaps alone on
# the extraction, and a lane that they bring to closure is passed on
# without the round's second detailed route. Every path of the lane is
# held to the floor. A lane that then misses only hold goes to the last
# fix, which repairs hold on the extraction (ECO_SWAP_HOLD_TO_FIX).
LANE_ECO_ARGS = ECO_SETUP_MARGIN=15 ECO_HOLD_PARASITICS=global ECO_HOLD_FLOOR=6 \
                SLEW_SPLIT_LOADS=24 SLEW_SPLIT_FRACTION=0.85 \
                ECO_SWAP_PASSES=8 ECO_SWAP_HOLD_MARGIN=6 ECO_SWAP_HOLD_TO_FIX=1

lane-eco: lane-route
	$(STAGE) $(LANE_RESULTS)/5_4_eco.odb "$(LANE_SETTINGS) $(LANE_ROUTE_THREADS) $(LANE_ECO_ARGS)" $(LANE_ECO_INPUTS) -- \
	  bash -c "rm -f $(LANE_RESULTS)/5_4_eco.odb \
	           && $(LANE_LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
	                EXTRACT_DB=$(LANE_RESULTS)/5_3_fillcell.odb EXTRACT_SPEF=$(LANE_RESULTS)/5_4_swap.spef \
	           && $(LANE_LAYOUT_ORFS) $(LANE_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_swap.tcl \
	                RUN_LOG_NAME_STEM=5_4_swap ECO_SWAP_SPEF=$(LANE_RESULTS)/5_4_swap.spef \
	           && { [ -f $(LANE_RESULTS)/5_4_eco.odb ] \
	                || { $(LANE_LAYOUT_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) $(LANE_ECO_ARGS) run \
	                       RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; }; }"

# Last hold endpoints and router violations of the repair round, fixed on
# its extracted parasitics, then a full detailed route on 14 threads, as
# the top waits for it. A round that left none is passed on as it is. The
# result is the routed lane that the final stage reads.
LANE_FIX_INPUTS = $(LANE_RESULTS)/5_4_eco.odb $(LANE_RESULTS)/5_4_eco.sdc $(LANE_RESULTS)/5_4_eco_after.spef \
                  $(LANE_LAYOUT_CONFIG) \
                  $(LANE_FLOW)/flow.sdc $(CURDIR)/flow/common/eco_fix.tcl \
                  $(CURDIR)/flow/common/slew_split.tcl

# Nets over 24 loads whose worst load reaches 85% of the slew limit have
# their loads cut into groups of 24 behind new buffers (slew_split.tcl).
LANE_FIX_ARGS = FIX_HOLD_FLOOR=6 SLEW_SPLIT_LOADS=24 SLEW_SPLIT_FRACTION=0.85

lane-fix: lane-eco
	$(STAGE) $(LANE_RESULTS)/5_5_fix.odb "$(LANE_SETTINGS) $(LANE_ROUTE_THREADS) $(LANE_FIX_ARGS)" $(LANE_FIX_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) $(LANE_FIX_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_fix"
	$(STAGE) $(LANE_RESULTS)/5_route.odb "$(LANE_SETTINGS)" $(LANE_RESULTS)/5_5_fix.odb $(LANE_RESULTS)/5_5_fix.sdc -- \
	  bash -c "cp $(LANE_RESULTS)/5_5_fix.odb $(LANE_RESULTS)/5_route.odb \
	           && cp $(LANE_RESULTS)/5_5_fix.sdc $(LANE_RESULTS)/5_route.sdc"

# The GDS is streamed from the flow's own results, since its layer
# technology finds the LEFs relative to the DEF and drops vias elsewhere.
lane-final: lane-fix
	$(STAGE) $(LANE_RESULTS)/6_final.gds "$(LANE_SETTINGS)" $(LANE_FINAL_INPUTS) -- \
	  bash -c "$(LANE_LAYOUT_ORFS) do-finish && $(LANE_LAYOUT_ORFS) do-gds"

# Timing models of the final lane from its extracted parasitics, one
# session a corner, for the top's clock tree onwards and for sign-off.
# $(1) database, $(2) folder, $(3) further variables
lane_views = mkdir -p $(2) && for view in WC:slow BC:fast TC:typical; do \
               $(LANE_ORFS) CORNER=\$${view%%:*} run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
                 RUN_LOG_NAME_STEM=views_$(notdir $(2))_\$${view\#\#*:} VIEW_DB=$(1) \
                 VIEW_SDC=$(LANE_FLOW)/func.sdc VIEW_LIB=$(2)/bpe_lane_\$${view\#\#*:}.lib $(3) \
               || exit 1; \
             done

lane-views-final: lane-final
	$(STAGE) $(LANE_WORK)/views/final/bpe_lane_slow.lib "$(LANE_SETTINGS)" $(LANE_RESULTS)/6_final.odb \
	  $(LANE_RESULTS)/6_final.spef $(LANE_FLOW)/func.sdc $(CURDIR)/flow/common/views.tcl -- \
	  bash -c "$(call lane_views,$(LANE_RESULTS)/6_final.odb,$(LANE_WORK)/views/final,VIEW_SPEF=$(LANE_RESULTS)/6_final.spef)"

# Views of the lane's tree stage, from which the top's tree is built while
# the lane routes. The clock wires are estimated on M5, as the tree
# builder laid them. On the ninth pass's lane the port registers' mean
# arrival read 327.6 ps at SS and 223.6 ps at FF so, against 315.8 and
# 216.3 ps on the extraction after its detailed route; the platform's
# clock wire estimate gave 398.2 ps.
lane-views-tree: lane-cts
	$(STAGE) $(LANE_WORK)/views/tree/bpe_lane_slow.lib "$(LANE_SETTINGS)" $(LANE_RESULTS)/4_cts.odb \
	  $(LANE_FLOW)/func.sdc $(CURDIR)/flow/common/views.tcl -- \
	  bash -c "$(call lane_views,$(LANE_RESULTS)/4_cts.odb,$(LANE_WORK)/views/tree,VIEW_CLOCK_LAYER=M5)"

# Views of the routed lane from its detailed route, before the repair
# round, from which the top's global-route rounds balance and repair.
lane-views-route: lane-route
	$(STAGE) $(LANE_WORK)/views/route/bpe_lane_slow.lib "$(LANE_SETTINGS)" $(LANE_RESULTS)/5_3_fillcell.odb \
	  $(LANE_FLOW)/func.sdc $(CURDIR)/flow/common/views.tcl $(CURDIR)/flow/common/extract.tcl -- \
	  bash -c "mkdir -p $(LANE_WORK)/views/route \
	           && $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_route \
	                EXTRACT_DB=$(LANE_RESULTS)/5_3_fillcell.odb EXTRACT_SPEF=$(LANE_WORK)/views/route/bpe_lane.spef \
	           && $(call lane_views,$(LANE_RESULTS)/5_3_fillcell.odb,$(LANE_WORK)/views/route,VIEW_SPEF=$(LANE_WORK)/views/route/bpe_lane.spef)"

lane-images-final: lane-final
	IMAGE_DB=$(LANE_RESULTS)/6_final.odb IMAGE_DIR=$(CURDIR)/runs IMAGE_VIEWS=routed \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) $(CURDIR)/flow/common/images.tcl

# Cores of each level's sign-off run, with SIGNOFF_ARGS such as --record.
# The lane's runs beside the top's detailed route, whose 13 threads leave
# it two cores, and the top's beside the project's checks.
LANE_SIGNOFF_JOBS = 2
TOP_SIGNOFF_JOBS  = 11
SIGNOFF_ARGS     ?=

lane-signoff: lane-final lane-views-final
	signoff run signoff/bpe_lane.toml -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# ============================================================================
# bpe_top
# ============================================================================

TOP_LAYOUT_ORFS = cd $(TOP_WORK) && $(ORFS) DESIGN_CONFIG=$(TOP_FLOW)/layout.mk \
                  WORK_HOME=$(TOP_WORK) LANE_BUILD=$(LANE_WORK)

# The tree and the first global route see the views of the lane's tree
# stage, so that the top need not wait for the lane's detailed route. The
# global-route rounds and the detailed route see the views of the routed
# lane, written from its route stage, so that a change after routing, such
# as a repair round, leaves them standing. The repair round and the final
# report see the final views.
TOP_TREE_VIEWS  = LANE_VIEWS=$(LANE_WORK)/views/tree
TOP_ROUTE_VIEWS = LANE_VIEWS=$(LANE_WORK)/views/route

TOP_LAYOUT_CONFIG = $(TOP_FLOW)/config.mk $(TOP_FLOW)/layout.mk

TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
                 $(TOP_LAYOUT_CONFIG) $(TOP_FLOW)/flow.sdc $(TOP_FLOW)/func.sdc $(TOP_FLOW)/tree.sdc \
                 $(TOP_FLOW)/tree_pre.tcl $(CURDIR)/flow/common/tree_pre.tcl \
                 $(TOP_FLOW)/tree_post.tcl $(TOP_FLOW)/restitch.tcl $(CURDIR)/flow/common/balance.tcl \
                 $(CURDIR)/flow/common/leaves.tcl \
                 $(CURDIR)/flow/common/tree_post.tcl $(CURDIR)/flow/common/port_buffers.tcl \
                 $(LANE_WORK)/views/tree/bpe_lane_slow.lib $(LANE_WORK)/views/tree/bpe_lane_fast.lib

TOP_GRT_ROUTE_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_LAYOUT_CONFIG) $(TOP_FLOW)/tree.sdc \
                       $(TOP_FLOW)/grt_pre.tcl $(TOP_FLOW)/grt_post.tcl \
                       $(LANE_WORK)/views/tree/bpe_lane_slow.lib $(LANE_WORK)/views/tree/bpe_lane_fast.lib

TOP_GRT_FIRST = 5_0_grt.odb 5_0_grt.sdc 5_0_grt_slow.spef 5_0_grt_fast.spef

TOP_GRT_INPUTS = $(addprefix $(TOP_RESULTS)/,$(TOP_GRT_FIRST)) $(TOP_LAYOUT_CONFIG) $(TOP_FLOW)/tree.sdc \
                 $(TOP_FLOW)/grt_repair.tcl $(TOP_FLOW)/grt_spef.tcl $(CURDIR)/flow/common/slew_split.tcl \
                 $(CURDIR)/flow/common/rebalance.tcl \
                 $(CURDIR)/flow/common/balance.tcl $(CURDIR)/flow/common/port_buffers.tcl \
                 $(LANE_WORK)/views/route/bpe_lane_slow.lib $(LANE_WORK)/views/route/bpe_lane_fast.lib

TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_LAYOUT_CONFIG)

TOP_ECO_INPUTS = $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_LAYOUT_CONFIG) \
                 $(TOP_FLOW)/flow.sdc $(TOP_FLOW)/tree.sdc $(CURDIR)/flow/common/eco.tcl \
                 $(CURDIR)/flow/common/port_buffers.tcl $(CURDIR)/flow/common/slew_split.tcl \
                 $(CURDIR)/flow/common/extract.tcl $(CURDIR)/flow/common/eco_swap.tcl \
                 $(CURDIR)/flow/common/vt_swap.tcl \
                 $(LANE_WORK)/views/final/bpe_lane_slow.lib $(LANE_WORK)/views/final/bpe_lane_fast.lib

TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_LAYOUT_CONFIG) \
                   $(TOP_FLOW)/final_pre.tcl $(LANE_RESULTS)/6_final.gds

# Bump feed points, written into the top's sign-off configuration
top-bumps: top-floorplan
	BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) $(TOP_FLOW)/bumps.tcl \
	  | grep '^sources\|^  \[\|^\]' > $(TOP_WORK)/bumps.toml
	awk -v bumps=$(TOP_WORK)/bumps.toml \
	  '/^# bumps end/ { while ((getline line < bumps) > 0) print line; skip = 0 } \
	   !skip { print } /^# bumps begin/ { skip = 1 }' \
	  signoff/bpe_top.toml > $(TOP_WORK)/bpe_top.toml
	mv $(TOP_WORK)/bpe_top.toml signoff/bpe_top.toml

top-cts: top-place lane-views-tree
	$(STAGE) $(TOP_RESULTS)/4_cts.odb "$(TOP_SETTINGS)" $(TOP_CTS_INPUTS) -- \
	  bash -c "$(TOP_LAYOUT_ORFS) $(TOP_TREE_VIEWS) do-cts"

# The clock nets lose their double spacing before global routing
# (grt_pre.tcl). After it, grt_repair.tcl buffers bare ports and sets the
# clock balance again on the global routes' parasitics, repairs slew and
# timing in a second round, in place of the flow's own repair there, and
# balances and repairs hold on the last routes in a third. The router's
# overflow rounds stay at 30, and it weighs layer resistance.
TOP_GRT_ARGS = SKIP_INCREMENTAL_REPAIR=1 PRE_GLOBAL_ROUTE_TCL=$(TOP_FLOW)/grt_pre.tcl \
               POST_GLOBAL_ROUTE_TCL=$(TOP_FLOW)/grt_post.tcl ENABLE_RESISTANCE_AWARE=1 \
               SLEW_SPLIT_LOADS=24 SLEW_SPLIT_FRACTION=0.85

# The first global route is kept as 5_0_grt, from which the rounds start.
top-grt-route: top-cts
	$(STAGE) $(TOP_RESULTS)/5_0_grt.odb "$(TOP_SETTINGS) $(TOP_GRT_ARGS)" $(TOP_GRT_ROUTE_INPUTS) -- \
	  bash -c "$(TOP_LAYOUT_ORFS) $(TOP_TREE_VIEWS) $(TOP_GRT_ARGS) do-grt \
	           && cd $(TOP_RESULTS) \
	           && for file in $(TOP_GRT_FIRST); do cp \$${file/5_0/5_1} \$$file || exit 1; done"

top-grt: top-grt-route lane-views-route
	$(STAGE) $(TOP_RESULTS)/5_1_grt.odb "$(TOP_SETTINGS) $(TOP_GRT_ARGS)" $(TOP_GRT_INPUTS) -- \
	  bash -c "cd $(TOP_RESULTS) \
	           && for file in $(TOP_GRT_FIRST); do cp \$$file \$${file/5_0/5_1} || exit 1; done \
	           && $(TOP_LAYOUT_ORFS) $(TOP_ROUTE_VIEWS) run RUN_SCRIPT=$(TOP_FLOW)/grt_repair.tcl \
	                RUN_LOG_NAME_STEM=5_1_grt_repair_1 GRT_REPAIR_ROUND=1 \
	           && $(TOP_LAYOUT_ORFS) $(TOP_ROUTE_VIEWS) run RUN_SCRIPT=$(TOP_FLOW)/grt_repair.tcl \
	                RUN_LOG_NAME_STEM=5_1_grt_repair_2 GRT_REPAIR_ROUND=2 \
	           && $(TOP_LAYOUT_ORFS) $(TOP_ROUTE_VIEWS) run RUN_SCRIPT=$(TOP_FLOW)/grt_spef.tcl \
	                RUN_LOG_NAME_STEM=5_1_grt_spef \
	           && $(TOP_LAYOUT_ORFS) $(TOP_ROUTE_VIEWS) $(TOP_GRT_ARGS) run RUN_SCRIPT=$(TOP_FLOW)/grt_repair.tcl \
	                RUN_LOG_NAME_STEM=5_1_grt_repair_3 GRT_REPAIR_ROUND=3 \
	           && $(TOP_LAYOUT_ORFS) $(TOP_ROUTE_VIEWS) run RUN_SCRIPT=$(TOP_FLOW)/grt_spef.tcl \
	                RUN_LOG_NAME_STEM=5_1_grt_spef_final"

# The top's detailed route leaves two cores to the lane's sign-off.
TOP_ROUTE_THREADS = 13

# The lane's detailed routes take up to 19 GB and the top's 28 GB, so the
# two never run together.
top-route: top-grt | lane-fix
	$(STAGE) $(TOP_RESULTS)/5_3_fillcell.odb "$(TOP_SETTINGS) $(TOP_ROUTE_THREADS)" $(TOP_ROUTE_INPUTS) -- \
	  bash -c "$(TOP_LAYOUT_ORFS) $(TOP_ROUTE_VIEWS) NUM_CORES=$(TOP_ROUTE_THREADS) \
	             do-5_2_route do-5_3_fillcell"

# Repair round on the routed top, as the lane's, on its extracted
# parasitics and the final lane views that sign-off reads: slew, setup,
# and hold up to its buffer limit, then a full detailed route.
# Hold is repaired on the extraction. On the routed top of the eighth pass
# the global routes read setup 36.5 ps better than the extraction and hold
# 66.6 ps worse, with 1,399 endpoints under the hold margin, so a repair
# there buffers endpoints that meet. The setup margin covers the new
# buffers' nets, which read faster without wire.
# Before it, eco_swap.tcl tries threshold-voltage swaps alone on the
# extraction, which keep every wire; a block that they bring to closure is
# passed on without the round's second detailed route.
TOP_ECO_ARGS = ECO_SETUP_MARGIN=10 ECO_HOLD_PARASITICS=extracted ECO_HOLD_FLOOR=6 \
               SLEW_SPLIT_LOADS=24 SLEW_SPLIT_FRACTION=0.85 \
               ECO_SWAP_PASSES=8 ECO_SWAP_HOLD_MARGIN=1 ECO_PARTITION_CELL=bpe_lane

top-eco: top-route lane-views-final
	$(STAGE) $(TOP_RESULTS)/5_4_eco.odb "$(TOP_SETTINGS) $(TOP_ROUTE_THREADS) $(TOP_ECO_ARGS)" $(TOP_ECO_INPUTS) -- \
	  bash -c "rm -f $(TOP_RESULTS)/5_4_eco.odb \
	           && $(TOP_LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
	                EXTRACT_DB=$(TOP_RESULTS)/5_3_fillcell.odb EXTRACT_SPEF=$(TOP_RESULTS)/5_4_swap.spef \
	           && $(TOP_LAYOUT_ORFS) $(TOP_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_swap.tcl \
	                RUN_LOG_NAME_STEM=5_4_swap ECO_SWAP_SPEF=$(TOP_RESULTS)/5_4_swap.spef \
	           && { [ -f $(TOP_RESULTS)/5_4_eco.odb ] \
	                || { $(TOP_LAYOUT_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) $(TOP_ECO_ARGS) run \
	                       RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; }; }"

# Threshold-voltage swaps on the repair round's result and its extraction
# (eco_last_swap.tcl), which keep every wire: the round's second detailed
# route can leave setup some 20 ps from what it repaired. The result is
# the routed top that the final stage reads.
TOP_SWAP_INPUTS = $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_4_eco_after.spef \
                  $(TOP_LAYOUT_CONFIG) $(TOP_FLOW)/tree.sdc \
                  $(CURDIR)/flow/common/eco_last_swap.tcl $(CURDIR)/flow/common/vt_swap.tcl \
                  $(LANE_WORK)/views/final/bpe_lane_slow.lib $(LANE_WORK)/views/final/bpe_lane_fast.lib

top-swap: top-eco
	$(STAGE) $(TOP_RESULTS)/5_5_swap.odb "$(TOP_SETTINGS) $(TOP_ECO_ARGS)" $(TOP_SWAP_INPUTS) -- \
	  bash -c "$(TOP_LAYOUT_ORFS) $(TOP_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_last_swap.tcl \
	             RUN_LOG_NAME_STEM=5_5_swap"
	$(STAGE) $(TOP_RESULTS)/5_route.odb "$(TOP_SETTINGS)" $(TOP_RESULTS)/5_5_swap.odb $(TOP_RESULTS)/5_5_swap.sdc -- \
	  bash -c "cp $(TOP_RESULTS)/5_5_swap.odb $(TOP_RESULTS)/5_route.odb \
	           && cp $(TOP_RESULTS)/5_5_swap.sdc $(TOP_RESULTS)/5_route.sdc"

# The flow's own drop analysis and metrics took 16 of the final stage's 20
# minutes on the eleventh pass, and nothing reads them: sign-off analyses
# drop on the bumps, and times the block itself.
TOP_FINAL_ARGS = PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= SKIP_REPORT_METRICS=1

top-final: top-swap lane-final
	$(STAGE) $(TOP_RESULTS)/6_final.gds "$(TOP_SETTINGS) $(TOP_FINAL_ARGS)" $(TOP_FINAL_INPUTS) -- \
	  bash -c "$(TOP_LAYOUT_ORFS) $(TOP_FINAL_ARGS) do-finish && $(TOP_LAYOUT_ORFS) do-gds"

top-images-final: top-final
	IMAGE_DB=$(TOP_RESULTS)/6_final.odb IMAGE_DIR=$(CURDIR)/runs IMAGE_VIEWS=routed \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) $(CURDIR)/flow/common/images.tcl

top-signoff: top-final lane-views-final
	signoff run signoff/bpe_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Delay of the scan enable's tree from its port at each level, at the slow
# and fast corners, for the integration notes. No sign-off mode times it.
SCAN_ENABLE_OUT = $(CURDIR)/build/scan_enable

.PHONY: scan-enable
scan-enable: lane-final top-final
	mkdir -p $(SCAN_ENABLE_OUT)
	rm -f $(SCAN_ENABLE_OUT)/*.txt
	for view in WC:slow BC:fast; do \
	  $(LANE_ORFS) CORNER=$${view%%:*} run RUN_SCRIPT=$(CURDIR)/flow/scan_enable.tcl \
	    RUN_LOG_NAME_STEM=scan_enable_$${view##*:} SCAN_DB=$(LANE_RESULTS)/6_final.odb \
	    SCAN_SPEF=$(LANE_RESULTS)/6_final.spef SCAN_SDC=$(LANE_FLOW)/shift.sdc \
	    SCAN_REPORT=$(SCAN_ENABLE_OUT)/bpe_lane_$${view##*:}.txt || exit 1; \
	  $(TOP_ORFS) CORNER=$${view%%:*} run RUN_SCRIPT=$(CURDIR)/flow/scan_enable.tcl \
	    RUN_LOG_NAME_STEM=scan_enable_$${view##*:} SCAN_DB=$(TOP_RESULTS)/6_final.odb \
	    SCAN_SPEF=$(TOP_RESULTS)/6_final.spef SCAN_SDC=$(TOP_FLOW)/shift.sdc \
	    SCAN_REPORT=$(SCAN_ENABLE_OUT)/bpe_top_$${view##*:}.txt || exit 1; \
	done
	{ head -n 1 $(SCAN_ENABLE_OUT)/bpe_lane_slow.txt; \
	  for file in $(SCAN_ENABLE_OUT)/bpe_*.txt; do tail -n +2 $$file; done; } > $(SCAN_ENABLE_OUT)/summary.txt
	cat $(SCAN_ENABLE_OUT)/summary.txt
