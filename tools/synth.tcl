lassign $argv netlist stages reports

source flow/settings.tcl
set libs $::env(SYNTH_LIBS)

set_thread_count $::env(THREADS)

# LIBRARIES
# Flops without a scan twin, latches and asynchronous flops are barred, since every flop becomes SDFH
# after the floorplan. The RTL instantiates its own clock gates, so none is inferred.
read_liberty -dont_use [concat $dont_use SDF* ICG*] {*}$libs
set_tie_cells -per_port
set_design_rules -same_polarity

foreach lef [list $platform/lef/asap7_tech_1x_201209.lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# SOURCES
# Registers keep their names and stay, even where constant or equal, so the RTL check can pair them.
read_rtl -top $design -parameter TAPS=$::env(TAPS) -ignore_assertions {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# SYNTHESIS
file mkdir $reports
synthesize -stages $stages
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
write_netlist $netlist
