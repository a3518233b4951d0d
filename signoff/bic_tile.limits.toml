# Lane tile of the beat-interference canceller, hardened once and placed sixteen times.
kind = "block"
kit = "asap7"

# Ceiling: twice the 17,000-cell estimate of one tile
cells = 34000

[limits]
# 2.5% per rail in total, of which the tile takes 0.3% and the top 2.2%
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clock, 1.47 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline fixed at RTL freeze: 60.48 x 96.39 um, the cells at 66% utilization
[[goal]]
figure = "die_area_um2"
max = 5830
