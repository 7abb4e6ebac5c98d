source flow/setup.tcl

# CONSTRAINED ENDPOINTS
# With the chains stitched every register input and port must be timed.
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "check_setup is not clean"
}

# PORT BUFFERS
# Every switching port gets its own buffer, so no port meets logic directly.
buffer_ports -inputs -outputs

# DESIGN RULES AND SETUP
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

write_db $stage_out
