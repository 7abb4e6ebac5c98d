source flow/setup.tcl

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE
# The die is the outline frozen with the RTL, and the core is the whole rows and sites inside its
# margin. Taps are counted as one cell per row every tap distance.
lassign $die_size die_width die_height
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_left [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_bottom [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set tap_cell [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap_cell getWidth] * [$tap_cell getHeight] / double($dbu * $dbu)}]
set taps [expr {$rows * (2 + $core_width / $tap_distance)}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $signal_layers

# LANE BAND
source flow/geometry.tcl
set utilization_start [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
set report [open $reports/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "tap_area_um2 %.1f" [expr {$taps * $tap_area}]]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization_start %.4f" $utilization_start]
puts $report [format "macro_row_top_um %.3f" $macro_row_top]
puts $report "slice_rows $slice_rows"
close $report
set report [open $reports/regions.rpt w]
dict for {name boxes} $regions {
  foreach box $boxes {
    puts $report [format "region %s %.3f %.3f %.3f %.3f" $name {*}$box]
  }
}
close $report
if {$slice_rows < $max_slice_rows} {
  utl::warn IFP 9001 "the lane slices get $slice_rows rows, not $max_slice_rows, above the macro row"
}
if {$slice_rows < $min_slice_rows} {
  error "the lane slices get $slice_rows rows above the macro row: the macro row must be redesigned"
}

write_db $stage_out
