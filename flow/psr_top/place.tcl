# psr_top placement: global placement, port buffers, repair and legal placement

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/psr_top/scan.tcl

# Place each stall register (stall_tile_q[c]) in the middle of the spine
# between the stall pins of tiles 2c and 2c+1, fixed for now; returns them.
proc place_stall_registers {tile_master stall_pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master
                && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
            set box [[$inst findITerm $stall_pin] getBBox]
            dict lappend pins [expr {$index / 2}] \
                [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set rows [lmap row [$block getRows] { [$row getBBox] yMin }]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set placed {}
    foreach inst [$block getInsts] {
        if {![regexp {^stall_tile_q\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
            continue
        }
        if {![dict exists $pins $column] || [llength [dict get $pins $column]] != 2} {
            error "place: no two tiles for the stall register [$inst getName]"
        }
        lassign [dict get $pins $column] first second
        set x [expr {([lindex $first 0] + [lindex $second 0]) / 2 - [[$inst getMaster] getWidth] / 2}]
        set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
        # The row nearest the middle, and the site grid
        set row_y [lindex [lsort -integer -command [list apply {{y a b} {
            expr {abs($a - $y) < abs($b - $y) ? -1 : (abs($a - $y) > abs($b - $y) ? 1 : 0)}
        }} $y] $rows] 0]
        set x [expr {$site_width * round(double($x) / $site_width)}]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        puts [format "place: %s at (%.3f, %.3f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
    }
    if {[llength $placed] != [dict size $pins]} {
        error "place: [llength $placed] stall registers for [dict size $pins] tile columns"
    }
    return $placed
}

read_db $build/1_floorplan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_dont_use $dont_use
flow_hook place
flow_hook top_repair

# Global placement
# Timing weights the nets, but the placer keeps none of its own buffers. On an
# early spread of the cells they put 7,500 repeaters on the buses and the
# control fan-out, 44 to 73 um apart where the slew limit needs one every
# 150 um. The repairs after placement buffer for slew, length and setup.
set scan_groups [scan_tile_groups]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
estimate_parasitics -placement
report_stage 2_1_global_place
save_stage 2_1_global_place

# Stall registers at their tiles (the wide derivative). Each tile column's
# stall register drives the stall pins of its two tiles, but the placer pulls
# it to the stall logic in the middle of the die, so that its output crosses
# half the die to the far columns. It stands instead in the middle of the
# spine between its tiles' stall pins, held there through the stitch and the
# incremental placement, and the long wire moves to its input, whose path has
# the slack. Legal placement then moves it to the nearest free site.
set stall_registers {}
if {$stall_registers_at_tiles} {
    set stall_registers [place_stall_registers $tile_master $tile_stall_pin]
}

# Scan chains by location, then placement of the changed nets
top_scan_stitch $scan_groups $scan_band $scan_ends_apart
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
foreach inst $stall_registers {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
save_stage 2_2_scan

# Spare cells, after the stitch so that no chain takes their flops
source flow/psr_top/spares.tcl

# Port buffers, then slew, capacitance and fanout, and the scan enable's tree
buffer_ports

# Port buffers stay in place: the routed repairs took out a few input buffers
# when they were free to. The clock ports and the scan enable are built by
# their own trees.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk hclk scan_en}} {
        $net setDoNotTouch 1
    }
}
repair_design -max_wire_length $repeater_spacing
scan_repair_enable_tree scan_en $scan_enable_slew_margin
estimate_parasitics -placement
report_stage 2_3_repair_design
save_stage 2_3_repair_design

# Setup repair
repair_setup -sequence {size swap vt_swap}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 2_place

# The half-density bands along the spine's edges serve global placement alone.
# They go now, since a DEF that has a soft and partial blockage both is refused
# by other readers.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
save_stage 2_place

# Stall into every tile
# The tile's view gives the stall pin the setup of the deepest enable inside the
# tile, so the slack at the pin is that of the whole stall path.
set stall_report $build/reports/2_place_stall.rpt
set stall_pins {}
set rows {}
set out [open $stall_report w]
puts $out [format "%-24s %-32s %10s" tile startpoint "slack (ps)"]
foreach tile [get_cells -filter "ref_name == $tile_master" *] {
    set pin [get_pins -of_objects $tile -filter "lib_pin_name == $tile_stall_pin"]
    lappend stall_pins $pin
    set path [find_timing_paths -path_delay max -to $pin]
    lappend rows [list [get_full_name $tile] [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
foreach row [lsort -dictionary -index 0 $rows] {
    puts $out [format "%-24s %-32s %10.1f" {*}$row]
}
close $out
set in [open $stall_report]
puts [read $in]
close $in
report_checks -path_delay max -to $stall_pins -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $stall_report
