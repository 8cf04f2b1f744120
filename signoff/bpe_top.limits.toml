# bpe_top: four lanes and the shared strip

kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889                # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0                    # register port at 200 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Body stream: the integrator is across the cluster, both directions
[[timing.port]]
name = "body_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Pair stream, both directions
[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Register port, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every timed port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram_256x128 = 3.0

# Frame time of the workload, 2,048 bodies at half a body per cell
[[goal]]
figure = "bench_frame_cycles"
max = 16000

# Outline frozen with the RTL: die 483.84 x 382.32 um, four lanes above the strip
[[goal]]
figure = "die_area_um2"
max = 184982
