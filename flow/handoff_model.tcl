# ============================================================================
# handoff_model.tcl : timing model of the routed top at one corner
# ============================================================================

# Run through ORFS 'make run' with CORNER set, one session a corner, as
# the lane's views. VIEW_DB names the final database, VIEW_SDC its
# functional constraints, VIEW_SPEF its parasitics and VIEW_LIB the model.

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

# The top's constraints drive every input through a BUFx4, the clock
# ports too, and write_timing_model would count that driver into every
# arc of the model. The clock ports are left out of set_driving_cell while
# the constraints are read, since set_drive 0 does not take a driving cell
# off again.
set ::timing_view 1
set clock_ports_freed {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} {
            lappend ::clock_ports_freed [get_full_name $port]
        } else {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "model: clock ports without a driving cell: [lsort -unique $clock_ports_freed]"

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# A lane that does not link to its model would leave the top's arcs
# through it out of the model.
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -quiet $name]]
    if {$cell eq "" || [get_name $cell] ne "bpe_lane"} {
        error "model: $name has no bpe_lane model"
    }
}

write_timing_model $::env(VIEW_LIB)
