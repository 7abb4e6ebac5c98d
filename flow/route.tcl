source flow/setup.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# The router writes no congestion report where nothing overflows, and incremental routing writes it
# again, so the first global route's report is kept apart and an empty one stands for no overflow.
proc congestion_report {name} {
  if {![file exists $::reports/congestion.rpt]} {
    close [open $::reports/congestion.rpt w]
  }
  file rename -force $::reports/congestion.rpt $::reports/$name.rpt
}
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt
congestion_report congestion_first

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit

# REPAIR ON ROUTED WIRES
# Extracted wires move hold at the chain heads and port registers. The constraints are read again on
# them, so the port budgets count from the mean arrival that sign-off will see. Where the tool repairs
# on its own extraction, its hook does that; otherwise the plain repair runs and the touched nets are
# routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
  source $::env(ROUTE_REPAIR_HOOK)
} else {
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
}
check_placement -verbose
check_antennas -report_file $reports/antennas.rpt
congestion_report congestion

write_db $stage_out
