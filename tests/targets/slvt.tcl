# ============================================================================
# slvt.tcl : SLVT share of the cells of each level and overall
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set most  32.0
set limit [format "<= %.0f%% of cells" $most]

# Standard cells of a level by threshold voltage. Taps, fill and decap
# carry no logic and are left out, ties count. A standard cell whose
# name gives no threshold voltage cannot be judged.
proc vt_counts {block} {
    set counts [dict create R 0 L 0 SL 0]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {[$master isBlock]} continue
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
        if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            lappend unknown "[$master getName] ($type)"
            continue
        }
        dict incr counts $vt
    }
    if {[llength $unknown]} {
        error "[llength $unknown] cells of no known threshold voltage: [lrange [lsort -unique $unknown] 0 4]"
    }
    return $counts
}

proc share {slvt cells} {
    return [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
}

judge slvt {
    set lane_block [open_block LANE_DB bpe_lane]
    set top_block  [open_block TOP_DB bpe_top]

    # Each level
    set lanes 0
    foreach inst [$top_block getInsts] {
        if {[[$inst getMaster] getName] eq "bpe_lane"} { incr lanes }
    }
    item lane_count [expr {$lanes == 4}] "$lanes instances of bpe_lane in the top"

    set lane [vt_counts $lane_block]
    set top  [vt_counts $top_block]
    foreach level {lane top} {
        set counts [set $level]
        set cells  [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
        set slvt   [dict get $counts SL]
        set ${level}_cells $cells
        set ${level}_share [share $slvt $cells]
        item $level [expr {$cells > 0 && [set ${level}_share] <= $most}] \
            [format "%.2f%%, %d SLVT, %d LVT and %d RVT of %d cells" [set ${level}_share] \
                 $slvt [dict get $counts L] [dict get $counts R] $cells]
    }

    # Overall, with every lane instance counted
    set cells   [expr {$top_cells + $lanes * $lane_cells}]
    set slvt    [expr {[dict get $top SL] + $lanes * [dict get $lane SL]}]
    set overall [share $slvt $cells]
    item overall [expr {$overall <= $most}] [format "%.2f%%, %d SLVT of %d cells" $overall $slvt $cells]

    set figure [format "%.2f%% (lane %.2f%%, top %.2f%%)" $overall $lane_share $top_share]
}
