# ============================================================================
# check_floorplan.tcl : placed lane against its floorplan and scan targets
# ============================================================================

# openroad -exit check_floorplan.tcl, with CHECK_DB (placed lane database)
# and CHECK_CONFIG (the lane's config.mk) in the environment.

source [file join [file dirname [info script]] common bands.tcl]

foreach name {CHECK_DB CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "check_floorplan: $name is not set or not readable"
    }
}

set failures 0
proc verdict {item ok detail} {
    global failures
    puts [format "%-4s  %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

proc setting {text name} {
    if {![regexp -line "^export\\s+$name\\s*\[?:\]?=\\s*(.*?)\\s*$" $text -> value]} {
        error "check_floorplan: $name is not set in $::env(CHECK_CONFIG)"
    }
    return $value
}

set config [open $::env(CHECK_CONFIG)]
set config_text [read $config]
close $config

set min_layer [setting $config_text MIN_ROUTING_LAYER]
set max_layer [setting $config_text MAX_ROUTING_LAYER]
verdict routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M6"}] \
    "signals $min_layer to $max_layer over M1 rails"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_floorplan: no block in $::env(CHECK_DB)"
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {a_low a_high b_low b_high} {
    return [expr {$a_low < $b_high && $b_low < $a_high}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# SLVT share of the logic cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr logic
    if {$vt eq "SL"} { incr slvt }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
verdict slvt_share [expr {$share <= 32.0}] [format "%.1f%% of %d cells" $share $logic]
verdict utilization [expr {$utilization >= 47.0 && $utilization <= 57.0}] \
    [format "%.1f%% of the core, target 52%%" $utilization]

# ----------------------------------------------------------------------------
# SRAMs, orientation and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict sram_count [expr {[llength $macros] == 6}] "[llength $macros] SRAMs"

set rows {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}

foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    verdict orientation [expr {$orient in {R0 MY}}] "$name $orient"

    # No row within 1 um of the SRAM
    set halo [expr {round(1.0 * $dbu)}]
    set crowded 0
    foreach row $rows {
        if {[overlaps [$row xMin] [$row xMax] [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
            && [overlaps [$row yMin] [$row yMax] [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]} {
            incr crowded
        }
    }
    verdict halo [expr {$crowded == 0}] "$name, $crowded rows within 1 um"

    # A partial placement blockage along the pin edge
    set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
    set guarded 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage getMaxDensity] < 100 && ([$area xMin] == $pin_x || [$area xMax] == $pin_x)
            && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set guarded 1
        }
    }
    verdict pin_edge_blockage $guarded $name
}

# Inside the die and clear of each other
set strays 0
set overlapping 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        incr strays
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set area [$other getBBox]
        if {[overlaps [$box xMin] [$box xMax] [$area xMin] [$area xMax]] && [overlaps [$box yMin] [$box yMax] [$area yMin] [$area yMax]]} {
            incr overlapping
        }
    }
}
verdict sram_legal [expr {$strays == 0 && $overlapping == 0}] "$strays outside the die, $overlapping overlaps"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $open_supplies]}] \
    "[llength $open_supplies] supply pins off their net [lrange $open_supplies 0 4]"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set off_edge {}
set port_count 0
set supply_count 0
set supply_off {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend off_edge "[$bterm getName] (no pin)"
        continue
    }
    if {$supply} {
        incr supply_count
    } else {
        incr port_count
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M6"} { lappend supply_off "[$bterm getName] ($layer)" }
            } elseif {$layer ni {M3 M5} || [$shape yMin] != [$die yMin]} {
                lappend off_edge "[$bterm getName] ($layer)"
            }
        }
    }
}
verdict south_edge_pins [expr {![llength $off_edge]}] \
    "$port_count ports, [llength $off_edge] off the south edge or off M3/M5 [lrange $off_edge 0 4]"
verdict supply_pins_m6 [expr {$supply_count == 2 && ![llength $supply_off]}] \
    "$supply_count supply ports, [llength $supply_off] pins off M6 [lrange $supply_off 0 4]"

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------

set bands [m6_bands [um [$die yMin]] [um [$die dy]]]
set m6 [[[$block getDb] getTech] findLayer M6]

foreach band $bands {
    lassign $band low high
    set low  [expr {round($low * $dbu)}]
    set high [expr {round($high * $dbu)}]

    set covered 0
    foreach obstruction [$block getObstructions] {
        set area [$obstruction getBBox]
        if {[$area getTechLayer] eq $m6 && [$area xMin] <= [$die xMin] && [$area xMax] >= [$die xMax]
            && [$area yMin] <= $low && [$area yMax] >= $high} {
            set covered 1
        }
    }
    verdict m6_band_blockage $covered [format "band %.2f to %.2f um" [um $low] [um $high]]

    set straps 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                if {[$shape getTechLayer] eq $m6 && [overlaps [$shape yMin] [$shape yMax] $low $high]} {
                    incr straps
                }
            }
        }
    }
    verdict m6_band_straps [expr {$straps == 0}] [format "band %.2f to %.2f um, %d M6 supply shapes" [um $low] [um $high] $straps]
}

set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > 6} { incr above }
        }
    }
}
verdict supply_layers [expr {$above == 0}] "$above supply shapes above M6"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Clock port that an instance's CLK pin hangs from, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "check_floorplan: [[$iterm getInst] getName] has an open clock pin" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { error "check_floorplan: clock net [$net getName] has no driver" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "check_floorplan: clock of [[$iterm getInst] getName] passes $master [$inst getName]"
        }
    }
    error "check_floorplan: clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Scan flops on a net, past buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $found
}

# Whether a net reaches a port, past buffers
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
        }
    }
    return 0
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
verdict every_flop_scan [expr {![llength $plain_flops]}] \
    "$scan_flops scan flops, [llength $plain_flops] others [lrange $plain_flops 0 4]"

set chains 0
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net  [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set visited [dict create]
    set problem ""
    while {$net ne "NULL"} {
        if {[reaches_port $net "scan_out\[$index\]"]} break
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads on [$net getName]"
            break
        }
        set flop [lindex $loads 0]
        if {[dict exists $visited [$flop getName]]} {
            set problem "loop at [$flop getName]"
            break
        }
        dict set visited [$flop getName] 1
        incr length
        set last [$flop getName]
        set root [clock_root [$flop findITerm CLK]]
        if {$root ni $clocks} { lappend clocks $root }
        set net [[$flop findITerm QN] getNet]
    }
    if {$net eq "NULL" && $problem eq ""} {
        set problem "open after [expr {$last eq "" ? "scan_in" : $last}]"
    }
    set ok [expr {$problem eq "" && $length > 0 && $length <= 400 && [llength $clocks] == 1
                  && ![string match *stage1* $last]}]
    verdict chain_$index $ok "$length flops, clocks {$clocks}, ends at $last $problem"
    incr chains
    incr chained $length
}
verdict chain_count [expr {$chains == 16 || ($scan_flops > 6400 && $chains * 400 >= $scan_flops)}] \
    "$chains chains"
verdict every_flop_chained [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL, $failures items"
    exit 1
}
puts "check_floorplan: PASS"
