source flow/setup.tcl

# HOLD WITHOUT HOLD BUFFERS
# The routed layout with every hold buffer taken out and the wires estimated, to see which endpoints
# needed the buffers and by how much. Nothing is written back.
set_propagated_clock [all_clocks]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {![llength $hold_buffers]} {
  error "the layout holds no hold buffers"
}
remove_buffers {*}$hold_buffers
estimate_parasitics -placement

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10 -corner fast]
set bins [dict create]
foreach path $paths {
  set bin [expr {max(-20.0, floor([get_property $path slack] / 2.5) * 2.5)}]
  dict incr bins $bin
}

set report [open $reports/hold_probe.rpt w]
puts $report "hold buffers removed [llength $hold_buffers]"
puts $report "endpoints under 10 ps at FF [llength $paths]"
foreach bin [lsort -real [dict keys $bins]] {
  puts $report [format "slack from %6.1f ps  %5d" $bin [dict get $bins $bin]]
}
close $report
