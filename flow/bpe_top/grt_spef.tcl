# ============================================================================
# grt_spef.tcl : global-route parasitics of 5_1_grt.odb as SPEF
# ============================================================================

# Run through ORFS 'make run' between the repair rounds. The routes come
# back from the guides in the database, and one SPEF a corner is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing
global_route -end_incremental
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
