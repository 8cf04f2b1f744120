# ============================================================================
# eco.tcl : repair round on the routed database
# ============================================================================

# Run through ORFS 'make run' on the detailed route's 5_3_fillcell.odb, at
# either level. It writes 5_4_eco.odb and 5_4_eco.sdc. Slew and setup are
# repaired on the extracted parasitics, where the nets that the repair
# changes have none until they are routed, since the resizer refuses
# extracted and estimated parasitics side by side (EST-0104). Those edits
# therefore stay local, and clock leaves are not moved: a leaf moved onto
# a net higher in the tree read up to 150 ps early with no wire, and the
# repair then worked against that error.
#
# Hold is repaired on the global routes' parasitics where they agree with
# the extraction, since they give every new buffer its wire. On the
# extracted parasitics alone, the lane's round inserted chains of up to
# five hold buffers on bare nets, read 0.0 ps of setup, and -40.7 ps once
# they were routed. The global routes read setup
# better than the extraction, by ECO_SETUP_MARGIN as measured on each
# level's routed database, which the hold repair there keeps free and the
# setup repair after it aims at. Their hold reads better too at the worst
# endpoint (13.7 ps on the lane), but that is no margin for every one: on
# the lane it put 6,955 endpoints under the hold margin, against 395.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(COMMON_FLOW_DIR)/port_buffers.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_report {label} {
    puts [format "eco: %-9s setup %8.1f ps  hold %8.1f ps  slew %d  cap %d" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Drivers of the nets with a slew miss, each sized to the next stronger cell
# of its family and threshold voltage
proc eco_size_slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_cells -of_objects $driver]
        }
    }
    set sized 0
    foreach cell [lsort -unique $drivers] {
        set master [get_property $cell ref_name]
        if {![regexp {^(.+)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> family drive suffix]} continue
        set stronger ""
        foreach candidate [get_lib_cells -quiet */${family}x*_$suffix] {
            set candidate_name [get_name $candidate]
            if {![regexp "^${family}x(\[0-9\]+)_$suffix\$" $candidate_name -> candidate_drive]} continue
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $candidate_name]} {
                    set barred 1
                }
            }
            if {$barred} continue
            if {$candidate_drive > $drive && ($stronger eq "" || $candidate_drive < $stronger_drive)} {
                set stronger $candidate_name
                set stronger_drive $candidate_drive
            }
        }
        if {$stronger eq ""} continue
        replace_cell $cell $stronger
        incr sized
    }
    return $sized
}

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# The detailed router routes every net that has guides, over any wires
# left in place, so every signal wire goes and the block is routed again
# from the guides that the global router has brought up to date. Routing
# only the nets that the round touched, over the wires of the others, was
# tried three times (eighth and ninth passes' run records) and cost more
# than it saved.
proc eco_route {route_args} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "eco: wires of $destroyed nets removed"
    detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_report before

# A routed block that needs no repair is passed on as it is, with the
# detailed route's report as the round's, so that the round costs no
# second detailed route (84 minutes on the top of the eighth pass). Hold
# must reach ECO_HOLD_FLOOR, since flat timing reads hold inside a block 4
# to 6 ps worse than the block alone, and no net of many loads may come
# near the slew limit (slew_split.tcl).
source $::env(COMMON_FLOW_DIR)/slew_split.tcl
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0.0
    && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(ECO_HOLD_FLOOR)
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && ![llength [slew_split_crowded_nets]]} {
    puts "eco: nothing to repair, the routed database is passed on"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
    file copy -force $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_4_eco_after.spef
    file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
    exit
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

puts "eco: [buffer_bare_ports $block BUFx4_ASAP7_75t_R] ports buffered"

eco_report edited

repair_design_helper
eco_report design

# Slew misses that the extraction still shows
# The resizer judged most of the routed top's slew misses mended by its own
# wire estimate (61 found, 15 buffers inserted, 53 left). A stronger driver
# keeps each net's wires, so its extracted parasitics stay valid and the
# next pass reads the true slew.
for {set pass 1} {$pass <= 3 && [sta::max_slew_violation_count] > 0} {incr pass} {
    puts "eco: slew pass $pass, [eco_size_slew_drivers] drivers sized up"
}
eco_report sized

# Nets of many loads that still miss slew, or come near it, have their
# loads split behind new buffers (slew_split.tcl): a stronger driver left
# the lane's 47 to 72 load nets over the limit, and the same nets read 0
# or 33 misses from one route to the next.
split_slew_nets
eco_report split

repair_timing_helper -setup
eco_report setup

# Hold on the global routes, once the edits so far are routed (EST-0005).
# The resizer cannot go back to the extracted parasitics after this. A
# level whose global routes read hold far from the extraction repairs it on
# the extraction instead (ECO_HOLD_PARASITICS), where a new buffer's nets
# read faster than routed, which errs on the safe side for hold.
if {$::env(ECO_HOLD_PARASITICS) eq "global"} {
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
    estimate_parasitics -global_routing
    eco_report estimated
} elseif {$::env(ECO_HOLD_PARASITICS) ne "extracted"} {
    error "eco: ECO_HOLD_PARASITICS is $::env(ECO_HOLD_PARASITICS), not global or extracted"
}
# A hold repair that reaches its buffer limit stops with an error
# (RSZ-0060), and what it has inserted by then stays.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}
eco_report hold
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
eco_report timing

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                    -verbose 1 -drc_report_iter_step 5]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
eco_route $route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco: design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The database is written before the last extraction, which reworks the
# wires in the database: one written after it read thousands of
# minimum-area and spacing violations at sign-off where the detailed route
# had left none.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report after
