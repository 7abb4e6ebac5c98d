source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
source flow/geometry.tcl

set failures 0
set passes 0

# Prints one verdict line per check, with up to five offenders.
proc verdict {name offenders} {
  if {[llength $offenders]} {
    puts "FAIL $name: [llength $offenders] [lrange $offenders 0 4]"
    incr ::failures
  } else {
    puts "PASS $name"
    incr ::passes
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION
# Each level has its own outline and placed-utilization window. The full outline was frozen with the
# RTL, sized for 54% at the start, and taps, scan and repair may add at most ten points. The compact
# outline of version 2.0 keeps the height and is sized by the region budget (specification, section
# Floorplan of the compact derivative); it starts at 0.64, and the window is as wide. Every instance
# counts, macros and taps included, so a filled layout reads about 0.93 and is checked on its DEF from
# before the fill. The clock tree and repair cells count there too, and the 1.0 routed layout without
# its fill reads 0.595 (0.568 when placed).
set outlines {
  nukus_dpc         {168.885 112.590 0.53 0.64}
  nukus_dpc_compact {143.500 112.590 0.63 0.74}
}
if {![dict exists $outlines $level]} {
  error "no outline for the level $level"
}
lassign [dict get $outlines $level] frozen_width frozen_height lowest_use highest_use
set offenders {}
if {abs($die_width - $frozen_width) > 0.0005 || abs($die_height - $frozen_height) > 0.0005} {
  lappend offenders [format "die %.3f x %.3f um is not the %s outline of %.3f x %.3f um" $die_width $die_height $level $frozen_width $frozen_height]
}
if {[lindex $die_size 0] != $frozen_width || [lindex $die_size 1] != $frozen_height} {
  lappend offenders "settings give the die of $level as $die_size"
}
set area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $fill_cells} {
    incr fill
  }
}
set used [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$used < $lowest_use || $used > $highest_use} {
  lappend offenders [format "placed utilization %.3f%s" $used [expr {$fill ? " with $fill fill and decap cells" : ""}]]
}
puts [format "utilization %.3f, die %.3f x %.3f um, core %.3f x %.3f um, level %s" $used $die_width $die_height [um [$core dx]] [um [$core dy]] $level]
verdict outline $offenders

# MACROS
set expected {u_tx_ram0 MY u_tx_ram1 R0 u_fb_ram0 MY u_fb_ram1 MY u_coef_ram R0}
set offenders {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [lindex [split [$inst getName] .] 0]
  if {![dict exists $expected $wrapper]} {
    lappend offenders "[$inst getName] is not in the plan"
    continue
  }
  if {[$inst getOrient] ne [dict get $expected $wrapper]} {
    lappend offenders "$wrapper [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend offenders "$wrapper [$inst getPlacementStatus]"
  }
  dict unset expected $wrapper
  lappend macro_boxes [$inst getBBox]
}
foreach wrapper [dict keys $expected] {
  lappend offenders "$wrapper missing"
}
foreach {wrapper master orientation} $macros {
  if {[dict get {u_tx_ram0 MY u_tx_ram1 R0 u_fb_ram0 MY u_fb_ram1 MY u_coef_ram R0} $wrapper] ne $orientation} {
    lappend offenders "settings turn $wrapper $orientation"
  }
}
verdict macro_orientation $offenders

# HALOS
# No row and no cell comes within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set offenders {}
proc near_macro {box} {
  foreach macro $::macro_boxes {
    if {[$box xMin] < [$macro xMax] + $::halo && [$box xMax] > [$macro xMin] - $::halo
        && [$box yMin] < [$macro yMax] + $::halo && [$box yMax] > [$macro yMin] - $::halo} {
      return 1
    }
  }
  return 0
}
foreach row [$block getRows] {
  if {[near_macro [$row getBBox]]} {
    lappend offenders [$row getName]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [near_macro [$inst getBBox]]} {
    lappend offenders [$inst getName]
  }
}
verdict halos $offenders

# PINS
# Lane pins lie inside their lane's slice, in bit order from the top; the other ports on their edges.
proc pin_place {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}] [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
}

proc edge_of {x y} {
  set distances [list west $x east [expr {$::die_width - $x}] south $y north [expr {$::die_height - $y}]]
  set best {}
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $edge $distance]
    }
  }
  lindex $best 0
}

