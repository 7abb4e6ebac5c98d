# LMS ENGINE, STAGE A TO STAGE C
# The gain product, its rounding and the error have two cycles. Stage A (u_a_gate, enabled by m2_valid_q)
# loads at most on every second edge, and the gain (u_gain_gate, enabled by start) only at a segment's
# start, so both hold through the cycle after they load. Stage C (u_c_gate, enabled by b_valid_q) takes
# c_error_q on the second edge after stage A loads and never on the first. The assertions
# a_to_c_source_held and a_to_c_second_edge of tests/dpc_lms_multicycle_check.sv check both on every run
# of the bench that binds them.
set_multicycle_path 2 -setup -from [get_cells {u_align.a_x_q* u_lms.gain_q*}] -to [get_cells u_lms.c_error_q*]
set_multicycle_path 1 -hold -from [get_cells {u_align.a_x_q* u_lms.gain_q*}] -to [get_cells u_lms.c_error_q*]

# LMS ENGINE, STAGE C TO THE ACCUMULATORS
# The tap products and their accumulation have two cycles from stage C. c_error_q and c_taps_q (u_c_gate)
# hold through the cycle after they load, and each phase's accumulators (g_phase[p].u_acc_gate, enabled by
# d_valid_q for that phase) load on the second edge after stage C and never on the first. The read of
# acc_base through read_select_q stays a one-cycle path. The assertions c_to_e_source_held and
# c_to_e_second_edge of tests/dpc_lms_multicycle_check.sv check this.
set_multicycle_path 2 -setup -from [get_cells {u_lms.c_error_q* u_lms.c_taps_q*}] -to [get_cells u_lms.g_phase*.phase_acc_q*]
set_multicycle_path 1 -hold -from [get_cells {u_lms.c_error_q* u_lms.c_taps_q*}] -to [get_cells u_lms.g_phase*.phase_acc_q*]
