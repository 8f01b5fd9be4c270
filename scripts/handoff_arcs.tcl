# Port arcs of one tile instance in the top: the tile's hand-off Liberty against flat timing

set view $::env(ARC_VIEW)
set corner $::env(ARC_CORNER)
set out $::env(ARC_OUT)
set handoff $::env(ARC_HANDOFF)
file mkdir $out

if {$view eq "liberty"} {
    # Top netlist with the tile as a cell of its Liberty, all from the hand-off
    set platform $::env(PLATFORM_DIR)
    set build build/psr_top
    source flow/psr_top/setup.tcl
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach lib [list \
                asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty $lib_dir/$lib
        }
    }
    read_liberty $bank_lib
    read_liberty $handoff/psr_tile/psr_tile_$corner.lib
    read_verilog $handoff/psr_top/psr_top.v
    link_design psr_top
    read_spef $handoff/psr_top/psr_top_$corner.spef
    read_sdc $handoff/psr_top/psr_top.func.sdc
} elseif {$view eq "flat"} {
    set ::env(REPORT_CORNER) $corner
    set ::env(REPORT_MODE) func
    set ::env(REPORT_PARASITICS) flow
    set ::env(REPORT_OUT) $out
    set ::env(REPORT_TILE_NETLIST) $handoff/psr_tile/psr_tile.v
    set ::env(REPORT_TOP_NETLIST) $handoff/psr_top/psr_top.v
    set ::env(REPORT_TILE_SPEF) $handoff/psr_tile/psr_tile_$corner.spef
    set ::env(REPORT_TOP_SPEF) $handoff/psr_top/psr_top_$corner.spef
    source scripts/flat_design.tcl
} else {
    error "ARC_VIEW is liberty or flat, not $view"
}
set tile_instance {g_tile[7].u_tile}

# Arcs of one tile in the middle of the row: name, tile pin, late or early, and whether the tile pin ends the path at the tile
set arcs {
    {acc_data setup} {acc_data[9]} max input
    {acc_data hold} {acc_data[9]} min input
    {west_data setup} {west_data[9]} max input
    {west_data hold} {west_data[9]} min input
    {result clock to output, late} {result[9]} max output
    {result clock to output, early} {result[9]} min output
}

# The worst path of the given options
proc worst_path {options} {
    set paths [find_timing_paths {*}$options -group_path_count 1]
    if {![llength $paths]} {
        error "no path for $options"
    }
    return [lindex $paths 0]
}

# Setup or hold time of the check that ends a path, in ps. The path object
# does not carry it, so it is read from the report's JSON record.
proc check_margin {options} {
    with_output_to_variable text {report_checks {*}$options -group_path_count 1 -format json -digits 3}
    if {![regexp {"margin": ([-+0-9.eE]+)} $text -> margin]} {
        error "no check margin for $options"
    }
    return [expr {$margin * 1e12}]
}

# Clock to output time of the tile's model on the worst path, in ps. The
# model's clock pin is on the clock path, which the path object leaves out,
# so both arrivals are read from the JSON record.
proc model_delay {options clock_pin output_pin} {
    with_output_to_variable text {report_checks {*}$options -group_path_count 1 -format json -digits 3}
    set times {}
    foreach pin [list $clock_pin $output_pin] {
        set pattern "\"pin\": \"[string map {[ \\[ ] \\] . \\.} $pin]\",\[^\}\]*\"arrival\": (\[-+0-9.eE\]+)"
        if {![regexp $pattern $text -> time]} {
            error "pin $pin is not on the path of $options"
        }
        lappend times $time
    }
    return [expr {([lindex $times 1] - [lindex $times 0]) * 1e12}]
}

set rows_path $out/$view.$corner.tsv
set stream [open $rows_path.part w]
puts $stream [join {arc corner startpoint endpoint slack_ps arc_ps} \t]
foreach {name pin side direction} $arcs {
    set tile_pin [get_pins $tile_instance/$pin]
    if {$view eq "liberty"} {
        if {$direction eq "input"} {
            set check [worst_path [list -to $tile_pin -path_delay $side]]
            set arc [check_margin [list -to $tile_pin -path_delay $side]]
        } else {
            set check [worst_path [list -through $tile_pin -path_delay $side]]
            set arc [model_delay [list -through $tile_pin -path_delay $side] $tile_instance/clk $tile_instance/$pin]
        }
    } else {
        # The same start or end as the Liberty view's path, read from its table
        set liberty [open $out/liberty.$corner.tsv]
        set found {}
        foreach line [lrange [split [read $liberty] \n] 1 end] {
            if {[lindex [split $line \t] 0] eq $name} {
                set found [split $line \t]
            }
        }
        close $liberty
        if {![llength $found]} {
            error "arc $name is not in the Liberty view's table"
        }
        if {$direction eq "input"} {
            set check [worst_path [list -from [get_pins [lindex $found 2]] -through $tile_pin -path_delay $side]]
        } else {
            set check [worst_path [list -through $tile_pin -to [get_pins [lindex $found 3]] -path_delay $side]]
        }
        set arc ""
    }
    puts $stream [join [list $name $corner [get_full_name [get_property $check startpoint]] \
        [get_full_name [get_property $check endpoint]] [format %.1f [get_property $check slack]] \
        [expr {$arc eq "" ? "" : [format %.1f $arc]}]] \t]
}
close $stream
file rename -force $rows_path.part $rows_path
puts [exec cat $rows_path]
