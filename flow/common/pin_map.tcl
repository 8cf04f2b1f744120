# ============================================================================
# pin_map.tcl : port groups and supply pins of a database, as tables
# ============================================================================

# PIN_MAP_DB names the database and PIN_MAP_OUT the file that takes the
# tables, in reStructuredText for the integration notes. A group is a run
# of signal pins along one edge between the empty slots that the pin script
# leaves between interfaces.

read_db $::env(PIN_MAP_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   [open $::env(PIN_MAP_OUT) w]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set lines [list [join $rule " "]]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines [join $rule " "]
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells " "]]
    }
    lappend lines [join $rule " "]
    puts $::out [join $lines "\n"]
    puts $::out ""
}

# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin_map: [$bterm getName] has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set along [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    } else {
        error "pin_map: [$bterm getName] does not lie on the die edge"
    }
    lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName]]
}
if {![llength $pins]} {
    error "pin_map: no signal pins in $::env(PIN_MAP_DB)"
}

set rows {}
foreach edge {south west north east} {
    set ordered [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    if {![llength $ordered]} continue

    # A step over twice the median step closes a group.
    set steps {}
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        lappend steps [expr {[lindex $ordered $i 1] - [lindex $ordered $i-1 1]}]
    }
    set median [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    set groups {}
    set group [list [lindex $ordered 0]]
    foreach pin [lrange $ordered 1 end] step $steps {
        if {$step > 2 * $median} {
            lappend groups $group
            set group {}
        }
        lappend group $pin
    }
    lappend groups $group

    foreach group $groups {
        set names  {}
        set layers {}
        set bases  [dict create]
        set alternating 1
        set previous ""
        foreach pin $group {
            set name [lindex $pin 2]
            lappend names $name
            set layer [lindex $pin 3]
            if {$layer eq $previous} {
                set alternating 0
            }
            set previous $layer
            lappend layers $layer
            dict incr bases [regsub {\[[0-9]+\]$} $name {}]
        }

        # Label: the shared prefix of a group, or else its base names
        set prefix [lindex $names 0]
        foreach name $names {
            while {![string match "$prefix*" $name]} {
                set prefix [string range $prefix 0 end-1]
            }
        }
        set prefix [string range $prefix 0 [string last _ $prefix]]
        if {[string length $prefix] >= 3} {
            set label "``${prefix}*``"
        } else {
            set label {}
            foreach base [dict keys $bases] {
                lappend label "``$base``"
            }
            set label [join $label ", "]
        }

        set layers [lsort -unique $layers]
        set layer_text [join $layers " and "]
        if {[llength $layers] > 1 && $alternating} {
            append layer_text ", alternating"
        }
        lappend rows [list $label [llength $group] $edge $layer_text \
            [format %.3f [lindex $group 0 1]] [format %.3f [lindex $group end 1]]]
    }
}

puts $out "Signal ports of [$block getName], [llength $pins] pins, in order along each edge"
puts $out ""
rst_table {Group Ports Edge Layers {First pin (um)} {Last pin (um)}} $rows

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# A shape longer than 10 um is a strap. Shorter ones are stubs where rails
# and straps meet the die edge.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set shapes [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] $box
        }
    }
    foreach layer [lsort -dictionary [dict keys $shapes]] {
        set boxes [dict get $shapes $layer]
        set straps {}
        set stubs 0
        foreach box $boxes {
            if {max([$box getDX], [$box getDY]) > 10 * $dbu} {
                lappend straps $box
            } else {
                incr stubs
            }
        }
        if {[llength $straps]} {
            set box [lindex $straps 0]
            if {[$box getDX] > [$box getDY]} {
                set direction horizontal
                set centers {}
                foreach strap $straps {
                    lappend centers [um [expr {([$strap yMin] + [$strap yMax]) / 2.0}]]
                }
                set width  [um [$box getDY]]
                set length [um [$box getDX]]
                set axis y
            } else {
                set direction vertical
                set centers {}
                foreach strap $straps {
                    lappend centers [um [expr {([$strap xMin] + [$strap xMax]) / 2.0}]]
                }
                set width  [um [$box getDX]]
                set length [um [$box getDY]]
                set axis x
            }
            set centers [lsort -real $centers]
            lappend rows [list [$bterm getName] $layer strap [llength $straps] $direction \
                [format %.3f $width] [format %.3f $length] \
                [format "%s = %.3f to %.3f" $axis [lindex $centers 0] [lindex $centers end]]]
        }
        if {$stubs} {
            lappend rows [list [$bterm getName] $layer "edge stub" $stubs "" "" "" ""]
        }
    }
}
if {![llength $rows]} {
    error "pin_map: no supply pins in $::env(PIN_MAP_DB)"
}
puts $out "Supply pins of [$block getName]"
puts $out ""
rst_table {Net Layer Kind Shapes Direction {Width (um)} {Length (um)} Centers} [lsort -index 0 $rows]

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    lappend rows [list "``[$inst getName]``" [$master getName] [$inst getOrient] \
        [format "%.3f, %.3f" [um [$box xMin]] [um [$box yMin]]] \
        [format "%.3f, %.3f" [um [$box xMax]] [um [$box yMax]]]]
}
if {[llength $rows]} {
    puts $out "Hardened blocks placed in [$block getName]"
    puts $out ""
    rst_table {Instance Master Orientation {Lower left (um)} {Upper right (um)}} [lsort -index 0 $rows]
}
close $out
