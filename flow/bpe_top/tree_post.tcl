# ============================================================================
# tree_post.tcl : top chains regrouped, then SRAM clocks and repair
# ============================================================================

source $::env(TOP_FLOW_DIR)/restitch.tcl

# Regrouped chains leave some scan nets long, above the slew limit.
estimate_parasitics -placement
repair_design_helper

# Wide leaves, up to 76 um from their buffer, broke the clock slew limit.
source $::env(COMMON_FLOW_DIR)/leaves.tcl
leaves_split [ord::get_db_block] 30.0 15.0
estimate_parasitics -placement

# Clock gates, lanes and free leaves arrived up to 200 ps apart after
# routing. Each that comes before the 75th percentile of the register
# arrivals gets a chain of buffers ahead of it.
source $::env(COMMON_FLOW_DIR)/balance.tcl
set chained [balance_clock [ord::get_db_block] $::env(SLOW_LIB_FILES) 75 25.0 clkbuf_balance]
puts "tree_post: $chained clock balance buffers"
estimate_parasitics -placement

# The lanes and clock gates share a branch that runs about 450 ps ahead of
# the registers, since the lanes' own trees make up the rest. Its leaf
# buffers drive no register and are renamed, so that the SRAMs are hung on
# leaves of the register tree only.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {clkbuf_leaf_*} $name]} continue
    set drives_register 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
            break
        }
    }
    if {!$drives_register} {
        $inst rename [string map {clkbuf_leaf_ clkbuf_branch_} $name]
        incr renamed
    }
}
puts "tree_post: $renamed leaf buffers without registers renamed"

source $::env(COMMON_FLOW_DIR)/tree_post.tcl
