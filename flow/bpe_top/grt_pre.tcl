# ============================================================================
# grt_pre.tcl : clock nets without their non-default rule
# ============================================================================

# The tree's double-spaced rule on the clock nets crowds the hot spots
# under the lanes, where global routing dropped it net by net, each time
# starting its overflow rounds again. The nets take the default rule.
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr count
    }
}
puts "grt_pre: non-default rule taken off $count nets"
