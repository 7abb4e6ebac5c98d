source flow/setup.tcl

# TAPS
# Rows are cut a halo away from every macro edge, which keeps cells clear of the SRAM pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $stage_out
