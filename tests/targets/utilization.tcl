# ============================================================================
# utilization.tcl : placed area of the lane against its core
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The 52% target is a plain figure with no bound word, given to the whole
# percent, so both sides count and it is met by anything that rounds to it.
set target    52.0
set tolerance 0.5
set limit     [format "%.0f%% +-%.1f" $target $tolerance]

judge utilization {
    set block [open_block LANE_DB bpe_lane]
    set dbu   [$block getDbUnitsPerMicron]

    # Cells and SRAMs
    # Fill and decap (LEF class CORE SPACER) are left out, taps and ties
    # count, and so do the SRAMs, as in the sizing of the partition.
    set cell_area  0.0
    set macro_area 0.0
    set cells      0
    set unplaced   {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    item placed [expr {![llength $unplaced]}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"

    # Core
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0.0 || $cells == 0} {
        error "no core area or no cells"
    }

    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set figure [format "%.2f%%" $utilization]
    item utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.1f um2 of %d cells and %.1f um2 of SRAMs in %.1f um2 of core" \
             $cell_area $cells $macro_area $core_area]
}
