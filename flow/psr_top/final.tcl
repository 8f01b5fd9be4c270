# psr_top fill, final database, hand-off files, bumps and the drop of the top's own cells

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/psr_top/clock_report.tcl

load_stage 5_1_eco
flow_hook final

filler_placement $fill_cells
global_connect
check_placement -verbose

set final $build/final
file mkdir $final

# Bumps
# Columns and rows stand a bump pitch apart, centred in the die, and each bump
# is centred on the nearest M9 strap of its net. It feeds every strap of its
# net under its pad, at points spread over the pad's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps [dict create]
foreach supply {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend xs [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
                set strap_width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
            }
        }
    }
    dict set straps $supply [lsort -real -unique $xs]
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_row [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set supply [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_column + $column * $bump_pitch}]
        set nearest [lindex [lsort -real -index 0 [lmap strap [dict get $straps $supply] {
            list [expr {abs($strap - $x)}] $strap
        }]] 0 1]
        lappend bumps [list $supply $nearest [expr {$first_row + $row * $bump_pitch}]]
    }
}
set out [open $final/bumps.tsv w]
puts $out "# power bumps of $design: net, centre x and y in um, pad $bump_pad um; written by flow/psr_top/final.tcl"
puts $out [join {net x_um y_um} \t]
foreach bump $bumps {
    puts $out [format "%s\t%.3f\t%.3f" {*}$bump]
}
close $out

set feeds {}
set spread [expr {$bump_pad / 2 - 1.0}]
foreach bump $bumps {
    lassign $bump supply x y
    foreach strap [dict get $straps $supply] {
        if {abs($strap - $x) > $bump_pad / 2} {
            continue
        }
        for {set point 0} {$point < $bump_feeds} {incr point} {
            lappend feeds [list $supply $strap [expr {$y - $spread + 2 * $spread * $point / ($bump_feeds - 1)}]]
        }
    }
}
set out [open $final/bump_feeds.tsv w]
puts $out "# feed points of the power bumps on M9: net, x and y in um; written by flow/psr_top/final.tcl"
puts $out [join {net x_um y_um} \t]
foreach feed $feeds {
    puts $out [format "%s\t%.3f\t%.3f" {*}$feed]
}
close $out

# Supply pins at the bumps
# The top's supply pins are the pieces of M9 strap under each bump's pad, so
# that the drop is taken from the bumps and not from the whole length of the
# straps.
set m9 [[$block getTech] findLayer M9]
foreach supply {VDD VSS} {
    foreach bpin [[$block findBTerm $supply] getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
foreach bump $bumps {
    lassign $bump supply x y
    foreach strap [dict get $straps $supply] {
        if {abs($strap - $x) > $bump_pad / 2} {
            continue
        }
        set bpin [odb::dbBPin_create [$block findBTerm $supply]]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $m9 \
            [expr {round(($strap - $strap_width / 2) * $dbu)}] [expr {round(($y - $bump_pad / 2) * $dbu)}] \
            [expr {round(($strap + $strap_width / 2) * $dbu)}] [expr {round(($y + $bump_pad / 2) * $dbu)}]
    }
}

save_stage 6_final
write_def $final/$design.def
write_verilog $final/$design.v
write_sdc $final/$design.sdc

# Timing on extracted parasitics at each loaded corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef
if {$port_budgets_on_wires} {
    port_budgets_from_wires
}
report_insertion $build/reports/6_final_clock.rpt
report_stage 6_final

# Drop of the top's own cells and banks at the bumps
# The platform gives M8 and M9 no resistance, so they get the extraction
# rules' values. The tiles' own power is left out here and comes in at sign-off.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set voltage [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
foreach supply {VDD VSS} {
    set path $build/reports/bumps_$supply.vsrc
    set out [open $path w]
    foreach feed $feeds {
        lassign $feed net x y
        if {$net eq $supply} {
            puts $out [format "%.3f, %.3f, 1.6, %.2f" $x $y [expr {$supply eq "VDD" ? $voltage : 0.0}]]
        }
    }
    close $out
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    analyze_power_grid -net $supply {*}$scene -vsrc $path -voltage_file $build/reports/6_final_$supply.voltage.csv
}
