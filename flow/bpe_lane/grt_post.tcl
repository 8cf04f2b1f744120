# ============================================================================
# grt_post.tcl : crowded nets of the lane split on its global routes
# ============================================================================

# Sourced as POST_GLOBAL_ROUTE_TCL, after the stage's own repair. The nets
# that the routed lane of the ninth pass read at 0.85 of the slew limit or
# over, all of 48 to 73 loads, read 0.64 to 0.90 of it on the global
# routes, so a net of more than SLEW_SPLIT_LOADS loads is split here from
# SLEW_SPLIT_FRACTION (0.65) on. Left for the repair round after the
# detailed route, they cost it a second and a third detailed route.

source $::env(COMMON_FLOW_DIR)/slew_split.tcl

proc grt_post_report {label} {
    puts [format "grt_post: %-6s setup %8.1f ps  hold %8.1f ps  slew %d  cap %d" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
grt_post_report before

# The placer's grid must stand before a buffer is inserted: without it
# insert_buffer stops in Opendp::pointOffMacro.
global_route -start_incremental
detailed_placement
split_slew_nets
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_split.rpt

estimate_parasitics -global_routing
grt_post_report after
