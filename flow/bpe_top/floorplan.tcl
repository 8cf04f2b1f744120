# ============================================================================
# floorplan.tcl : lane row, strip SRAMs, keep-outs and reserved M6 bands
# ============================================================================

source $::env(COMMON_FLOW_DIR)/macros.tcl
source $::env(COMMON_FLOW_DIR)/bands.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set middle     [expr {($die_left + $die_right) / 2}]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The four lanes stand upright in one row along the north edge, west to
# east, 8.64 um apart.
set lanes {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL"} {
        error "floorplan: no u_lane$index"
    }
    lappend lanes $inst
}
set lane_width  [um [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set channel     [expr {($die_right - $die_left - 4 * $lane_width) / 3}]
set lane_y      [expr {$die_top - $lane_height}]
foreach inst $lanes index {0 1 2 3} {
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {$die_left + $index * ($lane_width + $channel)}] $lane_y]
}

# ----------------------------------------------------------------------------
# Strip SRAMs
# ----------------------------------------------------------------------------

# The cell table banks pair up facing a 20 um channel each, backs together
# in the middle of the strip, just under the crossbar slices along the
# strip's north edge.
set banks {}
foreach index {0 1 2 3} {
    set inst [$block findInst "u_cell_table.u_bank$index.u_macro"]
    if {$inst eq "NULL"} {
        error "floorplan: no cell table bank $index"
    }
    lappend banks $inst
}
set bank_width  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set bank_gap    20.0
set bank_y      [down_grid [expr {$lane_y - 36.0 - $bank_height}]]
set bank_x0     [expr {$middle - 2 * $bank_width - $bank_gap}]
lassign $banks bank0 bank1 bank2 bank3
place_macro -macro_name [$bank0 getName] -orientation MY \
    -location [list [up_grid $bank_x0] $bank_y]
place_macro -macro_name [$bank1 getName] -orientation R0 \
    -location [list [up_grid [expr {$bank_x0 + $bank_width + $bank_gap}]] $bank_y]
place_macro -macro_name [$bank2 getName] -orientation MY \
    -location [list [up_grid [expr {$middle + 0.048}]] $bank_y]
place_macro -macro_name [$bank3 getName] -orientation R0 \
    -location [list [up_grid [expr {$middle + $bank_width + $bank_gap}]] $bank_y]

# The three box store slices stand upright west of the cell table, pins
# east toward the ingest and gather logic, 10 um apart.
set slices {}
foreach index {0 1 2} {
    set inst [$block findInst "u_box_store.u_store$index.u_macro"]
    if {$inst eq "NULL"} {
        error "floorplan: no box store slice $index"
    }
    lappend slices $inst
}
set slice_width  [um [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [um [[[lindex $slices 0] getMaster] getHeight]]
set slice_gap    10.0
set slice_y      [up_grid [expr {($lane_y - $slice_height) / 2}]]
set slice_x      [expr {$bank_x0 - 24.0 - 3 * $slice_width - 2 * $slice_gap}]
foreach inst $slices {
    place_macro -macro_name [$inst getName] -orientation MY \
        -location [list [up_grid $slice_x] $slice_y]
    set slice_x [expr {$slice_x + $slice_width + $slice_gap}]
}

foreach inst [concat $lanes $banks $slices] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut 1.08 um around every macro by the tap step. The SRAM pin
# edges get a 4 um strip held to 40% density for their fan-out.
foreach inst [concat $banks $slices] {
    pin_edge_blockage $inst 4.0 40
    pin_edge_via_blockage $inst
}

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------

# The lanes' bands continue across the channels, blocked on M6 from the
# west edge to the east edge at the lanes' own heights.
set bands {}
foreach band [m6_bands 0.0 $lane_height] {
    lappend bands [list [expr {$lane_y + [lindex $band 0]}] [expr {$lane_y + [lindex $band 1]}]]
}
block_m6_bands $block $bands $die_left $die_right
foreach band $bands {
    puts [format "floorplan: M6 band %.3f to %.3f um" {*}$band]
}

# No cell stands in a channel at a band's height: the detailed route had
# to leave such a cell through vias on M6, and left one short against the
# band's blockage there. The lanes fill the row from edge to edge, so the
# rows that meet a band are taken out whole, before the tap step.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach band $bands {
        lassign $band low high
        if {[$box yMax] > round($low * $dbu) && [$box yMin] < round($high * $dbu)} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "floorplan: $removed rows at the bands removed"

