# ============================================================================
# timing.tcl : placed setup timing of one mode at the slow corner
# ============================================================================

# Run through ORFS 'make run' for its library list. TIMING_DB names the
# database, TIMING_SDC the mode's constraints and TIMING_REPORT the report.

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "database    $::env(TIMING_DB)"
puts $report "constraints $::env(TIMING_SDC)"
puts $report [format "setup WNS   %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS   %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "violations  %d endpoints" [sta::endpoint_violation_count max]]
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -violators >> $::env(TIMING_REPORT)
