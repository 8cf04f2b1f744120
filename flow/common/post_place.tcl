# ============================================================================
# post_place.tcl : setup repair and supplies after detailed placement
# ============================================================================

# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Buffers from repair and placement join no supply net by themselves.
global_connect
