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

# func.sdc declares the scan ports' paths false. With the enable free they
# come back for hold at their minimum delays, so that the flow repairs the
# scan inputs' hold, and their setup stays with the 10 ns shift clock.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to   [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
