# ============================================================================
# shift.sdc : bpe_lane constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Every lane port faces a port register in the top's crossbar slice. It
# drives a lane input through a BUFx4, and a lane output sees its input pin
# and a short wire, about 4 fF.
set lane_inputs  [all_inputs]
set lane_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
set_load 4 $lane_outputs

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

# The top's earliest arrival at a lane input does not depend on the
# period, so the inputs keep their earliest arrival of functional mode
# (func.sdc), and every port gets 2.5 ns as its latest.
set earliest {
    ctrl_        1
    sort_in_     1
    box_in_      8
    serve_req_   3
    lookup_resp_ 23
    rst_core_n   3
}

set outside [at_mean_arrival clk_core]
foreach port [all_inputs -no_clocks] {
    set min 0
    foreach {group delay} $earliest {
        if {[string match "$group*" [get_full_name $port]]} {
            set min $delay
        }
    }
    set_input_delay {*}$outside -max 2500 $port
    set_input_delay {*}$outside -min $min $port
}
set_output_delay {*}$outside -max 2500 $lane_outputs
set_output_delay {*}$outside -min 0    $lane_outputs
