source flow/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSETS
# A set of straps is centred in the core, so the rows at both edges lie as near a strap as those in
# the middle. The lane band along the north edge draws the most current.
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
proc centred {span pitch width spacing} {
  set set_width [expr {2 * $width + $spacing}]
  set sets [expr {int(floor(($span - $set_width) / $pitch)) + 1}]
  expr {round(($span - ($sets - 1) * $pitch - $set_width) / 2 / 0.001) * 0.001}
}

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M7 to M9 whose M9 straps are the
# block's supply pins. The via stack from a rail to an M5 strap is one row of cuts as wide as the
# strap, and its cuts of 12 to 17 ohms made most of the drop at the lane band's straps, so the M5
# straps are 0.216 um wide for twice the cuts of 0.12 um. The M5 set may be moved off its centred
# place by the level's strap_shift.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch span shift} [list \
    M5 $strap_width 0.072 $strap_pitch $core_width $strap_shift \
    M6 0.288 0.096 $m6_pitch $core_height 0 \
    M7 0.544 0.192 $mesh_pitch $core_width 0 \
    M8 $supply_strap_width 1.0 $m8_pitch $core_height 0 \
    M9 $supply_strap_width 1.0 $supply_pin_pitch $core_width 0] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {[centred $span $pitch $width $spacing] + $shift}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays from M6 up break the deck's cut spacing, so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps cross each SRAM's M4 supply stripes and meet the core's M6 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# FEED POINTS
# The top joins the block's M9 straps where they leave the core at its north and south edges, so
# sign-off feeds each supply there (power.sources in the sign-off configuration).
set report [open $reports/supply_sources.rpt w]
foreach net {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set half [expr {[$box getDX] / 2.0 / $dbu}]
      foreach y [list [expr {[$box yMin] / double($dbu) + $half}] [expr {[$box yMax] / double($dbu) - $half}]] {
        lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $y]
      }
    }
  }
  puts $report "sources.$net = \[[join $points {, }]\]"
}
close $report

write_db $stage_out
