# IRRAWADDY-RPU control top: setup, blend, SRAMs and the ring node, with the lanes as hard macros
kind = "block"
kit = "asap7"
cells = 32000                       # ceiling: twice the specification's estimate of 16,000 in the top

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 4.0
fakeram_256x64 = 6.0

# functional core clock: 1.1 GHz at SS, 30 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# configuration ring, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# texel stream from the NoC bridge across the die
[[timing.port]]
name = ["texel_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# depth and pose stream
[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# pixel stream to the abutting display composer
[[timing.port]]
name = ["pixel_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# configuration ring, 5 ns each way
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one pixel per cycle on the sustained workload
[[goal]]
figure = "bench_pixels_per_kilocycle"
min = 1000
