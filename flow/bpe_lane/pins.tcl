# ============================================================================
# pins.tcl : lane ports along the south edge, grouped by interface
# ============================================================================

source $::env(COMMON_FLOW_DIR)/pins.tcl

set groups {
    {ctrl_*}
    {sort_in_*}
    {sort_out_*}
    {box_in_*}
    {fetch_req_*}
    {serve_req_*}
    {serve_resp_*}
    {lookup_req_*}
    {lookup_resp_*}
    {pair_*}
    {scan_en test_mode scan_in* scan_out*}
    {clk_core rst_core_n}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
place_south_pins $groups [expr {[$core xMin] / double($dbu) + 0.5}] \
    [expr {[$core xMax] / double($dbu) - 0.5}] 4
