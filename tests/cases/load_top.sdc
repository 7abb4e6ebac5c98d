# CLOCKS
# Both are ideal. The timer takes the block's clock pin ahead of the ideal edge by the clock tree
# delay of its view, so the top's registers are balanced to the block's. The check sets the clocks'
# transition to what sign-off saw at the block's clock pins.
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
# The block's view carries its own derates, so the top's apply to the top's cells alone.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 1.0 [get_cells u_dpc]
set_timing_derate -late 1.0 [get_cells u_dpc]

# FUNCTIONAL MODE
# The test controller holds scan_en low, as the block's own functional constraints do.
set_case_analysis 0 [get_pins u_dpc/scan_en]

# LOADS
# Each block output drives 4 fF in all, a short wire into the top's register.
set_load -subtract_pin_load 4 [get_nets {dac_data_* dac_valid seq_fb_sync seq_swap seq_active_set_* ring_out_* scan_out_*}]
