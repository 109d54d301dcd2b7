# IRRAWADDY-RPU raster lane, hardened once and placed sixteen times under rpu_top
kind = "block"
kit = "asap7"
cells = 44000                       # ceiling: twice the specification's estimate of 22,000 a lane

[limits]
ir_drop_pct = 1.0                   # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# functional core clock: 1.1 GHz at SS, 30 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the 1:2 rectangle at 58% utilization after
# placement, 38.0 x 76.1 um; the bounds allow the row and site grid,
# about 57% to 60% utilization
[[goal]]
figure = "die_area_um2"
min = 2770
max = 2925
