# ============================================================================
# eco_last_swap.tcl : threshold-voltage swaps on the repaired database
# ============================================================================

# Run through ORFS 'make run' on the repair round's 5_4_eco.odb, with its
# extraction 5_4_eco_after.spef. It writes 5_5_swap.odb, 5_5_swap.sdc and
# the extraction again as 5_5_swap_after.spef.
#
# The round's full detailed route moves every wire, and the top's setup
# read on its extraction came out 22.9 ps under what the round had
# repaired on its own estimate (thirteenth pass: +10.3 ps before the
# route, -12.6 ps after it). Threshold-voltage swaps keep every wire
# (vt_swap.tcl), so they mend such a miss on the final extraction without
# another route, which on the top takes some 95 minutes.
#
# The passes are those of eco_swap.tcl, which runs the same swaps before
# the round on the first detailed route, with launching registers as
# setup swaps too (last_swap_launch): slew first, then setup and hold in
# turns, with hold held to ECO_HOLD_FLOOR on paths that cross a
# partition's pins and to ECO_SWAP_HOLD_MARGIN inside the level. The
# database is written whether or not the swaps close it, and the last
# line says which: sign-off judges it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source $::env(COMMON_FLOW_DIR)/vt_swap.tcl

set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
set floor $::env(ECO_HOLD_FLOOR)
set margin $::env(ECO_SWAP_HOLD_MARGIN)
set passes $::env(ECO_SWAP_PASSES)

set partition_out {}
set partition_in {}
if {[env_var_exists_and_non_empty ECO_PARTITION_CELL]} {
    set partitions [get_cells -quiet -filter "ref_name == $::env(ECO_PARTITION_CELL)"]
    set partition_out [get_pins -quiet -of_objects $partitions -filter "direction == output"]
    set partition_in [get_pins -quiet -of_objects $partitions -filter "direction == input"]
    puts "last_swap: [llength $partitions] partitions, [llength $partition_out] outputs, [llength $partition_in] inputs"
    if {![llength $partition_out] || ![llength $partition_in]} {
        error "last_swap: no pins of $::env(ECO_PARTITION_CELL) found"
    }
}

# Worst hold slack of the paths selected, over every path group
proc last_worst_hold {path_args} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$path_args] {
        set slack [expr {[get_property $path slack] / [vt_swap_unit]}]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst hold slack of the level, and of the paths across partition pins
proc last_hold_state {} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {![llength $::partition_out]} {
        return [list $worst $worst]
    }
    set boundary [expr {min([last_worst_hold [list -through $::partition_out]],
                            [last_worst_hold [list -to $::partition_in]])}]
    return [list $worst $boundary]
}

proc last_report {label} {
    lassign [last_hold_state] worst boundary
    puts [format "last_swap: %-9s setup %8.1f ps  hold %8.1f ps  boundary hold %8.1f ps  slew %d  cap %d" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] $worst $boundary \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc last_hold_met {floor margin} {
    lassign [last_hold_state] worst boundary
    if {![llength $::partition_out]} {
        return [expr {$worst >= $floor}]
    }
    return [expr {$worst >= $margin && $boundary >= $floor}]
}

proc last_met {floor margin} {
    return [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0.0
                  && [sta::max_slew_violation_count] == 0
                  && [sta::max_capacitance_violation_count] == 0
                  && [last_hold_met $floor $margin]}]
}

# Launching registers of the paths under TARGET ps of setup slack, one step
# faster, each kept only where the level's hold still meets its floor and
# margin (last_hold_met) and the register's output keeps GUARD ps of hold.
# The swaps of vt_swap_setup count no delay for the register's own stage,
# so that they prefer the logic after it. On the top's worst path of the
# thirteenth pass every other stage was already of the fastest threshold
# voltage, with 190 ps of wire across the crossbar, and its launching
# register one step faster alone took the slack from -12.6 to -0.2 ps. A
# register's output also feeds its scan chain, whose hold slack is small,
# so each swap is tried and timed, and undone where hold no longer meets.
proc last_swap_launch {target guard floor margin} {
    set unit [vt_swap_unit]
    # The startpoints are read to the end first: a hold slack read between
    # paths leaves them invalid (vt_swap_paths).
    set starts {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$target * $unit}]] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            lappend starts [get_full_name [get_cells -of_objects $start]]
        }
    }
    set made 0
    foreach name [lsort -unique $starts] {
        set cell [get_cells $name]
        set swapped [vt_swap_candidate $cell faster]
        if {$swapped eq ""} continue
        set master [get_property $cell ref_name]
        vt_swap_apply [dict create $name $swapped]
        set hold 1e9
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set hold [expr {min($hold, [get_property $pin slack_min] / $unit)}]
        }
        if {$hold < $guard || ![last_hold_met $floor $margin]} {
            vt_swap_apply [dict create $name $master]
            puts [format "last_swap: %s kept at %s, its output's hold %.1f ps" $name $master $hold]
        } else {
            puts [format "last_swap: %s to %s, its output's hold %.1f ps" $name $swapped $hold]
            incr made
        }
    }
    return $made
}

proc last_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

last_read_spef $spef
last_report before

set swaps 0
for {set pass 1} {$pass <= $passes && ![last_met $floor $margin]} {incr pass} {
    set made 0
    if {[sta::max_slew_violation_count] > 0} {
        set count [vt_swap_slew]
        puts "last_swap: pass $pass, $count slew drivers faster"
        incr made $count
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
        set count [vt_swap_setup 2.0 [expr {$floor + 8.0}]]
        puts "last_swap: pass $pass, $count setup stages faster"
        incr made $count
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
            set count [last_swap_launch 2.0 [expr {$margin + 1.0}] $floor $margin]
            puts "last_swap: pass $pass, $count launching registers faster"
            incr made $count
        }
    }
    if {![last_hold_met $floor $margin]} {
        if {[llength $partition_out]} {
            set count [vt_swap_hold [expr {$floor + 1.0}] 25.0 [list -through $partition_out]]
            incr count [vt_swap_hold [expr {$floor + 1.0}] 25.0 [list -to $partition_in]]
            incr count [vt_swap_hold [expr {$margin + 1.0}] 25.0]
        } else {
            set count [vt_swap_hold [expr {$floor + 1.0}] 25.0]
        }
        puts "last_swap: pass $pass, $count hold stages slower"
        incr made $count
    }
    last_report "pass $pass"
    incr swaps $made
    if {$made == 0} break
}

last_read_spef $spef
last_report after

orfs_write_db $::env(RESULTS_DIR)/5_5_swap.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_swap.sdc
file copy -force $spef $::env(RESULTS_DIR)/5_5_swap_after.spef
if {[last_met $floor $margin]} {
    puts "last_swap: met with $swaps swaps"
} else {
    puts "last_swap: $swaps swaps leave misses, passed on for sign-off to judge"
}
