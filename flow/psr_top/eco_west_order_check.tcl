# psr_top release 1.3: the spliced layout checked, timed and saved for the final stage
#
# The stage repairs nothing. A wiring fault, a design rule violation, a
# negative slack or a limit that fails stops it, and the edits are then
# changed by hand in the edit list, not padded here.

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/lib/eco_spares.tcl

read_def $build/eco/eco.def

# Supply rules and dont_touch, which the DEF does not carry. The spares that
# the change uses and the ties that it rewired stay free.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set rewired {}
set in [open $build/reports/5_1_eco_edits.txt]
while {[gets $in line] >= 0} {
    if {[regexp {^\s+rerouted (\S+)$} $line -> name]} {
        lappend rewired $name
    }
}
close $in
set in [open $::env(ECO_EDIT_LIST)]
gets $in
while {[gets $in line] >= 0} {
    lappend rewired [lindex [split $line \t] 0]
}
close $in
hold_spares $spare_prefix $rewired

# The DEF lists the supply pins first, and the abstract writes pins in the
# database's order, so the supply terminals are made again after the signal
# pins, with the same shapes, as the release's floorplan made them.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set net [$bterm getNet]
    set sig_type [$bterm getSigType]
    set io_type [$bterm getIoType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $supply]
    $bterm setSigType $sig_type
    $bterm setIoType $io_type
    if {$special} {
        $bterm setSpecial
    }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
    }
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells, wires and design rules
check_placement -verbose
flow_hook metal_eco
drt::check_drc -output_file $build/reports/5_1_eco_drc.rpt
set markers 0
set in [open $build/reports/5_1_eco_drc.rpt]
while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $in
puts "eco: $markers design rule violations"
if {$markers > 0} {
    error "eco: $markers design rule violations, listed in $build/reports/5_1_eco_drc.rpt"
}

save_stage 5_1_eco

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_1_eco

# Paths through the used spares, at each corner
set used {}
set in [open $::env(ECO_EDIT_LIST)]
gets $in
while {[gets $in line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {[string match $spare_prefix* $name] && $name ni $used} {
        lappend used $name
    }
}
close $in
set spares [get_cells $used]
set path $build/reports/5_1_eco_spares.rpt
set out [open $path w]
close $out
foreach kit_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
    foreach cell $spares {
        foreach delay {max min} {
            set command [list report_checks -through [get_pins -of_objects $cell -filter "direction == output"] \
                -path_delay $delay {*}$scene -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1]
            with_output_to_variable text $command
            set out [open $path a]
            puts $out "== [get_full_name $cell] $delay $kit_corner"
            puts $out $text
            close $out
        }
    }
}

foreach kit_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
    if {[worst_slack -max {*}$scene] < 0 || [worst_slack -min {*}$scene] < 0} {
        error "eco: negative slack at $kit_corner"
    }
}
