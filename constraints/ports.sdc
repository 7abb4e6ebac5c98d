# DRIVERS AND LOADS
# The block's Liberty views are written without the drivers (TIMING_VIEWS), since the top's own
# cells drive the ports there and the views would count these in every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# TRANSMIT SAMPLES
set_input_delay {*}$core -max 360 [get_ports {tx_data[*] tx_valid}]
set_input_delay {*}$core -min 0 [get_ports {tx_data[*] tx_valid}]

# CORRECTED SAMPLES
set_output_delay {*}$core -max 410 [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$core -min 0 [get_ports {dac_data[*] dac_valid}]

# FEEDBACK ADC
set_input_delay {*}$core -max 455 [get_ports {fb_data[*] fb_valid}]
set_input_delay {*}$core -min 0 [get_ports {fb_data[*] fb_valid}]

# SEQUENCING
set_input_delay {*}$core -max 455 [get_ports {seq_set[*] seq_hold}]
set_input_delay {*}$core -min 0 [get_ports {seq_set[*] seq_hold}]
set_output_delay {*}$core -max 410 [get_ports {seq_fb_sync seq_swap seq_active_set[*]}]
set_output_delay {*}$core -min 0 [get_ports {seq_fb_sync seq_swap seq_active_set[*]}]

# REGISTER RING
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN CHAINS
# Each chain stays in one clock domain. The ring clock's chains take the highest port numbers.
set ring_chains 2
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < $chains - $ring_chains ? $core : $ring}]
  set_input_delay {*}$clock -max 455 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 410 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
