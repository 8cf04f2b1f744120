# ============================================================================
# restitch.tcl : chains regrouped by clock leaf after the tree
# ============================================================================

# The chains were stitched by location before the tree. Neighbours there
# often hang on different branches of the tree, up to 150 ps apart, and
# their shift paths then need thousands of hold buffers. Each chain keeps
# its flops and ports, and its flops are regrouped here so that flops on
# one leaf net follow each other, each group where its first flop stood.
# A synchronizer's first stage keeps its second stage right behind it.

set block [ord::get_db_block]

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Scan inputs that a net reaches directly or through buffers, as
# {flop net} pairs, the net being the one at the flop's SI pin
proc scan_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $inst $net]
        } elseif {[is_buffer $inst]} {
            set found [concat $found [scan_sinks [[$inst findITerm Y] getNet]]]
        }
    }
    return $found
}

proc next_flop {net} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] > 1} {
        error "restitch: [$net getName] reaches [llength $sinks] scan inputs"
    }
    return [lindex $sinks 0]
}

# Pin that takes the chain's last net towards a scan output: the input of
# the first buffer on its way, or the port itself. The walk stops at a net
# that also feeds logic, since that logic stays with the flop that drives
# it now.
proc output_entry {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set entry [list bterm $bterm]
    while {1} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$driver eq "NULL" || ![is_buffer $driver] || $loads > 1} {
            return [list $entry $net]
        }
        set entry [list iterm [$driver findITerm A]]
        set net [[$driver findITerm A] getNet]
    }
}

# Whether a net reaches another through buffers alone
proc buffer_reaches {from to} {
    if {$from eq $to} {
        return 1
    }
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [buffer_reaches [[$inst findITerm Y] getNet] $to]} {
            return 1
        }
    }
    return 0
}

set regrouped 0
set ::restitch_left {}
foreach {clock first_port count} $::env(SCAN_CHAINS) {
    for {set index $first_port} {$index < $first_port + $count} {incr index} {
        set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
        lassign [output_entry $block "scan_out\[$index\]"] entry end_net

        # Chain as stitched, in units of a flop or a synchronizer's pair
        set units {}
        set net $in_net
        set first_net ""
        set length 0
        while {1} {
            lassign [next_flop $net] flop si_net
            if {$flop eq ""} break
            if {$first_net eq ""} {
                set first_net $si_net
            }
            if {[llength $units] && [string match *.stage1* [[lindex $units end 0] getName]] \
                    && [llength [lindex $units end]] == 1} {
                lset units end [list [lindex $units end 0] $flop]
            } else {
                lappend units [list $flop]
            }
            set net [[$flop findITerm QN] getNet]
            incr length
            if {$length > 400} {
                error "restitch: chain $index runs past 400 flops"
            }
        }
        if {![buffer_reaches $net $end_net]} {
            error "restitch: chain $index ends on [$net getName], not on scan_out\[$index\]"
        }

        # Units grouped by the leaf net of their first flop
        set order {}
        set groups [dict create]
        foreach unit $units {
            set leaf [[[lindex $unit 0] findITerm CLK] getNet]
            if {![dict exists $groups $leaf]} {
                lappend order $leaf
            }
            dict lappend groups $leaf $unit
        }

        set net $first_net
        foreach leaf $order {
            foreach unit [dict get $groups $leaf] {
                foreach flop $unit {
                    set si [$flop findITerm SI]
                    if {[$si getNet] ne $net} {
                        lappend ::restitch_left [[$si getNet] getName]
                    }
                    $si connect $net
                    set net [[$flop findITerm QN] getNet]
                }
            }
        }
        lassign $entry kind pin
        if {$net ne $end_net} {
            $pin disconnect
            $pin connect $net

            # A net left with a port's name would join that port again in
            # a Verilog netlist.
            if {$kind eq "bterm"} {
                $end_net rename "scan_tail_$index"
            }
            lappend ::restitch_left [$end_net getName]
        }
        puts "restitch: chain $index, $length flops in [llength $order] leaf groups"
        incr regrouped $length
    }
}
# Buffers that only fed a moved scan input, and the buffers before them
set dropped 0
while {[llength $::restitch_left]} {
    set net [$block findNet [lindex $::restitch_left 0]]
    set ::restitch_left [lrange $::restitch_left 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $driver]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend ::restitch_left [$input getName]
    incr dropped
}
puts "restitch: $regrouped flops regrouped, $dropped buffers left without a load removed"
