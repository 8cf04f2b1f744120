# ============================================================================
# grt_repair.tcl : port buffers, clock balance and repair on global routes
# ============================================================================

# Run through ORFS 'make run' after the global route stage, in three
# rounds (GRT_REPAIR_ROUND). The tree stage balanced the clock units on
# estimated wires, and after routing they lay 200 ps apart. On global
# routes their arrivals read 40 to 60 ps later than extracted, the same for
# every unit to within 10 ps, so the balance is set again from the global
# routes' parasitics, by chains alone. Moving late units to earlier nets
# landed up to 158 ps from the aim, since a moved pin has no wire until it
# is routed. The first round buffers the ports and balances.
#
# The second repairs slew and timing on placement parasitics, since on read
# parasitics the resizer drops those of every net it touches: a repair
# that read -17.7 ps of setup read -143 ps once the same parasitics were
# read again. Routed nets run longer than their Steiner trees (up to
# 50.1 fF of wire on a net of 152.9 um, 0.33 fF/um against the platform's
# 0.173), so the signal wires count at 1.5 times the platform's resistance
# and capacitance, which reproduced the global routes' 783 slew misses on
# the same database (1.3 times: 180; 1.7 times: 2,538). Only the nets
# that it changed are routed again. A route from scratch there took 36
# minutes and reshuffled the clock nets, which the stage's first route
# had laid resistance-aware. On an earlier top without that setting, 207
# of 1,799 clock nets ran more than 1.3 times their bounding box plus
# 15 um, which put up to 7.4 kOhm ahead of two branch buffers and failed
# hold by 170 ps at the fast corner. The third round balances again on
# the last routes, repairs hold on them, and routes only the nets that it
# changed.
#
# The ninth pass's routed top missed slew on nets of one load that its
# detailed routes took around the lanes (188 um of wire in a 48.6 um box
# behind an AO221x2), and on two scan-enable nets of 40 and 42 loads. The
# same nets missed on the last global routes, so the third round also
# buffers each net of few loads that misses at its driver, and splits the
# loads of crowded ones (slew_split.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(COMMON_FLOW_DIR)/rebalance.tcl
source $::env(COMMON_FLOW_DIR)/port_buffers.tcl
source $::env(COMMON_FLOW_DIR)/slew_split.tcl

set block [ord::get_db_block]
set round $::env(GRT_REPAIR_ROUND)
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental
if {$round != 2} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_1_grt_$corner.spef
    }
} else {
    set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
    if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $rc_file] -> resistance capacitance]} {
        error "grt_repair: no signal wire RC in the platform's setRC.tcl"
    }
    close $rc_file
    set_wire_rc -signal -resistance [expr {1.5 * $resistance}] -capacitance [expr {1.5 * $capacitance}]
    estimate_parasitics -placement
}

proc grt_repair_report {label} {
    puts [format "grt_repair: %-7s setup %8.1f ps  hold %8.1f ps  slew %d  cap %d" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
grt_repair_report before

# ----------------------------------------------------------------------------
# Port buffers and clock balance
# ----------------------------------------------------------------------------

if {$round == 1} {
    puts "grt_repair: [buffer_bare_ports $block BUFx4_ASAP7_75t_R] ports buffered"
}
if {$round != 2} {
    lassign [balance_adjust $block $::env(SLOW_LIB_FILES) 75 30.0 clkbuf_balance $round 1 1e9] added removed moved
    puts "grt_repair: balance round $round, $added buffers added, $removed removed"
    puts "grt_repair: [balance_drop_unloaded $block] buffers without a load removed"
    balance_report $block $::env(SLOW_LIB_FILES) clkbuf_balance
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$round == 2} {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    grt_repair_report design
    repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
    grt_repair_report timing
}

# The last global routes left 52 slew misses, most of them x1 mux and
# gate outputs driving 45 to 60 um to one register. The extraction after
# detailed routing confirmed them (61), and the repair round there could
# not mend them, so they are repaired here on the routes. The nets that
# the balance touches read without wire here, so hold reads slightly
# worse than it is. The hold repair stops at its buffer limit with an
# error, and what it has inserted by then stays.
if {$round == 3} {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    grt_repair_report design
    split_slew_nets
    grt_repair_report split
    if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3 -verbose} message]} {
        puts "grt_repair: hold repair stopped: $message"
    }
    grt_repair_report hold
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Changed nets routed again
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
