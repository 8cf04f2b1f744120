# ============================================================================
# synth.mk : bpe_top sources and synthesis settings
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------

# The lane is a hardened block here, read from its abstract and its
# slow-corner timing model.
LANE_BUILD ?= $(PROJECT_DIR)/build/bpe_lane

export VERILOG_FILES = $(PROJECT_DIR)/rtl/bpe_top.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top_*.sv)) \
                       $(PROJECT_DIR)/rtl/bpe_sram_2048x39.sv \
                       $(PROJECT_DIR)/rtl/bpe_sram_256x128.sv \
                       $(PROJECT_DIR)/rtl/bpe_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/bpe_sync.sv

export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_2048x39.lef \
                         $(KIT_DIR)/lef/fakeram_256x128.lef \
                         $(KIT_DIR)/lef/fakeram7_256x32.lef \
                         $(LANE_BUILD)/results/asap7/bpe_lane/base/bpe_lane.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(LANE_BUILD)/views/bpe_lane_slow.lib

export SDC_FILE               = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER         = WC
export ASAP7_USE_VT  ?= LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc

# Registers at the crossbar slices' and queues' outputs stay apart
# (synth_keep.tcl).
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl
