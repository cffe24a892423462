# Top-level limits, from the specification
kind = "block"
kit = "asap7"

# ceiling, twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
# this level's share of the 3% static drop
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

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

# lane window against the forwarded clock at the pins
[[timing.port]]
name = ["lane*"]
modes = ["func", "shift"]
output_ns = [0.075, -0.075]
against = "pin"

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["fault_*"]
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tester I/O in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 3.5
fakeram_256x64 = 2.0

# compositor stream capacity, four 4K60 channels need 1,769
[[goal]]
figure = "bench_stream_pixels_per_kcycle"
min = 1900

# outline frozen at RTL freeze, 440.91 x 220.59 um (about twice as wide as tall)
[[goal]]
figure = "die_area_um2"
max = 97270
