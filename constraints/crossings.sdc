# CORE AND RING HANDSHAKES
# Requests and acknowledges cross through two-flop synchronizers and their data is held until acknowledged,
# so a bound of one core period replaces the clock relation and hold is not checked between the clocks.
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Both resets enter two-flop reset synchronizers at any time, so they get the same bound and no hold
# check. The zero input delay only gives the bound a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $::core_period_ps -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
