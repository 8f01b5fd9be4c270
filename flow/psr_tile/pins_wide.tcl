# Spine pins of the wide derivative's tile, each at a place computed from its
# port name and the outline (specification, Wide derivative). The router's
# own assignment follows the netlist and is not used.
#
# Sourced by the tile's floorplan after the clock and scan pins stand, with
# spine_ports, stripes, track_offset, track_pitch, die_width, die_height,
# core_margin and spine_layer set. The ports stand west to east in the order
# of spine_pin_order, each bus in bit order, on tracks of the spine layer
# spread evenly over the free part of the north edge: clear of the power
# stripes by a track, two tracks from each other and from the pins already
# placed, and a micron from the corners.

proc spine_pin_key {name order} {
    if {![regexp {^([A-Za-z_]+)(?:\[(\d+)\])?$} $name -> base bit]} {
        error "pins_wide: cannot read the port name $name"
    }
    set group [lsearch -exact $order $base]
    if {$group < 0} {
        error "pins_wide: port $name has no place in the order {$order}"
    }
    if {$bit eq ""} {
        set bit 0
    }
    return [list $group $bit]
}

set spine_pin_order {in_local in_scale in_valid in_first in_nbr west_write west_index nbr_index stall rst_n scan_en
    west_data result}
set keyed {}
foreach port $spine_ports {
    set name [get_full_name $port]
    lappend keyed [list {*}[spine_pin_key $name $spine_pin_order] $name]
}
# lsort is stable, so sorting by bit first and then by group gives group, bit.
set names [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

# Places of the pins already on the north edge
set taken {}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $spine_layer} {
                lappend taken [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            }
        }
    }
}

# Free tracks, west to east
set free {}
set first [expr {$track_offset + $track_pitch * ceil(($core_margin + 1.0 - $track_offset) / $track_pitch)}]
for {set x $first} {$x < $die_width - $core_margin - 1.0} {set x [expr {$x + $track_pitch}]} {
    set clear 1
    foreach stripe $stripes {
        if {$x > [lindex $stripe 0] - $track_pitch && $x < [lindex $stripe 1] + $track_pitch} {
            set clear 0
        }
    }
    foreach other $taken {
        if {abs($x - $other) < 2 * $track_pitch - 1e-6} {
            set clear 0
        }
    }
    if {$clear} {
        lappend free $x
    }
}

# Every pin on an evenly spaced free track
set count [llength $names]
set slots [llength $free]
if {$slots < 2 * $count} {
    error "pins_wide: $slots free tracks on the north edge for $count pins two tracks apart"
}
set previous -1e9
for {set index 0} {$index < $count} {incr index} {
    set x [lindex $free [expr {int(round(double($index) * ($slots - 1) / ($count - 1)))}]]
    if {$x - $previous < 2 * $track_pitch - 1e-6} {
        error "pins_wide: pins [lindex $names [expr {$index - 1}]] and [lindex $names $index] are less than two tracks apart"
    }
    set previous $x
    place_pin -pin_name [lindex $names $index] -layer $spine_layer -pin_size {0.024 0.24} \
        -location [list $x $die_height] -force_to_die_boundary
}
puts [format "pins_wide: %d spine pins on %d free tracks, %s to %s" $count $slots [lindex $names 0] [lindex $names end]]
