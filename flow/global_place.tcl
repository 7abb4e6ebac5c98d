source flow/setup.tcl

# GLOBAL PLACEMENT
# The slice registers are fixed, so the lane logic gathers between their columns.
global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $stage_out
