# The block as a top reads it, at one corner: the kit's technology and cells, the block's LEF and
# Liberty view, and a top that holds the block once with a register on every port. The session places
# the block, writes where its pins lie, and times the top.
set corner $::env(LOAD_CORNER)
set out $::env(LOAD_OUT)
set instance u_dpc

# READING
suppress_message STA 1212
foreach lef $::env(LOAD_LEFS) {
  read_lef $lef
}
read_lef $::env(LOAD_BLOCK_LEF)
foreach lib $::env(LOAD_LIBS) {
  read_liberty $lib
}
read_liberty $::env(LOAD_BLOCK_LIB)
read_verilog $::env(LOAD_TOP)
link_design load_top
puts "reading done"

# PLACEMENT
# The block sits in a die of its own, with a margin on every side, unturned.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inst [$block findInst $instance]
set master [$inst getMaster]
set margin 10.26                      ;# whole rows and sites
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
$inst setOrient R0
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM

# PINS
# Each pin's shapes, by layer, as offsets from the block's lower left corner in microns.
set pins [open $out/pins_$corner.tsv w]
puts $pins "macro\t[$master getName]\t$width\t$height"
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set shape [list]
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend shape [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      }
      puts $pins "pin\t[$mterm getName]\t[$mterm getSigType]\t[$mterm getIoType]\t[$layer getName]\t[join $shape \t]"
    }
  }
}
close $pins

# CONSTRAINTS
# The clocks are ideal, with the transition that sign-off saw at the block's clock pins. The timer
# takes the block's clock pin ahead of the ideal edge by the clock tree delay of the view, which
# balances the top's registers to the block's own.
read_sdc $::env(LOAD_SDC)
foreach {clock transition} $::env(LOAD_CLOCKS) {
  set_clock_transition $transition [get_clocks $clock]
}

# ARCS AND SLACK AT EVERY BLOCK PIN
# Setup and hold margins and clock-to-output delays are those of the view at the pins' own
# transitions and loads, without the derates of the top.
set arcs [open $out/arcs_$corner.tsv w]
foreach pin [get_pins $instance/*] {
  set name [string range [get_full_name $pin] [string length $instance/] end]
  set direction [get_property $pin direction]
  set figures [dict create setup {} hold {} late {} early {}]
  set clocks {}
  foreach edge [get_timing_edges -to $pin] {
    switch [$edge role] {
      setup {
        dict lappend figures setup [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
      }
      hold {
        dict lappend figures hold [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
      }
      "Reg Clk to Q" {
        dict lappend figures late [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
        dict lappend figures early [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
      }
      default continue
    }
    lappend clocks [string range [get_full_name [$edge from_pin]] [string length $instance/] end]
  }
  set row [list $name $direction [join [lsort -unique $clocks] ,]]
  foreach {key pick} {setup max hold max late max early min} {
    set values [dict get $figures $key]
    lappend row [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "-"}]
  }
  lappend row [get_property $pin slack_max] [get_property $pin slack_min]
  puts $arcs [join $row \t]
}
close $arcs

foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  puts [string trim $text]
}
report_checks -path_delay max -digits 2 -format full_clock
report_checks -path_delay min -digits 2 -format full_clock
puts "session done"
