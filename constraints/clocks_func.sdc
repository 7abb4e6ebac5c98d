# CORE CLOCK
# The period comes from period.sdc.
create_clock -name clk -period $::core_period_ps [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# CLOCK-PATH TRANSITION
# The tree is held to 60 ps at every corner, the figure that sign-off allows at the clock pins at TT,
# so the slow corner binds (specification, section Clocking).
set_max_transition -clock_path 60 [all_clocks]

# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
