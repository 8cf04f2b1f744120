# ============================================================================
# bands.tcl : reserved M6 bands of a lane outline
# ============================================================================

# Three bands, each a ninth of the lane's height and so a third of its M6
# tracks together, centered in the three thirds of the outline, with edges
# midway between M6 tracks. The lane and the top both call this, so the
# bands sit at one height in every lane.
proc m6_bands {bottom height} {
    set track_pitch  0.064
    set track_offset 0.016
    set bands {}
    foreach third {0 1 2} {
        set centre [expr {$bottom + ($third + 0.5) * $height / 3.0}]
        set low    [expr {$centre - $height / 18.0}]
        set high   [expr {$centre + $height / 18.0}]
        set low    [expr {$track_offset + round(($low - $track_offset) / $track_pitch) * $track_pitch - $track_pitch / 2}]
        set high   [expr {$track_offset + round(($high - $track_offset) / $track_pitch) * $track_pitch - $track_pitch / 2}]
        lappend bands [list $low $high]
    }
    return $bands
}

# M6 routing blockages over the bands, from left to right.
proc block_m6_bands {block bands left right} {
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[[$block getDb] getTech] findLayer M6]
    foreach band $bands {
        lassign $band low high
        odb::dbObstruction_create $block $layer \
            [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
    }
}
