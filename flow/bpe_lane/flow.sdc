# ============================================================================
# flow.sdc : bpe_lane constraints for synthesis and implementation
# ============================================================================

source $::env(LANE_FLOW_DIR)/func.sdc

# The flow times capture and shift paths in one run, so the scan enable is
# left free here: the chains then get hold repair at the functional clock.
unset_case_analysis [get_ports scan_en]

# Scan enable changes only in scan shift, at 10 ns with a 2.5 ns budget,
# which shift.sdc times. Against the functional period its tree to every
# scan flop would look late, so its setup is not checked here.
set_false_path -setup -from [get_ports scan_en]
