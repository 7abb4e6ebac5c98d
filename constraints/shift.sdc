set constraints [file dirname [info script]]

source $constraints/period.sdc
source $constraints/clocks_shift.sdc
source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# SCAN ENABLE
# scan_en is left free. A case value on the port, or on the SE pins themselves, leaves the timer no
# arrival at those pins, so the net from the port would go unchecked. With it free the D inputs of the
# scan flops and the enables of the clock gates are timed too, and every gate passes its clock, so the
# checks of the shift state (SI selected, gates open) are among them.
set_input_delay {*}$core -max 455 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 455 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# The flops and gates of both clocks sample scan_en, so its arrival against the other clock is a
# crossing and needs a bound. One shift period from the launching edge, clock latency ignored, bounds
# every path from the port. It is tighter than the setup check against either clock, which it
# replaces, and hold keeps its check against each clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
