# ============================================================================
# scan_enable.tcl : scan enable tree delay of a final database
# ============================================================================

# Run through ORFS 'make run' with CORNER set. SCAN_DB names the database,
# SCAN_SPEF its parasitics, SCAN_SDC the shift constraints and SCAN_REPORT
# the table to write.

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SCAN_DB)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SCAN_SPEF)

# The enable switches at time 0 through the port's driving cell, so an
# arrival is the tree's delay from the port.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]
sta::find_timing

# Scan flops, clock gates and the lanes' scan enable pins
set groups [dict create \
    scan_flops  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == SE"] \
    clock_gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == SE"] \
    lane_pins   [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == bpe_lane"] -filter "name == scan_en"]]

proc arrival {pin min_max} {
    set times {}
    foreach rf {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $min_max]
        if {$path ne "" && $path ne "NULL"} {
            lappend times [sta::time_sta_ui [$path arrival]]
        }
    }
    if {![llength $times]} {
        return {}
    }
    return [expr {$min_max eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}

set design [[ord::get_db_block] getName]
set corner [dict get {WC slow BC fast TC typical} $::env(CORNER)]
set rows {}
set unreached 0
dict for {group pins} $groups {
    if {![llength $pins]} continue
    set early {}
    set late {}
    foreach pin $pins {
        set min [arrival $pin min]
        set max [arrival $pin max]
        if {$min eq "" || $max eq ""} {
            incr unreached
            puts "scan_enable: no arrival at [get_full_name $pin]"
            continue
        }
        lappend early $min
        lappend late $max
    }
    lappend rows [format "%-8s %-7s %-12s %6d %9.1f %9.1f" $design $corner $group [llength $pins] \
                      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-8s %-7s %-12s %6s %9s %9s" level corner pins count min_ps max_ps]
puts $report [join $rows \n]
close $report

if {![llength $rows] || $unreached} {
    error "scan_enable: $unreached pins without an arrival, [llength $rows] groups"
}
