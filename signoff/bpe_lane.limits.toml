# bpe_lane: the lane partition, hardened once and placed four times

kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000

[limits]
ir_drop_pct = 1.0                  # the lane's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889                # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x128 = 3.0

# Outline frozen with the RTL: die 114.48 x 183.60 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 21019
