# Core box, macro places and lane slices, as every stage from the floorplan on derives them.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# MACRO ROW
# Lower-left corners from the west along the bottom of the core. The upper feedback RAM stands two
# rows above the lower one, on the next M4 track so its pins lie on tracks. Abutted, the router left a
# spacing fault where wires turn round the joint of their pin edges.
lassign [master_size fakeram_256x128] tx_width tx_height
lassign [master_size fakeram_256x64] fb_width fb_height
lassign [master_size fakeram7_64x256] coef_width coef_height
set fb_upper_y [expr {$core_bottom + ceil(($fb_height + 2 * $row_height) / $pin_track - 1e-6) * $pin_track}]

# Places count in whole sites from the core's corner.
proc on_sites {x rounding} {
  set sites [expr {($x - $::core_left) / $::site_width}]
  set sites [expr {$rounding eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  expr {$::core_left + $sites * $::site_width}
}

set tx0_x $core_left
set tx1_x [on_sites [expr {$tx0_x + $tx_width + $capture_channel}] ceil]
set fb_x [on_sites [expr {$tx1_x + $tx_width + $macro_gap}] ceil]
set coef_x [on_sites [expr {$core_right - $coef_width}] floor]

set macro_place [dict create \
  u_tx_ram0  [list $tx0_x $core_bottom] \
  u_tx_ram1  [list $tx1_x $core_bottom] \
  u_fb_ram1  [list $fb_x $core_bottom] \
  u_fb_ram0  [list $fb_x $fb_upper_y] \
  u_coef_ram [list $coef_x $core_bottom]]
set macro_row_top [expr {max($core_bottom + $tx_height, $fb_upper_y + $fb_height, $core_bottom + $coef_height)}]

# LANE SLICES
# Each lane takes an equal share of the rows above the macro row and its halo, at most the planned
# number; a shorter slice folds its registers into more columns.
set free_rows [expr {int(floor(($core_top - $macro_row_top - $macro_halo) / $row_height + 1e-6))}]
set slice_rows [expr {min($max_slice_rows, $free_rows / $lanes)}]
set slice_height [expr {$slice_rows * $row_height}]
set band_bottom [expr {$core_top - $lanes * $slice_height}]

# REGIONS
# The parts of the core that the region budget fills, each a list of boxes in um: the lane band
# west and east of the transmit RAMs' east edge, the two logic channels, the rows above the
# coefficient RAM and the spare rows above the other macros. Halos are left out.
set tx_east [expr {$tx1_x + $tx_width}]
set coef_top [expr {$core_bottom + $coef_height}]
set regions [dict create \
  band_west [list [list $core_left $band_bottom $tx_east $core_top]] \
  band_east [list [list $tx_east $band_bottom $core_right $core_top]] \
  capture_channel [list [list [expr {$tx0_x + $tx_width + $macro_halo}] $core_bottom [expr {$tx1_x - $macro_halo}] $band_bottom]] \
  coefficient_channel [list [list [expr {$fb_x + $fb_width + $macro_halo}] $core_bottom [expr {$coef_x - $macro_halo}] $band_bottom]] \
  above_coefficient_ram [list [list [expr {$coef_x - $macro_halo}] [expr {$coef_top + $macro_halo}] $core_right $band_bottom]] \
  above_west_macros [list \
    [list $core_left [expr {$core_bottom + $tx_height + $macro_halo}] [expr {$tx0_x + $tx_width + $macro_halo}] $band_bottom] \
    [list [expr {$tx1_x - $macro_halo}] [expr {$macro_row_top + $macro_halo}] [expr {$fb_x + $fb_width + $macro_halo}] $band_bottom]]]
