# Fill, final database and hand-off files: DEF, netlist, parasitics, constraints

source flow/lib/util.tcl
source flow/lib/load.tcl

load_stage 5_1_eco
flow_hook final

filler_placement $fill_cells
global_connect
check_placement -verbose

set final $build/final
file mkdir $final
save_stage 6_final
write_def $final/$design.def
write_verilog $final/$design.v
write_sdc $final/$design.sdc

# Timing on extracted parasitics at each loaded corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef
foreach kit_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
    report_clock_latency {*}$scene -digits 1
    report_clock_skew {*}$scene -digits 1
    puts "insertion at $kit_corner: [format %.1f [mean_clock_arrival clk $kit_corner]] ps mean, budget $insertion_budget ps"
}
report_stage 6_final
