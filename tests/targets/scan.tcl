# ============================================================================
# scan.tcl : scan chains of the lane and the top, and their boundaries
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set most        400
set lane_count  4
set lane_chains 20
set core_chains 28
set limit       "<= $most flops a chain"

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_first_stage {inst} {
    return [regexp {(^|\.)stage1(\\?\[|\$|$)} [$inst getName]]
}

# What a net reaches past buffers: scan inputs of flops, scan inputs of
# macros (a lane in the top) and ports
proc scan_reach {net} {
    set flops  {}
    set macros {}
    set ports  {}
    set nets   [list $net]
    set seen   [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin]} { lappend macros "[$inst getName]/$pin" }
            } elseif {$pin eq "SI"} {
                lappend flops $inst
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $macros $ports]
}

# Clock port that a flop's clock pin hangs from, through buffers,
# inverters and clock gates
proc clock_root {flop} {
    set iterm [$flop findITerm CLK]
    if {$iterm eq "NULL"} {
        error "[$flop getName] has no CLK pin"
    }
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$flop getName] has an open clock pin"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            error "the clock of [$flop getName] passes $master [$driver getName]"
        }
    }
    error "the clock of [$flop getName] is deeper than 64 cells"
}

# Flops of a level: scan flops, and storage cells that are not
proc flops_of {block} {
    set scan  {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend scan $inst
        } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
            lappend plain $inst
        }
    }
    return [list $scan $plain]
}

# One chain from scan_in[index] to scan_out[index]. Gives its length, its
# clocks, its last flop and what went wrong, and marks its flops.
proc walk_chain {block index visited_name} {
    upvar 1 $visited_name visited
    set out    "scan_out\[$index\]"
    set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last   ""
    set problem ""
    while {1} {
        if {$net eq "NULL"} {
            set problem "open after [expr {$last eq "" ? "scan_in\[$index\]" : $last}]"
            break
        }
        lassign [scan_reach $net] flops macros ports
        if {$out in $ports} break
        if {[llength $ports]} {
            set problem "reaches [join $ports {, }]"
            break
        }
        if {[llength $macros]} {
            set problem "enters [join $macros {, }]"
            break
        }
        if {[llength $flops] != 1} {
            set problem "[llength $flops] scan loads on [$net getName]"
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $visited [$flop getName]]} {
            set problem "meets [$flop getName] a second time"
            break
        }
        dict set visited [$flop getName] $index
        incr length
        set last [$flop getName]
        set root [clock_root $flop]
        if {$root ni $clocks} { lappend clocks $root }

        set net "NULL"
        foreach iterm [$flop getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
    set first_stage [expr {$problem eq "" && $last ne "" && [is_first_stage [$block findInst $last]]}]
    return [list $length $clocks $last $first_stage $problem]
}

# Every chain of a level whose expected clock is given per chain index
proc judge_chains {level block clock_of} {
    global most
    lassign [flops_of $block] scan plain
    item $level/every_flop_scan [expr {![llength $plain]}] \
        "[llength $scan] scan flops, [llength $plain] others [lrange [lmap inst $plain {$inst getName}] 0 4]"

    # Synchronizers are known by their stage names, so a level without one
    # means the names have changed and the end rule cannot be judged.
    set first_stages 0
    foreach inst $scan {
        if {[is_first_stage $inst]} { incr first_stages }
    }
    item $level/first_stages [expr {$first_stages > 0}] "$first_stages synchronizer first stages"

    set visited [dict create]
    set longest 0
    foreach index [dict keys $clock_of] {
        if {[$block findBTerm "scan_in\[$index\]"] eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
            item $level/chain_$index 0 "no port scan_in\[$index\] or scan_out\[$index\]"
            continue
        }
        if {[catch {walk_chain $block $index visited} walked]} {
            item $level/chain_$index 0 $walked
            continue
        }
        lassign $walked length clocks last first_stage problem
        set longest [expr {max($longest, $length)}]
        set ok [expr {$problem eq "" && $length > 0 && $length <= $most && $clocks eq [list [dict get $clock_of $index]]
                      && !$first_stage}]
        set detail "$length flops on {$clocks}, last $last"
        if {$first_stage} { append detail ", a synchronizer's first stage" }
        if {$problem ne ""} { append detail ", $problem" }
        item $level/chain_$index $ok $detail
    }

    set chained [dict size $visited]
    item $level/every_flop_chained [expr {$chained == [llength $scan]}] \
        "$chained of [llength $scan] scan flops on the chains"
    return $longest
}

judge scan {
    set lane_block [open_block LANE_DB bpe_lane]
    set top_block  [open_block TOP_DB bpe_top]

    # Lane
    set ports 0
    while {[$lane_block findBTerm "scan_in\[$ports\]"] ne "NULL"} { incr ports }
    item lane/chain_count [expr {$ports == $lane_chains}] "$ports scan inputs, $lane_chains in the lane's port list"
    set clock_of [dict create]
    for {set index 0} {$index < $ports} {incr index} {
        dict set clock_of $index clk_core
    }
    set lane_longest [judge_chains lane $lane_block $clock_of]

    # Top's own chains, clk_core then clk_reg, after the lanes' chains
    set first [expr {$lane_count * $lane_chains}]
    set last  [expr {$first + $core_chains}]
    set clock_of [dict create]
    for {set index $first} {$index < $last} {incr index} {
        dict set clock_of $index clk_core
    }
    dict set clock_of $last clk_reg
    set top_longest [judge_chains top $top_block $clock_of]
    set spare [$top_block findBTerm "scan_in\[[expr {$last + 1}]\]"]
    item top/chain_count [expr {$spare eq "NULL"}] "chains 0 to $last, none past"

    # Lane chains passed through the top, each from its own top port to the
    # lane's input and from the lane's output back to the matching top port
    set broken {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set inst [$top_block findInst u_lane$lane]
        if {$inst eq "NULL"} {
            error "no instance u_lane$lane in the top"
        }
        for {set chain 0} {$chain < $lane_chains} {incr chain} {
            set index [expr {$lane_chains * $lane + $chain}]
            set port  [$top_block findBTerm "scan_in\[$index\]"]
            set input [$inst findITerm "scan_in\[$chain\]"]
            set output [$inst findITerm "scan_out\[$chain\]"]
            if {$port eq "NULL" || $input eq "NULL" || $output eq "NULL" || [$port getNet] eq "NULL" || [$output getNet] eq "NULL"} {
                lappend broken "$index (pin or port missing or open)"
                continue
            }
            lassign [scan_reach [$port getNet]] flops macros ports
            if {[llength $flops] || [llength $ports] || $macros ne [list "u_lane$lane/scan_in\[$chain\]"]} {
                lappend broken "$index (scan_in reaches [llength $flops] flops, {$macros}, {$ports})"
                continue
            }
            lassign [scan_reach [$output getNet]] flops macros ports
            if {[llength $flops] || [llength $macros] || $ports ne [list "scan_out\[$index\]"]} {
                lappend broken "$index (lane output reaches [llength $flops] flops, {$macros}, {$ports})"
            }
        }
    }
    item top/lane_chains [expr {![llength $broken]}] \
        "[expr {$lane_count * $lane_chains - [llength $broken]}] of [expr {$lane_count * $lane_chains}] lane chains pass straight through [lrange $broken 0 3]"

    set figure "longest lane $lane_longest, top $top_longest"
}
