# ============================================================================
# bpe_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/bpe_top.limits.toml"
design  = "design.json"
patience = 8

# Results and views of the final lane. CI's early run, which builds no
# final lane, points lane_views at the views of the placed lane.
[vars]
lane_results = "build/bpe_lane/results/asap7/bpe_lane/base"
lane_views   = "build/bpe_lane/views/final"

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
lef  = "$lane_results/bpe_lane.lef"
gds  = "$lane_results/6_final.gds"
lib  = { slow = "$lane_views/bpe_lane_slow.lib", fast = "$lane_views/bpe_lane_fast.lib", typical = "$lane_views/bpe_lane_typical.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Each reset enters its domain through a two-stage synchronizer whose
# first stage takes the raw reset as data.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, each synchronized into its own clock"

# The register reset, already synchronized into clk_reg, reaches the core
# half of the register port through a second synchronizer.
[[crossing]]
scheme = "reset"
from   = ["u_reg_port.u_front_reset_sync.data_out"]
modes  = ["func"]
reason = "register reset into clk_core through a two-stage synchronizer"

# The request and acknowledge levels of the four-phase handshake cross
# through one synchronizer each.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_reg_port.ack_level"]
modes  = ["func"]
reason = "handshake levels in both directions"

# The request fields stay held from before the request level rises until
# after the acknowledge is seen, and the read data from before the
# acknowledge level rises until the request falls.
[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.front_write", "u_reg_port.front_word", "u_reg_port.front_wdata",
          "u_reg_port.read_hold"]
modes  = ["func"]
reason = "held by the four-phase handshake and loaded only behind its synchronized level"

# The lanes' scan inputs come straight from the top's ports. In functional
# mode the scan enable is low, so no lane flop takes them.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan inputs, read by the lanes only while the scan enable is high"

# ----------------------------------------------------------------------------
# Ports without logic
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["body_data[117]", "body_data[118]", "body_data[119]", "body_data[120]",
          "body_data[121]", "body_data[122]", "body_data[123]", "body_data[124]",
          "body_data[125]", "body_data[126]", "body_data[127]"]
reason = "bits [127:117] of a body word are ignored by the body stream's format"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes whole words, and its byte address ignores bits [1:0]"

[[allow]]
what   = "constant_output"
names  = ["pair_data[54]", "pair_data[55]", "pair_data[56]", "pair_data[57]", "pair_data[58]",
          "pair_data[59]", "pair_data[60]", "pair_data[61]", "pair_data[62]"]
reason = "bits [62:54] are zero in both the pair beat and the summary beat"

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
workload = "test=workload,seed=1"

# Feed points from 'make top-bumps' (flow/bpe_top/bumps.tcl), which writes
# the lines between the markers
# bumps begin
sources.VDD = [
  ["M9", 32.000, 19.000],
  ["M9", 32.000, 22.000],
  ["M9", 32.000, 25.000],
  ["M9", 32.000, 28.000],
  ["M9", 32.000, 31.000],
  ["M9", 82.000, 19.000],
  ["M9", 82.000, 22.000],
  ["M9", 82.000, 25.000],
  ["M9", 82.000, 28.000],
  ["M9", 82.000, 31.000],
  ["M9", 132.000, 19.000],
  ["M9", 132.000, 22.000],
  ["M9", 132.000, 25.000],
  ["M9", 132.000, 28.000],
  ["M9", 132.000, 31.000],
  ["M9", 182.000, 19.000],
  ["M9", 182.000, 22.000],
  ["M9", 182.000, 25.000],
  ["M9", 182.000, 28.000],
  ["M9", 182.000, 31.000],
  ["M9", 232.000, 19.000],
  ["M9", 232.000, 22.000],
  ["M9", 232.000, 25.000],
  ["M9", 232.000, 28.000],
  ["M9", 232.000, 31.000],
  ["M9", 282.000, 19.000],
  ["M9", 282.000, 22.000],
  ["M9", 282.000, 25.000],
  ["M9", 282.000, 28.000],
  ["M9", 282.000, 31.000],
  ["M9", 332.000, 19.000],
  ["M9", 332.000, 22.000],
  ["M9", 332.000, 25.000],
  ["M9", 332.000, 28.000],
  ["M9", 332.000, 31.000],
  ["M9", 382.000, 19.000],
  ["M9", 382.000, 22.000],
  ["M9", 382.000, 25.000],
  ["M9", 382.000, 28.000],
  ["M9", 382.000, 31.000],
  ["M9", 432.000, 19.000],
  ["M9", 432.000, 22.000],
  ["M9", 432.000, 25.000],
  ["M9", 432.000, 28.000],
  ["M9", 432.000, 31.000],
  ["M9", 482.000, 19.000],
  ["M9", 482.000, 22.000],
  ["M9", 482.000, 25.000],
  ["M9", 482.000, 28.000],
  ["M9", 482.000, 31.000],
  ["M9", 32.000, 69.000],
  ["M9", 32.000, 72.000],
  ["M9", 32.000, 75.000],
  ["M9", 32.000, 78.000],
  ["M9", 32.000, 81.000],
  ["M9", 82.000, 69.000],
  ["M9", 82.000, 72.000],
  ["M9", 82.000, 75.000],
  ["M9", 82.000, 78.000],
  ["M9", 82.000, 81.000],
  ["M9", 132.000, 69.000],
  ["M9", 132.000, 72.000],
  ["M9", 132.000, 75.000],
  ["M9", 132.000, 78.000],
  ["M9", 132.000, 81.000],
  ["M9", 182.000, 69.000],
  ["M9", 182.000, 72.000],
  ["M9", 182.000, 75.000],
  ["M9", 182.000, 78.000],
  ["M9", 182.000, 81.000],
  ["M9", 232.000, 69.000],
  ["M9", 232.000, 72.000],
  ["M9", 232.000, 75.000],
  ["M9", 232.000, 78.000],
  ["M9", 232.000, 81.000],
  ["M9", 282.000, 69.000],
  ["M9", 282.000, 72.000],
  ["M9", 282.000, 75.000],
  ["M9", 282.000, 78.000],
  ["M9", 282.000, 81.000],
  ["M9", 332.000, 69.000],
  ["M9", 332.000, 72.000],
  ["M9", 332.000, 75.000],
  ["M9", 332.000, 78.000],
  ["M9", 332.000, 81.000],
  ["M9", 382.000, 69.000],
  ["M9", 382.000, 72.000],
  ["M9", 382.000, 75.000],
  ["M9", 382.000, 78.000],
  ["M9", 382.000, 81.000],
  ["M9", 432.000, 69.000],
  ["M9", 432.000, 72.000],
  ["M9", 432.000, 75.000],
  ["M9", 432.000, 78.000],
  ["M9", 432.000, 81.000],
  ["M9", 482.000, 69.000],
  ["M9", 482.000, 72.000],
  ["M9", 482.000, 75.000],
  ["M9", 482.000, 78.000],
  ["M9", 482.000, 81.000],
  ["M9", 32.000, 119.000],
  ["M9", 32.000, 122.000],
  ["M9", 32.000, 125.000],
  ["M9", 32.000, 128.000],
  ["M9", 32.000, 131.000],
  ["M9", 82.000, 119.000],
  ["M9", 82.000, 122.000],
  ["M9", 82.000, 125.000],
  ["M9", 82.000, 128.000],
  ["M9", 82.000, 131.000],
  ["M9", 132.000, 119.000],
  ["M9", 132.000, 122.000],
  ["M9", 132.000, 125.000],
  ["M9", 132.000, 128.000],
  ["M9", 132.000, 131.000],
  ["M9", 182.000, 119.000],
  ["M9", 182.000, 122.000],
  ["M9", 182.000, 125.000],
  ["M9", 182.000, 128.000],
  ["M9", 182.000, 131.000],
  ["M9", 232.000, 119.000],
  ["M9", 232.000, 122.000],
  ["M9", 232.000, 125.000],
  ["M9", 232.000, 128.000],
  ["M9", 232.000, 131.000],
  ["M9", 282.000, 119.000],
  ["M9", 282.000, 122.000],
  ["M9", 282.000, 125.000],
  ["M9", 282.000, 128.000],
  ["M9", 282.000, 131.000],
  ["M9", 332.000, 119.000],
  ["M9", 332.000, 122.000],
  ["M9", 332.000, 125.000],
  ["M9", 332.000, 128.000],
  ["M9", 332.000, 131.000],
  ["M9", 382.000, 119.000],
  ["M9", 382.000, 122.000],
  ["M9", 382.000, 125.000],
  ["M9", 382.000, 128.000],
  ["M9", 382.000, 131.000],
  ["M9", 432.000, 119.000],
  ["M9", 432.000, 122.000],
  ["M9", 432.000, 125.000],
  ["M9", 432.000, 128.000],
  ["M9", 432.000, 131.000],
  ["M9", 482.000, 119.000],
  ["M9", 482.000, 122.000],
  ["M9", 482.000, 125.000],
  ["M9", 482.000, 128.000],
  ["M9", 482.000, 131.000],
  ["M9", 32.000, 169.000],
  ["M9", 32.000, 172.000],
  ["M9", 32.000, 175.000],
  ["M9", 32.000, 178.000],
  ["M9", 32.000, 181.000],
  ["M9", 82.000, 169.000],
  ["M9", 82.000, 172.000],
  ["M9", 82.000, 175.000],
  ["M9", 82.000, 178.000],
  ["M9", 82.000, 181.000],
  ["M9", 132.000, 169.000],
  ["M9", 132.000, 172.000],
  ["M9", 132.000, 175.000],
  ["M9", 132.000, 178.000],
  ["M9", 132.000, 181.000],
  ["M9", 182.000, 169.000],
  ["M9", 182.000, 172.000],
  ["M9", 182.000, 175.000],
  ["M9", 182.000, 178.000],
  ["M9", 182.000, 181.000],
  ["M9", 232.000, 169.000],
  ["M9", 232.000, 172.000],
  ["M9", 232.000, 175.000],
  ["M9", 232.000, 178.000],
  ["M9", 232.000, 181.000],
  ["M9", 282.000, 169.000],
  ["M9", 282.000, 172.000],
  ["M9", 282.000, 175.000],
  ["M9", 282.000, 178.000],
  ["M9", 282.000, 181.000],
  ["M9", 332.000, 169.000],
  ["M9", 332.000, 172.000],
  ["M9", 332.000, 175.000],
  ["M9", 332.000, 178.000],
  ["M9", 332.000, 181.000],
  ["M9", 382.000, 169.000],
  ["M9", 382.000, 172.000],
  ["M9", 382.000, 175.000],
  ["M9", 382.000, 178.000],
  ["M9", 382.000, 181.000],
  ["M9", 432.000, 169.000],
  ["M9", 432.000, 172.000],
  ["M9", 432.000, 175.000],
  ["M9", 432.000, 178.000],
  ["M9", 432.000, 181.000],
  ["M9", 482.000, 169.000],
  ["M9", 482.000, 172.000],
  ["M9", 482.000, 175.000],
  ["M9", 482.000, 178.000],
  ["M9", 482.000, 181.000],
  ["M9", 32.000, 219.000],
  ["M9", 32.000, 222.000],
  ["M9", 32.000, 225.000],
  ["M9", 32.000, 228.000],
  ["M9", 32.000, 231.000],
  ["M9", 82.000, 219.000],
  ["M9", 82.000, 222.000],
  ["M9", 82.000, 225.000],
  ["M9", 82.000, 228.000],
  ["M9", 82.000, 231.000],
  ["M9", 132.000, 219.000],
  ["M9", 132.000, 222.000],
  ["M9", 132.000, 225.000],
  ["M9", 132.000, 228.000],
  ["M9", 132.000, 231.000],
  ["M9", 182.000, 219.000],
  ["M9", 182.000, 222.000],
  ["M9", 182.000, 225.000],
  ["M9", 182.000, 228.000],
  ["M9", 182.000, 231.000],
  ["M9", 232.000, 219.000],
  ["M9", 232.000, 222.000],
  ["M9", 232.000, 225.000],
  ["M9", 232.000, 228.000],
  ["M9", 232.000, 231.000],
  ["M9", 282.000, 219.000],
  ["M9", 282.000, 222.000],
  ["M9", 282.000, 225.000],
  ["M9", 282.000, 228.000],
  ["M9", 282.000, 231.000],
  ["M9", 332.000, 219.000],
  ["M9", 332.000, 222.000],
  ["M9", 332.000, 225.000],
  ["M9", 332.000, 228.000],
  ["M9", 332.000, 231.000],
  ["M9", 382.000, 219.000],
  ["M9", 382.000, 222.000],
  ["M9", 382.000, 225.000],
  ["M9", 382.000, 228.000],
  ["M9", 382.000, 231.000],
  ["M9", 432.000, 219.000],
  ["M9", 432.000, 222.000],
  ["M9", 432.000, 225.000],
  ["M9", 432.000, 228.000],
  ["M9", 432.000, 231.000],
  ["M9", 482.000, 219.000],
  ["M9", 482.000, 222.000],
  ["M9", 482.000, 225.000],
  ["M9", 482.000, 228.000],
  ["M9", 482.000, 231.000],
  ["M9", 32.000, 269.000],
  ["M9", 32.000, 272.000],
  ["M9", 32.000, 275.000],
  ["M9", 32.000, 278.000],
  ["M9", 32.000, 281.000],
  ["M9", 82.000, 269.000],
  ["M9", 82.000, 272.000],
  ["M9", 82.000, 275.000],
  ["M9", 82.000, 278.000],
  ["M9", 82.000, 281.000],
  ["M9", 132.000, 269.000],
  ["M9", 132.000, 272.000],
  ["M9", 132.000, 275.000],
  ["M9", 132.000, 278.000],
  ["M9", 132.000, 281.000],
  ["M9", 182.000, 269.000],
  ["M9", 182.000, 272.000],
  ["M9", 182.000, 275.000],
  ["M9", 182.000, 278.000],
  ["M9", 182.000, 281.000],
  ["M9", 232.000, 269.000],
  ["M9", 232.000, 272.000],
  ["M9", 232.000, 275.000],
  ["M9", 232.000, 278.000],
  ["M9", 232.000, 281.000],
  ["M9", 282.000, 269.000],
  ["M9", 282.000, 272.000],
  ["M9", 282.000, 275.000],
  ["M9", 282.000, 278.000],
  ["M9", 282.000, 281.000],
  ["M9", 332.000, 269.000],
  ["M9", 332.000, 272.000],
  ["M9", 332.000, 275.000],
  ["M9", 332.000, 278.000],
  ["M9", 332.000, 281.000],
  ["M9", 382.000, 269.000],
  ["M9", 382.000, 272.000],
  ["M9", 382.000, 275.000],
  ["M9", 382.000, 278.000],
  ["M9", 382.000, 281.000],
  ["M9", 432.000, 269.000],
  ["M9", 432.000, 272.000],
  ["M9", 432.000, 275.000],
  ["M9", 432.000, 278.000],
  ["M9", 432.000, 281.000],
  ["M9", 482.000, 269.000],
  ["M9", 482.000, 272.000],
  ["M9", 482.000, 275.000],
  ["M9", 482.000, 278.000],
  ["M9", 482.000, 281.000],
  ["M9", 32.000, 319.000],
  ["M9", 32.000, 322.000],
  ["M9", 32.000, 325.000],
  ["M9", 32.000, 328.000],
  ["M9", 32.000, 331.000],
  ["M9", 82.000, 319.000],
  ["M9", 82.000, 322.000],
  ["M9", 82.000, 325.000],
  ["M9", 82.000, 328.000],
  ["M9", 82.000, 331.000],
  ["M9", 132.000, 319.000],
  ["M9", 132.000, 322.000],
  ["M9", 132.000, 325.000],
  ["M9", 132.000, 328.000],
  ["M9", 132.000, 331.000],
  ["M9", 182.000, 319.000],
  ["M9", 182.000, 322.000],
  ["M9", 182.000, 325.000],
  ["M9", 182.000, 328.000],
  ["M9", 182.000, 331.000],
  ["M9", 232.000, 319.000],
  ["M9", 232.000, 322.000],
  ["M9", 232.000, 325.000],
  ["M9", 232.000, 328.000],
  ["M9", 232.000, 331.000],
  ["M9", 282.000, 319.000],
  ["M9", 282.000, 322.000],
  ["M9", 282.000, 325.000],
  ["M9", 282.000, 328.000],
  ["M9", 282.000, 331.000],
  ["M9", 332.000, 319.000],
  ["M9", 332.000, 322.000],
  ["M9", 332.000, 325.000],
  ["M9", 332.000, 328.000],
  ["M9", 332.000, 331.000],
  ["M9", 382.000, 319.000],
  ["M9", 382.000, 322.000],
  ["M9", 382.000, 325.000],
  ["M9", 382.000, 328.000],
  ["M9", 382.000, 331.000],
  ["M9", 432.000, 319.000],
  ["M9", 432.000, 322.000],
  ["M9", 432.000, 325.000],
  ["M9", 432.000, 328.000],
  ["M9", 432.000, 331.000],
  ["M9", 482.000, 319.000],
  ["M9", 482.000, 322.000],
  ["M9", 482.000, 325.000],
  ["M9", 482.000, 328.000],
  ["M9", 482.000, 331.000],
  ["M9", 32.000, 369.000],
  ["M9", 32.000, 372.000],
  ["M9", 32.000, 375.000],
  ["M9", 32.000, 378.000],
  ["M9", 32.000, 381.000],
  ["M9", 82.000, 369.000],
  ["M9", 82.000, 372.000],
  ["M9", 82.000, 375.000],
  ["M9", 82.000, 378.000],
  ["M9", 82.000, 381.000],
  ["M9", 132.000, 369.000],
  ["M9", 132.000, 372.000],
  ["M9", 132.000, 375.000],
  ["M9", 132.000, 378.000],
  ["M9", 132.000, 381.000],
  ["M9", 182.000, 369.000],
  ["M9", 182.000, 372.000],
  ["M9", 182.000, 375.000],
  ["M9", 182.000, 378.000],
  ["M9", 182.000, 381.000],
  ["M9", 232.000, 369.000],
  ["M9", 232.000, 372.000],
  ["M9", 232.000, 375.000],
  ["M9", 232.000, 378.000],
  ["M9", 232.000, 381.000],
  ["M9", 282.000, 369.000],
  ["M9", 282.000, 372.000],
  ["M9", 282.000, 375.000],
  ["M9", 282.000, 378.000],
  ["M9", 282.000, 381.000],
  ["M9", 332.000, 369.000],
  ["M9", 332.000, 372.000],
  ["M9", 332.000, 375.000],
  ["M9", 332.000, 378.000],
  ["M9", 332.000, 381.000],
  ["M9", 382.000, 369.000],
  ["M9", 382.000, 372.000],
  ["M9", 382.000, 375.000],
  ["M9", 382.000, 378.000],
  ["M9", 382.000, 381.000],
  ["M9", 432.000, 369.000],
  ["M9", 432.000, 372.000],
  ["M9", 432.000, 375.000],
  ["M9", 432.000, 378.000],
  ["M9", 432.000, 381.000],
  ["M9", 482.000, 369.000],
  ["M9", 482.000, 372.000],
  ["M9", 482.000, 375.000],
  ["M9", 482.000, 378.000],
  ["M9", 482.000, 381.000]
]
sources.VSS = [
  ["M9", 55.000, 44.000],
  ["M9", 55.000, 47.000],
  ["M9", 55.000, 50.000],
  ["M9", 55.000, 53.000],
  ["M9", 55.000, 56.000],
  ["M9", 105.000, 44.000],
  ["M9", 105.000, 47.000],
  ["M9", 105.000, 50.000],
  ["M9", 105.000, 53.000],
  ["M9", 105.000, 56.000],
  ["M9", 155.000, 44.000],
  ["M9", 155.000, 47.000],
  ["M9", 155.000, 50.000],
  ["M9", 155.000, 53.000],
  ["M9", 155.000, 56.000],
  ["M9", 205.000, 44.000],
  ["M9", 205.000, 47.000],
  ["M9", 205.000, 50.000],
  ["M9", 205.000, 53.000],
  ["M9", 205.000, 56.000],
  ["M9", 255.000, 44.000],
  ["M9", 255.000, 47.000],
  ["M9", 255.000, 50.000],
  ["M9", 255.000, 53.000],
  ["M9", 255.000, 56.000],
  ["M9", 305.000, 44.000],
  ["M9", 305.000, 47.000],
  ["M9", 305.000, 50.000],
  ["M9", 305.000, 53.000],
  ["M9", 305.000, 56.000],
  ["M9", 355.000, 44.000],
  ["M9", 355.000, 47.000],
  ["M9", 355.000, 50.000],
  ["M9", 355.000, 53.000],
  ["M9", 355.000, 56.000],
  ["M9", 405.000, 44.000],
  ["M9", 405.000, 47.000],
  ["M9", 405.000, 50.000],
  ["M9", 405.000, 53.000],
  ["M9", 405.000, 56.000],
  ["M9", 455.000, 44.000],
  ["M9", 455.000, 47.000],
  ["M9", 455.000, 50.000],
  ["M9", 455.000, 53.000],
  ["M9", 455.000, 56.000],
  ["M9", 55.000, 94.000],
  ["M9", 55.000, 97.000],
  ["M9", 55.000, 100.000],
  ["M9", 55.000, 103.000],
  ["M9", 55.000, 106.000],
  ["M9", 105.000, 94.000],
  ["M9", 105.000, 97.000],
  ["M9", 105.000, 100.000],
  ["M9", 105.000, 103.000],
  ["M9", 105.000, 106.000],
  ["M9", 155.000, 94.000],
  ["M9", 155.000, 97.000],
  ["M9", 155.000, 100.000],
  ["M9", 155.000, 103.000],
  ["M9", 155.000, 106.000],
  ["M9", 205.000, 94.000],
  ["M9", 205.000, 97.000],
  ["M9", 205.000, 100.000],
  ["M9", 205.000, 103.000],
  ["M9", 205.000, 106.000],
  ["M9", 255.000, 94.000],
  ["M9", 255.000, 97.000],
  ["M9", 255.000, 100.000],
  ["M9", 255.000, 103.000],
  ["M9", 255.000, 106.000],
  ["M9", 305.000, 94.000],
  ["M9", 305.000, 97.000],
  ["M9", 305.000, 100.000],
  ["M9", 305.000, 103.000],
  ["M9", 305.000, 106.000],
  ["M9", 355.000, 94.000],
  ["M9", 355.000, 97.000],
  ["M9", 355.000, 100.000],
  ["M9", 355.000, 103.000],
  ["M9", 355.000, 106.000],
  ["M9", 405.000, 94.000],
  ["M9", 405.000, 97.000],
  ["M9", 405.000, 100.000],
  ["M9", 405.000, 103.000],
  ["M9", 405.000, 106.000],
  ["M9", 455.000, 94.000],
  ["M9", 455.000, 97.000],
  ["M9", 455.000, 100.000],
  ["M9", 455.000, 103.000],
  ["M9", 455.000, 106.000],
  ["M9", 55.000, 144.000],
  ["M9", 55.000, 147.000],
  ["M9", 55.000, 150.000],
  ["M9", 55.000, 153.000],
  ["M9", 55.000, 156.000],
  ["M9", 105.000, 144.000],
  ["M9", 105.000, 147.000],
  ["M9", 105.000, 150.000],
  ["M9", 105.000, 153.000],
  ["M9", 105.000, 156.000],
  ["M9", 155.000, 144.000],
  ["M9", 155.000, 147.000],
  ["M9", 155.000, 150.000],
  ["M9", 155.000, 153.000],
  ["M9", 155.000, 156.000],
  ["M9", 205.000, 144.000],
  ["M9", 205.000, 147.000],
  ["M9", 205.000, 150.000],
  ["M9", 205.000, 153.000],
  ["M9", 205.000, 156.000],
  ["M9", 255.000, 144.000],
  ["M9", 255.000, 147.000],
  ["M9", 255.000, 150.000],
  ["M9", 255.000, 153.000],
  ["M9", 255.000, 156.000],
  ["M9", 305.000, 144.000],
  ["M9", 305.000, 147.000],
  ["M9", 305.000, 150.000],
  ["M9", 305.000, 153.000],
  ["M9", 305.000, 156.000],
  ["M9", 355.000, 144.000],
  ["M9", 355.000, 147.000],
  ["M9", 355.000, 150.000],
  ["M9", 355.000, 153.000],
  ["M9", 355.000, 156.000],
  ["M9", 405.000, 144.000],
  ["M9", 405.000, 147.000],
  ["M9", 405.000, 150.000],
  ["M9", 405.000, 153.000],
  ["M9", 405.000, 156.000],
  ["M9", 455.000, 144.000],
  ["M9", 455.000, 147.000],
  ["M9", 455.000, 150.000],
  ["M9", 455.000, 153.000],
  ["M9", 455.000, 156.000],
  ["M9", 55.000, 194.000],
  ["M9", 55.000, 197.000],
  ["M9", 55.000, 200.000],
  ["M9", 55.000, 203.000],
  ["M9", 55.000, 206.000],
  ["M9", 105.000, 194.000],
  ["M9", 105.000, 197.000],
  ["M9", 105.000, 200.000],
  ["M9", 105.000, 203.000],
  ["M9", 105.000, 206.000],
  ["M9", 155.000, 194.000],
  ["M9", 155.000, 197.000],
  ["M9", 155.000, 200.000],
  ["M9", 155.000, 203.000],
  ["M9", 155.000, 206.000],
  ["M9", 205.000, 194.000],
  ["M9", 205.000, 197.000],
  ["M9", 205.000, 200.000],
  ["M9", 205.000, 203.000],
  ["M9", 205.000, 206.000],
  ["M9", 255.000, 194.000],
  ["M9", 255.000, 197.000],
  ["M9", 255.000, 200.000],
  ["M9", 255.000, 203.000],
  ["M9", 255.000, 206.000],
  ["M9", 305.000, 194.000],
  ["M9", 305.000, 197.000],
  ["M9", 305.000, 200.000],
  ["M9", 305.000, 203.000],
  ["M9", 305.000, 206.000],
  ["M9", 355.000, 194.000],
  ["M9", 355.000, 197.000],
  ["M9", 355.000, 200.000],
  ["M9", 355.000, 203.000],
  ["M9", 355.000, 206.000],
  ["M9", 405.000, 194.000],
  ["M9", 405.000, 197.000],
  ["M9", 405.000, 200.000],
  ["M9", 405.000, 203.000],
  ["M9", 405.000, 206.000],
  ["M9", 455.000, 194.000],
  ["M9", 455.000, 197.000],
  ["M9", 455.000, 200.000],
  ["M9", 455.000, 203.000],
  ["M9", 455.000, 206.000],
  ["M9", 55.000, 244.000],
  ["M9", 55.000, 247.000],
  ["M9", 55.000, 250.000],
  ["M9", 55.000, 253.000],
  ["M9", 55.000, 256.000],
  ["M9", 105.000, 244.000],
  ["M9", 105.000, 247.000],
  ["M9", 105.000, 250.000],
  ["M9", 105.000, 253.000],
  ["M9", 105.000, 256.000],
  ["M9", 155.000, 244.000],
  ["M9", 155.000, 247.000],
  ["M9", 155.000, 250.000],
  ["M9", 155.000, 253.000],
  ["M9", 155.000, 256.000],
  ["M9", 205.000, 244.000],
  ["M9", 205.000, 247.000],
  ["M9", 205.000, 250.000],
  ["M9", 205.000, 253.000],
  ["M9", 205.000, 256.000],
  ["M9", 255.000, 244.000],
  ["M9", 255.000, 247.000],
  ["M9", 255.000, 250.000],
  ["M9", 255.000, 253.000],
  ["M9", 255.000, 256.000],
  ["M9", 305.000, 244.000],
  ["M9", 305.000, 247.000],
  ["M9", 305.000, 250.000],
  ["M9", 305.000, 253.000],
  ["M9", 305.000, 256.000],
  ["M9", 355.000, 244.000],
  ["M9", 355.000, 247.000],
  ["M9", 355.000, 250.000],
  ["M9", 355.000, 253.000],
  ["M9", 355.000, 256.000],
  ["M9", 405.000, 244.000],
  ["M9", 405.000, 247.000],
  ["M9", 405.000, 250.000],
  ["M9", 405.000, 253.000],
  ["M9", 405.000, 256.000],
  ["M9", 455.000, 244.000],
  ["M9", 455.000, 247.000],
  ["M9", 455.000, 250.000],
  ["M9", 455.000, 253.000],
  ["M9", 455.000, 256.000],
  ["M9", 55.000, 294.000],
  ["M9", 55.000, 297.000],
  ["M9", 55.000, 300.000],
  ["M9", 55.000, 303.000],
  ["M9", 55.000, 306.000],
  ["M9", 105.000, 294.000],
  ["M9", 105.000, 297.000],
  ["M9", 105.000, 300.000],
  ["M9", 105.000, 303.000],
  ["M9", 105.000, 306.000],
  ["M9", 155.000, 294.000],
  ["M9", 155.000, 297.000],
  ["M9", 155.000, 300.000],
  ["M9", 155.000, 303.000],
  ["M9", 155.000, 306.000],
  ["M9", 205.000, 294.000],
  ["M9", 205.000, 297.000],
  ["M9", 205.000, 300.000],
  ["M9", 205.000, 303.000],
  ["M9", 205.000, 306.000],
  ["M9", 255.000, 294.000],
  ["M9", 255.000, 297.000],
  ["M9", 255.000, 300.000],
  ["M9", 255.000, 303.000],
  ["M9", 255.000, 306.000],
  ["M9", 305.000, 294.000],
  ["M9", 305.000, 297.000],
  ["M9", 305.000, 300.000],
  ["M9", 305.000, 303.000],
  ["M9", 305.000, 306.000],
  ["M9", 355.000, 294.000],
  ["M9", 355.000, 297.000],
  ["M9", 355.000, 300.000],
  ["M9", 355.000, 303.000],
  ["M9", 355.000, 306.000],
  ["M9", 405.000, 294.000],
  ["M9", 405.000, 297.000],
  ["M9", 405.000, 300.000],
  ["M9", 405.000, 303.000],
  ["M9", 405.000, 306.000],
  ["M9", 455.000, 294.000],
  ["M9", 455.000, 297.000],
  ["M9", 455.000, 300.000],
  ["M9", 455.000, 303.000],
  ["M9", 455.000, 306.000],
  ["M9", 55.000, 344.000],
  ["M9", 55.000, 347.000],
  ["M9", 55.000, 350.000],
  ["M9", 55.000, 353.000],
  ["M9", 55.000, 356.000],
  ["M9", 105.000, 344.000],
  ["M9", 105.000, 347.000],
  ["M9", 105.000, 350.000],
  ["M9", 105.000, 353.000],
  ["M9", 105.000, 356.000],
  ["M9", 155.000, 344.000],
  ["M9", 155.000, 347.000],
  ["M9", 155.000, 350.000],
  ["M9", 155.000, 353.000],
  ["M9", 155.000, 356.000],
  ["M9", 205.000, 344.000],
  ["M9", 205.000, 347.000],
  ["M9", 205.000, 350.000],
  ["M9", 205.000, 353.000],
  ["M9", 205.000, 356.000],
  ["M9", 255.000, 344.000],
  ["M9", 255.000, 347.000],
  ["M9", 255.000, 350.000],
  ["M9", 255.000, 353.000],
  ["M9", 255.000, 356.000],
  ["M9", 305.000, 344.000],
  ["M9", 305.000, 347.000],
  ["M9", 305.000, 350.000],
  ["M9", 305.000, 353.000],
  ["M9", 305.000, 356.000],
  ["M9", 355.000, 344.000],
  ["M9", 355.000, 347.000],
  ["M9", 355.000, 350.000],
  ["M9", 355.000, 353.000],
  ["M9", 355.000, 356.000],
  ["M9", 405.000, 344.000],
  ["M9", 405.000, 347.000],
  ["M9", 405.000, 350.000],
  ["M9", 405.000, 353.000],
  ["M9", 405.000, 356.000],
  ["M9", 455.000, 344.000],
  ["M9", 455.000, 347.000],
  ["M9", 455.000, 350.000],
  ["M9", 455.000, 353.000],
  ["M9", 455.000, 356.000]
]
# bumps end
