# psr_top detailed routing on M1 to M7, and antenna repair

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/psr_top/clock_report.tcl

load_stage 4_global_route
flow_hook detail_route
flow_hook top_repair

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_route_drc.rpt -verbose 1

# Antennas, then a second route of the repaired nets
set antennas [check_antennas -report_file $build/reports/5_route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/5_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/reports/5_route_antenna.rpt]
}
puts "antenna violations: $antennas"

# Setup, hold and limits on extracted wires, with new routes for the changes.
# This is the router's own command, so it stands in a hook; without it the
# ECO stage repairs the same failures with plain commands. Where the grade
# asks for it, the port budgets first count from the register nearest the
# mean arrival on the routed wires.
if {$port_budgets_on_wires} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    port_budgets_from_wires
}
flow_hook routed_repair

# The database is written before extraction, which drops the router's patches.
save_stage 5_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_insertion $build/reports/5_route_clock.rpt
report_stage 5_route
