# ============================================================================
# port_buffers.tcl : a buffer at every port that meets logic
# ============================================================================

# The scan re-stitch after the tree joins some scan ports straight to a
# flop, and buffer_ports leaves inputs under case analysis alone. Every
# input whose net reaches a cell other than a buffer, and every output
# driven by a cell other than a buffer or a tie cell, gets a buffer beside
# its pin. Clock ports are left to the tree. Returns the number of buffers.
proc buffer_bare_ports {block master_name} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set master [[ord::get_db] findMaster $master_name]
    set buffered 0
    foreach bterm [$block getBTerms] {
        set net       [$bterm getNet]
        set direction [$bterm getIoType]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$bterm getName] in $clock_ports || $direction ni {INPUT OUTPUT}} continue
        set iterms [$net getITerms]
        set bare 0
        foreach iterm $iterms {
            set cell [[[$iterm getInst] getMaster] getName]
            if {$direction eq "INPUT" && ![string match BUF* $cell]} {
                set bare 1
            }
            if {$direction eq "OUTPUT" && [$iterm isOutputSignal] && ![string match BUF* $cell]
                && ![string match TIE* $cell]} {
                set bare 1
            }
        }
        if {!$bare} continue

        set buffer [odb::dbInst_create $block $master "port_buffer_$buffered"]
        set inner  [odb::dbNet_create $block "port_net_$buffered"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        if {$direction eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        lassign [$bterm getFirstPinLocation] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "port_buffers: [$bterm getName]"
        incr buffered
    }
    return $buffered
}
