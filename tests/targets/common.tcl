# ============================================================================
# common.tcl : shared procedures of the target checks
# ============================================================================

set failures 0
set figure   "-"
set limit    "-"

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]

# One judged item, counted when it fails
proc item {name ok detail} {
    global failures
    puts [format "  %-4s  %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
    return $ok
}

# The target's own line, then the exit code. A check that stopped on an
# error has at least one failed item, so it never reads as a pass.
proc verdict {target} {
    global failures figure limit
    set result [expr {$failures ? "FAIL" : "PASS"}]
    puts [format "target  %-12s %-40s %-20s %s" $target $figure $limit $result]
    exit [expr {$failures ? 1 : 0}]
}

# Runs a check's body and turns any error into a failed item
proc judge {target body} {
    if {[catch {uplevel 1 $body} message]} {
        item error 0 $message
    }
    verdict $target
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set path $::env($variable)
    if {![file isfile $path] || ![file readable $path]} {
        error "$variable: $path is missing or unreadable"
    }
    return $path
}

# Block of a database named by an environment variable, which must hold
# the named design
proc open_block {variable design} {
    set path [input_file $variable]
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$variable: no block in $path"
    }
    set block [$chip getBlock]
    if {[$block getName] ne $design} {
        error "$variable: $path holds [$block getName], not $design"
    }
    puts "  read  [format %-24s $variable] $path"
    return $block
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc overlaps {a_low a_high b_low b_high} {
    return [expr {$a_low < $b_high && $b_low < $a_high}]
}

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------

source [file join $project_dir flow common bands.tcl]

# Bands of a lane whose outline starts at bottom, in database units
proc lane_bands {block bottom height} {
    set dbu [$block getDbUnitsPerMicron]
    set bands {}
    foreach band [m6_bands [expr {$bottom / double($dbu)}] [expr {$height / double($dbu)}]] {
        lassign $band low high
        lappend bands [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
    }
    return $bands
}

# Whether a via, given as a kit via or a generated one, has metal on a layer
proc via_meets {layer tech_via block_via} {
    foreach via [list $tech_via $block_via] {
        if {$via ne "NULL"} {
            return [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
        }
    }
    error "a via shape names no via"
}

# M6 metal of signal wires that overlaps a band, as {net count length}
# lists, and the number of signal nets with and without wires
proc signal_m6_in_bands {block bands} {
    set m6 [[[$block getDb] getTech] findLayer M6]
    set found {}
    set routed 0
    set unrouted 0
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set segment  [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
            continue
        }
        incr routed
        set count  0
        set length 0
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $segment]} {
                set shape [$segment cget -shape]
                if {[$shape isVia]} {
                    if {![via_meets $m6 [$shape getTechVia] [$shape getVia]]} continue
                } elseif {[$segment cget -layer] ne $m6} {
                    continue
                }
                foreach band $bands {
                    if {[overlaps [$shape yMin] [$shape yMax] {*}$band]} {
                        incr count
                        incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                    }
                }
            }
        }
        if {$count} { lappend found [list [$net getName] $count $length] }
    }
    return [list $found $routed $unrouted]
}

# M6 supply shapes that overlap a band
proc supply_m6_in_bands {block bands} {
    set m6 [[[$block getDb] getTech] findLayer M6]
    set count 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    if {![via_meets $m6 [$shape getTechVia] [$shape getBlockVia]]} continue
                } elseif {[$shape getTechLayer] ne $m6} {
                    continue
                }
                foreach band $bands {
                    if {[overlaps [$shape yMin] [$shape yMax] {*}$band]} { incr count }
                }
            }
        }
    }
    return $count
}
