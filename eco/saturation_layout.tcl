source flow/setup.tcl
source flow/geometry.tcl

set edits $::env(ECO_EDITS)
set prefill_def $::env(ECO_PREFILL_DEF)
set scan_net [[$block findBTerm $scan_enable] getNet]
set row_step [expr {round($row_height * $dbu)}]

# START
# The 1.0 layout as it was signed off: every cell with its master and place, and every net with its
# pins, so that the stage can tell afterwards what it changed.
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# LOGIC
# The edits come from the patch of the netlist. A new register is made as its scan twin, with the
# scan enable on SE, and gets its clock and scan input once it is placed.
set new_registers {}
set new_cells {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc eco_register {name master data output clock_kind clock_source} {
  regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> plain flavour
  set scan_master [[ord::get_db] findMaster [dict get $::scan_master_map $plain]_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create $::block $scan_master $name]
  [$inst findITerm D] connect [find_net $data]
  [$inst findITerm QN] connect [find_net $output]
  [$inst findITerm SE] connect $::scan_net
  lappend ::new_registers [list $inst $clock_kind $clock_source]
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend ::new_cells $inst
}

proc eco_rewire {name pin net} {
  set iterm [[$::block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

set removed {}
proc eco_remove {name} {
  set inst [$::block findInst $name]
  lappend ::removed $name
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

source $edits

# FREE SITES
# Fill counts as free space. The cells that stand in each row are indexed once, a cell goes into the
# gap nearest to its target in the given rows, and the fill under it is taken out.
proc is_fill {inst} {
  string match {[FD][IE][LC]*} [[$inst getMaster] getName]
}

set row_spans {}
set row_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend row_fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  for {set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_step) * $row_step}]} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend row_spans $y [list [$box xMin] [$box xMax]]
  }
}

proc row_gaps {y} {
  set spans [expr {[dict exists $::row_spans $y] ? [dict get $::row_spans $y] : {}}]
  set gaps {}
  set x [$::core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $x} {
      lappend gaps [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$::core xMax]} {
    lappend gaps [list $x [$::core xMax]]
  }
  return $gaps
}

proc nearest_free {inst target_x target_y bottom top} {
  set width [[$inst getMaster] getWidth]
  set site [expr {round($::site_width * $::dbu)}]
  set best {}
  set bottom [expr {[$::core yMin] + max(0, ($bottom - [$::core yMin]) / $::row_step) * $::row_step}]
  for {set y $bottom} {$y + $::row_step <= $top} {incr y $::row_step} {
    foreach gap [row_gaps $y] {
      lassign $gap low high
      if {$high - $low < $width} continue
      set x [expr {min(max($target_x, $low), $high - $width)}]
      set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $site) * $site}]
      if {$x < $low} {
        incr x $site
      }
      if {$x + $width > $high} continue
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  return [lrange $best 1 2]
}

proc row_orient {y} {
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at $y"
}

set fill_removed {}
proc put {inst x y status} {
  set right [expr {$x + [[$inst getMaster] getWidth]}]
  if {[dict exists $::row_fill $y]} {
    foreach fill [dict get $::row_fill $y] {
      lassign $fill low high name
      set other [$::block findInst $name]
      if {$other ne "NULL" && $low < $right && $high > $x} {
        lappend ::fill_removed $name
        odb::dbInst_destroy $other
      }
    }
  }
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  dict lappend ::row_spans $y [list $x $right]
}

# LANE REGISTERS
# Each lane's clamp register stands in its own slice beside the lane's fin_q column, and is fixed
# there as the other slice registers are.
set fin_columns {}
foreach other [$block getInsts] {
  if {[regexp {^u_filter\.g_lane\\\[(\d+)\\\]\.u_lane\.fin_q} [$other getName] -> lane]} {
    dict lappend fin_columns $lane [lindex [$other getLocation] 0]
  }
}
set lane_registers 0
foreach entry $new_registers {
  set inst [lindex $entry 0]
  if {![regexp {^u_filter\.g_lane\\\[(\d+)\\\]\.u_lane\.} [$inst getName] -> lane]} continue
  if {![dict exists $fin_columns $lane]} {
    error "no fin_q register found in lane $lane"
  }
  set xs [dict get $fin_columns $lane]
  set slice_top [expr {[$core yMax] - $lane * $slice_rows * $row_step}]
  set slice_bottom [expr {$slice_top - $slice_rows * $row_step}]
  set target_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  lassign [nearest_free $inst $target_x [expr {($slice_top + $slice_bottom) / 2}] $slice_bottom $slice_top] x y
  put $inst $x $y FIRM
  incr lane_registers
}

# OTHER NEW CELLS
# Every other new cell starts at the mean place of the cells on its nets, placed ones first, and is
# legalized below with the 1.0 cells locked.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $::scan_net} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set pending [concat [lmap entry $new_registers {lindex $entry 0}] $new_cells]
for {set pass 0} {$pass < 10 && [llength $pending]} {incr pass} {
  set left {}
  set centres {}
  foreach inst $pending {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set centre [pin_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
    } else {
      lappend centres $inst $centre
    }
  }
  foreach {inst centre} $centres {
    lassign $centre x y
    lassign [nearest_free $inst $x $y [expr {max([$core yMin], $y - 4 * $row_step)}] [expr {min([$core yMax], $y + 5 * $row_step)}]] x y
    put $inst $x $y PLACED
  }
  set pending $left
}
if {[llength $pending]} {
  error "[llength $pending] new cells have no placed neighbour"
}

