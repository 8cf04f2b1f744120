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
