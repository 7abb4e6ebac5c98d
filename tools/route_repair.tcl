# ROUTED REPAIR
# The layout tool's repair estimates its own wires and misses what extraction shows, chiefly hold at
# chain heads and port registers, so repair on routed wires uses its command for extracted parasitics.
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -repair_args "-skip_pin_swap" \
  -route_args "-droute_time_limit $route_time_limit"
