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
# (vt_swap.tcl), which keep every wire and so the extraction. The timer
# keeps a net's parasitics when its driver is replaced (the ninth pass's
# top read the same slacks before and after reading its extraction again),
# and the extraction is read again once at the end, for the figures that
# decide.
#
# When the block then meets setup and hold (below), and has no slew or
# capacitance miss, it writes 5_4_eco.odb, 5_4_eco.sdc and the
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
set margin $::env(ECO_SWAP_HOLD_MARGIN)
set passes $::env(ECO_SWAP_PASSES)

# Hold floor
# Flat timing reads hold worse than the level alone by 4 to 6 ps on paths
# that cross a partition's pins (the lane-to-slice paths of the eighth
# pass), and inside a partition, whose clock then comes from the top's
# tree. Those paths are held to ECO_HOLD_FLOOR. At a level with partitions
# (ECO_PARTITION_CELL), its own paths read the same alone and flat, and are
# held to ECO_SWAP_HOLD_MARGIN; a level without holds every path to the
# floor.
set partition_out {}
set partition_in {}
if {[env_var_exists_and_non_empty ECO_PARTITION_CELL]} {
    set partitions [get_cells -quiet -filter "ref_name == $::env(ECO_PARTITION_CELL)"]
    set partition_out [get_pins -quiet -of_objects $partitions -filter "direction == output"]
    set partition_in [get_pins -quiet -of_objects $partitions -filter "direction == input"]
    puts "eco_swap: [llength $partitions] partitions, [llength $partition_out] outputs, [llength $partition_in] inputs"
    if {![llength $partition_out] || ![llength $partition_in]} {
        error "eco_swap: no pins of $::env(ECO_PARTITION_CELL) found"
    }
}

# Worst hold slack of the paths selected, over every path group
proc swap_worst_hold {path_args} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$path_args] {
        set slack [expr {[get_property $path slack] / [vt_swap_unit]}]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc swap_hold_state {} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {![llength $::partition_out]} {
        return [list $worst $worst]
    }
    set boundary [expr {min([swap_worst_hold [list -through $::partition_out]],
                            [swap_worst_hold [list -to $::partition_in]])}]
    return [list $worst $boundary]
}

proc swap_report {label} {
    lassign [swap_hold_state] worst boundary
    puts [format "eco_swap: %-9s setup %8.1f ps  hold %8.1f ps  boundary hold %8.1f ps  slew %d  cap %d" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] $worst $boundary \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc swap_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc swap_hold_met {floor margin} {
    lassign [swap_hold_state] worst boundary
    if {![llength $::partition_out]} {
        return [expr {$worst >= $floor}]
    }
    return [expr {$worst >= $margin && $boundary >= $floor}]
}

proc swap_met {floor margin} {
    return [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0.0
                  && [sta::max_slew_violation_count] == 0
                  && [sta::max_capacitance_violation_count] == 0
                  && [swap_hold_met $floor $margin]}]
}

swap_read_spef $spef
swap_report before

# Slew first, since a faster driver also speeds its paths; then setup and
# hold in turns. A setup swap keeps the stage's hold slack above the floor
# and 8 ps; a hold swap takes the stage of most setup slack, above 25 ps,
# which one step of threshold voltage does not use up.
set swaps 0
for {set pass 1} {$pass <= $passes && ![swap_met $floor $margin]} {incr pass} {
    set made 0
    if {[sta::max_slew_violation_count] > 0} {
        set count [vt_swap_slew]
        puts "eco_swap: pass $pass, $count slew drivers faster"
        incr made $count
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
        set count [vt_swap_setup 2.0 [expr {$floor + 8.0}]]
        puts "eco_swap: pass $pass, $count setup stages faster"
        incr made $count
    }
    if {![swap_hold_met $floor $margin]} {
        if {[llength $partition_out]} {
            set count [vt_swap_hold [expr {$floor + 1.0}] 25.0 [list -through $partition_out]]
            incr count [vt_swap_hold [expr {$floor + 1.0}] 25.0 [list -to $partition_in]]
            incr count [vt_swap_hold [expr {$margin + 1.0}] 25.0]
        } else {
            set count [vt_swap_hold [expr {$floor + 1.0}] 25.0]
        }
        puts "eco_swap: pass $pass, $count hold stages slower"
        incr made $count
    }
    swap_report "pass $pass"
    incr swaps $made
    if {$made == 0} break
}

swap_read_spef $spef
swap_report after

# Hold left to the last fix
# On the lane, the round's hold repair on global routes left the routed
# hold where it was (tenth pass -3.0 to -2.4 ps, twelfth -0.9 to -0.9 ps),
# and the last fix, which repairs hold on the extraction, closed it. With
# ECO_SWAP_HOLD_TO_FIX set, a block that misses only hold is passed on to
# that fix without the round's detailed route.
set hold_only [expr {[env_var_equals ECO_SWAP_HOLD_TO_FIX 1]
                     && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0.0
                     && [sta::max_slew_violation_count] == 0
                     && [sta::max_capacitance_violation_count] == 0}]
if {![swap_met $floor $margin] && !$hold_only} {
    puts "eco_swap: $swaps swaps leave misses, the repair round runs in full"
    exit
}

if {[swap_met $floor $margin]} {
    puts "eco_swap: met with $swaps swaps, the routed database is passed on"
} else {
    puts "eco_swap: $swaps swaps leave only hold misses, passed on to the last fix"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
file copy -force $spef $::env(RESULTS_DIR)/5_4_eco_after.spef
file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
