# ============================================================================
# pins.tcl : block ports along the south edge, grouped by interface
# ============================================================================

# Place every port of the block on the south edge between left and right
# (um), group by group from west to east, alternating M3 and M5, each pin
# on its layer's nearest track and gap empty slots between groups. A port
# that no group names is an error.
proc place_south_pins {groups left right gap} {
    set block [ord::get_db_block]
    set tech  [[$block getDb] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    # Ports of each group, in dictionary order
    set ordered {}
    set taken   [dict create]
    foreach patterns $groups {
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[dict exists $taken $name]} continue
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    dict set taken $name 1
                    break
                }
            }
        }
        if {![llength $names]} {
            error "pins: no port matches $patterns"
        }
        lappend ordered [lsort -dictionary $names]
    }
    foreach bterm [$block getBTerms] {
        if {![dict exists $taken [$bterm getName]]} {
            error "pins: port [$bterm getName] belongs to no group"
        }
    }

    # Track origin and pitch of each pin layer
    foreach layer_name {M3 M5} {
        set xs [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX]
        set origin($layer_name) [expr {[lindex $xs 0] / double($dbu)}]
        set step($layer_name)   [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]
    }
    set size(M3) {0.018 0.2}
    set size(M5) {0.024 0.2}

    set count  [expr {[dict size $taken] + $gap * ([llength $ordered] - 1)}]
    set pitch  [expr {($right - $left) / $count}]
    set bottom [expr {[$die yMin] / double($dbu)}]

    set slot  0
    set index 0
    foreach names $ordered {
        foreach name $names {
            set layer_name [expr {$index % 2 ? "M5" : "M3"}]
            set x [expr {$left + ($slot + 0.5) * $pitch}]
            set x [expr {$origin($layer_name) + round(($x - $origin($layer_name)) / $step($layer_name)) * $step($layer_name)}]
            place_pin -pin_name $name -layer $layer_name -location [list $x $bottom] \
                -pin_size $size($layer_name) -force_to_die_boundary
            incr slot
            incr index
        }
        incr slot $gap
    }
    puts [format "pins: %d ports on the south edge, %.3f um apart" [dict size $taken] $pitch]
}
