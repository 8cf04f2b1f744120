# ============================================================================
# grt_spef.tcl : global-route parasitics of 5_1_grt.odb as SPEF
# ============================================================================

# Run through ORFS 'make run' between the repair rounds and after the last.
# The routes come back from the guides in the database, one SPEF a corner
# is written, and the worst slacks on them are logged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing
global_route -end_incremental
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
puts [format "grt_spef: setup %.1f ps  hold %.1f ps  slew %d  cap %d" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
