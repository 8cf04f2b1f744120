# ============================================================================
# flow.sdc : bpe_lane constraints for synthesis and implementation
# ============================================================================

source $::env(LANE_FLOW_DIR)/func.sdc

# The flow times capture and shift paths in one run, so the scan enable is
# left free here: the chains then get hold repair at the functional clock.
unset_case_analysis [get_ports scan_en]

# The scan enable is timed in no sign-off mode: func.sdc holds it at 0 and
# shift.sdc at 1, so its tree to the scan flops' SE pins and the clock
# gates' test enables is not checked there, a listed miss (integration
# notes, section Scan chains). Here the flow repairs its hold against
# func.sdc's earliest arrival of 0 ps. It changes only in scan test, never
# at the functional clock, so its setup against the functional period is
# no requirement and is not checked.
set_false_path -setup -from [get_ports scan_en]

# func.sdc declares the scan ports' paths false. With the enable free they
# come back for hold at their minimum delays, so that the flow repairs the
# scan inputs' hold, and their setup stays with the 10 ns shift clock.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to   [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
