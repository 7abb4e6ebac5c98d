# RELEASE 1.3, THE FULL OUTLINE
# Read at the end of flow/settings.tcl. These are the settings of release 1.3, unchanged.

# OUTLINE
# The outline was sized at RTL freeze for 54% start utilization at an aspect of 1.5, and is fixed.
set die_size {168.885 112.590}

# MACRO ROW
set capture_channel 24.0            ;# between the transmit RAMs, pins facing
set macro_gap 4.32                  ;# between macros whose facing edges carry no pins

# PINS
# rst_n, clk and scan_en stand at the centre of the south edge, and the scan ends east of them.
set south_group_anchor centre

# SLICES
set stage_centres {0.38 0.61 0.78 0.885 0.955}   ;# share of the core width from the west

# POWER GRID
set strap_pitch 10.8                 ;# M5
set m6_pitch 5.4
set mesh_pitch 10.8                  ;# M7
set m8_pitch 10.8
set supply_pin_pitch 5.4             ;# M9
set supply_strap_width 1.6           ;# M8 and M9, 1.0 um apart

# CLOCK TREE
# The tree's estimate of the mean clk arrival at SS read 7.0 ps under the sign-off's figure on the
# same routed layout (run R21), so it aims 7 ps under the middle of the window, 187 ps.
set mean_arrival_target 180.0
set mean_arrival_allowance 4.0