# The clock pin stands at the centre of the south edge on the full outline, and on the compact one
# at the same distance from the feedback RAMs' pin edge (flow/pins.tcl).
set clock_x [expr {$south_group_anchor eq "centre" ? $die_width / 2 : $fb_x + $fb_width + $macro_halo + $south_group_offset}]
set offenders {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  lassign [pin_place $name] x y
  set edge [edge_of $x $y]
  switch -regexp -matchvar match -- $name {
    {^(tx|dac)_data\[(\d+)\]$} {
      set side [expr {[lindex $match 1] eq "tx" ? "west" : "east"}]
      set bit [lindex $match 2]
      set lane [expr {$bit / 16}]
      set top [expr {$core_top - $lane * $slice_height}]
      if {$edge ne $side || $y > $top || $y < $top - $slice_height} {
        lappend offenders "$name $edge [format %.2f $y]"
      }
      if {$bit % 16} {
        lassign [pin_place "[lindex $match 1]_data\[[expr {$bit - 1}]\]"] previous_x previous_y
        if {$previous_y <= $y} {
          lappend offenders "$name out of order"
        }
      }
    }
    {^(tx|dac)_valid$} {
      if {$edge ne [expr {[lindex $match 1] eq "tx" ? "west" : "east"}] || $y < $core_top - $slice_height} {
        lappend offenders "$name $edge"
      }
    }
    {^(fb_|seq_|scan_|rst_n$)} {
      if {$edge ne "south"} {
        lappend offenders "$name $edge"
      }
    }
    {^clk$} {
      if {$edge ne "south" || abs($x - $clock_x) > 1.0} {
        lappend offenders "$name [format %.2f $x] off its place at [format %.2f $clock_x] on the south edge"
      }
    }
    {^ring_} {
      if {$edge ne "north"} {
        lappend offenders "$name $edge"
      }
    }
    default {
      lappend offenders "$name has no planned edge"
    }
  }
}
verdict pin_sides $offenders

# LAYERS
# Signals stay on M7 and below, and the supply pins of the block are on M9.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set offenders {}
if {$signal_layers ne "M2-$top_signal_layer" || $top_signal_layer ne "M7" || $supply_pin_layer ne "M9"} {
  lappend offenders "settings route signals on $signal_layers and pin the supplies on $supply_pin_layer"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$term getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $top_level) || ($supply && [[$box getTechLayer] getName] ne $supply_pin_layer)} {
        lappend offenders "[$term getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend offenders "$net has no $layer"
    }
  }
}
verdict layers $offenders

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], in one clock domain and within
# the length limit. Every scan flop is on exactly one chain, and no synchronizer first stage is.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set cell [$other getInst]
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && ([[$input getMTerm] getName] eq "CLK" || ![string match ICG* [[$cell getMaster] getName]])} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return none
}

# The scan inputs and scan_out ports that a net reaches through buffers and inverters.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set offenders {}
set on_chain {}
set chains 0
set ports [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} continue
  incr chains
  set net [$term getNet]
  set domains {}
  set length 0
  set ends 0
  while {$net ne "NULL" && $length <= 10000} {
    set loads [chain_loads $net]
    set net "NULL"
    if {[llength $loads] != 1} {
      lappend offenders "chain $chain forks or stops after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ends [expr {[$load getName] eq "scan_out\[$chain\]"}]
      break
    }
    set inst [$load getInst]
    dict incr on_chain [$inst getName]
    dict set domains [clock_root [$inst findITerm CLK]] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set ring [expr {$chain >= $ports - $ring_chains}]
  if {!$ends} {
    lappend offenders "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length > $chain_limit || $length == 0} {
    lappend offenders "chain $chain holds $length flops"
  }
  if {[dict keys $domains] ne [expr {$ring ? "ring_clk" : "clk"}]} {
    lappend offenders "chain $chain runs in [dict keys $domains]"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set first [string match $sync_first_stage [$inst getName]]
  set times [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
  if {[string match SDFH* $master] && $times != 1} {
    lappend offenders "[$inst getName] is on [expr {$times ? "two" : "no"}] chain"
  }
  if {[string match DFF* $master] && !$first} {
    lappend offenders "[$inst getName] is a $master"
  }
  if {$first && [dict exists $on_chain [$inst getName]]} {
    lappend offenders "[$inst getName] is a synchronizer first stage on a chain"
  }
}
puts "$chains chains, [dict size $on_chain] scan flops"
verdict scan_chains $offenders

# LANE SLICES
# Every register of a lane lies inside its slice, fixed, and in the core. A register is any cell
# with a CLK input and a Q or QN output, so one-bit registers such as sat_q count without a bit index.
set row_step [expr {round($row_height * $dbu)}]
set offenders {}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_filter\.g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} continue
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || ([$master findMTerm Q] eq "NULL" && [$master findMTerm QN] eq "NULL")} continue
  incr count
  set box [$inst getBBox]
  set top [expr {[$core yMax] - $lane * $slice_rows * $row_step}]
  set bottom [expr {$top - $slice_rows * $row_step}]
  if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    lappend offenders "[$inst getName] outside lane $lane"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend offenders "[$inst getName] is not fixed"
  }
}
if {$count == 0} {
  lappend offenders "no lane register found"
}
puts "$count lane registers in $lanes slices of $slice_rows rows"
verdict lane_slices $offenders

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
