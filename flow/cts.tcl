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
# branches nearest the gate and the buffer sizes, the choice whose SRAM arrival lies nearest the
# middle of the registers' arrivals stays, among those that keep the gate's and the macro's clock
# pins within the tree's slew.
estimate_parasitics -placement
set register_pins [lmap pin [all_registers -clock clk -clock_pins] {
  if {[string match *u_macro* [get_full_name $pin]]} continue
  set pin
}]
proc latest_register {} {
  tcl::mathfunc::max {*}[lmap pin $::register_pins {get_property $pin arrival_max_rise}]
}
set earliest 1e9
set latest -1e9
foreach pin $register_pins {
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

# The worst slew, rising or falling, at every pin of an SRAM's clock path from the tap's output to the
# macro pin, and the pin where it occurs.
proc sram_path_slew {tap gate buffer macro_pin} {
  set pins [list [$tap getName]/Y [$gate getName]/CLK [$gate getName]/GCLK \
    [$buffer getName]/A [$buffer getName]/Y $macro_pin]
  set worst {0.0 {}}
  foreach pin [get_pins $pins] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}

proc nearest_pin {net x y} {
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($::dbu)}]
    set pin_y [expr {$pin_y / double($::dbu)}]
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  return $nearest
}

# Each gate is fed by a small tap buffer of its own, placed at the branch's pin nearest the gate, so
# the branch takes one light pin load where its wires already run and the long wire to the gate
# hangs on the tap. A choice that makes the latest register later by more than the setting allows
# is refused, and so is one with a slew over its own setting at any pin from the tap's output to the
# macro pin, or over the tree's at the tap's input on the branch. The weakest buffer beside the macro
# drives the macro's 25 fF clock pin, and with only the macro and gate pins screened, its own output
# reached 56.8 ps at SS after routing. With the branch pin screened as tightly as the path, every
# derivative's gate lost its feed from the trunk, and its transmit RAM's clock came 50 ps after the
# latest register (run record R34). Hung straight on a branch, three gates 24 to 51 um away slowed that branch's registers
# by about 12 ps and left one gate's clock pin at 66 ps; four BUFx12f taps on one branch slowed its
# registers by 10 ps.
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
  $gate_clock connect [lindex $branches 0]
  set tap [insert_buffer -buffer_cell [lindex $sram_tap_buffers 0] -load_pins [list [get_full_name $gate]/CLK] \
    -location [list $gate_x $gate_y] -buffer_name sram_tap -net_name sram_tap]
  set tap [$block findInst [get_full_name $tap]]
  set tap_input [$tap findITerm A]
  $tap_input disconnect
  set nearest [lsort -real -index 0 [lmap net $branches {list {*}[nearest_pin $net $gate_x $gate_y] $net}]]
  set best {}
  foreach entry [lrange $nearest 0 [expr {$sram_feed_choices - 1}]] {
    lassign $entry distance tap_x tap_y net
    $tap setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    $tap setPlacementStatus PLACED
    $tap_input connect $net
    foreach tap_cell $sram_tap_buffers {
      $tap swapMaster [[ord::get_db] findMaster $tap_cell]
      foreach cell $sram_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set slew [sram_path_slew $tap $gate $buffer $name/clk]
        set miss [expr {abs($arrival - $target)}]
        set branch_slew [get_property [get_pins [$tap getName]/A] slew_max]
        if {[lindex $slew 0] > $sram_clock_max_slew || $branch_slew > $clock_max_slew \
          || ($best ne "" && $miss >= [lindex $best 0])} continue
        set slowed [expr {[latest_register] - $latest}]
        if {$slowed <= $sram_register_delay} {
          set best [list $miss $net $tap_x $tap_y $tap_cell $cell $arrival $distance $slew $slowed]
        }
      }
    }
    $tap_input disconnect
  }
  if {$best eq ""} {
    error "no branch and buffers clock $name within $sram_clock_max_slew ps"
  }
  lassign $best miss net tap_x tap_y tap_cell cell arrival distance slew slowed
  set latest [expr {$latest + $slowed}]
  $tap setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
  $tap_input connect $net
  $tap swapMaster [[ord::get_db] findMaster $tap_cell]
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  lassign [$pin getAvgXY] found pin_x pin_y
  set span [expr {abs($pin_x / double($dbu) - $gate_x) + abs($pin_y / double($dbu) - $gate_y)}]
  puts $report [format "%s clk %.1f ps, slew %.1f ps at %s, %s tap on %s %.1f um from the gate, gate %s %.1f um from the pin, %s beside the macro, latest register %+.1f ps" \
    $name $arrival {*}$slew $tap_cell [$net getName] $distance [$gate getName] $span $cell $slowed]
}
close $report
estimate_parasitics -placement
puts [format "registers of clk arrive from %.1f to %.1f ps after the SRAM clocks" \
  [tcl::mathfunc::min {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]] [latest_register]]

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

# MEAN ARRIVAL
# The top balances its port registers to the mean clk arrival of release 1.1 (integration notes,
# section Clocks), and the block must stay within 10 ps of it at SS and FF. A tree that comes out
# late has its levels moved to the SLVT twins of their buffers, one whole level at a time from the
# root, which takes every register earlier alike and keeps the skew. The constraints are read again
# behind each move, since the port budgets follow the mean.
proc tree_levels {} {
  set levels {}
  set nets [list [[$::block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend level $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

proc mean_arrival_report {label} {
  puts $::report [format "%-24s slow %.1f ps, fast %.1f ps" $label \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
}

# A level whose top balances to the block's own figure has no aim (mean_arrival_target empty).
set report [open $reports/mean_arrival.rpt w]
mean_arrival_report "tree as built"
set depth 0
set levels {}
if {$mean_arrival_target ne ""} {
  set levels [tree_levels]
}
foreach level $levels {
  if {[mean_clock_arrival clk slow] <= $mean_arrival_target + $mean_arrival_allowance} break
  foreach inst $level {
    set master [[$inst getMaster] getName]
    replace_cell $inst [regsub {_L$} $master _SL]
  }
  incr depth
  estimate_parasitics -placement
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  mean_arrival_report "level $depth in SLVT ([llength $level])"
}
close $report
set mean_arrival [mean_clock_arrival clk slow]
if {$mean_arrival_target ne "" && abs($mean_arrival - $mean_arrival_target) > $mean_arrival_allowance} {
  error [format "mean clk arrival at SS %.1f ps, more than %.1f ps from the aim of %.1f ps" \
    $mean_arrival $mean_arrival_allowance $mean_arrival_target]
}

# SCAN ENABLE BUFFER
# buffer_ports passes over scan_en, which the flow's constraints hold low, but the port switches in
# shift mode and needs a buffer of its own like every other input. It gets one here rather than in the
# repair stage, which leaves the placement up to the tree as it was.
insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [[$block findBTerm $scan_enable] getNet] \
  -buffer_name scan_en_input -net_name scan_en_input
estimate_parasitics -placement

# REPAIR
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# SHIFT MODE HOLD
# The flow's constraints hold scan_en low, so nothing in them times its net to the SE pins of the scan
# flops and clock gates. Hold is repaired once more under the shift constraints, read over the flow's
# own, which are then read back. The case value goes first, since reading a file only adds to what is
# set.
unset_case_analysis [get_ports $scan_enable]
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "shift mode: hold %.1f ps before repair" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin
puts [format "shift mode: hold %.1f ps after repair" [sta::worst_slack -min]]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PLACEMENT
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
