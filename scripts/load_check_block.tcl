# One corner of the block's own timing as sign-off reads it: the routed layout with the kit's
# libraries, sign-off's parasitics and the functional constraints. It writes the setup and hold slack
# of every port, and where each clock reaches its pin and the reference register of the port budgets.
suppress_message STA 1212
foreach lib $::env(LOAD_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LOAD_LEFS) {
  read_lef $lef
}
read_def $::env(LOAD_LAYOUT)
read_spef $::env(LOAD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LOAD_SDC)

set out [open $::env(LOAD_OUT) w]
foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  regexp {worst slack \S+ (\S+)} $text -> worst($side)
}
puts $out "worst\t$worst(max)\t$worst(min)"

# CLOCKS
# The constraints drive the clock ports through a cell, so a clock reaches the first cells on its
# port's net some picoseconds after its edge, sooner at its early arrival than at its late one.
foreach clock {clk ring_clk} {
  set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  set late [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
  set early [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_min_rise}]]
  set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
  set reference [lindex [at_mean_arrival $clock] end]
  puts $out "clock\t$clock\t$late\t$early\t$slew\t[get_full_name $reference]\t[get_property $reference arrival_max_rise]\t[get_property $reference arrival_min_rise]\t[mean_clock_arrival $clock]"
}

# PORTS
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  puts $out "port\t[get_full_name $port]\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $out
puts "session done"
