# ============================================================================
# Makefile : Orthoclase-BPE implementation flow, lane and top
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES = 8
STAGE     = $(CURDIR)/flow/common/stage.sh
OPENROAD  = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin. Scan flops stay usable, so that
# repair can size the SDFH cells of the scan swap. Synthesis maps no flop
# to them, since their next state is a mux.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# ORFS runs its own steps one at a time. Under make -j its targets on one
# command line, such as do-yosys-canonicalize do-yosys, would run at once
# and read each other's results before they exist.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all lane top clean-lane clean-top \
        lane-synth lane-floorplan lane-place lane-timing lane-check lane-check-fault \
        lane-images lane-abstract lane-views lane-early lane-ci \
        top-synth top-floorplan top-place top-timing top-images

all: lane top

# ============================================================================
# bpe_lane
# ============================================================================

LANE_WORK    = $(CURDIR)/build/bpe_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/bpe_lane/base
LANE_FLOW    = $(CURDIR)/flow/bpe_lane
LANE_RTL    ?= $(CURDIR)/rtl/bpe_lane.sv $(sort $(wildcard $(CURDIR)/rtl/lane_*.sv))
LANE_ORFS    = cd $(LANE_WORK) && $(ORFS) DESIGN_CONFIG=$(LANE_FLOW)/config.mk \
               WORK_HOME=$(LANE_WORK) LANE_RTL='$(LANE_RTL)'

LANE_SETTINGS = $(NUM_CORES) $(DONT_USE) $(LANE_RTL) $(SCAN_CHAINS)

LANE_SYNTH_INPUTS = $(LANE_RTL) \
                    $(addprefix $(CURDIR)/rtl/,bpe_sram_256x32.sv bpe_sram_256x128.sv \
                                               bpe_clock_gate.sv bpe_sync.sv) \
                    $(LANE_FLOW)/synth.mk $(LANE_FLOW)/synth_words.tcl \
                    $(LANE_FLOW)/flow.sdc $(LANE_FLOW)/func.sdc

LANE_FLOORPLAN_INPUTS = $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.sdc \
                        $(LANE_FLOW)/config.mk $(LANE_FLOW)/pins.tcl \
                        $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/pdn.tcl \
                        $(CURDIR)/flow/common/core_size.tcl \
                        $(CURDIR)/flow/common/pins.tcl \
                        $(CURDIR)/flow/common/macros.tcl \
                        $(CURDIR)/flow/common/bands.tcl \
                        $(CURDIR)/flow/common/scan_swap.tcl

LANE_PLACE_INPUTS = $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc \
                    $(LANE_FLOW)/config.mk $(CURDIR)/flow/common/scan_stitch.tcl \
                    $(CURDIR)/flow/common/post_place.tcl

lane: lane-place lane-timing lane-check lane-images

lane-synth:
	@mkdir -p $(LANE_WORK)
	$(STAGE) $(LANE_RESULTS)/1_synth.odb "$(LANE_SETTINGS)" $(LANE_SYNTH_INPUTS) -- \
	  bash -c "$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth"

lane-floorplan: lane-synth
	$(STAGE) $(LANE_RESULTS)/2_floorplan.odb "$(LANE_SETTINGS)" $(LANE_FLOORPLAN_INPUTS) -- \
	  bash -c "$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/core_size.tcl \
	             RUN_LOG_NAME_STEM=2_0_core_size \
	           && . $(LANE_RESULTS)/core_size.sh \
	           && $(LANE_ORFS) DIE_AREA=\"\$$die_area\" CORE_AREA=\"\$$core_area\" do-floorplan"

lane-place: lane-floorplan
	$(STAGE) $(LANE_RESULTS)/3_place.odb "$(LANE_SETTINGS)" $(LANE_PLACE_INPUTS) -- \
	  bash -c "$(LANE_ORFS) do-place"

lane-timing: lane-place
	@mkdir -p $(LANE_WORK)/reports
	for mode in func shift; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_DB=$(LANE_RESULTS)/3_place.odb TIMING_SDC=$(LANE_FLOW)/$$mode.sdc \
	    TIMING_REPORT=$(LANE_WORK)/reports/place_timing_$$mode.rpt || exit 1; \
	done

