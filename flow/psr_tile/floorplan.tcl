# psr_tile floorplan: die, rows, taps, power grid, pins and scan flops

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/lib/scan.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

# Die from the cell area once every flop is a scan flop, with room for
# the buffers that repair and the clock tree add, in a tall tile.
# The taps follow from the row count, so the size is worked out twice.
set cell_area [scan_cell_area]
set tap [[ord::get_db] findMaster $tap_cell]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set core_width 0.0
set core_height 0.0
if {$wide} {
    set height_over_width $wide_height_over_width
}
for {set pass 0} {$pass < 2} {incr pass} {
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
    set core_area [expr {($cell_area * (1 + $repair_allowance) + $taps * $tap_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area / $height_over_width)}]
    set core_height [expr {$core_width * $height_over_width}]
}
set die_width [expr {$width_step * round(($core_width + 2 * $core_margin) / $width_step)}]
set die_height [expr {$height_step * round(($core_height + 2 * $core_margin) / $height_step)}]
# A speed grade is a drop-in on the 1,000 MHz grade's outline.
if {[info exists grade_die]} {
    lassign $grade_die die_width die_height
}
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps, also as end caps of every row
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/psr_tile/pdn.tcl

# Pins
# The 1,000 MHz grade places its pins by the rules below. A speed grade must
# drop into the same top, so it takes the 1,000 MHz tile's pins from
# flow/psr_tile/pins.tsv (make tile-pin-list) instead. The router's own pin
# assignment follows the netlist, which differs in a grade, and would move them.
# The wide derivative keeps the rules but places the spine pins by name
# (flow/psr_tile/pins_wide.tcl), never by the router's assignment.
if {$grade eq ""} {
    # SRAM read data on the east edge, each bit facing its pin on the bank.
    # The bank stands beside the tile with its top edge level with the tile's
    # north edge, and its read data pins lie 0.144 um apart from its bottom up.
    set bank_bottom [expr {$die_height - $bank_height}]
    for {set bit 0} {$bit < 64} {incr bit} {
        place_pin -pin_name "acc_data\[$bit\]" -layer $bank_layer -pin_size {0.24 0.024} \
            -location [list $die_width [expr {$bank_bottom + $bank_first_pin + $bit * $bank_pin_pitch}]] \
            -force_to_die_boundary
    }

    # Clock in the middle of the north edge, above the middle of the tree
    place_pin -pin_name clk -layer $spine_layer -pin_size {0.024 0.24} \
        -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

    # Power stripes on the spine layer, which the north pins must clear
    set stripes {}
    foreach supply {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $spine_layer} {
                    lappend stripes [list [expr {double([$box xMin]) / $dbu - 0.05}] [expr {double([$box xMax]) / $dbu + 0.05}]]
                }
            }
        }
    }
    set stripes [lsort -real -index 0 $stripes]

    # Scan pins above their chains. The chains are stitched in strips of equal
    # flop count from west to east, and chain i runs down the west half of strip
    # i and back up its east half, so scan_in[i] sits over the first quarter of
    # the strip and scan_out[i] over the third.
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $spine_layer]]
    lassign [$tracks getGridPatternX 0] track_origin track_count track_step
    set track_offset [expr {double($track_origin) / $dbu}]
    set track_pitch [expr {double($track_step) / $dbu}]
    set chains [llength [lsearch -all [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in\[*}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        foreach {port quarter} {scan_in 1 scan_out 3} {
            set x [expr {$core_margin + ($die_width - 2 * $core_margin) * (4 * $chain + $quarter) / (4.0 * $chains)}]
            set x [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
            foreach stripe $stripes {
                while {$x > [lindex $stripe 0] - $track_pitch && $x < [lindex $stripe 1] + $track_pitch} {
                    set x [expr {$x + $track_pitch}]
                }
            }
            place_pin -pin_name "$port\[$chain\]" -layer $spine_layer -pin_size {0.024 0.24} \
                -location [list $x $die_height] -force_to_die_boundary
        }
    }

    # Every other pin on the north edge, which faces the spine, clear of the
    # power stripes, so that each pin drops straight into the core
    set spine_ports {}
    foreach port [get_ports $spine_pins] {
        set name [get_full_name $port]
        if {$name ne "clk" && ![string match {scan_[io]*} $name]} {
            lappend spine_ports $port
        }
    }
    if {$wide} {
        source flow/psr_tile/pins_wide.tcl
    } else {
        set_io_pin_constraint -region top:* -pin_names $spine_ports
        set exclusions {}
        foreach stripe $stripes {
            lappend exclusions -exclude [format "top:%.3f-%.3f" {*}$stripe]
        }
        place_pins -hor_layers $bank_layer -ver_layers $spine_layer -corner_avoidance 1.0 \
            -min_distance 2 -min_distance_in_tracks {*}$exclusions
    }
} else {
    source flow/psr_top/pins.tcl
    place_listed_pins [ord::get_db_block] flow/psr_tile/pins.tsv
}

scan_swap scan_en

report_cells
save_stage 1_floorplan
