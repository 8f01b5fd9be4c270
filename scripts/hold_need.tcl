# Hold need of chosen port bits at each corner, with and without the derates
# HOLD_DB names the routed database, HOLD_PORTS the ports, HOLD_OUT the report.

source flow/lib/util.tcl
source flow/lib/load.tcl

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set out [open $::env(HOLD_OUT) w]

# The path's own cells after the port are its pad, and the need is what the
# path must take from the port to meet the check: required time less the
# port's arrival. Without derates the same need shows what they cost.
proc hold_row {scene port} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -from [get_ports $port] -sort_by_slack] 0]
    set points [get_property $path points]
    set port_arrival [get_property [lindex $points 0] arrival]
    set data_arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    set required [expr {$data_arrival - $slack}]
    set cells {}
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            set inst [get_cells -of_objects $pin]
            lappend cells [get_property $inst ref_name]
        }
    }
    list [get_full_name [get_property $path endpoint]] $port_arrival $required \
        [expr {$required - $port_arrival}] [expr {$data_arrival - $port_arrival}] $slack $cells
}

puts $out "hold need of $::env(HOLD_DB), on the flow's extraction"
puts $out [format "%-16s %-6s %-8s %10s %10s %8s %8s %8s  %s" port corner derates "port (ps)" "req. (ps)" need pad slack cells]
foreach port $::env(HOLD_PORTS) {
    foreach scene $corners {
        foreach derates {on off} {
            if {$derates eq "off"} {
                set_timing_derate -early 1.0
                set_timing_derate -late 1.0
            }
            lassign [hold_row $scene $port] endpoint arrival required need pad slack cells
            puts $out [format "%-16s %-6s %-8s %10.1f %10.1f %8.1f %8.1f %8.1f  %s" $port $scene $derates \
                $arrival $required $need $pad $slack [join $cells " "]]
            if {$derates eq "off"} {
                read_sdc $sdc_func
            }
        }
    }
}
foreach port $::env(HOLD_PORTS) {
    report_checks -path_delay min -scenes [lindex $corners end] -from [get_ports $port] -format full_clock_expanded \
        -fields {cap slew} -digits 1 > $::env(HOLD_OUT).[regsub -all {[][]} $port _].txt
}
close $out
