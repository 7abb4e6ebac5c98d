source flow/setup.tcl
source flow/geometry.tcl

# MACRO ROW
# Each SRAM is found by its master under the wrapper instance of the same name.
foreach {wrapper master orientation} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $wrapper, found [llength $found]"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [dict get $macro_place $wrapper] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# LEGAL MACROS
# Every macro is placed inside the core, on the site grid across and on the M4 tracks upward, and
# overlaps no other.
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    error "macro [$inst getName] has no place in the macro row"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core yMin]) % round($pin_track * $dbu)} {
    error "macro [$inst getName] is off the site grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macros [$inst getName] and $other overlap"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

write_db $stage_out
