# ============================================================================
# pins.tcl : top ports along the south edge, grouped by interface
# ============================================================================

source $::env(COMMON_FLOW_DIR)/pins.tcl

# The register port sits west, the body stream under the box store and
# ingest, the pair stream under the pair merge, and the scan ports east.
set groups {
    {reg_*}
    {clk_reg rst_reg_n}
    {body_*}
    {clk_core rst_core_n}
    {pair_*}
    {scan_en test_mode scan_in* scan_out*}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
place_south_pins $groups [expr {[$die xMin] / double($dbu) + 2.0}] \
    [expr {[$die xMax] / double($dbu) - 2.0}] 8
