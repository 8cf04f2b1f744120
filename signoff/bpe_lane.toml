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

# Every lane port is registered on both sides. The budgets come from the
# flat timing of the assembled top (doc/budgets.rst). The first entry is
# the loosest of them, and each group's own entry tightens it.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.023, 0.204]
output_ns = [0.0, 0.367]

[[timing.port]]
name      = "ctrl_*"
modes     = ["func"]
input_ns  = [0.001, 0.418]

[[timing.port]]
name      = "sort_in_*"
modes     = ["func"]
input_ns  = [0.001, 0.266]

[[timing.port]]
name      = "sort_out_*"
modes     = ["func"]
output_ns = [0.000, 0.421]

[[timing.port]]
name      = "box_in_*"
modes     = ["func"]
input_ns  = [0.008, 0.296]

[[timing.port]]
name      = "fetch_req_*"
modes     = ["func"]
output_ns = [0.000, 0.603]

[[timing.port]]
name      = "serve_req_*"
modes     = ["func"]
input_ns  = [0.003, 0.363]

[[timing.port]]
name      = "serve_resp_*"
modes     = ["func"]
output_ns = [0.000, 0.432]

[[timing.port]]
name      = "lookup_req_*"
modes     = ["func"]
output_ns = [0.000, 0.582]

[[timing.port]]
name      = "lookup_resp_*"
modes     = ["func"]
input_ns  = [0.023, 0.383]

[[timing.port]]
name      = "pair_*"
modes     = ["func"]
output_ns = [0.000, 0.367]

[[timing.port]]
name      = "rst_core_n*"
modes     = ["func"]
input_ns  = [0.003, 0.204]

# In shift the inputs keep their functional earliest arrival.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.023, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "ctrl_*"
modes     = ["shift"]
input_ns  = [0.001, 2.5]

[[timing.port]]
name      = "sort_in_*"
modes     = ["shift"]
input_ns  = [0.001, 2.5]

[[timing.port]]
name      = "box_in_*"
modes     = ["shift"]
input_ns  = [0.008, 2.5]

[[timing.port]]
name      = "serve_req_*"
modes     = ["shift"]
input_ns  = [0.003, 2.5]

[[timing.port]]
name      = "lookup_resp_*"
modes     = ["shift"]
input_ns  = [0.023, 2.5]

[[timing.port]]
name      = "rst_core_n*"
modes     = ["shift"]
input_ns  = [0.003, 2.5]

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
# Unread inputs
# ----------------------------------------------------------------------------

# A cell-table word holds four cells of 32 bits, each with 12-bit positions
# in bits [11:0] and [27:16]. Bits [15:12] and [31:28] of each cell are zero
# and carry nothing.
[[allow]]
what   = "unread_input"
names  = ["lookup_resp_data[12]", "lookup_resp_data[13]", "lookup_resp_data[14]", "lookup_resp_data[15]",
          "lookup_resp_data[28]", "lookup_resp_data[29]", "lookup_resp_data[30]", "lookup_resp_data[31]",
          "lookup_resp_data[44]", "lookup_resp_data[45]", "lookup_resp_data[46]", "lookup_resp_data[47]",
          "lookup_resp_data[60]", "lookup_resp_data[61]", "lookup_resp_data[62]", "lookup_resp_data[63]",
          "lookup_resp_data[76]", "lookup_resp_data[77]", "lookup_resp_data[78]", "lookup_resp_data[79]",
          "lookup_resp_data[92]", "lookup_resp_data[93]", "lookup_resp_data[94]", "lookup_resp_data[95]",
          "lookup_resp_data[108]", "lookup_resp_data[109]", "lookup_resp_data[110]", "lookup_resp_data[111]",
          "lookup_resp_data[124]", "lookup_resp_data[125]", "lookup_resp_data[126]", "lookup_resp_data[127]"]
reason = "bits [15:12] and [31:28] of every cell in a cell-table word are zero by the interface"

# The lane's clock gates take the scan enable as their test enable, and no
# lane logic depends on test mode. The port stays for a uniform test bus.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no logic that test mode changes"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
