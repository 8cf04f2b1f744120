# ============================================================================
# leaves.tcl : wide clock leaves split by cloning their buffer
# ============================================================================

# The tree builder closes a leaf once its buffer's load is full, however
# far apart the registers lie, and clusters of a gated subtree have no
# diameter limit. On the top some leaves reached registers 76 um from their
# buffer, with up to 350 ps of slew at the clock pin. Each leaf with a
# register beyond REACH um of its buffer is split into groups of registers
# within RADIUS um of a seed, the farthest register left. The buffer moves
# to its largest group, and every other group gets a copy of the buffer,
# fed from the same net, at the group's centre. The registers thus keep
# their depth in the tree. Returns the number of copies.

source $::env(COMMON_FLOW_DIR)/balance.tcl

proc leaves_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc leaves_centre {block loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set count [llength $loads]
    return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

proc leaves_split {block reach radius} {
    set dbu    [$block getDbUnitsPerMicron]
    set reach  [expr {$reach * $dbu}]
    set radius [expr {$radius * $dbu}]

    # Leaf buffers of the tree that drive registers alone
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        set registers {}
        set leaf 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[balance_dummy $load_inst]} continue
            if {[[$load getMTerm] getName] ne "CLK" || ![string match *DF* [[$load_inst getMaster] getName]]} {
                set leaf 0
                break
            }
            lappend registers $load
        }
        if {$leaf && [llength $registers] > 1} {
            lappend leaves [list $inst $registers]
        }
    }

    set copies 0
    set split 0
    foreach entry $leaves {
        lassign $entry buffer registers
        lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
        set far 0
        foreach load $registers {
            lassign [$load getAvgXY] found x y
            if {[leaves_distance [list $x $y] [list $buffer_x $buffer_y]] > $reach} {
                set far 1
            }
        }
        if {!$far} continue

        # Groups around seeds, the farthest register from the buffer first
        set ranked {}
        foreach load $registers {
            lassign [$load getAvgXY] found x y
            lappend ranked [list [leaves_distance [list $x $y] [list $buffer_x $buffer_y]] $x $y $load]
        }
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set groups {}
        while {[llength $ranked]} {
            lassign [lindex $ranked 0] distance seed_x seed_y
            set group {}
            set rest {}
            foreach item $ranked {
                lassign $item distance x y load
                if {[leaves_distance [list $x $y] [list $seed_x $seed_y]] <= $radius} {
                    lappend group $load
                } else {
                    lappend rest $item
                }
            }
            lappend groups $group
            set ranked $rest
        }
        if {[llength $groups] == 1} {
            lassign [leaves_centre $block [lindex $groups 0]] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr split
            continue
        }

        # The buffer keeps the largest group, copies take the others.
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
        set input [balance_input $buffer]
        set output [[$buffer findITerm Y] getNet]
        lassign [leaves_centre $block [lindex $groups 0]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach group [lrange $groups 1 end] {
            set name  "clkbuf_leaf_split_$copies"
            set copy  [odb::dbInst_create $block [$buffer getMaster] $name]
            set net   [odb::dbNet_create $block "clknet_leaf_split_$copies"]
            $net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $net
            foreach load $group {
                $load disconnect
                $load connect $net
            }
            lassign [leaves_centre $block $group] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr split
    }
    puts [format "leaves: %d of %d leaves split, %d buffer copies" $split [llength $leaves] $copies]
    return $copies
}
