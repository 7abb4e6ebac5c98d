source flow/setup.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
# Parasitics come from the routed wires and the platform's extraction rules. The constraints are read
# behind them, since the port budgets count from the registers' mean clock arrival on these wires, and
# reading them drops the parasitics, which are extracted once more.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_latency -digits 1 > $reports/latency.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
set report [open $reports/summary.rpt w]
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
dict for {name value} [size_figures] {
  puts $report "$name $value"
}
close $report

write_db $stage_out
write_def [file rootname $stage_out].def
write_verilog [file rootname $stage_out].v
