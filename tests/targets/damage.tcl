# ============================================================================
# damage.tcl : damaged copies of a database or abstract for the checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set damage $::env(DAMAGE)
set input  [input_file DAMAGE_IN]
set output $::env(DAMAGE_OUT)

proc save {db} {
    global output
    odb::write_db $db $output
    puts "damage: $::damage written to $output"
    exit 0
}

proc load {} {
    global input
    set db [odb::dbDatabase_create]
    odb::read_db $db $input
    return $db
}

proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "damage: no connected port $port"
    }
    return [$bterm getNet]
}

# First scan flop behind a net, past buffers
proc first_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                set flop [first_flop $next]
                if {$flop ne "NULL"} { return $flop }
            }
        }
    }
    return "NULL"
}

# Flop that drives a net, before buffers
proc driving_flop {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        if {[string match SDF* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    error "damage: no flop drives [$net getName]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# A straight M6 wire across a band on some signal net, which the router
# would never have laid there
proc wire_in_band {block x_low x_high y} {
    set m6 [[[$block getDb] getTech] findLayer M6]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} break
    }
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath $m6 ROUTED
    $encoder addPoint $x_low $y
    $encoder addPoint $x_high $y
    $encoder end
    puts "damage: M6 wire of [$net getName] at y = [um $block $y] um"
}


# ----------------------------------------------------------------------------
# Utilization: a third of the logic cells removed
# ----------------------------------------------------------------------------

proc damage_utilization {} {
    set db [load]
    set count 0
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [incr count] % 3} continue
        odb::dbInst_destroy $inst
    }
    save $db
}

# ----------------------------------------------------------------------------
# Channels: the east lane moved 4.32 um further east
# ----------------------------------------------------------------------------

proc damage_channels {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set inst [$block findInst u_lane3]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(4.32 * [$block getDbUnitsPerMicron])}] $y
    save $db
}

# ----------------------------------------------------------------------------
# SLVT: every other logic cell of the lane turned to its SLVT twin
# ----------------------------------------------------------------------------

proc damage_slvt {} {
    set db [load]
    set count 0
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
        if {[incr count] % 2} continue
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
    save $db
}

# ----------------------------------------------------------------------------
# Scan, lane: an open chain, a plain flop, a chain that ends on a
# synchronizer's first stage
# ----------------------------------------------------------------------------

proc damage_scan_open {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set flop [first_flop [output_net [first_flop [scan_port_net $block "scan_in\[3\]"]]]]
    [$flop findITerm SI] disconnect
    puts "damage: scan input of [$flop getName] opened"
    save $db
}

proc damage_scan_plain {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set inst [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] damage_plain_flop]
    $inst setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
    $inst setPlacementStatus PLACED
    save $db
}

proc damage_scan_first_stage {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set flop [driving_flop [scan_port_net $block "scan_out\[5\]"]]
    puts "damage: [$flop getName] renamed as a first stage"
    $flop rename u_damage_sync.stage1
    save $db
}

# ----------------------------------------------------------------------------
# Scan, top: a chain on two clocks, two lane chains joined, a top chain
# into a lane
# ----------------------------------------------------------------------------

proc damage_scan_clock {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set flop [first_flop [scan_port_net $block "scan_in\[85\]"]]
    set clock [scan_port_net $block clk_reg]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock
    puts "damage: [$flop getName] moved to clk_reg"
    save $db
}

proc damage_scan_join {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set from [[[$block findInst u_lane0] findITerm "scan_out\[0\]"] getNet]
    set pin  [[$block findInst u_lane1] findITerm "scan_in\[0\]"]
    $pin disconnect
    $pin connect $from
    save $db
}

proc damage_scan_enter {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set flop [first_flop [scan_port_net $block "scan_in\[90\]"]]
    set pin  [[$block findInst u_lane2] findITerm "scan_in\[3\]"]
    $pin disconnect
    $pin connect [output_net $flop]
    save $db
}

# ----------------------------------------------------------------------------
# Reserved bands: an M6 wire in the lane's middle band, one in the top's
# lowest band over the first channel, an M6 blockage over the abstract's
# middle band
# ----------------------------------------------------------------------------

proc damage_bands_lane {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set die [$block getDieArea]
    set band [lindex [lane_bands $block [$die yMin] [$die dy]] 1]
    wire_in_band $block [expr {[$die xMin] + 20000}] [expr {[$die xMin] + 40000}] \
        [expr {([lindex $band 0] + [lindex $band 1]) / 2 / 64 * 64 + 16}]
    save $db
}

proc damage_bands_top {} {
    set db [load]
    set block [[$db getChip] getBlock]
    set west [[$block findInst u_lane0] getBBox]
    set band [lindex [lane_bands $block [$west yMin] [$west getDY]] 0]
    wire_in_band $block [expr {[$west xMax] - 2000}] [expr {[$west xMax] + 10000}] \
        [expr {([lindex $band 0] + [lindex $band 1]) / 2 / 64 * 64 + 16}]
    save $db
}

proc damage_bands_lef {} {
    global input output
    set file [open $input]
    set text [read $file]
    close $file
    if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
        error "damage: no SIZE in $input"
    }
    lassign [lindex [m6_bands 0.0 $height] 1] low high
    set rect [format "     RECT  0 %.3f %s %.3f ;" $low $width $high]
    set lines {}
    set in_obs 0
    set added 0
    foreach line [split $text "\n"] {
        lappend lines $line
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && !$added && [regexp {^\s*LAYER\s+M6\s*;} $line]} {
            lappend lines $rect
            set added 1
        }
    }
    if {!$added} {
        error "damage: no M6 blockage in $input"
    }
    set file [open $output w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    puts "damage: M6 blockage over the middle band written to $output"
    exit 0
}

# ----------------------------------------------------------------------------
# Damage named by DAMAGE
# ----------------------------------------------------------------------------

if {[info procs damage_$damage] eq ""} {
    error "damage: unknown damage $damage"
}
damage_$damage
