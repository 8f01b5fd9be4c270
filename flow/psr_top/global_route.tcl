# psr_top global routing, with repair on the routed estimates: setup at SS, hold at FF

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/psr_top/clock_report.tcl
source flow/psr_top/scan.tcl
source flow/psr_top/port_hold.tcl

load_stage 3_cts
set hold_repair_options {}
foreach layers $route_adjustment_layers {
    set_global_routing_layer_adjustment $layers $route_adjustment
}
flow_hook global_route
flow_hook top_repair

global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
if {$port_budgets_on_wires} {
    port_budgets_from_wires
}
report_stage 4_1_global_route

# Port hold padding
# The delay cells of the clock tree stage are taken larger where the routes
# call for it, and port paths that miss now get theirs, ahead of setup repair.
unset_dont_use $delay_cells
global_route -start_incremental
lassign [pad_port_hold $corners $port_hold_margin $delay_cells $delay_cell_ps $port_buffer_ps $port_buffer_wire] \
    swapped added
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set padded [grow_port_hold $corners $port_hold_margin $delay_cells $port_buffer_wire]
global_route -end_incremental
estimate_parasitics -global_routing
set_dont_use $dont_use
puts "port hold padding: $padded ports, $swapped more port buffers made delay cells, $added more cells added"
report_stage 4_2_port_hold

# Repair on the routed estimates
repair_design
repair_setup -setup_margin $route_setup_margin {*}$route_setup_moves

# Port paths that setup repair left under the margin are padded again, and
# the scan paths that miss get their delay cells, before the hold repair of
# the rest.
unset_dont_use $delay_cells
global_route -start_incremental
lassign [pad_port_hold $corners $port_hold_margin $delay_cells $delay_cell_ps $port_buffer_ps $port_buffer_wire] \
    swapped added
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set padded [grow_port_hold $corners $port_hold_margin $delay_cells $port_buffer_wire]
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set scan_padded [pad_scan_hold $corners $hold_margin $delay_cells $delay_cell_ps]
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
grow_scan_hold $corners $hold_margin $delay_cells $scan_padded
global_route -end_incremental
estimate_parasitics -global_routing
set_dont_use $dont_use
puts "port hold padding after setup repair: $padded ports, $swapped more port buffers made delay cells,\
    $added more cells added; [llength $scan_padded] scan paths padded"

# Hold repair of the rest
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
scan_repair_enable_tree scan_en $scan_enable_slew_margin
detailed_placement
check_placement -verbose

# The repairs add buffers along the spine's edges, where an incremental route
# left some edges a track over, so the design is routed again in full. Where a
# gcell still ends a track over the share kept for detailed routing, the route
# is made again with less of the share, down to none: the detailed router has
# always had room there.
set report $build/reports/congestion_repair.rpt
foreach share [list $route_adjustment [expr {$route_adjustment / 2}] 0.0] {
    foreach layers $route_adjustment_layers {
        set_global_routing_layer_adjustment $layers $share
    }
    with_output_to_variable text [list global_route -congestion_report_file $report -congestion_iterations 200 -verbose]
    puts $text
    set overflow [lindex [regexp -all -inline -line {^Total .* (\d+)\s*$} $text] end]
    puts [format "global route with %.0f%% of the tracks kept back: %d gcell edges over" [expr {100 * $share}] $overflow]
    if {!$overflow} {
        break
    }
}
if {$overflow} {
    error "global routing ends with $overflow gcell edges over their capacity"
}

estimate_parasitics -global_routing
report_insertion $build/reports/4_global_route_clock.rpt
report_stage 4_global_route
save_stage 4_global_route
