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
period_ns = 0.8                # the 1.25 GHz grade of release 1.3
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

# Compact outline: at most 85% of the 19,014.8 um2 of release 1.3, at its height of 112.590 um
[[goal]]
figure = "die_area_um2"
max = 16163.0
