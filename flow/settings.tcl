# SETUP
set design nukus_dpc
set platform $::env(PLATFORM_DIR)
set site asap7sc7p5t
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG* SDFL*}

# FLOORPLAN
# The outline, the macro row, the stage centres, the grid's pitches and the clock's aim are each
# level's own, in flow/levels/LEVEL.tcl, which the end of this file reads.
set core_margin 2.16                ;# die edge to core, eight rows
set row_height 0.27
set lanes 8
set max_slice_rows 16                ;# planned rows of one lane slice
set min_slice_rows 8                 ;# below this the macro row is redesigned

# ROUTING LAYERS
# M1 carries the cells' own pins and the rails. M8 and M9 carry power alone.
set signal_layers M2-M7
set top_signal_layer M7
set supply_pin_layer M9

# PINS
set pin_layer_vertical M4           ;# west and east edges
set pin_layer_horizontal M5         ;# south and north edges
set edge_pin_pitch 0.192
set pin_track 0.048                  ;# M4 and M5 track pitch

# MACROS
# The halo keeps rows off every macro edge. The channels in front of the pins leave room for the
# hold buffers that every SRAM input needs (about 50 ps at each corner).
set macro_halo 2.16
set macros {
  u_tx_ram0  fakeram_256x128 MY
  u_tx_ram1  fakeram_256x128 R0
  u_fb_ram0  fakeram_256x64  MY
  u_fb_ram1  fakeram_256x64  MY
  u_coef_ram fakeram7_64x256 R0
}

# TAPS
set tap_distance 25

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.216                 ;# M5
set strap_shift 0
# A row that ends beside a macro halo with no M5 strap of a supply within the reach is fed from one
# side. Such a row end gets a strap pair of its own, the inset in from the end (run record R34).
set row_end_reach 1.5
set row_end_inset 0.3

# SCAN
set scan_enable scan_en
set chain_limit 400
set ring_chains 2                    ;# the highest scan ports, as in constraints/ports.sdc
set stripe_height 10.8
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage {*.stage1_q*}         ;# first flop of every dpc_sync

# SLICES
# Each register of a lane, its pipeline stage (west to east) and the width of one word.
set slice_registers {
  in_q        0 16
  coef_q      0 10
  prod_q      1 22
  hist_q      1 16
  sum_q       2 9
  carry_q     2 9
  low_q       2 9
  fin_q       3 16
  sat_q       3 1
  out_q       4 16
  valid_q     4 5
}
set staggered_stage 1
set lane_stagger 10.8                            ;# odd lanes, east

# PLACEMENT
set place_density 0.62
set place_seed 1

# CLOCK TREE
set clock_layers M5-M7
set clock_ndr_width {M5 0.12 M6:M7 0.16}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_feed_choices 16             ;# nearest tree branches tried for each SRAM gate
set sram_clock_buffers {BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_tap_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}   ;# inputs of 0.5 and 0.8 fF
set sram_register_delay 1.0          ;# ps the SRAM clocks may add to the latest register
set clock_max_skew 40
set clock_max_slew 50                ;# at SS, under the constraints' 60 ps
# Every pin of an SRAM's clock path, from its tap to the macro pin, at SS on placement estimates.
# Routing added up to 5.7 ps to these estimates, at the derivative's transmit RAM gate (run record R34).
set sram_clock_max_slew 46

# The hold margin comes on top of the constraints' 8 ps of hold uncertainty. At 10 ps, 982 endpoints
# of the folded layout took hold buffers although they had 5 to 10 ps of slack without them.
set hold_margin 4

# ROUTING
set routing_adjustment 0.25
set route_time_limit 2400

# FILL
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}

# ECO
# The last repair on the routed layout aims at the sign-off limits, with the flow's hold margin.
set eco_setup_margin 0
set eco_hold_margin $hold_margin

# LEVEL
# Synthesis serves both levels and reads none of this.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level $::env(LEVEL)
  if {![file exists flow/levels/$level.tcl]} {
    error "no settings for the level $level"
  }
  source flow/levels/$level.tcl
}
