source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)

# LIBRARIES
# One corner a session, so each view holds its own corner's delays.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# PARASITICS
# The timer sees extracted wires only once their SPEF is read back, or at once with -for_timing.
# They come before the constraints, which set the port budgets against the clock arrival with wires,
# as sign-off does. Without them the model times every arc without wires.
source $platform/setRC.tcl
if {$::env(VIEW_KIND) eq "timing"} {
  file mkdir $out/spef
  set spef $out/spef/${design}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# CONSTRAINTS
# The Liberty views are written without the input drivers of the constraints, which the top's own cells
# replace. Written in, they would count in every arc of the views.
if {$::env(VIEW_KIND) eq "timing"} {
  set ::env(TIMING_VIEWS) 1
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

switch $::env(VIEW_KIND) {
  timing {
    file mkdir $out/lib
    write_timing_model -library_name ${design}_$corner $out/lib/${design}_$corner.lib
  }
  sdc {
    file mkdir $out/sdc
    write_sdc -no_timestamp $out/sdc/${design}_$mode.sdc
  }
  abstract {
    file mkdir $out/lef $out/netlist
    write_abstract_lef -bloat_occupied_layers $out/lef/$design.lef

    # Fill, decaps and taps carry no logic and stay out of the netlist.
    set physical {}
    foreach master [concat $fill_cells $tap_master] {
      if {[[ord::get_db] findMaster $master] ne "NULL"} {
        lappend physical $master
      }
    }
    write_verilog -remove_cells $physical $out/netlist/$design.v
  }
}
