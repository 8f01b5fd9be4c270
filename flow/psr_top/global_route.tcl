# psr_top global routing, with repair on the routed estimates: setup at SS, hold at FF

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/psr_top/clock_report.tcl

load_stage 3_cts
foreach layers $route_adjustment_layers {
    set_global_routing_layer_adjustment $layers $route_adjustment
}
flow_hook global_route

global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 4_1_global_route

# Repair on the routed estimates
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repairs add buffers along the spine's edges, where an incremental route
# left some edges a track over, so the design is routed again in full.
global_route -congestion_report_file $build/reports/congestion_repair.rpt -congestion_iterations 200 -verbose

estimate_parasitics -global_routing
report_insertion $build/reports/4_global_route_clock.rpt
report_stage 4_global_route
save_stage 4_global_route
