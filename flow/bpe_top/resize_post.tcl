# ============================================================================
# resize_post.tcl : long top nets split after placement repair
# ============================================================================

# The placement estimate gives a long top net about a quarter of the RC
# that extraction finds once it is routed. A 115 um net behind a BUFx3
# read 3.7 kOhm and 20 fF estimated, and 7.8 kOhm and 43 fF extracted, so
# repair let it stand and it reached 0.54 ns of slew at SS. Since RC grows
# with the square of the length, nets are split at half the length that
# the estimate allows such a buffer.
repair_design -max_wire_length 60 -verbose
