# ============================================================================
# floorplan.tcl : lane SRAM placement, keep-outs and reserved M6 bands
# ============================================================================

source $::env(COMMON_FLOW_DIR)/macros.tcl
source $::env(COMMON_FLOW_DIR)/bands.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set box_srams  [macros_of $block fakeram_256x128]
set sort_srams [macros_of $block fakeram7_256x32]
if {[llength $box_srams] != 2 || [llength $sort_srams] != 4} {
    error "floorplan: expected 2 box and 4 sort SRAMs, found [llength $box_srams] and [llength $sort_srams]"
}

# Every SRAM has its pins on its west edge, so R0 faces west and MY east.
set box_width   [expr {[[[lindex $box_srams 0] getMaster] getWidth] / double($dbu)}]
set sort_width  [expr {[[[lindex $sort_srams 0] getMaster] getWidth] / double($dbu)}]
set sort_height [expr {[[[lindex $sort_srams 0] getMaster] getHeight] / double($dbu)}]

# Box SRAMs stand in the two south corners, facing the query logic between
# them, lifted clear of the port registers along the south edge.
foreach inst $box_srams {
    if {![regexp {g_box\\?\[([01])\\?\]\.} [$inst getName] -> bank]} {
        error "floorplan: cannot tell the bank of [$inst getName]"
    }
    set box_bank($bank) $inst
}
set box_y [up_grid [expr {$core_bottom + 12.0}]]
place_macro -macro_name [$box_bank(0) getName] -orientation MY \
    -location [list [up_grid $core_left] $box_y]
place_macro -macro_name [$box_bank(1) getName] -orientation R0 \
    -location [list [down_grid [expr {$core_right - $box_width}]] $box_y]

# Sort SRAMs line the north edge. Bank k of each buffer holds the local
# addresses with bit 0 equal to k, so bank 0 of A and B faces the west sort
# channel and bank 1 the east one.
foreach inst $sort_srams {
    if {![regexp {g_buffer\\?\[([01])\\?\]\.u_buffer_([ab])\.} [$inst getName] -> bank buffer]} {
        error "floorplan: cannot tell the buffer and bank of [$inst getName]"
    }
    set sort($buffer$bank) $inst
}
set sort_y [down_grid [expr {$core_top - $sort_height}]]
set middle [expr {($core_left + $core_right) / 2}]
place_macro -macro_name [$sort(a0) getName] -orientation MY \
    -location [list [up_grid $core_left] $sort_y]
place_macro -macro_name [$sort(b0) getName] -orientation R0 \
    -location [list [down_grid [expr {$middle - $sort_width}]] $sort_y]
place_macro -macro_name [$sort(b1) getName] -orientation MY \
    -location [list [up_grid $middle] $sort_y]
place_macro -macro_name [$sort(a1) getName] -orientation R0 \
    -location [list [down_grid [expr {$core_right - $sort_width}]] $sort_y]

foreach inst [concat $box_srams $sort_srams] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut 1.08 um around every SRAM by the tap step. In front of each
# pin edge a 4 um strip is held to 40% density, so the 75 to 270 pins of
# an SRAM find room to fan out on M2 to M4.
foreach inst [concat $box_srams $sort_srams] {
    pin_edge_blockage $inst 4.0 40
    pin_edge_via_blockage $inst
}

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------

set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set bands [m6_bands $die_bottom $die_height]
block_m6_bands $block $bands $die_left $die_right
foreach band $bands {
    puts [format "floorplan: M6 band %.3f to %.3f um" {*}$band]
}
