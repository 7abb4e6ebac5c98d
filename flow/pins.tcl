source flow/setup.tcl
source flow/geometry.tcl

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Places the ports in the order given, from a start along the edge in steps of the pitch.
proc place_row {names layer edge start step} {
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc bus_width {name} {
  set width 0
  foreach term [$::block getBTerms] {
    if {[string match "$name\\\[*" [$term getName]]} {
      incr width
    }
  }
  return $width
}

# LANE PINS
# Lane i enters on the west and leaves on the east inside its own slice, lane 0 at the top, with
# bit 16i uppermost. The valid bits head lane 0, whose slice starts the pipeline of the band.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tx {}
  set dac {}
  if {$lane == 0} {
    lappend tx tx_valid
    lappend dac dac_valid
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend tx "tx_data\[[expr {16 * $lane + $bit}]\]"
    lappend dac "dac_data\[[expr {16 * $lane + $bit}]\]"
  }
  set slice_top [expr {$core_top - $lane * $slice_height}]
  set lane_pin_pitch [expr {floor($slice_height / ([llength $tx] + 1) / $pin_track) * $pin_track}]
  set start [expr {$slice_top - ($slice_height - ([llength $tx] - 1) * $lane_pin_pitch) / 2}]
  place_row $tx $pin_layer_vertical west $start -$lane_pin_pitch
  place_row $dac $pin_layer_vertical east $start -$lane_pin_pitch
}

# SOUTH EDGE
# Feedback pins face the feedback RAMs, sequencing pins follow them east, and the clock sits between
# the reset and the scan enable: at the centre of the die on the full outline, and on a narrower die
# at the same distance from the feedback pins as there (south_group_anchor in the level's settings).
set feedback [concat [bus fb_data [bus_width fb_data]] fb_valid]
set sequencing [concat [bus seq_set [bus_width seq_set]] seq_hold seq_fb_sync seq_swap [bus seq_active_set [bus_width seq_active_set]]]
set feedback_start [expr {$fb_x + $fb_width + $macro_halo}]
place_row $feedback $pin_layer_horizontal south $feedback_start $edge_pin_pitch
place_row $sequencing $pin_layer_horizontal south [expr {$feedback_start + ([llength $feedback] + 4) * $edge_pin_pitch}] $edge_pin_pitch

switch $south_group_anchor {
  centre   { set centre [expr {$die_width / 2}] }
  feedback { set centre [expr {$feedback_start + $south_group_offset}] }
  default  { error "south_group_anchor is $south_group_anchor, not centre or feedback" }
}
place_row {rst_n clk scan_en} $pin_layer_horizontal south [expr {$centre - 4 * $edge_pin_pitch}] [expr {4 * $edge_pin_pitch}]

# Chain ends alternate in and out, east of the clock.
set scan {}
foreach in [bus scan_in [bus_width scan_in]] out [bus scan_out [bus_width scan_out]] {
  lappend scan $in $out
}
place_row $scan $pin_layer_horizontal south [expr {$centre + 8 * $edge_pin_pitch}] $edge_pin_pitch

# NORTH EDGE
# The ring pins stand at the centre of the die.
set centre [expr {$die_width / 2}]
set ring [concat ring_clk ring_rst_n [bus ring_in_data 8] ring_in_valid [bus ring_out_data 8] ring_out_valid]
place_row $ring $pin_layer_horizontal north [expr {$centre - [llength $ring] / 2 * $edge_pin_pitch}] $edge_pin_pitch

# EVERY PORT PLACED
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the edges"
  }
}

write_db $stage_out
