# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
