# ============================================================================
# tree_pre.tcl : SRAM clock pins off the net, clock wires on M5
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks the
# SRAMs far from their registers. Their clock pins leave the clock source
# nets here, and tree_post.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [$block findNet [get_full_name $source]]
        if {$net eq "NULL"} {
            error "tree_pre: no net at clock source [get_full_name $source]"
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
                $iterm disconnect
            }
        }
    }
}
puts "tree_pre: [llength $::sram_clock_pins] macro clock pins taken off the tree"

# The platform's clock wire estimate is 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5
