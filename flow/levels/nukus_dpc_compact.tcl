# VERSION 2.0, THE COMPACT DERIVATIVE OF RELEASE 1.3
# Read at the end of flow/settings.tcl. The outline, macro row and stage centres follow from the
# region budget (specification, section Floorplan of the compact derivative).

# OUTLINE
# 85% of the full outline's area at its height, so that the west and east pins keep their places.
set die_size {143.500 112.590}

# MACRO ROW
# The order and turns of 1.3. The capture channel is 6 um narrower, and the channel between the
# feedback and coefficient RAMs takes what is left of the width.
set capture_channel 18.0
set macro_gap 4.32

# PINS
# The south group stands where it stands in 1.3 against the feedback RAMs' pin edge: the clock
# 1.5725 um east of the first feedback pin's place.
set south_group_anchor feedback
set south_group_offset 1.5725

# SLICES
# Stage 0 over the transmit and feedback RAMs, stage 1 over the coefficient channel and the rows above
# the coefficient RAM, and stages 2 to 4 over those rows.
set stage_centres {0.3797 0.6240 0.8245 0.9007 0.9582}

# POWER GRID
# 1.3's grid but for M8, whose straps stand twice as close. M8 carries power alone, so this costs no
# signal track, and it doubles the joints between the M7 mesh and the M9 supply straps. With 1.3's grid
# the derivative's drop was 1.517% on VDD, over 1.3's 1.51%, and with this M8 1.448% (runs R27 and
# R29). Halving the M5 pitch gave 1.169%, but its vias block M4 and the overflow rose to 126 tracks.
set strap_pitch 10.8                 ;# M5
set m6_pitch 5.4
set mesh_pitch 10.8                  ;# M7
set m8_pitch 5.4
set supply_pin_pitch 5.4             ;# M9
set supply_strap_width 1.6           ;# M8 and M9, 1.0 um apart

# Centred, the band's M5 straps stood on the register walls of stage 1, where the most wires cross the
# band, and their via stacks took about 3 of the 17 horizontal tracks of each gcell edge there. Moved a
# quarter of the pitch west, they stand beside the walls.
set strap_shift -2.7

# CLOCK TREE
# The top balances to the derivative's own mean clk arrival, so the tree has no aim.
set mean_arrival_target {}
set mean_arrival_allowance {}
