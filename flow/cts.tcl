source flow/setup.tcl

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built, so the tree builder makes no
# separate macro tree for them. They join the register tree again below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[clock_source [$pin getNet]] ne {clk 0}} {
    error "[$inst getName] is not clocked by the ungated core clock"
  }
  dict set sram_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

# TREE
# Clock wires are estimated on M5, where the tree runs, and its upper levels get double width and spacing.
set_wire_rc -clock -layer M5
create_ndr -name clock_double -width [list $clock_layers *2] -spacing [list $clock_layers *2]
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr half

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the ungated leaf net of the core clock whose driver stands nearest,
# through a buffer of its own beside that driver, so the wire to the SRAM slows no register's clock.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[clock_source $net] eq {clk 0}} {
    lappend leaves $driver
  }
}
dict for {name net} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$leaf getNet]]
    }
  }
  set leaf_net [lindex $best 1]
  $pin connect $leaf_net
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found leaf_x leaf_y
    }
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/clk] \
    -location [list [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]]
  puts [format "%s clk joins %s, %.1f um from its driver" $name [$leaf_net getName] [expr {[lindex $best 0] / double($dbu)}]]
}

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
