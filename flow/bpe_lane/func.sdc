# ============================================================================
# func.sdc : bpe_lane constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 888.89 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Every lane port faces a port register in the top's crossbar slice. It
# drives a lane input through a BUFx4, and a lane output sees its input pin
# and a short wire, about 4 fF.
set lane_inputs  [all_inputs]
set lane_outputs [all_outputs]
set_load 4 $lane_outputs

# A driving cell on the clock port counts into every arc of a timing model
# written from these constraints, 25 ps at SS, and set_drive 0 does not
# take it off. The lane's views set timing_view, and drive the clock port
# from an ideal source.
if {[info exists ::timing_view] && $::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set ::timing_view_clock_free 1
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they carry 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Port budgets on clk_core
# ----------------------------------------------------------------------------

# One budget set holds for all four lanes, the time in ps that the top
# takes outside the lane, from or to the mean clock arrival at the lane's
# registers: an input's latest and earliest arrival, and an output's
# setup and hold requirement. They come from the flat timing of the
# assembled top, with 30 ps of setup and 15 ps of hold margin
# (doc/budgets.rst). Output hold stays at 0, since the top has the time
# to repair it on its side. The scan ports carry no data in this mode.
set port_budgets {
    ctrl_        {418  1}
    sort_in_     {266  1}
    sort_out_    {421  0}
    box_in_      {296  8}
    fetch_req_   {603  0}
    serve_req_   {363  3}
    serve_resp_  {432  0}
    lookup_req_  {582  0}
    lookup_resp_ {383 23}
    pair_        {367  0}
    rst_core_n   {204  3}
    scan_in      {533  0}
    scan_out     {533  0}
}

set outside [at_mean_arrival clk_core]
foreach {group budget} $port_budgets {
    lassign $budget latest earliest
    set ports [get_ports -quiet ${group}*]
    if {![llength $ports]} {
        error "func.sdc: no lane port in group $group"
    }
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set_input_delay  {*}$outside -max $latest   $ports
        set_input_delay  {*}$outside -min $earliest $ports
    } else {
        set_output_delay {*}$outside -max $latest   $ports
        set_output_delay {*}$outside -min $earliest $ports
    }
}

# Held constant in this mode, and free in the flow's constraints
set_input_delay {*}$outside -max 533 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0   [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# With scan_en low no flop captures its scan input, and no register of the
# top reads a lane's scan_out in this mode, so both carry no data here, as
# at the top. Shift mode times them at 2.5 ns.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
