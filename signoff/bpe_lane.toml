# ============================================================================
# bpe_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/bpe_lane.limits.toml"
design  = "designs/bpe_lane.json"
patience = 4

[files]
synth = "build/bpe_lane/results/asap7/bpe_lane/base/1_2_yosys.v"
odb   = "build/bpe_lane/results/asap7/bpe_lane/base/6_final.odb"
gds   = "build/bpe_lane/results/asap7/bpe_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/bpe_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/bpe_lane/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the lane, one set for all four instances
# ----------------------------------------------------------------------------

# Every lane port is registered on both sides. An input arrives 60% of the
# period after the edge, and an output must leave within 355 ps.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# A top port register drives each lane input and loads each lane output.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# The top's box store, simulated with the rest of the top around the lane
[[macro]]
name = "fakeram7_2048x39"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
