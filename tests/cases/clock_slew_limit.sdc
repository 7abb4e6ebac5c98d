source constraints/func.sdc

# The clock tree's slew at SS is above 20 ps, so this limit must fail at every corner.
set_max_transition -clock_path 20 [get_clocks clk]
