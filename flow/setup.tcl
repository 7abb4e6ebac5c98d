source flow/settings.tcl

set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# LIBRARIES
# Layout stages time both corners. A probe that names no fast corner times the slow one alone.
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
if {[file extension $stage_in] eq ".odb"} {
  read_db $stage_in
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $stage_in
  link_design $design
}

# CONSTRAINTS
# A constraint that names nothing only warns in the timer, so every warning of the reading stops the stage.
with_output_to_variable sdc_messages {
  read_sdc $::env(FLOW_SDC)
}
puts -nonewline $sdc_messages
if {[regexp -line {^.*WARNING STA-.*$} $sdc_messages line]} {
  error "constraints: $line"
}
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# CLOCK SOURCES
# The port at the root of a clock net, traced back through buffers, inverters and clock gates, and
# whether a gate stands on the way.
proc clock_source {net} {
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set gate [string match ICG* [[$cell getMaster] getName]]
      set gated [expr {$gated || $gate}]
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && (!$gate || [[$input getMTerm] getName] eq "CLK")} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return {}
}

# SIZE FIGURES
# Placed cells without taps, fill and macros, their SLVT share, and the utilization of the core.
proc size_figures {} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    if {[$master isBlock] || [$master getName] eq $::tap_master} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$::block getCoreArea]
  list placed_cells $cells slvt_share [format %.3f [expr {double($slvt) / $cells}]] \
    utilization [format %.3f [expr {$area / ([$core dx] * [$core dy] / double($::dbu * $::dbu))}]]
}
