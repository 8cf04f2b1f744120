# ============================================================================
# eco_swap.tcl : threshold-voltage repair of the routed database, no route
# ============================================================================

# Run through ORFS 'make run' on the detailed route's 5_3_fillcell.odb,
# ahead of the repair round (eco.tcl). It reads the routed block's
# extraction (ECO_SWAP_SPEF, written by extract.tcl in a session of its
# own, since an extraction reworks the wires of the database that it is
# run on, and a database written after one read thousands of spacing and
# minimum-area violations at sign-off). Where setup, hold, slew or
# capacitance miss, it repairs them by threshold-voltage swaps alone
# (vt_swap.tcl), which keep every wire and so the extraction. Between
# passes the extraction is read again, since the timer drops the
# parasitics of a net whose driver is replaced.
#
# When the block then meets setup, hold to ECO_HOLD_FLOOR, and has no slew
# or capacitance miss, it writes 5_4_eco.odb, 5_4_eco.sdc and the
# extraction as 5_4_eco_after.spef, with the detailed route's report as the
# round's, and the round's full repair and second detailed route are not
# needed: on the top that is some 105 minutes of a release run. Otherwise
# it writes nothing, the repair round runs on 5_3_fillcell.odb as before,
# and this stage's swaps are not kept.
#
# Nets of many loads near the slew limit (slew_split.tcl) are no reason for
# a full round here, since the wires that put them near it stay as they
# are and the extraction is their final reading.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(COMMON_FLOW_DIR)/vt_swap.tcl

set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set spef $::env(ECO_SWAP_SPEF)
set floor $::env(ECO_HOLD_FLOOR)
set passes $::env(ECO_SWAP_PASSES)

proc swap_report {label} {
    puts [format "eco_swap: %-9s setup %8.1f ps  hold %8.1f ps  slew %d  cap %d" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc swap_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc swap_met {floor} {
    return [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0.0
                  && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $floor
                  && [sta::max_slew_violation_count] == 0
                  && [sta::max_capacitance_violation_count] == 0}]
}

swap_read_spef $spef
swap_report before

# Slew first, since a faster driver also speeds its paths; then setup and
# hold in turns. A setup swap keeps the stage's hold slack above the floor
# and 8 ps; a hold swap takes the stage of most setup slack, above 25 ps,
# which one step of threshold voltage does not use up.
set swaps 0
for {set pass 1} {$pass <= $passes && ![swap_met $floor]} {incr pass} {
    set made 0
    if {[sta::max_slew_violation_count] > 0} {
        set count [vt_swap_slew]
        puts "eco_swap: pass $pass, $count slew drivers faster"
        incr made $count
        swap_read_spef $spef
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
        set count [vt_swap_setup 2.0 [expr {$floor + 8.0}]]
        puts "eco_swap: pass $pass, $count setup stages faster"
        incr made $count
        swap_read_spef $spef
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $floor} {
        set count [vt_swap_hold [expr {$floor + 1.0}] 25.0]
        puts "eco_swap: pass $pass, $count hold stages slower"
        incr made $count
        swap_read_spef $spef
    }
    swap_report "pass $pass"
    incr swaps $made
    if {$made == 0} break
}

if {![swap_met $floor]} {
    puts "eco_swap: $swaps swaps leave misses, the repair round runs in full"
    exit
}

puts "eco_swap: met with $swaps swaps, the routed database is passed on"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
file copy -force $spef $::env(RESULTS_DIR)/5_4_eco_after.spef
file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
