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
  ["M9", 23.800, 19.000],
  ["M9", 23.800, 22.000],
  ["M9", 23.800, 25.000],
  ["M9", 23.800, 28.000],
  ["M9", 23.800, 31.000],
  ["M9", 73.800, 19.000],
  ["M9", 73.800, 22.000],
  ["M9", 73.800, 25.000],
  ["M9", 73.800, 28.000],
  ["M9", 73.800, 31.000],
  ["M9", 123.800, 19.000],
  ["M9", 123.800, 22.000],
  ["M9", 123.800, 25.000],
  ["M9", 123.800, 28.000],
  ["M9", 123.800, 31.000],
  ["M9", 173.800, 19.000],
  ["M9", 173.800, 22.000],
  ["M9", 173.800, 25.000],
  ["M9", 173.800, 28.000],
  ["M9", 173.800, 31.000],
  ["M9", 223.800, 19.000],
  ["M9", 223.800, 22.000],
  ["M9", 223.800, 25.000],
  ["M9", 223.800, 28.000],
  ["M9", 223.800, 31.000],
  ["M9", 273.800, 19.000],
  ["M9", 273.800, 22.000],
  ["M9", 273.800, 25.000],
  ["M9", 273.800, 28.000],
  ["M9", 273.800, 31.000],
  ["M9", 323.800, 19.000],
  ["M9", 323.800, 22.000],
  ["M9", 323.800, 25.000],
  ["M9", 323.800, 28.000],
  ["M9", 323.800, 31.000],
  ["M9", 373.800, 19.000],
  ["M9", 373.800, 22.000],
  ["M9", 373.800, 25.000],
  ["M9", 373.800, 28.000],
  ["M9", 373.800, 31.000],
  ["M9", 423.800, 19.000],
  ["M9", 423.800, 22.000],
  ["M9", 423.800, 25.000],
  ["M9", 423.800, 28.000],
  ["M9", 423.800, 31.000],
  ["M9", 473.800, 19.000],
  ["M9", 473.800, 22.000],
  ["M9", 473.800, 25.000],
  ["M9", 473.800, 28.000],
  ["M9", 473.800, 31.000],
  ["M9", 23.800, 69.000],
  ["M9", 23.800, 72.000],
  ["M9", 23.800, 75.000],
  ["M9", 23.800, 78.000],
  ["M9", 23.800, 81.000],
  ["M9", 73.800, 69.000],
  ["M9", 73.800, 72.000],
  ["M9", 73.800, 75.000],
  ["M9", 73.800, 78.000],
  ["M9", 73.800, 81.000],
  ["M9", 123.800, 69.000],
  ["M9", 123.800, 72.000],
  ["M9", 123.800, 75.000],
  ["M9", 123.800, 78.000],
  ["M9", 123.800, 81.000],
  ["M9", 173.800, 69.000],
  ["M9", 173.800, 72.000],
  ["M9", 173.800, 75.000],
  ["M9", 173.800, 78.000],
  ["M9", 173.800, 81.000],
  ["M9", 223.800, 69.000],
  ["M9", 223.800, 72.000],
  ["M9", 223.800, 75.000],
  ["M9", 223.800, 78.000],
  ["M9", 223.800, 81.000],
  ["M9", 273.800, 69.000],
  ["M9", 273.800, 72.000],
  ["M9", 273.800, 75.000],
  ["M9", 273.800, 78.000],
  ["M9", 273.800, 81.000],
  ["M9", 323.800, 69.000],
  ["M9", 323.800, 72.000],
  ["M9", 323.800, 75.000],
  ["M9", 323.800, 78.000],
  ["M9", 323.800, 81.000],
  ["M9", 373.800, 69.000],
  ["M9", 373.800, 72.000],
  ["M9", 373.800, 75.000],
  ["M9", 373.800, 78.000],
  ["M9", 373.800, 81.000],
  ["M9", 423.800, 69.000],
  ["M9", 423.800, 72.000],
  ["M9", 423.800, 75.000],
  ["M9", 423.800, 78.000],
  ["M9", 423.800, 81.000],
  ["M9", 473.800, 69.000],
  ["M9", 473.800, 72.000],
  ["M9", 473.800, 75.000],
  ["M9", 473.800, 78.000],
  ["M9", 473.800, 81.000],
  ["M9", 23.800, 119.000],
  ["M9", 23.800, 122.000],
  ["M9", 23.800, 125.000],
  ["M9", 23.800, 128.000],
  ["M9", 23.800, 131.000],
  ["M9", 73.800, 119.000],
  ["M9", 73.800, 122.000],
  ["M9", 73.800, 125.000],
  ["M9", 73.800, 128.000],
  ["M9", 73.800, 131.000],
  ["M9", 123.800, 119.000],
  ["M9", 123.800, 122.000],
  ["M9", 123.800, 125.000],
  ["M9", 123.800, 128.000],
  ["M9", 123.800, 131.000],
  ["M9", 173.800, 119.000],
  ["M9", 173.800, 122.000],
  ["M9", 173.800, 125.000],
  ["M9", 173.800, 128.000],
  ["M9", 173.800, 131.000],
  ["M9", 223.800, 119.000],
  ["M9", 223.800, 122.000],
  ["M9", 223.800, 125.000],
  ["M9", 223.800, 128.000],
  ["M9", 223.800, 131.000],
  ["M9", 273.800, 119.000],
  ["M9", 273.800, 122.000],
  ["M9", 273.800, 125.000],
  ["M9", 273.800, 128.000],
  ["M9", 273.800, 131.000],
  ["M9", 323.800, 119.000],
  ["M9", 323.800, 122.000],
  ["M9", 323.800, 125.000],
  ["M9", 323.800, 128.000],
  ["M9", 323.800, 131.000],
  ["M9", 373.800, 119.000],
  ["M9", 373.800, 122.000],
  ["M9", 373.800, 125.000],
  ["M9", 373.800, 128.000],
  ["M9", 373.800, 131.000],
  ["M9", 423.800, 119.000],
  ["M9", 423.800, 122.000],
  ["M9", 423.800, 125.000],
  ["M9", 423.800, 128.000],
  ["M9", 423.800, 131.000],
  ["M9", 473.800, 119.000],
  ["M9", 473.800, 122.000],
  ["M9", 473.800, 125.000],
  ["M9", 473.800, 128.000],
  ["M9", 473.800, 131.000],
  ["M9", 23.800, 169.000],
  ["M9", 23.800, 172.000],
  ["M9", 23.800, 175.000],
  ["M9", 23.800, 178.000],
  ["M9", 23.800, 181.000],
  ["M9", 73.800, 169.000],
  ["M9", 73.800, 172.000],
  ["M9", 73.800, 175.000],
  ["M9", 73.800, 178.000],
  ["M9", 73.800, 181.000],
  ["M9", 123.800, 169.000],
  ["M9", 123.800, 172.000],
  ["M9", 123.800, 175.000],
  ["M9", 123.800, 178.000],
  ["M9", 123.800, 181.000],
  ["M9", 173.800, 169.000],
  ["M9", 173.800, 172.000],
  ["M9", 173.800, 175.000],
  ["M9", 173.800, 178.000],
  ["M9", 173.800, 181.000],
  ["M9", 223.800, 169.000],
  ["M9", 223.800, 172.000],
  ["M9", 223.800, 175.000],
  ["M9", 223.800, 178.000],
  ["M9", 223.800, 181.000],
  ["M9", 273.800, 169.000],
  ["M9", 273.800, 172.000],
  ["M9", 273.800, 175.000],
  ["M9", 273.800, 178.000],
  ["M9", 273.800, 181.000],
  ["M9", 323.800, 169.000],
  ["M9", 323.800, 172.000],
  ["M9", 323.800, 175.000],
  ["M9", 323.800, 178.000],
  ["M9", 323.800, 181.000],
  ["M9", 373.800, 169.000],
  ["M9", 373.800, 172.000],
  ["M9", 373.800, 175.000],
  ["M9", 373.800, 178.000],
  ["M9", 373.800, 181.000],
  ["M9", 423.800, 169.000],
  ["M9", 423.800, 172.000],
  ["M9", 423.800, 175.000],
  ["M9", 423.800, 178.000],
  ["M9", 423.800, 181.000],
  ["M9", 473.800, 169.000],
  ["M9", 473.800, 172.000],
  ["M9", 473.800, 175.000],
  ["M9", 473.800, 178.000],
  ["M9", 473.800, 181.000],
  ["M9", 23.800, 219.000],
  ["M9", 23.800, 222.000],
  ["M9", 23.800, 225.000],
  ["M9", 23.800, 228.000],
  ["M9", 23.800, 231.000],
  ["M9", 73.800, 219.000],
  ["M9", 73.800, 222.000],
  ["M9", 73.800, 225.000],
  ["M9", 73.800, 228.000],
  ["M9", 73.800, 231.000],
  ["M9", 123.800, 219.000],
  ["M9", 123.800, 222.000],
  ["M9", 123.800, 225.000],
  ["M9", 123.800, 228.000],
  ["M9", 123.800, 231.000],
  ["M9", 173.800, 219.000],
  ["M9", 173.800, 222.000],
  ["M9", 173.800, 225.000],
  ["M9", 173.800, 228.000],
  ["M9", 173.800, 231.000],
  ["M9", 223.800, 219.000],
  ["M9", 223.800, 222.000],
  ["M9", 223.800, 225.000],
  ["M9", 223.800, 228.000],
  ["M9", 223.800, 231.000],
  ["M9", 273.800, 219.000],
  ["M9", 273.800, 222.000],
  ["M9", 273.800, 225.000],
  ["M9", 273.800, 228.000],
  ["M9", 273.800, 231.000],
  ["M9", 323.800, 219.000],
  ["M9", 323.800, 222.000],
  ["M9", 323.800, 225.000],
  ["M9", 323.800, 228.000],
  ["M9", 323.800, 231.000],
  ["M9", 373.800, 219.000],
  ["M9", 373.800, 222.000],
  ["M9", 373.800, 225.000],
  ["M9", 373.800, 228.000],
  ["M9", 373.800, 231.000],
  ["M9", 423.800, 219.000],
  ["M9", 423.800, 222.000],
  ["M9", 423.800, 225.000],
  ["M9", 423.800, 228.000],
  ["M9", 423.800, 231.000],
  ["M9", 473.800, 219.000],
  ["M9", 473.800, 222.000],
  ["M9", 473.800, 225.000],
  ["M9", 473.800, 228.000],
  ["M9", 473.800, 231.000],
  ["M9", 23.800, 269.000],
  ["M9", 23.800, 272.000],
  ["M9", 23.800, 275.000],
  ["M9", 23.800, 278.000],
  ["M9", 23.800, 281.000],
  ["M9", 73.800, 269.000],
  ["M9", 73.800, 272.000],
  ["M9", 73.800, 275.000],
  ["M9", 73.800, 278.000],
  ["M9", 73.800, 281.000],
  ["M9", 123.800, 269.000],
  ["M9", 123.800, 272.000],
  ["M9", 123.800, 275.000],
  ["M9", 123.800, 278.000],
  ["M9", 123.800, 281.000],
  ["M9", 173.800, 269.000],
  ["M9", 173.800, 272.000],
  ["M9", 173.800, 275.000],
  ["M9", 173.800, 278.000],
  ["M9", 173.800, 281.000],
  ["M9", 223.800, 269.000],
  ["M9", 223.800, 272.000],
  ["M9", 223.800, 275.000],
  ["M9", 223.800, 278.000],
  ["M9", 223.800, 281.000],
  ["M9", 273.800, 269.000],
  ["M9", 273.800, 272.000],
  ["M9", 273.800, 275.000],
  ["M9", 273.800, 278.000],
  ["M9", 273.800, 281.000],
  ["M9", 323.800, 269.000],
  ["M9", 323.800, 272.000],
  ["M9", 323.800, 275.000],
  ["M9", 323.800, 278.000],
  ["M9", 323.800, 281.000],
  ["M9", 373.800, 269.000],
  ["M9", 373.800, 272.000],
  ["M9", 373.800, 275.000],
  ["M9", 373.800, 278.000],
  ["M9", 373.800, 281.000],
  ["M9", 423.800, 269.000],
  ["M9", 423.800, 272.000],
  ["M9", 423.800, 275.000],
  ["M9", 423.800, 278.000],
  ["M9", 423.800, 281.000],
  ["M9", 473.800, 269.000],
  ["M9", 473.800, 272.000],
  ["M9", 473.800, 275.000],
  ["M9", 473.800, 278.000],
  ["M9", 473.800, 281.000],
  ["M9", 23.800, 319.000],
  ["M9", 23.800, 322.000],
  ["M9", 23.800, 325.000],
  ["M9", 23.800, 328.000],
  ["M9", 23.800, 331.000],
  ["M9", 73.800, 319.000],
  ["M9", 73.800, 322.000],
  ["M9", 73.800, 325.000],
  ["M9", 73.800, 328.000],
  ["M9", 73.800, 331.000],
  ["M9", 123.800, 319.000],
  ["M9", 123.800, 322.000],
  ["M9", 123.800, 325.000],
  ["M9", 123.800, 328.000],
  ["M9", 123.800, 331.000],
  ["M9", 173.800, 319.000],
  ["M9", 173.800, 322.000],
  ["M9", 173.800, 325.000],
  ["M9", 173.800, 328.000],
  ["M9", 173.800, 331.000],
  ["M9", 223.800, 319.000],
  ["M9", 223.800, 322.000],
  ["M9", 223.800, 325.000],
  ["M9", 223.800, 328.000],
  ["M9", 223.800, 331.000],
  ["M9", 273.800, 319.000],
  ["M9", 273.800, 322.000],
  ["M9", 273.800, 325.000],
  ["M9", 273.800, 328.000],
  ["M9", 273.800, 331.000],
  ["M9", 323.800, 319.000],
  ["M9", 323.800, 322.000],
  ["M9", 323.800, 325.000],
  ["M9", 323.800, 328.000],
  ["M9", 323.800, 331.000],
  ["M9", 373.800, 319.000],
  ["M9", 373.800, 322.000],
  ["M9", 373.800, 325.000],
  ["M9", 373.800, 328.000],
  ["M9", 373.800, 331.000],
  ["M9", 423.800, 319.000],
  ["M9", 423.800, 322.000],
  ["M9", 423.800, 325.000],
  ["M9", 423.800, 328.000],
  ["M9", 423.800, 331.000],
  ["M9", 473.800, 319.000],
  ["M9", 473.800, 322.000],
  ["M9", 473.800, 325.000],
  ["M9", 473.800, 328.000],
  ["M9", 473.800, 331.000],
  ["M9", 23.800, 369.000],
  ["M9", 23.800, 372.000],
  ["M9", 23.800, 375.000],
  ["M9", 23.800, 378.000],
  ["M9", 23.800, 381.000],
  ["M9", 73.800, 369.000],
  ["M9", 73.800, 372.000],
  ["M9", 73.800, 375.000],
  ["M9", 73.800, 378.000],
  ["M9", 73.800, 381.000],
  ["M9", 123.800, 369.000],
  ["M9", 123.800, 372.000],
  ["M9", 123.800, 375.000],
  ["M9", 123.800, 378.000],
  ["M9", 123.800, 381.000],
  ["M9", 173.800, 369.000],
  ["M9", 173.800, 372.000],
  ["M9", 173.800, 375.000],
  ["M9", 173.800, 378.000],
  ["M9", 173.800, 381.000],
  ["M9", 223.800, 369.000],
  ["M9", 223.800, 372.000],
  ["M9", 223.800, 375.000],
  ["M9", 223.800, 378.000],
  ["M9", 223.800, 381.000],
  ["M9", 273.800, 369.000],
  ["M9", 273.800, 372.000],
  ["M9", 273.800, 375.000],
  ["M9", 273.800, 378.000],
  ["M9", 273.800, 381.000],
  ["M9", 323.800, 369.000],
  ["M9", 323.800, 372.000],
  ["M9", 323.800, 375.000],
  ["M9", 323.800, 378.000],
  ["M9", 323.800, 381.000],
  ["M9", 373.800, 369.000],
  ["M9", 373.800, 372.000],
  ["M9", 373.800, 375.000],
  ["M9", 373.800, 378.000],
  ["M9", 373.800, 381.000],
  ["M9", 423.800, 369.000],
  ["M9", 423.800, 372.000],
  ["M9", 423.800, 375.000],
  ["M9", 423.800, 378.000],
  ["M9", 423.800, 381.000],
  ["M9", 473.800, 369.000],
  ["M9", 473.800, 372.000],
  ["M9", 473.800, 375.000],
  ["M9", 473.800, 378.000],
  ["M9", 473.800, 381.000]
]
sources.VSS = [
  ["M9", 46.800, 44.000],
  ["M9", 46.800, 47.000],
  ["M9", 46.800, 50.000],
  ["M9", 46.800, 53.000],
  ["M9", 46.800, 56.000],
  ["M9", 96.800, 44.000],
  ["M9", 96.800, 47.000],
  ["M9", 96.800, 50.000],
  ["M9", 96.800, 53.000],
  ["M9", 96.800, 56.000],
  ["M9", 146.800, 44.000],
  ["M9", 146.800, 47.000],
  ["M9", 146.800, 50.000],
  ["M9", 146.800, 53.000],
  ["M9", 146.800, 56.000],
  ["M9", 196.800, 44.000],
  ["M9", 196.800, 47.000],
  ["M9", 196.800, 50.000],
  ["M9", 196.800, 53.000],
  ["M9", 196.800, 56.000],
  ["M9", 246.800, 44.000],
  ["M9", 246.800, 47.000],
  ["M9", 246.800, 50.000],
  ["M9", 246.800, 53.000],
  ["M9", 246.800, 56.000],
  ["M9", 296.800, 44.000],
  ["M9", 296.800, 47.000],
  ["M9", 296.800, 50.000],
  ["M9", 296.800, 53.000],
  ["M9", 296.800, 56.000],
  ["M9", 346.800, 44.000],
  ["M9", 346.800, 47.000],
  ["M9", 346.800, 50.000],
  ["M9", 346.800, 53.000],
  ["M9", 346.800, 56.000],
  ["M9", 396.800, 44.000],
  ["M9", 396.800, 47.000],
  ["M9", 396.800, 50.000],
  ["M9", 396.800, 53.000],
  ["M9", 396.800, 56.000],
  ["M9", 446.800, 44.000],
  ["M9", 446.800, 47.000],
  ["M9", 446.800, 50.000],
  ["M9", 446.800, 53.000],
  ["M9", 446.800, 56.000],
  ["M9", 46.800, 94.000],
  ["M9", 46.800, 97.000],
  ["M9", 46.800, 100.000],
  ["M9", 46.800, 103.000],
  ["M9", 46.800, 106.000],
  ["M9", 96.800, 94.000],
  ["M9", 96.800, 97.000],
  ["M9", 96.800, 100.000],
  ["M9", 96.800, 103.000],
  ["M9", 96.800, 106.000],
  ["M9", 146.800, 94.000],
  ["M9", 146.800, 97.000],
  ["M9", 146.800, 100.000],
  ["M9", 146.800, 103.000],
  ["M9", 146.800, 106.000],
  ["M9", 196.800, 94.000],
  ["M9", 196.800, 97.000],
  ["M9", 196.800, 100.000],
  ["M9", 196.800, 103.000],
  ["M9", 196.800, 106.000],
  ["M9", 246.800, 94.000],
  ["M9", 246.800, 97.000],
  ["M9", 246.800, 100.000],
  ["M9", 246.800, 103.000],
  ["M9", 246.800, 106.000],
  ["M9", 296.800, 94.000],
  ["M9", 296.800, 97.000],
  ["M9", 296.800, 100.000],
  ["M9", 296.800, 103.000],
  ["M9", 296.800, 106.000],
  ["M9", 346.800, 94.000],
  ["M9", 346.800, 97.000],
  ["M9", 346.800, 100.000],
  ["M9", 346.800, 103.000],
  ["M9", 346.800, 106.000],
  ["M9", 396.800, 94.000],
  ["M9", 396.800, 97.000],
  ["M9", 396.800, 100.000],
  ["M9", 396.800, 103.000],
  ["M9", 396.800, 106.000],
  ["M9", 446.800, 94.000],
  ["M9", 446.800, 97.000],
  ["M9", 446.800, 100.000],
  ["M9", 446.800, 103.000],
  ["M9", 446.800, 106.000],
  ["M9", 46.800, 144.000],
  ["M9", 46.800, 147.000],
  ["M9", 46.800, 150.000],
  ["M9", 46.800, 153.000],
  ["M9", 46.800, 156.000],
  ["M9", 96.800, 144.000],
  ["M9", 96.800, 147.000],
  ["M9", 96.800, 150.000],
  ["M9", 96.800, 153.000],
  ["M9", 96.800, 156.000],
  ["M9", 146.800, 144.000],
  ["M9", 146.800, 147.000],
  ["M9", 146.800, 150.000],
  ["M9", 146.800, 153.000],
  ["M9", 146.800, 156.000],
  ["M9", 196.800, 144.000],
  ["M9", 196.800, 147.000],
  ["M9", 196.800, 150.000],
  ["M9", 196.800, 153.000],
  ["M9", 196.800, 156.000],
  ["M9", 246.800, 144.000],
  ["M9", 246.800, 147.000],
  ["M9", 246.800, 150.000],
  ["M9", 246.800, 153.000],
  ["M9", 246.800, 156.000],
  ["M9", 296.800, 144.000],
  ["M9", 296.800, 147.000],
  ["M9", 296.800, 150.000],
  ["M9", 296.800, 153.000],
  ["M9", 296.800, 156.000],
  ["M9", 346.800, 144.000],
  ["M9", 346.800, 147.000],
  ["M9", 346.800, 150.000],
  ["M9", 346.800, 153.000],
  ["M9", 346.800, 156.000],
  ["M9", 396.800, 144.000],
  ["M9", 396.800, 147.000],
  ["M9", 396.800, 150.000],
  ["M9", 396.800, 153.000],
  ["M9", 396.800, 156.000],
  ["M9", 446.800, 144.000],
  ["M9", 446.800, 147.000],
  ["M9", 446.800, 150.000],
  ["M9", 446.800, 153.000],
  ["M9", 446.800, 156.000],
  ["M9", 46.800, 194.000],
  ["M9", 46.800, 197.000],
  ["M9", 46.800, 200.000],
  ["M9", 46.800, 203.000],
  ["M9", 46.800, 206.000],
  ["M9", 96.800, 194.000],
  ["M9", 96.800, 197.000],
  ["M9", 96.800, 200.000],
  ["M9", 96.800, 203.000],
  ["M9", 96.800, 206.000],
  ["M9", 146.800, 194.000],
  ["M9", 146.800, 197.000],
  ["M9", 146.800, 200.000],
  ["M9", 146.800, 203.000],
  ["M9", 146.800, 206.000],
  ["M9", 196.800, 194.000],
  ["M9", 196.800, 197.000],
  ["M9", 196.800, 200.000],
  ["M9", 196.800, 203.000],
  ["M9", 196.800, 206.000],
  ["M9", 246.800, 194.000],
  ["M9", 246.800, 197.000],
  ["M9", 246.800, 200.000],
  ["M9", 246.800, 203.000],
  ["M9", 246.800, 206.000],
  ["M9", 296.800, 194.000],
  ["M9", 296.800, 197.000],
  ["M9", 296.800, 200.000],
  ["M9", 296.800, 203.000],
  ["M9", 296.800, 206.000],
  ["M9", 346.800, 194.000],
  ["M9", 346.800, 197.000],
  ["M9", 346.800, 200.000],
  ["M9", 346.800, 203.000],
  ["M9", 346.800, 206.000],
  ["M9", 396.800, 194.000],
  ["M9", 396.800, 197.000],
  ["M9", 396.800, 200.000],
  ["M9", 396.800, 203.000],
  ["M9", 396.800, 206.000],
  ["M9", 446.800, 194.000],
  ["M9", 446.800, 197.000],
  ["M9", 446.800, 200.000],
  ["M9", 446.800, 203.000],
  ["M9", 446.800, 206.000],
  ["M9", 46.800, 244.000],
  ["M9", 46.800, 247.000],
  ["M9", 46.800, 250.000],
  ["M9", 46.800, 253.000],
  ["M9", 46.800, 256.000],
  ["M9", 96.800, 244.000],
  ["M9", 96.800, 247.000],
  ["M9", 96.800, 250.000],
  ["M9", 96.800, 253.000],
  ["M9", 96.800, 256.000],
  ["M9", 146.800, 244.000],
  ["M9", 146.800, 247.000],
  ["M9", 146.800, 250.000],
  ["M9", 146.800, 253.000],
  ["M9", 146.800, 256.000],
  ["M9", 196.800, 244.000],
  ["M9", 196.800, 247.000],
  ["M9", 196.800, 250.000],
  ["M9", 196.800, 253.000],
  ["M9", 196.800, 256.000],
  ["M9", 246.800, 244.000],
  ["M9", 246.800, 247.000],
  ["M9", 246.800, 250.000],
  ["M9", 246.800, 253.000],
  ["M9", 246.800, 256.000],
  ["M9", 296.800, 244.000],
  ["M9", 296.800, 247.000],
  ["M9", 296.800, 250.000],
  ["M9", 296.800, 253.000],
  ["M9", 296.800, 256.000],
  ["M9", 346.800, 244.000],
  ["M9", 346.800, 247.000],
  ["M9", 346.800, 250.000],
  ["M9", 346.800, 253.000],
  ["M9", 346.800, 256.000],
  ["M9", 396.800, 244.000],
  ["M9", 396.800, 247.000],
  ["M9", 396.800, 250.000],
  ["M9", 396.800, 253.000],
  ["M9", 396.800, 256.000],
  ["M9", 446.800, 244.000],
  ["M9", 446.800, 247.000],
  ["M9", 446.800, 250.000],
  ["M9", 446.800, 253.000],
  ["M9", 446.800, 256.000],
  ["M9", 46.800, 294.000],
  ["M9", 46.800, 297.000],
  ["M9", 46.800, 300.000],
  ["M9", 46.800, 303.000],
  ["M9", 46.800, 306.000],
  ["M9", 96.800, 294.000],
  ["M9", 96.800, 297.000],
  ["M9", 96.800, 300.000],
  ["M9", 96.800, 303.000],
  ["M9", 96.800, 306.000],
  ["M9", 146.800, 294.000],
  ["M9", 146.800, 297.000],
  ["M9", 146.800, 300.000],
  ["M9", 146.800, 303.000],
  ["M9", 146.800, 306.000],
  ["M9", 196.800, 294.000],
  ["M9", 196.800, 297.000],
  ["M9", 196.800, 300.000],
  ["M9", 196.800, 303.000],
  ["M9", 196.800, 306.000],
  ["M9", 246.800, 294.000],
  ["M9", 246.800, 297.000],
  ["M9", 246.800, 300.000],
  ["M9", 246.800, 303.000],
  ["M9", 246.800, 306.000],
  ["M9", 296.800, 294.000],
  ["M9", 296.800, 297.000],
  ["M9", 296.800, 300.000],
  ["M9", 296.800, 303.000],
  ["M9", 296.800, 306.000],
  ["M9", 346.800, 294.000],
  ["M9", 346.800, 297.000],
  ["M9", 346.800, 300.000],
  ["M9", 346.800, 303.000],
  ["M9", 346.800, 306.000],
  ["M9", 396.800, 294.000],
  ["M9", 396.800, 297.000],
  ["M9", 396.800, 300.000],
  ["M9", 396.800, 303.000],
  ["M9", 396.800, 306.000],
  ["M9", 446.800, 294.000],
  ["M9", 446.800, 297.000],
  ["M9", 446.800, 300.000],
  ["M9", 446.800, 303.000],
  ["M9", 446.800, 306.000],
  ["M9", 46.800, 344.000],
  ["M9", 46.800, 347.000],
  ["M9", 46.800, 350.000],
  ["M9", 46.800, 353.000],
  ["M9", 46.800, 356.000],
  ["M9", 96.800, 344.000],
  ["M9", 96.800, 347.000],
  ["M9", 96.800, 350.000],
  ["M9", 96.800, 353.000],
  ["M9", 96.800, 356.000],
  ["M9", 146.800, 344.000],
  ["M9", 146.800, 347.000],
  ["M9", 146.800, 350.000],
  ["M9", 146.800, 353.000],
  ["M9", 146.800, 356.000],
  ["M9", 196.800, 344.000],
  ["M9", 196.800, 347.000],
  ["M9", 196.800, 350.000],
  ["M9", 196.800, 353.000],
  ["M9", 196.800, 356.000],
  ["M9", 246.800, 344.000],
  ["M9", 246.800, 347.000],
  ["M9", 246.800, 350.000],
  ["M9", 246.800, 353.000],
  ["M9", 246.800, 356.000],
  ["M9", 296.800, 344.000],
  ["M9", 296.800, 347.000],
  ["M9", 296.800, 350.000],
  ["M9", 296.800, 353.000],
  ["M9", 296.800, 356.000],
  ["M9", 346.800, 344.000],
  ["M9", 346.800, 347.000],
  ["M9", 346.800, 350.000],
  ["M9", 346.800, 353.000],
  ["M9", 346.800, 356.000],
  ["M9", 396.800, 344.000],
  ["M9", 396.800, 347.000],
  ["M9", 396.800, 350.000],
  ["M9", 396.800, 353.000],
  ["M9", 396.800, 356.000],
  ["M9", 446.800, 344.000],
  ["M9", 446.800, 347.000],
  ["M9", 446.800, 350.000],
  ["M9", 446.800, 353.000],
  ["M9", 446.800, 356.000]
]
# bumps end
