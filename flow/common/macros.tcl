# ============================================================================
# macros.tcl : macro queries, grid snapping and pin-edge keep-outs
# ============================================================================

# Instances of one master, by name
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap a coordinate to the 0.048 um grid of the M4 tracks, up or down
proc up_grid {value} {
    return [expr {ceil($value / 0.048 - 1e-6) * 0.048}]
}
proc down_grid {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

# Soft blockage held to a density (percent) along the pin edge of a macro
# whose pins lie on its west edge in R0, so on its east edge in MY.
proc pin_edge_blockage {inst width density} {
    set block [$inst getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + round($width * $dbu)}]
    } else {
        set x1 [expr {[$box xMin] - round($width * $dbu)}]
        set x2 [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setMaxDensity $density
    $blockage setSoft
}

# M5 blockage along the inside of a macro's pin edge. A V4 via dropped on
# the M5 track there reaches past the 24 nm pin into the macro's M4
# obstruction, and the detailed router once left such a short in place.
# The strip stops 8 nm short of the pins' inner edge, so the track just
# outside the macro keeps its via into the pin.
proc pin_edge_via_blockage {inst} {
    set block [$inst getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$inst getBBox]
    set layer [[[$block getDb] getTech] findLayer M5]
    set pin   [expr {round(0.024 * $dbu)}]
    set gap   [expr {round(0.008 * $dbu)}]
    set depth [expr {round(0.120 * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set inner [expr {[$box xMax] - $pin}]
        set x1 [expr {$inner - $depth}]
        set x2 [expr {$inner - $gap}]
    } else {
        set inner [expr {[$box xMin] + $pin}]
        set x1 [expr {$inner + $gap}]
        set x2 [expr {$inner + $depth}]
    }
    odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]
}
