# Repair of the top's setup, hold and limits on extracted wires, with new
# routes for the changes, by the router's own command
# Hold pads only the ends under the margin. By default the repair also pads
# ends that already meet it, 2,633 buffers for 73 failing ends on the top.
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
    -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
