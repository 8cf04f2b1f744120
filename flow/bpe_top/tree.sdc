# ============================================================================
# tree.sdc : bpe_top constraints from the clock tree on
# ============================================================================

source $::env(TOP_FLOW_DIR)/flow.sdc

# func.sdc declares the paths from scan_in and to scan_out false, since
# with the scan enable low no flop captures a scan input. flow.sdc leaves
# the enable free, so that shift paths get hold repair, and here those
# ports' paths come back for hold, at the budgets that func.sdc and
# shift.sdc give them (minimum delay 0 at the mean clock arrival). Without
# this the top's sign-off in shift mode read hold down to -25.3 ps from
# scan_in[97] into a pair queue's scan input, paths that no repair had
# seen. Their setup belongs to the 10 ns shift clock, which shift.sdc
# times, so it stays unchecked here.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to   [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
