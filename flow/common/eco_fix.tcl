# ============================================================================
# eco_fix.tcl : last hold and routing fixes on the repaired database
# ============================================================================

# Run through ORFS 'make run' on the repair round's 5_4_eco.odb. It writes
# 5_5_fix.odb and 5_5_fix.sdc. After the round's full route, a few hold
# endpoints can miss, since its hold repair saw the global routes, and the
# router can leave a violation it did not clear (the lane of this pass:
# -6.9 ps at FF on two endpoints, and one M4 short at an SRAM pin). Hold is
# repaired here on the extracted parasitics, where a new buffer's nets have
# no wire and read faster than routed, which errs on the safe side for
# hold. Nets of many loads near the slew limit are split first. The block
# is then routed again from the updated guides. Routing only the nets that
# the fix touched over the wires of the others was tried twice, with the
# guides of the others cleared and with every guide kept: see the
# ninth pass's run record (section 4) for why every wire is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc fix_report {label} {
    puts [format "fix: %-7s setup %8.1f ps  hold %8.1f ps  slew %d  cap %d" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

source $::env(COMMON_FLOW_DIR)/slew_split.tcl

proc fix_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Parasitics and violations of the routed block
# ----------------------------------------------------------------------------

# The repair round's own extraction of the database that it wrote is read,
# not extracted again here: an extraction reworks the wires in the
# database, and a detailed route over wires so reworked read 595,000
# violations at 30% of its first iteration on the lane of the ninth pass
# (stopped there), where the wires it kept were to be left alone.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
fix_report before

# Nets named in the last route's violations
set violated {}
set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend violated [string map {\\ {}} $name]
    }
}
close $file
set violated [lsort -unique $violated]
puts "fix: [llength $violated] nets in the last route's violations"

# Nothing to fix
# Flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone, so a round that leaves less than FIX_HOLD_FLOOR is fixed too. The
# database is copied, since this session's extraction has reworked its
# wires.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0.0 && $hold_slack >= $::env(FIX_HOLD_FLOOR) && ![llength $violated]
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && ![llength [slew_split_crowded_nets]]} {
    puts "fix: nothing to fix, the repair round's database is passed on"
    file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_5_fix.odb
    file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_5_fix.sdc
    file copy -force $::env(RESULTS_DIR)/5_4_eco_after.spef $::env(RESULTS_DIR)/5_5_fix_after.spef
    exit
}

# ----------------------------------------------------------------------------
# Slew and hold
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Nets that miss slew on the extraction, which repair_design cannot read,
# or come near it with many loads
split_slew_nets
fix_report split

if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
    puts "fix: hold repair stopped: $message"
}
fix_report hold

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_fix.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "fix: wires of $destroyed nets removed"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_fix_drc.rpt -output_maze $::env(RESULTS_DIR)/fix_maze.log \
                    -verbose 1 -drc_report_iter_step 5]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/fix_antennas.log
if {![design_is_routed]} {
    error "fix: design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Written before the last extraction, as in the repair round
orfs_write_db $::env(RESULTS_DIR)/5_5_fix.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_fix.sdc
define_process_corner -ext_model_index 0 X
fix_extract $::env(RESULTS_DIR)/5_5_fix_after.spef
fix_report after
