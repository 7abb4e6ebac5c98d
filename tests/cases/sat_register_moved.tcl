source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/geometry.tcl

# Lane 3's one-bit saturation register moves one slice down, into lane 4.
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_filter\.g_lane\\?\[3\\?\]\.u_lane\.sat_q\M} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - round($slice_height * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName]"
    incr moved
  }
}
if {$moved != 1} {
  error "found $moved copies of lane 3's sat_q"
}
write_def $::env(BROKEN_DEF)
