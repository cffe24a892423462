# Channel partition limits, from the specification
kind = "block"
kit = "asap7"

# ceiling, twice the planned 23,000 cells
cells = 46000

[limits]
# this level's share of the 3% static drop
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# no crossing bound beyond one pixel-clock period
max_delay_ns = 3.367

# functional mode
[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pix_clk*"]
modes = ["func"]
period_ns = 3.367
uncertainty_ns = [0.008, 0.100]

# the lane window is a skew between signals of one pixel-clock edge, so the PLL's jitter is common to both
[[timing.clock]]
name = ["fwd_clk*"]
modes = ["func"]
period_ns = 3.367
uncertainty_ns = [0.008, 0.008]

[[timing.clock]]
name = ["ring_clk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["core_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pix_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# the lane window is a skew between signals of one pixel-clock edge, so the PLL's jitter is common to both
[[timing.clock]]
name = ["fwd_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.008]

[[timing.clock]]
name = ["ring_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# outline frozen at RTL freeze, 100.17 x 83.43 um (58% utilization on M1-M6)
[[goal]]
figure = "die_area_um2"
max = 8360