# CLOCKS
# A new register hangs on the leaf net of its tree whose nearest sink is closest to it: a net under
# its clock gate for a gated register, else a net of its clock port's tree.
set leaf_cache {}
proc clock_leaves {kind source} {
  if {[dict exists $::leaf_cache $kind $source]} {
    return [dict get $::leaf_cache $kind $source]
  }
  set leaves {}
  foreach net [$::block getNets] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] == 0} continue
    if {$kind eq "gate"} {
      set root $net
      set found 0
      while {$root ne "NULL" && !$found} {
        set next "NULL"
        foreach iterm [$root getITerms] {
          if {![$iterm isOutputSignal]} continue
          set cell [$iterm getInst]
          if {[$cell getName] eq $source} {
            set found 1
          } elseif {![string match ICG* [[$cell getMaster] getName]]} {
            foreach input [$cell getITerms] {
              if {[$input isInputSignal]} {
                set next [$input getNet]
              }
            }
          }
        }
        set root $next
      }
      if {!$found} continue
    } else {
      set origin [clock_source $net]
      if {[lindex $origin 0] ne $source || [lindex $origin 1]} continue
    }
    lappend leaves $net $sinks
  }
  dict set ::leaf_cache $kind $source $leaves
  return $leaves
}

set clock_report {}
foreach entry $new_registers {
  lassign $entry inst kind source
  lassign [$inst getLocation] x y
  set best {}
  foreach {net sinks} [clock_leaves $kind $source] {
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf of $kind $source for [$inst getName]"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  lappend clock_report "[$inst getName] [[lindex $best 1] getName] [format %.1f [expr {[lindex $best 0] / double($dbu)}]]"
}

# SCAN
# A new register joins the chain of its clock right behind the nearest scan flop of the same clock
# port, which keeps chains compact and adds one flop to each chain that it joins.
set scan_report {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  set domain [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
  set best {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {[[$other findITerm SI] getNet] eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    if {[lindex [clock_source [[$other findITerm CLK] getNet]] 0] ne $domain} continue
    set best [list $distance $other]
  }
  set previous [lindex $best 1]

  # Hold repair may have put buffers between a flop and the next scan input, so the chain is
  # followed through one-input cells to the scan input or port that it reaches.
  set link [[$previous findITerm QN] getNet]
  set next {}
  set queue [list $link]
  while {$next eq "" && [llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
        set link $net
        break
      }
      set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 1 && ![[$cell getMaster] isSequential]} {
        foreach pin [$cell getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
    if {$next eq "" && [llength [$net getBTerms]]} {
      set next [lindex [$net getBTerms] 0]
      set link $net
    }
  }
  if {$next eq ""} {
    error "the chain after [$previous getName] reaches no scan input or port"
  }
  set output [[$inst findITerm QN] getNet]
  $next disconnect
  $next connect $output
  [$inst findITerm SI] connect $link
  lappend scan_report "[$inst getName] after [$previous getName]"
}

# PLACEMENT AND ROUTING
# The 1.0 cells are locked around legalization, so that only new cells move. A net whose pins changed
# loses its wires and is routed again.
proc legalize_and_route {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::routed_pins $name] && [dict get $::routed_pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::touched $name 1
    dict set ::routed_pins $name [net_pins $net]
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_drc.rpt -droute_time_limit $::route_time_limit

  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

proc misses {} {
  dict create setup_ps [format %.1f [sta::worst_slack -max]] hold_ps [format %.1f [sta::worst_slack -min]] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

set routed_pins $start_pins
set touched {}
legalize_and_route
set first [misses]

# REPAIR
# New paths that miss the flow's margins get buffers. The 1.0 cells are kept from sizing, so none of
# them changes or moves.
if {[dict get $first setup_ps] < $eco_setup_margin || [dict get $first hold_ps] < $eco_hold_margin
    || [dict get $first slew] || [dict get $first capacitance] || [dict get $first fanout]} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      set_dont_touch $inst
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      unset_dont_touch $inst
    }
  }
  legalize_and_route
}
set touched [dict keys $touched]

# FILL
# The floorplan check reads the layout without fill, as it reads the placed 1.0 layout, so all fill
# comes out for that DEF and goes back after it.
remove_fillers
write_def $prefill_def
filler_placement $fill_cells
global_connect
check_placement -verbose

set report [open $reports/rerouted_nets.txt w]
puts $report [join [lsort $touched] \n]
close $report

# REPORTS
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [is_fill $inst]} continue
  set before [dict get $start_cells $name]
  set after [cell_state $inst]
  if {[lindex $before 0] ne [lindex $after 0]} {
    incr resized
  }
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    incr moved
  }
}
set report [open $reports/eco.rpt w]
puts $report "new_registers [llength $new_registers]"
puts $report "new_gates [llength $new_cells]"
puts $report "lane_registers $lane_registers"
puts $report "removed [llength $removed]"
puts $report "fill_removed [llength $fill_removed]"
puts $report "start_cells_moved $moved"
puts $report "start_cells_resized $resized"
puts $report "nets_rerouted [llength $touched]"
puts $report "first_route $first"
puts $report "final [misses]"
puts $report "clocks"
foreach line $clock_report {
  puts $report "  $line"
}
puts $report "scan"
foreach line $scan_report {
  puts $report "  $line"
}
close $report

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

# EQUIVALENCE NETLIST
# As the 1.0 flow writes it from the placed layout: no scan outputs, since the RTL has no scan path,
# and no cell without a function. The database is written above, so this only changes the copy in
# memory.
foreach term [$block getBTerms] {
  if {[string match "scan_out*" [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master || [is_fill $inst]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog [file rootname $stage_out]_equiv.v
