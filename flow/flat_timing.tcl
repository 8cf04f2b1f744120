# ============================================================================
# flat_timing.tcl : flat timing of bpe_top across its lane boundaries
# ============================================================================

# Run in sta, one session a corner and mode, from flat.mk, which sets the
# FLAT_* variables. FLAT_PARASITICS=none and FLAT_CLOCKS=ideal serve only
# development runs on databases that have no extraction or no clock tree.

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)
set clocks     $::env(FLAT_CLOCKS)

if {$parasitics ni {extracted none}} {
    error "flat: FLAT_PARASITICS is '$parasitics', not extracted or none"
}
if {$clocks ni {propagated ideal}} {
    error "flat: FLAT_CLOCKS is '$clocks', not propagated or ideal"
}

# ============================================================================
# Inputs
# ============================================================================

set inputs [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]
if {$parasitics eq "extracted"} {
    lappend inputs $::env(FLAT_LANE_SPEF) $::env(FLAT_TOP_SPEF)
}
if {![llength $::env(FLAT_LIBS)] || ![llength $::env(FLAT_MACRO_LIBS)]} {
    error "flat: missing input, no Liberty files for corner $corner"
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS) $inputs] {
    if {![file readable $file]} {
        error "flat: missing input '$file'"
    }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

# The kit's libraries come first, since the first Liberty read sets the
# units (ps and fF), and the SRAM views are in ns and pF.
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}

# The top's netlist holds bpe_lane as a bare instance, so the lane's
# module is read first and every cell must then find a model. A missing
# model is only a warning, so the result of the link is checked.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes bpe_top]} {
    error "flat: bpe_top does not link, a module or cell has no model"
}

set lanes {}
foreach cell [get_cells * -filter "ref_name == bpe_lane"] {
    lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {![llength $lanes]} {
    error "flat: bpe_top has no bpe_lane instance"
}

# ============================================================================
# Constraints
# ============================================================================

# Constants stop at the clock gates' SE pins. Shift mode holds SE at 1,
# which makes the condition of one of the ICG's CLK to GCLK arcs true, and
# OpenSTA then disables the arc without a condition, the only one that
# carries the rising edge, so the gated registers would have no clock. With
# SE unknown the gate keeps all its arcs, a superset of the mode's clock
# paths, while every other pin keeps the mode's constants. This comes
# first, so that the SDC's mean arrival counts the gated registers.
set gates        [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
if {[llength $gate_enables] != [llength $gates]} {
    error "flat: [llength $gates] clock gates but [llength $gate_enables] SE pins"
}
if {[llength $gate_enables]} {
    set_logic_dc $gate_enables
}

# With the tree built, the SDC refers the top's port budgets to the
# register nearest the mean clock arrival, which here is taken over the
# lanes' registers too. Only the top's own ports carry such budgets.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# ============================================================================
# Parasitics
# ============================================================================

# The lane instance that holds a pin or cell, or top
proc part_of {name} {
    if {[regexp {^([^/]+)/} $name -> part] && $part in $::lanes} {
        return $part
    }
    return top
}

set annotation {}
if {$parasitics eq "extracted"} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]

    # The report lists drivers without parasitics, then partly annotated
    # drivers, each followed by its loads without parasitics. Pins are
    # counted in the part that holds them, so that a lane SPEF that was not
    # read shows in its own lane.
    foreach part [concat top $lanes] {
        dict set annotation $part {}
    }
    set section ""
    foreach line [split $unannotated \n] {
        if {[string match "Found * partially *" $line]} {
            set section partly
        } elseif {[string match "Found *" $line]} {
            set section whole
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            dict lappend annotation [part_of $name] $name
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section ne "whole"} continue

            # A driver that reaches no load (an unread SRAM output, a clock
            # tree dummy load, an ignored body bit) is never extracted.
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } else {
                set net [get_nets -quiet $name]
            }
            # An unconnected pin gives the net NULL.
            if {$net eq "" || $net eq "NULL"} continue
            set others [expr {[llength [get_pins -quiet -of_objects $net]] \
                              + [llength [get_ports -quiet -of_objects $net]] - 1}]
            if {$others > 0} {
                dict lappend annotation [part_of $name] $name
            }
        } elseif {[string trim $line] ne ""} {
            error "flat: unexpected line in the annotation report: '$line'"
        }
    }
}

# ============================================================================
# Path groups
# ============================================================================

