# ============================================================================
# tree_pre.tcl : top SRAM clock pins off the net, lanes kept
# ============================================================================

source $::env(COMMON_FLOW_DIR)/tree_pre.tcl

# The lanes stay on the tree, whose builder balances them by the clock tree
# path of their views. Only the SRAMs wait for tree_post.tcl.
set block [ord::get_db_block]
set srams {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] eq "bpe_lane"} {
        [$inst findITerm $pin_name] connect [$block findNet $net_name]
    } else {
        lappend srams $entry
    }
}
puts "tree_pre: [expr {[llength $::sram_clock_pins] - [llength $srams]}] lane clock pins put back"
set ::sram_clock_pins $srams

# ----------------------------------------------------------------------------
# Clock gate drive
# ----------------------------------------------------------------------------

# The tree builder roots each gated subtree at its sinks' centre, up to
# 50 um from the gate. The RTL's ICGx1 drove that wire with 500 ps of slew
# and 220 ps of delay at the slow corner. The gates take ICGx5 instead,
# which has the same function and pins and is 0.2 um wider.
set strong [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $strong
        incr swapped
    }
}
puts "tree_pre: $swapped clock gates swapped to [$strong getName]"
