# ============================================================================
# synth.mk : bpe_lane sources and synthesis settings
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------

LANE_RTL ?= $(PROJECT_DIR)/rtl/bpe_lane.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/lane_*.sv))

export VERILOG_FILES = $(LANE_RTL) \
                       $(PROJECT_DIR)/rtl/bpe_sram_256x32.sv \
                       $(PROJECT_DIR)/rtl/bpe_sram_256x128.sv \
                       $(PROJECT_DIR)/rtl/bpe_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/bpe_sync.sv

export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_256x32.lef \
                         $(KIT_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib

export SDC_FILE               = $(LANE_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER         = WC
export ASAP7_USE_VT  ?= LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc

# Each word of an array register keeps its own flops and name
# (synth_words.tcl).
export SYNTH_CANONICALIZE_TCL = $(LANE_FLOW_DIR)/synth_words.tcl
