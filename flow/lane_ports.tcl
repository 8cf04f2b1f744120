# ============================================================================
# lane_ports.tcl : worst slack of each lane port group, lane alone
# ============================================================================

# Run in sta from flat.mk, one session a corner, on the final lane with its
# extracted parasitics and functional constraints. Inputs count at the
# first pins on the port's net, outputs at the port.
set corner $::env(FLAT_CORNER)
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS) \
                  $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF) $::env(LANE_SDC)] {
    if {![file readable $file]} {
        error "lane ports: missing input '$file'"
    }
}

foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
if {![link_design -no_black_boxes bpe_lane]} {
    error "lane ports: bpe_lane does not link"
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
read_spef $::env(FLAT_LANE_SPEF)
if {![info exists ::port_budgets]} {
    error "lane ports: $::env(LANE_SDC) sets no port_budgets"
}
source [file join [file dirname [info script]] common port_groups.tcl]
sta::find_timing

# Worst slack by group and check
set members {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set group [port_group $name]
    if {$group eq "none"} continue
    if {$group eq ""} {
        error "lane ports: port $name is in no port group"
    }
    dict lappend members $group $port
}
set figures {}
dict for {group ports} $members {
    set side [expr {[dict get $port_groups $group] eq "in" ? "-from" : "-to"}]
    foreach check {setup hold} delay {max min} {
        foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
            set slack [get_property $path_end slack]
            set key [list $group $check]
            if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
                dict set figures $key $slack
            }
        }
    }
}

set format "%-8s %-12s %-4s %-6s %9s %9s %9s"
set table [list [format $format corner group dir check slack_ps latest_ps earliest_ps]]
foreach {group direction} $port_groups {
    lassign [dict get $::port_budgets $group] latest earliest
    foreach check {setup hold} {
        set slack none
        if {[dict exists $figures [list $group $check]]} {
            set slack [format %.1f [dict get $figures [list $group $check]]]
        }
        lappend table [format $format $corner $group $direction $check $slack $latest $earliest]
    }
}
set file [open $::env(LANE_PORTS) w]
puts $file [join $table \n]
close $file
puts "lane ports: $corner done, $::env(LANE_PORTS)"