lane-check: lane-place
	CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_CONFIG=$(LANE_FLOW)/config.mk \
	  $(OPENROAD) $(CURDIR)/flow/check_floorplan.tcl

# The check must fail on a copy with one SRAM turned and one pin moved.
lane-check-fault: lane-place
	DAMAGE_IN=$(LANE_RESULTS)/3_place.odb DAMAGE_OUT=$(LANE_WORK)/damaged.odb \
	  $(OPENROAD) $(CURDIR)/flow/common/damage_floorplan.tcl
	if CHECK_DB=$(LANE_WORK)/damaged.odb CHECK_CONFIG=$(LANE_FLOW)/config.mk \
	     $(OPENROAD) $(CURDIR)/flow/check_floorplan.tcl; then \
	  echo "lane-check-fault: the check passed a damaged lane"; exit 1; \
	fi

lane-images: lane-place
	IMAGE_DB=$(LANE_RESULTS)/3_place.odb IMAGE_DIR=$(CURDIR)/runs QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(CURDIR)/flow/common/images.tcl

# LEF abstract of the placed lane, with the reserved M6 bands open
lane-abstract: lane-place
	$(STAGE) $(LANE_RESULTS)/bpe_lane.lef "$(LANE_SETTINGS)" $(LANE_RESULTS)/3_place.odb \
	  $(LANE_FLOW)/abstract.tcl $(CURDIR)/flow/common/bands.tcl -- \
	  bash -c "$(LANE_ORFS) ABSTRACT_SOURCE=3_place do-generate_abstract \
	           && ABSTRACT_LEF=$(LANE_RESULTS)/bpe_lane.lef COMMON_FLOW_DIR=$(CURDIR)/flow/common \
	              $(OPENROAD) $(LANE_FLOW)/abstract.tcl"

# Timing models of the placed lane, one session a corner
lane-views: lane-place
	@mkdir -p $(LANE_WORK)/views
	$(STAGE) $(LANE_WORK)/views/bpe_lane_slow.lib "$(LANE_SETTINGS)" $(LANE_RESULTS)/3_place.odb \
	  $(LANE_FLOW)/func.sdc $(CURDIR)/flow/common/views.tcl -- \
	  bash -c "for view in WC:slow BC:fast TC:typical; do \
	             $(LANE_ORFS) CORNER=\$${view%%:*} run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	               RUN_LOG_NAME_STEM=views_\$${view##*:} VIEW_DB=$(LANE_RESULTS)/3_place.odb \
	               VIEW_SDC=$(LANE_FLOW)/func.sdc VIEW_LIB=$(LANE_WORK)/views/bpe_lane_\$${view##*:}.lib \
	               VIEW_IDEAL_CLOCK=1 \
	             || exit 1; \
	           done"

lane-early: lane-place
	signoff run signoff/bpe_lane.toml --early $(LANE_RESULTS)/3_place.odb \
	  --out build/signoff-early-lane

# The lane through placement, held to its floorplan and scan targets and
# to its constraints' early sign-off
lane-ci: lane-check lane-early

clean-lane:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects

# ============================================================================
# bpe_top
# ============================================================================

TOP_WORK    = $(CURDIR)/build/bpe_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/bpe_top/base
TOP_FLOW    = $(CURDIR)/flow/bpe_top
TOP_ORFS    = cd $(TOP_WORK) && $(ORFS) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
              WORK_HOME=$(TOP_WORK) LANE_BUILD=$(LANE_WORK)

TOP_SETTINGS = $(NUM_CORES) $(DONT_USE)

TOP_SYNTH_INPUTS = $(CURDIR)/rtl/bpe_top.sv $(sort $(wildcard $(CURDIR)/rtl/top_*.sv)) \
                   $(addprefix $(CURDIR)/rtl/,bpe_sram_2048x39.sv bpe_sram_256x128.sv \
                                              bpe_clock_gate.sv bpe_sync.sv) \
                   $(TOP_FLOW)/synth.mk $(TOP_FLOW)/synth_keep.tcl \
                   $(TOP_FLOW)/flow.sdc $(TOP_FLOW)/func.sdc \
                   $(LANE_RESULTS)/bpe_lane.lef $(LANE_WORK)/views/bpe_lane_slow.lib

TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc \
                       $(TOP_FLOW)/config.mk $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/pins.tcl \
                       $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
                       $(CURDIR)/flow/common/pins.tcl \
                       $(CURDIR)/flow/common/macros.tcl \
                       $(CURDIR)/flow/common/bands.tcl \
                       $(CURDIR)/flow/common/scan_swap.tcl

TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
                   $(TOP_FLOW)/config.mk $(TOP_FLOW)/resize_post.tcl \
                   $(CURDIR)/flow/common/scan_stitch.tcl \
                   $(CURDIR)/flow/common/post_place.tcl

top: top-place top-timing top-images

top-synth: lane-abstract lane-views
	@mkdir -p $(TOP_WORK)
	$(STAGE) $(TOP_RESULTS)/1_synth.odb "$(TOP_SETTINGS)" $(TOP_SYNTH_INPUTS) -- \
	  bash -c "$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth"

top-floorplan: top-synth
	$(STAGE) $(TOP_RESULTS)/2_floorplan.odb "$(TOP_SETTINGS)" $(TOP_FLOORPLAN_INPUTS) -- \
	  bash -c "$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/outline.tcl \
	             RUN_LOG_NAME_STEM=2_0_outline \
	           && . $(TOP_RESULTS)/outline.sh \
	           && $(TOP_ORFS) DIE_AREA=\"\$$die_area\" CORE_AREA=\"\$$core_area\" do-floorplan"

top-place: top-floorplan
	$(STAGE) $(TOP_RESULTS)/3_place.odb "$(TOP_SETTINGS)" $(TOP_PLACE_INPUTS) -- \
	  bash -c "$(TOP_ORFS) do-place"

top-timing: top-place
	@mkdir -p $(TOP_WORK)/reports
	for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_DB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_FLOW)/$$mode.sdc \
	    TIMING_REPORT=$(TOP_WORK)/reports/place_timing_$$mode.rpt || exit 1; \
	done

top-images: top-place
	IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_DIR=$(CURDIR)/runs QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(CURDIR)/flow/common/images.tcl

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ============================================================================
# Integration tables
# ============================================================================

# Port groups, supply pins and lane placement of the final databases, for
# the integration notes
PIN_MAP_LANE_DB ?= $(LANE_RESULTS)/6_final.odb
PIN_MAP_TOP_DB  ?= $(TOP_RESULTS)/6_final.odb

.PHONY: pin-map
pin-map:
	@mkdir -p $(CURDIR)/build/pin_map
	PIN_MAP_DB=$(PIN_MAP_LANE_DB) PIN_MAP_OUT=$(CURDIR)/build/pin_map/bpe_lane.rst \
	  $(OPENROAD) $(CURDIR)/flow/common/pin_map.tcl
	PIN_MAP_DB=$(PIN_MAP_TOP_DB) PIN_MAP_OUT=$(CURDIR)/build/pin_map/bpe_top.rst \
	  $(OPENROAD) $(CURDIR)/flow/common/pin_map.tcl

# ============================================================================
# Sign-off
# ============================================================================

# Every level to GDS, the sign-off command at each, then the project's own
# checks, in three phases. The first runs the lane's flow and sign-off
# beside the top's flow, the second the top's sign-off beside the checks
# that read both final databases, and the third the targets, which read
# both sign-off reports. Each step runs even when another one fails (-k),
# and the target fails if any did.
SIGNOFF_FLOW_STEPS   = lane-signoff top-final
SIGNOFF_CHECK_STEPS  = top-signoff flat-timing scan-sim-final fourstate
SIGNOFF_REPORT_STEPS = targets
SIGNOFF_JOBS         = 3

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_FLOW_STEPS) || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_CHECK_STEPS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_REPORT_STEPS) || status=1; \
	[ $$status = 0 ] || echo "signoff: a step failed"; \
	exit $$status

include tests/checks.mk
include tests/targets.mk
include tests/ci.mk
include flow/route.mk
include flow/flat.mk
include flow/handoff.mk
