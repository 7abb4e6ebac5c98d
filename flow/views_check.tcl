# VIEWS AS A TOP READS THEM
# The block's LEF and both Liberty views are read into a fresh session, and the pins of the Liberty
# cell must be those of the LEF macro, in name and direction, at both corners. A message of the
# reading fails the check too (Makefile).
set design nukus_dpc
set views $::env(VIEW_OUT)
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/lef/$design.lef
foreach corner {SS FF} {
  read_liberty $views/lib/${design}_$corner.lib
}
set failures 0

set macro [[ord::get_db] findMaster $design]
if {$macro eq "NULL"} {
  puts "FAIL lef: no macro $design"
  exit 1
}
set lef_pins {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
puts [format "lef %s: %.3f x %.3f um, %d signal pins" $design [expr {[$macro getWidth] / 1000.0}] \
  [expr {[$macro getHeight] / 1000.0}] [dict size $lef_pins]]

foreach corner {SS FF} {
  set cell [get_lib_cells ${design}_$corner/$design]
  if {$cell eq ""} {
    puts "FAIL lib $corner: no cell $design"
    incr failures
    continue
  }
  # Bus ports stand beside their bits, and only the bits are compared.
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    if {![dict exists $lef_pins $name] && [llength [dict filter $lef_pins key "$name\\\[*"]]} continue
    dict set lib_pins $name [get_property $pin direction]
  }
  set missing [lmap name [dict keys $lef_pins] {expr {[dict exists $lib_pins $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $lib_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
  set turned [lmap name [dict keys $lef_pins] {
    expr {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne [dict get $lef_pins $name] ? $name : [continue]}
  }]
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    puts "FAIL lib $corner: [llength $missing] LEF pins missing ([lrange $missing 0 4]),\
      [llength $extra] pins not in the LEF ([lrange $extra 0 4]), [llength $turned] of other direction ([lrange $turned 0 4])"
    incr failures
  } else {
    puts "PASS lib $corner: $design with the [dict size $lib_pins] pins of the LEF"
  }
}
exit [expr {$failures > 0}]
