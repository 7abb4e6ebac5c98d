source flow/setup.tcl

# TIMING ON ROUTED WIRES
# As in the fill stage, the constraints are read behind the tree and the wires extracted again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc misses {} {
  dict create setup_ps [format %.1f [sta::worst_slack -max]] hold_ps [format %.1f [sta::worst_slack -min]] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

set before [misses]
set report [open $reports/eco.rpt w]
puts $report "before $before"
set needed [expr {[dict get $before setup_ps] < $eco_setup_margin || [dict get $before hold_ps] < $eco_hold_margin
  || [dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]}]

# CELLS AND PINS BEFORE
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

if {$needed} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }

  # REPAIR
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # PLACEMENT OF NEW AND RESIZED CELLS
  # Cells that the repair left as they were are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # TOUCHED NETS
  # A net whose pins changed, or whose cells moved or changed size, loses its wires and is routed again.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
      dict set changed $name 1
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set moved 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
    if {$moved || ![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts $report "changed_cells [dict size $changed]"
  puts $report "rerouted_nets $touched"

  # ROUTING
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit
  check_antennas -report_file $reports/antennas.rpt

  # FILL
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts $report "after [misses]"
}
close $report

# REPORTS
report_clock_latency -digits 1 > $reports/latency.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
set report [open $reports/summary.rpt w]
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
dict for {name value} [size_figures] {
  puts $report "$name $value"
}
close $report

write_db $stage_out
write_def [file rootname $stage_out].def
write_verilog [file rootname $stage_out].v
