# ============================================================================
# func.sdc : bpe_top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 888.89 [get_ports clk_core]
create_clock -name clk_reg  -period 5000   [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they carry 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Body and pair streams, clk_core
# ----------------------------------------------------------------------------

set core_side [at_mean_arrival clk_core]

set_input_delay  {*}$core_side -max 445 [get_ports -filter "direction == input"  body_*]
set_input_delay  {*}$core_side -min 0   [get_ports -filter "direction == input"  body_*]
set_output_delay {*}$core_side -max 445 [get_ports -filter "direction == output" body_*]
set_output_delay {*}$core_side -min 0   [get_ports -filter "direction == output" body_*]

set_input_delay  {*}$core_side -max 355 [get_ports -filter "direction == input"  pair_*]
set_input_delay  {*}$core_side -min 0   [get_ports -filter "direction == input"  pair_*]
set_output_delay {*}$core_side -max 355 [get_ports -filter "direction == output" pair_*]
set_output_delay {*}$core_side -min 0   [get_ports -filter "direction == output" pair_*]

# ----------------------------------------------------------------------------
# Register port, clk_reg
# ----------------------------------------------------------------------------

set reg_side [at_mean_arrival clk_reg]

set_input_delay  {*}$reg_side -max 2500 [get_ports -filter "direction == input"  reg_*]
set_input_delay  {*}$reg_side -min 0    [get_ports -filter "direction == input"  reg_*]
set_output_delay {*}$reg_side -max 2500 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$reg_side -min 0    [get_ports -filter "direction == output" reg_*]

# ----------------------------------------------------------------------------
# Register crossing, clk_reg and clk_core
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Each path between them ends on a
# synchronizer's first stage or on request fields and read data that stay
# held while a synchronized level qualifies them, so a path is bounded to
# one clk_core period, without clock latency, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core] 888.89
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]  888.89
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset enters its domain through a two-stage synchronizer, so it is
# bounded to one period of that domain's clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 888.89
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n]  5000
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports keep their shift budgets, on clk_reg for the clk_reg chain
# and on clk_core for every other chain.
set reg_chain    {scan_in[108] scan_out[108]}
set core_inputs  {}
set core_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_full_name $port] in $reg_chain} continue
    if {[get_property $port direction] eq "input"} {
        lappend core_inputs $port
    } else {
        lappend core_outputs $port
    }
}
set_input_delay  {*}$core_side -max 2500 $core_inputs
set_input_delay  {*}$core_side -min 0    $core_inputs
set_output_delay {*}$core_side -max 2500 $core_outputs
set_output_delay {*}$core_side -min 0    $core_outputs
set_input_delay  {*}$reg_side  -max 2500 [get_ports [lindex $reg_chain 0]]
set_input_delay  {*}$reg_side  -min 0    [get_ports [lindex $reg_chain 0]]
set_output_delay {*}$reg_side  -max 2500 [get_ports [lindex $reg_chain 1]]
set_output_delay {*}$reg_side  -min 0    [get_ports [lindex $reg_chain 1]]

# With scan_en low no flop captures its scan input, so nothing from
# scan_in is ever captured and scan_out carries no data in this mode.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
