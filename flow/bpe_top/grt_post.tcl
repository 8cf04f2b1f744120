# ============================================================================
# grt_post.tcl : global-route parasitics kept for the repair session
# ============================================================================

# Sourced as POST_GLOBAL_ROUTE_TCL. It writes one SPEF a corner, which
# the balance and repair that follow (grt_repair.tcl) read in a session of
# their own, since the router's incremental mode stopped in its maze stage
# (GRT-0183, heap underflow) on nets under the lanes, where the row is
# crowded.

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
