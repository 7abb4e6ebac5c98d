lassign $argv netlist stages reports mode choices

source flow/settings.tcl
set libs $::env(SLOW_LIBS)

set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use [concat $dont_use SDF* ICG*] {*}$libs
set_tie_cells -per_port
set_design_rules -same_polarity

foreach lef [list $platform/lef/asap7_tech_1x_201209.lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# SOURCES
read_rtl -top $design -parameter TAPS=$::env(TAPS) -ignore_assertions {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# SYNTHESIS
# The released RTL is built again as tools/synth.tcl builds it, to record how its operators were
# built. The changed RTL is then built like it, so that its unchanged operators keep the released
# netlist's form and the two can be proved against each other.
file mkdir $reports
if {$mode eq "record"} {
  synthesize -stages $stages
  report_choices > $choices
} else {
  synthesize -stages $stages -like $choices
}
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
write_netlist $netlist
