# Repair of the top's setup, hold and limits on extracted wires, with new
# routes for the changes, by the router's own command
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
