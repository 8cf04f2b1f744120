# ============================================================================
# late_clock.sdc : one lane's clock entry 400 ps late
# ============================================================================

# Appended to the functional constraints after a line that sets late_lane.
# The delay stands in for a lane insertion delay that the top's clock tree
# does not count.
set late_inputs [get_pins -of_objects [get_nets $late_lane/clk_core] -filter "direction == input"]
if {![llength $late_inputs]} {
    error "late_clock: $late_lane/clk_core drives no cell"
}
foreach pin $late_inputs {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set_assigned_delay -cell -from $pin -to $output 400
    }
}
