# ============================================================================
# channels.tcl : channels between the lane instances of the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set most  10.0
set limit [format "<= %.0f um" $most]

judge channels {
    set block [open_block TOP_DB bpe_top]
    set die   [$block getDieArea]

    # Lane row
    set lanes {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_lane$index]
        if {$inst eq "NULL"} {
            error "no instance u_lane$index"
        }
        if {[[$inst getMaster] getName] ne "bpe_lane" || ![$inst isPlaced]} {
            error "u_lane$index is not a placed bpe_lane"
        }
        lappend lanes $inst
    }
    set lane_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "bpe_lane"} { incr lane_count }
    }
    item lane_count [expr {$lane_count == 4}] "$lane_count instances of bpe_lane"

    set first [lindex $lanes 0]
    foreach inst $lanes {
        set box [$inst getBBox]
        item row/[$inst getName] \
            [expr {[$inst getOrient] eq [$first getOrient] && [$box yMin] == [[$first getBBox] yMin]}] \
            [format "%s at (%.3f, %.3f) um" [$inst getOrient] [um $block [$box xMin]] [um $block [$box yMin]]]
    }

    # Gaps between neighbors, west to east
    set widest 0.0
    foreach west [lrange $lanes 0 2] east [lrange $lanes 1 3] {
        set gap [um $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set widest [expr {max($widest, $gap)}]
        item channel/[$west getName]-[$east getName] [expr {$gap >= 0.0 && $gap <= $most}] \
            [format "%.3f um" $gap]
    }

    # The die's edge lies against the next block of the cluster, so a margin
    # between a lane and the edge widens the channel to that block's
    # partition and is held to the same limit.
    set west_box [[lindex $lanes 0] getBBox]
    set east_box [[lindex $lanes 3] getBBox]
    set margins [list \
        west  [expr {[$west_box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$east_box xMax]}] \
        north [expr {[$die yMax] - [$west_box yMax]}]]
    foreach {side margin} $margins {
        set margin [um $block $margin]
        set widest [expr {max($widest, $margin)}]
        item margin/$side [expr {$margin >= 0.0 && $margin <= $most}] [format "%.3f um to the die edge" $margin]
    }

    set figure [format "widest %.3f um" $widest]
}
