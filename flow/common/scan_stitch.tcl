# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement, one clock each
# ============================================================================

# SCAN_CHAINS lists {clock first_port chain_count} triples: the chains of a
# clock take scan_in[first_port] onwards and their matching scan_out bits.

set block [ord::get_db_block]

# Net that a port reaches inside the block, past an input buffer
proc inward_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Hand a scan output port to the net of the chain's last flop
proc drive_output {block port net} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port"
    }
    set old [$bterm getNet]
    set driver "NULL"
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
    } else {
        $bterm disconnect
        $bterm connect $net
    }
}

# Flop that a synchronizer's first stage feeds, through its reset gating
proc next_stage {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set found {}
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                } elseif {![$master isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $found]} {
            if {[llength $found] > 1} {
                error "scan_stitch: [$flop getName] feeds [llength $found] flops"
            }
            return [lindex $found 0]
        }
        set nets $next
    }
    error "scan_stitch: no second stage found after [$flop getName]"
}

set stitched 0
foreach {clock first_port count} $::env(SCAN_CHAINS) {
    for {set index $first_port} {$index < $first_port + $count} {incr index} {
        foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
            if {[$block findBTerm $port] eq "NULL"} {
                error "scan_stitch: no port $port for the chains of $clock"
            }
        }
    }

    # Scan flops of this clock
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    # A synchronizer's second stage rides right behind its first stage, so
    # no chain ends on a first stage and the first stage's output reaches
    # nothing but the second stage.
    set follower [dict create]
    set trailing [dict create]
    foreach inst $flops {
        if {[string match *.stage1* [$inst getName]]} {
            set partner [next_stage $inst]
            dict set follower [$inst getName] $partner
            dict set trailing [$partner getName] 1
        }
    }
    set movable {}
    foreach inst $flops {
        if {![dict exists $trailing [$inst getName]]} {
            lappend movable $inst
        }
    }

    # West to east strips of equal count, each run north on its west half
    # and back south on its east half, so both ends sit by the south ports.
    set movable [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $movable]
    set total [llength $flops]
    set per_chain [expr {int(ceil(double($total) / $count))}]
    if {$per_chain > 400} {
        error "scan_stitch: $total flops on $clock need more than $count chains of 400"
    }

    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set share [expr {int(round(double([llength $movable]) * ($chain + 1) / $count))}]
        set strip [lrange $movable $start [expr {$share - 1}]]
        set start $share
        set half  [expr {[llength $strip] / 2}]
        set by_y  {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
        set order [concat \
            [lsort -command $by_y [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -decreasing -command $by_y [lrange $strip $half end]]]

        set port_index [expr {$first_port + $chain}]
        set net [inward_net $block "scan_in\[$port_index\]"]
        set length 0
        foreach inst $order {
            set members [list $inst]
            if {[dict exists $follower [$inst getName]]} {
                lappend members [dict get $follower [$inst getName]]
            }
            foreach flop $members {
                [$flop findITerm SI] connect $net
                set output [$flop findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$flop getName]_scan"]
                    $output connect $net
                }
                incr length
            }
        }
        if {$length == 0 || $length > 400} {
            error "scan_stitch: chain $port_index holds $length flops"
        }
        drive_output $block "scan_out\[$port_index\]" $net
        puts "scan_stitch: chain $port_index on $clock, $length flops"
        incr stitched $length
    }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

set unstitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched} {
    error "scan_stitch: $unstitched scan flops are on no chain"
}
puts "scan_stitch: $stitched flops on chains"
