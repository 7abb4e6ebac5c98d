# PERIOD PROBE
# A layout timed at SS at another core period, in a session that writes nothing back: the setup
# endpoints below a slack bound, counted by unit and by register (its pipeline stage), with a
# histogram of their slack. PROBE_PERIOD_PS sets the core period before the constraints are read,
# PROBE_SPEF gives the sign-off's extracted parasitics of a routed layout, and without it the wires
# are estimated from the placement.
set ::core_period_ps $::env(PROBE_PERIOD_PS)
source flow/setup.tcl

# A routed layout's port budgets count from the registers' mean clock arrival, so the constraints are
# read again once the tree is known, and the parasitics after them, since reading drops them.
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  if {![file exists $::env(PROBE_SPEF)]} {
    error "no parasitics at $::env(PROBE_SPEF)"
  }
  read_spef $::env(PROBE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PROBE_SPEF)
  set wires "extracted ($::env(PROBE_SPEF)), clocks propagated"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement, clocks ideal"
}

set bound $::env(PROBE_SLACK_PS)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
set worst_path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {![llength $worst_path]} {
  error "no setup path is timed: the constraints are wrong"
}

# An endpoint's register: its instance name without bit indices, flop suffix and escapes, with lane
# and generate indices kept as [*], so that the 16 bits of one word of eight lanes count as one.
proc register_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  regsub {/[^/]+$} $name {} inst
  regsub {\$_.*$} $inst {} inst
  regsub {(\[[0-9]+\])+$} $inst {} inst
  regsub -all {\[[0-9]+\]} $inst {[*]} inst
  return $inst
}

set groups [dict create]
set worst_end [dict create]
set bins [dict create]
set failing 0
set worst [sta::worst_slack -max]
set total 0.0
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set register [register_of $end]
  set unit [lindex [split $register ./] 0]
  set key [list $unit $register]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0 $slack]
    dict set worst_end $key $end
  }
  lassign [dict get $groups $key] count fails low
  incr count
  if {$slack < 0} {
    incr fails
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$slack < $low} {
    dict set worst_end $key $end
  }
  dict set groups $key [list $count $fails [expr {min($low, $slack)}]]
  set worst [expr {min($worst, $slack)}]
  set bin [expr {max(-200.0, floor($slack / 10.0) * 10.0)}]
  dict incr bins $bin
}

set report [open $reports/period_probe_[file rootname [file tail $::env(FLOW_SDC)]].rpt w]
puts $report "layout $stage_in"
puts $report "mode [file rootname [file tail $::env(FLOW_SDC)]], slow corner, core period $::core_period_ps ps, wires $wires"
puts $report "endpoints below $bound ps: [llength $paths]; failing: $failing; worst slack [format %.1f $worst] ps; total negative slack [format %.1f $total] ps"
puts $report ""
puts $report [format "%-10s %-48s %9s %8s %11s" unit register endpoints failing "worst (ps)"]
foreach key [lsort -command {apply {{a b} {expr {[lindex $a 0] eq [lindex $b 0] ? [string compare [lindex $a 1] [lindex $b 1]] : [string compare [lindex $a 0] [lindex $b 0]]}}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count fails low
  puts $report [format "%-10s %-48s %9d %8d %11.1f" {*}$key $count $fails $low]
}
puts $report ""
puts $report "slack histogram (10 ps bins; the first holds all below -190 ps)"
foreach bin [lsort -real [dict keys $bins]] {
  puts $report [format "from %7.1f ps %7d" $bin [dict get $bins $bin]]
}
close $report

# The worst path to each register, in full, for reading.
set paths_report $reports/period_probe_[file rootname [file tail $::env(FLOW_SDC)]]_paths.rpt
close [open $paths_report w]
foreach key [dict keys $worst_end] {
  report_checks -path_delay max -to [dict get $worst_end $key] -format full_clock_expanded \
    -fields {fanout cap slew} >> $paths_report
}
