# ============================================================================
# clock_figures.tcl : clock arrival figures of a final database
# ============================================================================

# One sta session a level and corner, run by clock_figures.sh, which sets
# the CLOCK_* variables and reads the figure file this writes.

set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![llength $::env(CLOCK_LIBS)]} {
    error "clock_figures: missing input, no Liberty files for $corner"
}
foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_NETLIST) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)] {
    if {![file readable $file]} {
        error "clock_figures: missing input '$file'"
    }
}

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
if {![link_design -no_black_boxes $level]} {
    error "clock_figures: $level does not link, a module or cell has no model"
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver without parasitics that reaches no load (a clock tree dummy
# load, an unread SRAM output) is never extracted. Any other, and any
# partly annotated driver, stops the session.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set section ""
set missing {}
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
        set section partly
    } elseif {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
        set section whole
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend missing $name
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$section eq "partly"} {
            lappend missing $name
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net eq "" || $net eq "NULL"} continue
        set others [expr {[llength [get_pins -quiet -of_objects $net]] \
                          + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$others > 0} {
            lappend missing $name
        }
    } else {
        error "clock_figures: unparsed line in the annotation report: '$line'"
    }
}
if {[llength $missing]} {
    error "clock_figures: [llength $missing] loaded pins or drivers without parasitics, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The late rising arrival in ps at a pin, or empty
proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "" || $path eq "NULL"} {
        return {}
    }
    return [sta::time_sta_ui [$path arrival]]
}

set figures [list "level $level" "corner $corner" \
                 "netlist [file normalize $::env(CLOCK_NETLIST)]" \
                 "parasitics [file normalize $::env(CLOCK_SPEF)]"]

# Mean over every register of each clock, midway between early and late,
# as the port budgets count it
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    set mean [mean_clock_arrival $clock]
    if {$mean == 0} {
        error "clock_figures: $clock reaches no register with a propagated arrival"
    }
    lappend figures [format "registers %s %.3f" $clock $mean]
}

# Port registers, as the lane's views count them: those that launch or
# capture through a port other than the clock and scan ports
if {$level eq "bpe_lane"} {
    set excluded {scan_en test_mode scan_in scan_out}
    set inputs {}
    set outputs {}
    foreach port [all_inputs -no_clocks] {
        if {[regsub {\[[0-9]+\]$} [get_full_name $port] {}] ni $excluded} {
            lappend inputs $port
        }
    }
    foreach port [all_outputs] {
        if {[regsub {\[[0-9]+\]$} [get_full_name $port] {}] ni $excluded} {
            lappend outputs $port
        }
    }
    set sum 0.0
    set count 0
    foreach cell [lsort -unique [concat \
            [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
            [get_fanin -to $outputs -startpoints_only -flat -only_cells]]] {
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $pin] != 1} continue
        set arrival [late_arrival [lindex $pin 0]]
        if {$arrival eq ""} {
            error "clock_figures: port register [get_full_name $cell] has no clock arrival"
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "clock_figures: no port register found"
    }
    lappend figures [format "port_registers clk_core %d %.3f" $count [expr {$sum / $count}]]
}

# Clock pin of each lane instance in the top
if {$level eq "bpe_top"} {
    set lanes {}
    foreach cell [get_cells -quiet * -filter "ref_name == bpe_lane"] {
        lappend lanes [get_full_name $cell]
    }
    set lanes [lsort $lanes]
    if {[llength $lanes] != 4} {
        error "clock_figures: [llength $lanes] bpe_lane instances in bpe_top, not 4"
    }
    foreach lane $lanes {
        set arrival [late_arrival [get_pins $lane/clk_core]]
        if {$arrival eq ""} {
            error "clock_figures: no clock arrival at $lane/clk_core"
        }
        lappend figures [format "lane_pin %s %.3f" $lane $arrival]
    }
}

set file [open $::env(CLOCK_OUT) w]
puts $file [join $figures \n]
close $file
puts "clock_figures: [join [lrange $figures 4 end] {, }]"
