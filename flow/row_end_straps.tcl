# ROW END STRAPS
# Sourced by the detail placement stage once the cells are legal. The core's M5 straps stand on one
# pitch, and those over an SRAM stop at its halo, so a row that ends beside a halo is fed from one
# side. A clock buffer at such an end drew its current over up to 7 um of rail, where a cell midway
# between two straps is fed from both sides over 5.4 um (run record R31). The row ends are found from
# the rows and the macros: every end that meets a halo, with no strap of each supply within the reach
# over the rows that end there, gets a strap pair over those rows. A strap counts if it runs over the
# row side of the end and over all those rows but one. The grid builder then joins the new straps to
# the rails and to the M6 straps, in a second pass over the wires already drawn.
#
# The straps are drawn after placement. Drawn with the grid, their via stacks changed the channels'
# routing capacity as the routability-driven placer sees it, the placer moved the lane band's cells,
# and the derivative's final global-route overflow rose from 92 to 137 tracks, 41 of the 45 in the
# band, away from the new straps (run record R34).
set halo [expr {round($macro_halo * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach side {west east} x [list [$box xMin] [$box xMax]] {
    foreach area $halos {
      lassign $area x0 y0 x1 y1
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set gap [expr {$side eq "west" ? $x - $x1 : $x0 - $x}]
      if {$gap >= 0 && $gap < $site_dbu} {
        dict lappend row_ends [list $side $x] [$box yMin] [$box yMax]
      }
    }
  }
}

proc m5_straps {net} {
  set straps {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $straps
}

# The pairs are drawn as the core's M5 straps are (flow/pdn.tcl), and run 0.1 um past the outer
# rails, so that the vias onto those rails fit.
set m5 [$tech findLayer M5]
set width [expr {round($strap_width * $dbu)}]
set spacing [expr {round(0.072 * $dbu)}]
set reach [expr {round($row_end_reach * $dbu)}]
set inset [expr {round($row_end_inset * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set overhang [expr {round(0.1 * $dbu)}]
set report [open $reports/row_end_straps.rpt w]
foreach key [lsort -index 1 -integer [dict keys $row_ends]] {
  lassign $key side x
  set edges [dict get $row_ends $key]
  set bottom [tcl::mathfunc::min {*}$edges]
  set top [tcl::mathfunc::max {*}$edges]
  set rows [expr {[llength $edges] / 2}]
  set nearest {}
  foreach net {VDD VSS} {
    set distance ""
    foreach strap [m5_straps $net] {
      lassign $strap centre y0 y1
      if {min($y1, $top) - max($y0, $bottom) < $top - $bottom - $row_dbu} continue
      set d [expr {$side eq "west" ? $centre - $x : $x - $centre}]
      if {$d < 0} continue
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    lappend nearest $distance
  }
  set fed 1
  foreach distance $nearest {
    if {$distance eq "" || $distance > $reach} {
      set fed 0
    }
  }
  set text [format "%s end at x = %.3f um, %d rows from y = %.3f to %.3f um, nearest VDD and VSS straps %s um" \
    $side [expr {$x / double($dbu)}] $rows [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] \
    [join [lmap d $nearest {expr {$d eq "" ? "none" : [format %.3f [expr {$d / double($dbu)}]]}}] " and "]]
  if {$fed} {
    puts $report "$text: fed"
    continue
  }
  set first [expr {$side eq "west" ? $x + $inset : $x - $inset - 2 * $width - $spacing}]
  foreach net {VDD VSS} x0 [list $first [expr {$first + $width + $spacing}]] {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $wire $m5 $x0 [expr {$bottom - $overhang}] [expr {$x0 + $width}] [expr {$top + $overhang}] STRIPE
  }
  puts $report [format "%s: pair at x = %.3f um" $text [expr {$first / double($dbu)}]]
}
close $report

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name row_ends
add_pdn_connect -grid row_ends -layers {M2 M5}
add_pdn_connect -grid row_ends -layers {M5 M6}
pdngen
