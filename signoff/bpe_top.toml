# ============================================================================
# bpe_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/bpe_top.limits.toml"
design  = "design.json"
patience = 8

[files]
synth = "build/bpe_top/results/asap7/bpe_top/base/1_2_yosys.v"
odb   = "build/bpe_top/results/asap7/bpe_top/base/6_final.odb"
gds   = "build/bpe_top/results/asap7/bpe_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/bpe_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/bpe_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "bpe_lane"
lef  = "build/bpe_lane/results/asap7/bpe_lane/base/bpe_lane.lef"
gds  = "build/bpe_lane/results/asap7/bpe_lane/base/6_final.gds"
lib  = { slow = "build/bpe_lane/views/bpe_lane_slow.lib", fast = "build/bpe_lane/views/bpe_lane_fast.lib", typical = "build/bpe_lane/views/bpe_lane_typical.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
