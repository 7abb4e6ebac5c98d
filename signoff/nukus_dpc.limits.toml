kind = "block"
kit = "asap7"
cells = 64000                  # ceiling: twice the corrected size of about 32,000 placed cells

[limits]
ir_drop_pct = 2

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 3.0, fakeram7_64x256 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# GOALS
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 7

# Outline fixed at RTL freeze: 168.885 x 112.590 um at 54% start utilization
[[goal]]
figure = "die_area_um2"
min = 19014.0
max = 19015.5
