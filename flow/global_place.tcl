source flow/setup.tcl

# GLOBAL PLACEMENT
# The slice registers are fixed, so the lane logic gathers between their columns. The placement is
# also routability driven, because the carry-save logic of 1.3 packed in beside the product columns
# of the lane band, where the final placement overflowed by 120 tracks (run R23).
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_db $stage_out
