source flow/setup.tcl

# SRAM CLOCK GATES
# Each SRAM is clocked through the gate in its wrapper. The gates leave the clock net while the tree
# is built, so the tree builder makes no separate macro tree for them. They join the register tree
# again below, early enough that the macro pins behind them land among the registers.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [net_driver [$pin getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName] is not clocked through a clock gate"
  }
  set gate_clock [[$driver getInst] findITerm CLK]
  if {[clock_source [$gate_clock getNet]] ne {clk 0}} {
    error "the clock gate of [$inst getName] is not fed by the ungated core clock"
  }
  if {[llength [[$pin getNet] getITerms]] != 2} {
    error "the gated clock of [$inst getName] has other loads"
  }
  lappend sram_gates $pin $gate_clock
  $gate_clock disconnect
}

# TRUNK
# The clock port on the south edge feeds one buffer at the middle of the core clock's registers,
# and the balanced tree grows from there.
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  if {[lindex [clock_source [$clock_pin getNet]] 0] ne "clk"} continue
  lassign [$clock_pin getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr registers
}
set trunk_x [expr {$sum_x / $registers / $dbu}]
set trunk_y [expr {$sum_y / $registers / $dbu}]
set trunk [insert_buffer -buffer_cell $clock_root_buffer -net [[$block findBTerm clk] getNet] \
  -location [list $trunk_x $trunk_y] -buffer_name clk_trunk -net_name clk_trunk]
puts [format "clock trunk %s at %.1f %.1f um, the mean of %d registers" [get_full_name $trunk] $trunk_x $trunk_y $registers]

# TREE
# Clock wires are estimated on M5, where the tree runs. The tree builder's own rule is left off, and
# every net above the leaves gets the wide rule below: twice the spacing on M5 to M7, and the
# narrowest width above the least that the LEF's width tables allow.
set_wire_rc -clock -layer M5
create_ndr -name clock_wide -width $clock_ndr_width -spacing {M5:M7 *2}
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr none

# BRANCHES
# A branch is a net of the ungated core tree whose loads are all tree buffers. The SRAM gates hang on
# branches, one level or more above the leaves, since the gate and the buffer behind it add about a
# leaf's delay.
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_source $net] ne {clk 0}} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$loads > 0 && $buffers == $loads} {
    lappend branches $net
  }
}
puts "[llength $branches] branches of the core clock tree"

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own just outside the macro, behind its gate. Of the
# branches nearest the gate and five buffer sizes, the pair whose SRAM arrival lies nearest
# the middle of the registers' arrivals stays, among those that keep the pin within the tree's slew.
estimate_parasitics -placement
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
set target [expr {($earliest + $latest) / 2}]
puts [format "registers of clk arrive from %.1f to %.1f ps" $earliest $latest]

proc beside_macro {pin} {
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set step [expr {round(($::macro_halo + 0.5) * $::dbu)}]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$box xMin] - $step}] }
    1 { set x [expr {[$box xMax] + $step}] }
    2 { set y [expr {[$box yMin] - $step}] }
    3 { set y [expr {[$box yMax] + $step}] }
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance_to_net {net x y} {
  set nearest 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x / double($::dbu) - $x) + abs($pin_y / double($::dbu) - $y))}]
  }
  return $nearest
}

set report [open $reports/sram_clocks.rpt w]
foreach {pin gate_clock} $sram_gates {
  set name [[$pin getInst] getName]
  set gate [$gate_clock getInst]
  set buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -load_pins [list $name/clk] \
    -location [beside_macro $pin] -buffer_name sram_clock -net_name sram_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  lassign [$gate_clock getAvgXY] found gate_x gate_y
  set gate_x [expr {$gate_x / double($dbu)}]
  set gate_y [expr {$gate_y / double($dbu)}]
  set nearest [lsort -real -index 0 [lmap net $branches {list [distance_to_net $net $gate_x $gate_y] $net}]]
  set best {}
  foreach entry [lrange $nearest 0 [expr {$sram_feed_choices - 1}]] {
    $gate_clock connect [lindex $entry 1]
    foreach cell $sram_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      set slew [get_property [get_pins $name/clk] slew_max_rise]
      set miss [expr {abs($arrival - $target)}]
      if {$slew <= $clock_max_slew && ($best eq "" || $miss < [lindex $best 0])} {
        set best [list $miss [lindex $entry 1] $cell $arrival [lindex $entry 0] $slew]
      }
    }
    $gate_clock disconnect
  }
  if {$best eq ""} {
    error "no branch and buffer clock $name within $clock_max_slew ps"
  }
  lassign $best miss net cell arrival distance slew
  $gate_clock connect $net
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  lassign [$pin getAvgXY] found pin_x pin_y
  set span [expr {abs($pin_x / double($dbu) - $gate_x) + abs($pin_y / double($dbu) - $gate_y)}]
  puts $report [format "%s clk %.1f ps, slew %.1f ps, gate %s %.1f um from the pin on %s %.1f um away, %s beside the macro" \
    $name $arrival $slew [$gate getName] $span [$net getName] $distance $cell]
}
close $report

# TREE RULE
# Every clock net that reaches no register pin directly is part of the trunk or a branch.
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      incr sinks
    }
  }
  if {$sinks == 0 && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr ruled
  }
}
puts "clock_wide on $ruled clock nets"

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers, so the constraints are read again
# on estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/latency.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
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
