# ============================================================================
# grt_repair.tcl : port buffers, clock balance and repair on global routes
# ============================================================================

# Run through ORFS 'make run' after the global route stage, in two rounds
# (GRT_REPAIR_ROUND). The tree stage balanced the clock units on estimated
# wires, and after routing they lay 200 ps apart. On global routes their
# arrivals read 40 to 60 ps later than extracted, the same for every unit
# to within 10 ps, so the balance is set again here from the global
# routes' parasitics. The nets that change have no parasitics until they
# are routed, so the edits stay local, and each round ends with a global
# route from scratch: the first buffers the ports and balances, and the
# second balances again from the new routes and then repairs. Each writes
# 5_1_grt.odb and 5_1_grt.sdc again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(COMMON_FLOW_DIR)/rebalance.tcl
source $::env(COMMON_FLOW_DIR)/port_buffers.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_1_grt_$corner.spef
}

proc grt_repair_report {label} {
    puts [format "grt_repair: %-7s setup %8.1f ps  hold %8.1f ps  slew %d  cap %d" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
grt_repair_report before

# ----------------------------------------------------------------------------
# Port buffers and clock balance
# ----------------------------------------------------------------------------

set round $::env(GRT_REPAIR_ROUND)
if {$round == 1} {
    puts "grt_repair: [buffer_bare_ports $block BUFx4_ASAP7_75t_R] ports buffered"
}
lassign [balance_adjust $block $::env(SLOW_LIB_FILES) 50 30.0 clkbuf_balance $round] added removed moved
puts "grt_repair: balance round $round, $added buffers added, $removed removed, $moved units moved"
puts "grt_repair: [balance_drop_unloaded $block] buffers without a load removed"
balance_report $block $::env(SLOW_LIB_FILES) clkbuf_balance

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$round == 2} {
    repair_design_helper
    grt_repair_report design
    repair_timing_helper
    grt_repair_report timing
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route again
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
