# ============================================================================
# vt_swap.tcl : timing and slew repair by threshold-voltage swaps alone
# ============================================================================

# The kit's three cell libraries (R, L and SL threshold voltage) draw each
# cell with the same outline, pins and obstructions, and differ only in
# their implant layers (the kit's cell LEFs, compared macro by macro). A
# swap therefore keeps every wire of a routed block, and its extraction
# stays valid: no cell moves, no net changes, and nothing is routed again.
#
# The resizer's own moves cannot be held to that. The kit's Liberty has no
# cell footprints, so repair_timing -match_cell_footprint still sizes cells
# up to wider ones, and its hold repair only inserts buffers. These
# procedures choose the swaps from the timing paths themselves:
#
#   vt_swap_slew                 drivers of nets that miss slew, one step faster
#   vt_swap_setup TARGET GUARD   on each path under TARGET ps of setup slack,
#                                its slowest stage one step faster, where the
#                                stage's hold slack stays above GUARD ps
#   vt_swap_hold FLOOR GUARD     on each path under FLOOR ps of hold slack,
#                                the stage of most setup slack, above GUARD
#                                ps, one step slower (further arguments
#                                select the paths, as -through PINS)
#
# Each pass chooses its swaps from one timing state and then makes them,
# since a path read after a cell of it is replaced is no longer valid (a
# trial that swapped while reading crashed in PathExpanded). Clock gates,
# memories, lanes and cells without a threshold-voltage suffix are left
# alone, as is any cell that drives a clock network.

proc vt_swap_vt {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        return $vt
    }
    return ""
}

proc vt_swap_master {master vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" swapped
    return $swapped
}

# The next threshold voltage in a direction (faster or slower), or ""
proc vt_swap_step {vt direction} {
    set steps [dict create faster {R L L SL} slower {SL L L R}]
    set step [dict get $steps $direction]
    if {[dict exists $step $vt]} {
        return [dict get $step $vt]
    }
    return ""
}

proc vt_swap_usable {master} {
    if {[get_lib_cells -quiet */$master] eq ""} {
        return 0
    }
    if {[info exists ::env(DONT_USE_CELLS)]} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $master]} {
                return 0
            }
        }
    }
    return 1
}

# The master that a cell takes one step in a direction, or ""
proc vt_swap_candidate {cell direction} {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        return ""
    }
    set vt [vt_swap_vt $master]
    if {$vt eq ""} {
        return ""
    }
    set next [vt_swap_step $vt $direction]
    if {$next eq ""} {
        return ""
    }
    set swapped [vt_swap_master $master $next]
    if {![vt_swap_usable $swapped]} {
        return ""
    }
    return $swapped
}

proc vt_swap_unit {} {
    # user time units per picosecond
    return [sta::time_sta_ui 1e-12]
}

# Makes the chosen swaps (a dict of cell name to master) and checks that
# each kept its outline
proc vt_swap_apply {swaps} {
    dict for {name master} $swaps {
        set cell [get_cells $name]
        set inst [sta::sta_to_db_inst $cell]
        set before [$inst getMaster]
        replace_cell $cell $master
        set after [$inst getMaster]
        if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
            error "vt_swap: $name changed its outline from [$before getName] to [$after getName]"
        }
    }
    return [dict size $swaps]
}

proc vt_swap_slew {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set report [sta::redirect_string_end]
    set swaps [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set swapped [vt_swap_candidate $cell faster]
            if {$swapped ne ""} {
                dict set swaps [get_full_name $cell] $swapped
            }
        }
    }
    return [vt_swap_apply $swaps]
}

# The stages of each path under a slack, as lists of output pin names with
# the delay of each stage. The paths are read to the end before any other
# timing query, since a query of the other analysis (a setup slack while
# hold paths are held) can leave them invalid: a hold pass that read each
# stage's setup slack between paths stopped in Path::prevArc. A path
# starts at its launching register's output, whose stage counts no delay,
# so that a setup pass prefers the logic after it. Pins on a clock network
# are left out.
proc vt_swap_paths {path_delay slack {path_args {}}} {
    set result {}
    foreach path [find_timing_paths -path_delay $path_delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $slack {*}$path_args] {
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
                && ![get_property $pin is_clock]} {
                set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
                lappend stages [list [get_full_name $pin] $delay]
            }
            set previous $arrival
        }
        lappend result $stages
    }
    return $result
}

proc vt_swap_setup {target guard} {
    set unit [vt_swap_unit]
    set swaps [dict create]
    foreach stages [vt_swap_paths max [expr {$target * $unit}]] {
        set best ""
        set best_delay 0.0
        foreach stage $stages {
            lassign $stage pin_name delay
            set pin [get_pins $pin_name]
            set cell [get_cells -of_objects $pin]
            if {[dict exists $swaps [get_full_name $cell]]} continue
            if {[vt_swap_candidate $cell faster] eq ""} continue
            if {[get_property $pin slack_min] < $guard * $unit} continue
            if {$delay > $best_delay} {
                set best $cell
                set best_delay $delay
            }
        }
        if {$best ne ""} {
            dict set swaps [get_full_name $best] [vt_swap_candidate $best faster]
        }
    }
    return [vt_swap_apply $swaps]
}

proc vt_swap_hold {floor guard {path_args {}}} {
    set unit [vt_swap_unit]
    set swaps [dict create]
    foreach stages [vt_swap_paths min [expr {$floor * $unit}] $path_args] {
        set best ""
        set best_slack [expr {$guard * $unit}]
        foreach stage $stages {
            set pin [get_pins [lindex $stage 0]]
            set cell [get_cells -of_objects $pin]
            if {[dict exists $swaps [get_full_name $cell]]} continue
            if {[vt_swap_candidate $cell slower] eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack > $best_slack} {
                set best $cell
                set best_slack $slack
            }
        }
        if {$best ne ""} {
            dict set swaps [get_full_name $best] [vt_swap_candidate $best slower]
        }
    }
    return [vt_swap_apply $swaps]
}
