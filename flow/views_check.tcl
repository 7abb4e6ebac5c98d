# VIEWS AS A TOP READS THEM
# The block's LEF and both Liberty views are read into a fresh session, and the pins of the Liberty
# cell must be those of the LEF macro, in name and direction, at both corners. The netlist is then read
# with each SDC and each SPEF in sessions of their own, since its module has the name of the macro. A
# message of the reading fails the check too (Makefile).
set design nukus_dpc
set views $::env(VIEW_OUT)
set failures 0

proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# NETLIST SESSIONS
# Each one reads the kit's libraries, the netlist, one SDC and one SPEF. Every loaded net must have
# parasitics, and the scan ports must reach the stitched scan flops.
if {[info exists ::env(VIEW_SESSION)]} {
  lassign $::env(VIEW_SESSION) mode corner
  suppress_msg 1212
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/netlist/$design.v
  link_design $design
  read_sdc $views/sdc/${design}_$mode.sdc
  read_spef $views/spef/${design}_$corner.spef

  # Pins that drive nothing, such as unused SRAM outputs, have no parasitics and do not count.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  set partial [expr {[regexp {Found (\d+) partially unannotated} $annotation -> count] ? $count : -1}]
  set text "spef $corner with sdc $mode: [llength $unannotated] loaded drivers without parasitics"
  if {[llength $unannotated]} {
    append text " ([lrange $unannotated 0 4])"
  }
  append text ", [expr {$partial < 0 ? "no count of those" : $partial}] partly annotated"
  verdict [expr {![llength $unannotated] && $partial == 0}] $text

  set chains [llength [get_ports scan_in*]]
  set broken {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set starts [get_fanin -to [get_ports "scan_out\[$chain\]"] -flat -startpoints_only -only_cells]
    set ends [get_fanout -from [get_ports "scan_in\[$chain\]"] -flat -endpoints_only -only_cells]
    set last [lsearch -all -inline [lmap cell $starts {get_property $cell ref_name}] SDFH*]
    set first [lsearch -all -inline [lmap cell $ends {get_property $cell ref_name}] SDFH*]
    if {![llength $last] || ![llength $first]} {
      lappend broken $chain
    }
  }
  set text "netlist with sdc $mode: every one of $chains scan_in ports reaches a scan flop, every scan_out port comes from one"
  if {[llength $broken]} {
    set text "netlist with sdc $mode: scan ports of chains $broken reach no scan flop"
  }
  verdict [expr {$chains > 0 && ![llength $broken]}] $text
  puts "session done"
  exit [expr {$failures > 0}]
}

# FILES
set expected [list lef/$design.lef lib/${design}_SS.lib lib/${design}_FF.lib spef/${design}_SS.spef \
  spef/${design}_FF.spef sdc/${design}_func.sdc sdc/${design}_shift.sdc netlist/$design.v gds/$design.gds]
set missing [lmap file $expected {expr {[file exists $views/$file] && [file size $views/$file] > 0 ? [continue] : $file}}]
verdict [expr {![llength $missing]}] "files: [llength $expected] views[expr {[llength $missing] ? ", missing or empty: $missing" : ""}]"
if {[llength $missing]} {
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The constraints stand alone: they read, source or run no other file.
foreach mode {func shift} {
  set text [string map [list "\\\n" " "] [read_text $views/sdc/${design}_$mode.sdc]]
  set calls [regexp -all -inline -line {^\s*(?:source|read_sdc|include|exec|open|load|package)\M.*$} $text]
  verdict [expr {![llength $calls]}] "sdc $mode: stands alone[expr {[llength $calls] ? ", but [lindex $calls 0]" : ""}]"
}

# Fill, decaps and taps carry no logic and stay out of the netlist.
set text [read_text $views/netlist/$design.v]
set instances [regexp -all -line {^\s*[A-Za-z_]\w*\s+\S+\s*\(} $text]
set physical [regexp -all -inline -line {^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+} $text]
verdict [expr {$instances > 0 && ![llength $physical]}] \
  "netlist: $instances instances, [llength $physical] of them fill, decap or tap cells"

# LEF AND LIBERTY
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/lef/$design.lef
foreach corner {SS FF} {
  read_liberty $views/lib/${design}_$corner.lib
}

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
    verdict 0 "lib $corner: no cell $design"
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
    verdict 0 "lib $corner: [llength $missing] LEF pins missing ([lrange $missing 0 4]),\
      [llength $extra] pins not in the LEF ([lrange $extra 0 4]), [llength $turned] of other direction ([lrange $turned 0 4])"
  } else {
    verdict 1 "lib $corner: $design with the [dict size $lib_pins] pins of the LEF"
  }
}

# NETLIST, CONSTRAINTS AND PARASITICS
foreach session {{func SS} {shift FF}} {
  set ::env(VIEW_SESSION) $session
  set status [catch {exec sta -no_splash -exit -threads 4 [info script] 2>@1} output options]
  set code 0
  if {$status} {
    lassign [dict get $options -errorcode] kind pid code
    if {$kind ne "CHILDSTATUS"} {
      set code -1
    }
  }
  puts $output
  incr failures [regexp -all -line {^FAIL } $output]
  if {![regexp -line {^session done$} $output] || $code ni {0 1}} {
    verdict 0 "session $session: ended with code $code before its checks"
  }
}
exit [expr {$failures > 0}]
