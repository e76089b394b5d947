# laypnr: repair on extracted wires after detailed routing. Each round routes
# and extracts again and is undone if it loses; hold is judged at both corners.
unset_dont_use $::hold_cells
repair_routed_timing -rounds $::routed_rounds -setup_margin $::routed_setup_margin \
  -hold_margin $::routed_hold_margin -design_args [list -slew_margin $::slew_margin] \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $::max_signal_layer -or_seed $::route_seed]
set_dont_use $::hold_cells