# Registers, SRAMs and clock gates are the start and end points. A path
# crosses a boundary when it starts in one part and ends in the other.
set sequential [concat [all_registers] \
                       [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
                       [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
foreach part [concat top $lanes] {
    set cells($part) {}
}
foreach cell $sequential {
    lappend cells([part_of [get_full_name $cell]]) $cell
}

# Full paths with the clock trees expanded and the boundary pins shown
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 1 0 1 1 1 0 0
sta::set_report_path_digits 1

# The worst path of a query over every path group, as slack, startpoint,
# endpoint and report, or empty. The next query frees its path ends, so
# they are read at once.
proc worst_path {delay args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        return {}
    }
    sta::redirect_string_begin
    sta::report_path_ends [list $worst]
    set text [sta::redirect_string_end]
    return [list [get_property $worst slack] \
                 [get_full_name [get_property $worst startpoint]] \
                 [get_full_name [get_property $worst endpoint]] \
                 $text]
}

set rows {}
set missing {}
foreach lane $lanes {
    set lane_inputs  [get_pins $lane/* -filter "direction == input"]
    set lane_outputs [get_pins $lane/* -filter "direction == output"]
    set queries [list \
        in     [list -from $cells(top)   -through $lane_inputs  -to $cells($lane)] \
        out    [list -from $cells($lane) -through $lane_outputs -to $cells(top)] \
        inside [list -from $cells($lane) -to $cells($lane)]]
    foreach {paths query} $queries {
        foreach {check delay} {setup max hold min} {
            set path [worst_path $delay {*}$query]
            if {$path eq "" && $paths ne "inside"} {
                lappend missing "$lane $paths $check"
            }
            lappend rows [list $lane $paths $check $path]
        }
    }
}
foreach {check delay} {setup max hold min} {
    lappend rows [list top inside $check [worst_path $delay -from $cells(top) -to $cells(top)]]
}

# ============================================================================
# Clock arrival at the lane boundary
# ============================================================================

# A lane port register launches or captures a path through a lane pin other
# than the clock and scan pins. The slice registers of lane N are every
# register of the top's slice N. The two groups must meet in the late rising
# arrival at their clock pins, within the limit at the slow corner in
# functional mode.
set meet_clock    clk_core
set meet_limit    30.0
set meet_excluded {clk_core scan_en test_mode scan_in scan_out}

set registers {}
foreach cell [all_registers] {
    if {![string match fakeram* [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] $cell
    }
}

# The late arrival in ps of a rising clock edge at a register's clock pin,
# or empty where the pin has none. Given a clock, the arrival must come from
# that clock alone.
proc clock_arrival {cell {clock ""}} {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin] != 1} {
        return {}
    }
    set clocks {}
    foreach pin_clock [get_property $pin clocks] {
        lappend clocks [get_name $pin_clock]
    }
    if {![llength $clocks] || ($clock ne "" && $clocks ne [list $clock])} {
        return {}
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "" || $path eq "NULL"} {
        return {}
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Count, min, mean and max of a list of arrivals
proc arrival_statistics {arrivals} {
    set sorted [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $sorted {
        set sum [expr {$sum + $arrival}]
    }
    return [list [llength $sorted] [lindex $sorted 0] \
                 [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

sta::find_timing

# Paths from or to a register without a clock would drop out of every row
# unseen, so each register and SRAM must have one.
set unclocked_anywhere {}
foreach cell [all_registers] {
    if {[clock_arrival $cell] eq ""} {
        lappend unclocked_anywhere [get_full_name $cell]
    }
}

set meet {}
set unclocked {}
set unfound {}
foreach lane $lanes {
    if {![regexp {([0-9]+)$} $lane -> index]} {
        error "flat: lane instance '$lane' has no number"
    }

    # Lane port registers
    set boundary_inputs {}
    set boundary_outputs {}
    foreach pin [get_pins $lane/*] {
        regsub {^.*/} [get_full_name $pin] {} port
        regsub {\[[0-9]+\]$} $port {} port
        if {$port in $meet_excluded} continue
        if {[get_property $pin direction] eq "input"} {
            lappend boundary_inputs $pin
        } else {
            lappend boundary_outputs $pin
        }
    }
    set ends {}
    if {[llength $boundary_inputs]} {
        set ends [get_fanout -from $boundary_inputs -endpoints_only -flat -only_cells]
    }
    set starts {}
    if {[llength $boundary_outputs]} {
        set starts [get_fanin -to $boundary_outputs -startpoints_only -flat -only_cells]
    }
    set port_cells {}
    foreach cell [concat $ends $starts] {
        set name [get_full_name $cell]
        if {[part_of $name] eq $lane && [dict exists $registers $name]} {
            dict set port_cells $name $cell
        }
    }

    # Slice registers
    set slice_pattern "u_xbar.u_slice$index.*"
    set slice_cells {}
    dict for {name cell} $registers {
        if {[string match $slice_pattern $name]} {
            dict set slice_cells $name $cell
        }
    }

    # Arrivals and figures
    set groups {}
    if {![dict size $port_cells]} {
        lappend unfound "lane port register in $lane"
    }
    if {![dict size $slice_cells]} {
        lappend unfound "slice register matching $slice_pattern"
    }
    foreach {group group_cells} [list port $port_cells slice $slice_cells] {
        set arrivals {}
        dict for {name cell} $group_cells {
            set arrival [clock_arrival $cell $meet_clock]
            if {$arrival eq ""} {
                lappend unclocked $name
            } else {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals]} {
            dict set groups $group [arrival_statistics $arrivals]
        } else {
            dict set groups $group {}
        }
    }
    dict set meet $lane $groups
}

# ============================================================================
# Port groups
# ============================================================================

# The worst setup and hold slack of the boundary paths through each group
# of lane ports. A path counts at the first leaf pins past the lane pin,
# inside the lane for an input and in the top for an output, where only
# the paths through that pin's net arrive.
source [file join [file dirname [info script]] common port_groups.tcl]

proc leaf_pins {net direction} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

set port_rows {}
set port_failures {}
foreach lane $lanes {
    set figures {}
    foreach pin [get_pins $lane/*] {
        regsub {^.*/} [get_full_name $pin] {} port
        set group [port_group $port]
        if {$group eq "none"} continue
        if {$group eq ""} {
            lappend port_failures "lane port $port of $lane is in no port group"
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set net [get_nets -quiet [get_full_name $pin]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} {
            lappend port_failures "lane pin [get_full_name $pin] has no net past it"
            continue
        }
        set loads [leaf_pins $net input]
        foreach check {setup hold} property {slack_max slack_min} {
            set key [list $group $check]
            if {![dict exists $figures $key]} {
                dict set figures $key [list {} 0]
            }
            lassign [dict get $figures $key] worst count
            foreach load $loads {
                set slack [get_property $load $property]
                if {$slack eq "" || abs($slack) > 1e20} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set figures $key [list $worst [incr count]]
        }
    }
    if {![dict size $figures]} {
        lappend port_failures "no port group measured in $lane"
    }
    foreach group [dict keys $port_groups] {
        foreach check {setup hold} {
            if {[dict exists $figures [list $group $check]]} {
                lappend port_rows [concat $lane $group $check [dict get $figures [list $group $check]]]
            }
        }
    }
}

# ============================================================================
# Reports
# ============================================================================

set row_format "%-8s %-8s %-6s %-7s %-6s %9s  %s -> %s"
set table {}
lappend table [format $row_format instance corner mode paths check slack_ps startpoint endpoint]
foreach row $rows {
    lassign $row part paths check path
    if {$path eq ""} {
        lappend table [format $row_format $part $corner $mode $paths $check none - -]
    } else {
        lassign $path slack start end
        lappend table [format $row_format $part $corner $mode $paths $check \
                           [format %.1f $slack] $start $end]
    }
}

set file [open $::env(FLAT_TABLE) w]
puts $file [join $table \n]
close $file

# Arrivals by group, then the two figures of each lane
set group_format "%-8s %-6s %9s %9s %9s %9s"
set groups_table {}
lappend groups_table [format $group_format lane group registers min_ps mean_ps max_ps]
set meet_format "%-8s %-8s %-6s %18s %9s %8s  %s"
set meet_table {}
lappend meet_table [format $meet_format lane corner mode mean_difference_ps spread_ps limit_ps result]
set meet_judged [expr {$corner eq "slow" && $mode eq "func"}]
set meet_failures {}
dict for {lane groups} $meet {
    foreach group {port slice} {
        set figures [dict get $groups $group]
        if {![llength $figures]} {
            lappend groups_table [format $group_format $lane $group 0 - - -]
            continue
        }
        lassign $figures count low mean high
        lappend groups_table [format $group_format $lane $group $count \
                                  [format %.1f $low] [format %.1f $mean] [format %.1f $high]]
    }

    set port  [dict get $groups port]
    set slice [dict get $groups slice]
    if {![llength $port] || ![llength $slice]} {
        lappend meet_table [format $meet_format $lane $corner $mode none none - "not measured"]
        continue
    }
    set difference [expr {[lindex $slice 2] - [lindex $port 2]}]
    set spread [expr {max([lindex $port 3], [lindex $slice 3]) - min([lindex $port 1], [lindex $slice 1])}]
    set limit -
    set result -
    if {$meet_judged} {
        set limit [format %.0f $meet_limit]
        if {abs($difference) <= $meet_limit} {
            set result pass
        } else {
            set result fail
            lappend meet_failures [format "%s port and slice registers differ by %.1f ps in mean clock arrival, over %.0f ps" \
                                       $lane $difference $meet_limit]
        }
    }
    lappend meet_table [format $meet_format $lane $corner $mode \
                            [format %.1f $difference] [format %.1f $spread] $limit $result]
}

set file [open $::env(FLAT_MEET) w]
puts $file [join $meet_table \n]
close $file

# Port groups, worst slack in ps
set port_format "%-8s %-8s %-6s %-12s %-4s %-6s %9s %5s"
set port_table {}
lappend port_table [format $port_format instance corner mode group dir check slack_ps pins]
foreach row $port_rows {
    lassign $row lane group check slack count
    lappend port_table [format $port_format $lane $corner $mode $group \
                            [dict get $port_groups $group] $check \
                            [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $count]
}
set file [open $::env(FLAT_PORTS) w]
puts $file [join $port_table \n]
close $file

set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing of bpe_top, corner $corner, mode $mode"
puts $report ""
puts $report "lane netlist     $::env(FLAT_LANE_NETLIST)"
puts $report "top netlist      $::env(FLAT_TOP_NETLIST)"
puts $report "constraints      $::env(FLAT_SDC)"
if {$clocks eq "propagated"} {
    puts $report "clocks           propagated"
} else {
    puts $report "clocks           ideal (development run)"
}
puts $report "clock gates      SE left unknown at [llength $gate_enables] ICG cells"
if {$parasitics eq "extracted"} {
    puts $report "lane parasitics  $::env(FLAT_LANE_SPEF), read at [join $lanes {, }]"
    puts $report "top parasitics   $::env(FLAT_TOP_SPEF)"
} else {
    puts $report "parasitics       none, pin loads only (development run)"
}
puts $report "libraries"
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)] {
    puts $report "  $lib"
}
puts $report ""
if {$parasitics eq "extracted"} {
    puts $report "Loaded pins without parasitics"
    dict for {part names} $annotation {
        puts $report [format "  %-8s %d  %s" $part [llength $names] [lrange $names 0 4]]
    }
    puts $report ""
}
puts $report "Late rising arrival of $meet_clock at lane port and slice registers, ps"
puts $report [join $groups_table \n]
puts $report ""
puts $report [join $meet_table \n]
if {[llength $unclocked]} {
    puts $report ""
    puts $report "Registers without a $meet_clock arrival, [llength $unclocked] in all"
    foreach name [lrange $unclocked 0 19] {
        puts $report "  $name"
    }
}
if {[llength $unclocked_anywhere]} {
    puts $report ""
    puts $report "Registers without a clock arrival, [llength $unclocked_anywhere] in all"
    foreach name [lrange $unclocked_anywhere 0 19] {
        puts $report "  $name"
    }
}
puts $report ""
puts $report "Worst slack of the boundary paths through each group of lane ports, ps"
puts $report [join $port_table \n]
puts $report ""
puts $report "Worst slack by part, ps"
puts $report [join $table \n]
foreach row $rows {
    lassign $row part paths check path
    if {$path eq ""} continue
    puts $report ""
    puts $report "==== $part $paths $check"
    puts $report [lindex $path 3]
}
close $report

# ============================================================================
# Verdict
# ============================================================================

set failures {}
dict for {part names} $annotation {
    if {[llength $names]} {
        lappend failures "$part has [llength $names] loaded pins without parasitics"
    }
}
foreach item $missing {
    lappend failures "no boundary path for $item"
}
foreach item $unfound {
    lappend failures "no $item"
}
if {[llength $unclocked_anywhere]} {
    lappend failures "[llength $unclocked_anywhere] registers without a clock arrival"
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] lane port or slice registers without a $meet_clock arrival"
}
set failures [concat $failures $meet_failures $port_failures]

# Negative slack of a part or a lane port group
foreach row $rows {
    lassign $row part paths check path
    if {$path eq ""} continue
    lassign $path slack start end
    if {$slack < 0} {
        lappend failures [format "%s %s %s slack %.1f ps, %s -> %s" $part $paths $check $slack $start $end]
    }
}
foreach row $port_rows {
    lassign $row lane group check slack count
    if {$slack ne "" && $slack < 0} {
        lappend failures [format "%s port group %s %s slack %.1f ps" $lane $group $check $slack]
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "flat: FAIL $corner $mode: $failure"
    }
    exit 1
}
puts "flat: $corner $mode done, [llength $lanes] lanes, report $::env(FLAT_REPORT)"
