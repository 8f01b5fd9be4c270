# Signal pins of the wide derivative's top, each at a place computed from its
# port name and the outline by release 1.0's rules (specification, Wide
# derivative). The router's own assignment follows the netlist and is not used.
#
# Sourced by the top's floorplan once the tiles stand, with column_x,
# tile_width, middle_channel, spine_bottom, spine_top, die_width, die_height,
# core_margin, edge_layers and north_south_layers set.
#
# - clk in the middle of the north edge, above the middle channel, and hclk
#   twenty tracks east of it, both fixed;
# - local row column c of 32 bits (loc_data[32c] to [32c+31]) in bit order
#   west to east below quarter c mod 4 of tile column c/4;
# - the local port's handshake, tag and scale below the middle channel;
# - the west link on the west edge and the east link on the east edge, both
#   within the spine, on every other track of each edge layer; the bits of
#   the lower tiles in the lower half, tile 0 lowest, the upper tiles' in the
#   upper half, tile 1 highest, and the link's control in the middle;
#   east_data[i], east_tag[i], east_valid and east_credit stand at exactly the
#   y and layer of west_data[i], west_tag[i], west_valid and west_credit;
# - the core's test and reset pins over tile column 3, west of the clocks,
#   and AHB with its reset over tile column 4, east of them.
# Pins along one edge stand at least two tracks apart.

proc wide_pins_microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Track positions of a layer in one direction (X for vertical pins, Y for
# horizontal ones) from low to high, inclusive
proc wide_pin_tracks {layer_name axis low high} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [expr {$axis eq "X" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set origin [wide_pins_microns $origin]
    set step [wide_pins_microns $step]
    set tracks {}
    for {set k [expr {max(0, int(ceil(($low - $origin) / $step - 1e-6)))}]} {$k < $count} {incr k} {
        set position [expr {$origin + $k * $step}]
        if {$position > $high + 1e-6} {
            break
        }
        lappend tracks [expr {round($position * 1000) / 1000.0}]
    }
    return $tracks
}

# Pick count of the tracks, evenly spread, at least two tracks apart
proc wide_pin_spread {tracks count what} {
    set slots [llength $tracks]
    if {$count == 1} {
        return [list [lindex $tracks [expr {$slots / 2}]]]
    }
    if {$slots - 1 < 2 * ($count - 1)} {
        error "pins_wide: $slots tracks for $count pins of $what two tracks apart"
    }
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $tracks [expr {int(round(double($index) * ($slots - 1) / ($count - 1)))}]]
    }
    return $chosen
}

# Bits of a port, in bit order, as the names of the block's terminals
proc wide_pin_bits {base} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${base}(?:\\\[(\\d+)\\\])?\$" [$bterm getName] -> bit]} {
            lappend names [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
        }
    }
    if {[llength $names] == 0} {
        error "pins_wide: no port $base"
    }
    return [lmap item [lsort -integer -index 0 $names] { lindex $item 1 }]
}

proc wide_place {name layer x y size} {
    place_pin -pin_name $name -layer $layer -pin_size $size -location [list $x $y] -force_to_die_boundary
    incr ::wide_pins_placed
}

set wide_pins_placed 0
set vertical_layer [lindex $north_south_layers 0]
set vertical_size {0.032 0.072}
set vertical_pitch [wide_pins_microns [[[ord::get_db_tech] findLayer $vertical_layer] getPitch]]

# Clocks
set middle_x [expr {[lindex $column_x 4] - $middle_channel / 2}]
set clock_x [lindex [wide_pin_tracks $vertical_layer X $middle_x [expr {$middle_x + $vertical_pitch}]] 0]
set hclk_x [expr {$clock_x + 20 * $vertical_pitch}]
wide_place clk $vertical_layer $clock_x $die_height $vertical_size
wide_place hclk $vertical_layer $hclk_x $die_height $vertical_size
foreach name {clk hclk} {
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

# Local row columns, each in its quarter of a tile column
set quarter [expr {$tile_width / 4}]
set loc_bits [wide_pin_bits loc_data]
set columns [expr {[llength $loc_bits] / 32}]
for {set data_column 0} {$data_column < $columns} {incr data_column} {
    set left [expr {[lindex $column_x [expr {$data_column / 4}]] + ($data_column % 4) * $quarter}]
    set tracks [wide_pin_tracks $vertical_layer X [expr {$left + $vertical_pitch}] [expr {$left + $quarter - $vertical_pitch}]]
    set names [lrange $loc_bits [expr {32 * $data_column}] [expr {32 * $data_column + 31}]]
    foreach name $names x [wide_pin_spread $tracks 32 "loc_data column $data_column"] {
        wide_place $name $vertical_layer $x 0 $vertical_size
    }
}

# The local port's control below the middle channel
set names [concat loc_valid loc_ready [wide_pin_bits loc_tag] [wide_pin_bits loc_scale]]
set tracks [wide_pin_tracks $vertical_layer X [expr {$middle_x - $middle_channel / 2}] [expr {$middle_x + $middle_channel / 2}]]
foreach name $names x [wide_pin_spread $tracks [llength $names] "the local port's control"] {
    wide_place $name $vertical_layer $x 0 $vertical_size
}

# North: test and reset of the core over tile column 3, AHB over tile column 4
set clear [expr {2 * $vertical_pitch}]
set west_names [concat [wide_pin_bits scan_in] [wide_pin_bits scan_out] scan_en test_mode rst_n]
set tracks [wide_pin_tracks $vertical_layer X [lindex $column_x 3] [expr {$clock_x - $clear}]]
foreach name $west_names x [wide_pin_spread $tracks [llength $west_names] "the north edge west of the clocks"] {
    wide_place $name $vertical_layer $x $die_height $vertical_size
}
set east_names {hresetn}
foreach base {ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_wdata ahb_ready ahb_readyout ahb_rdata ahb_resp} {
    lappend east_names {*}[wide_pin_bits $base]
}
set tracks [wide_pin_tracks $vertical_layer X [expr {$hclk_x + $clear}] [expr {[lindex $column_x 4] + $tile_width}]]
foreach name $east_names x [wide_pin_spread $tracks [llength $east_names] "the north edge east of the clocks"] {
    wide_place $name $vertical_layer $x $die_height $vertical_size
}

# Links: slots on every other track of each edge layer within the spine,
# both layers merged from the bottom up
set slots {}
foreach layer $edge_layers size {{0.084 0.024} {0.072 0.032}} {
    set width [lindex $size 1]
    set tracks [wide_pin_tracks $layer Y [expr {$spine_bottom + $width / 2}] [expr {$spine_top - $width / 2}]]
    set index 0
    foreach y $tracks {
        if {$index % 2 == 0} {
            lappend slots [list $y $layer $size]
        }
        incr index
    }
}
set slots [lsort -real -index 0 $slots]
set west_data [wide_pin_bits west_data]
set east_data [wide_pin_bits east_data]
set tile_bits [expr {[llength $west_data] / 16}]
set lower {}
set upper {}
for {set tile 0} {$tile < 16} {incr tile} {
    set bits [lrange $west_data [expr {$tile * $tile_bits}] [expr {($tile + 1) * $tile_bits - 1}]]
    if {$tile % 2 == 0} {
        lappend lower {*}$bits
    } else {
        lappend upper {*}$bits
    }
}
set control [concat west_valid [wide_pin_bits west_tag] west_credit]
set west_order [concat $lower $control [lreverse $upper]]
if {[llength $west_order] > [llength $slots]} {
    error "pins_wide: [llength $slots] slots on the spine's edge for [llength $west_order] west pins"
}
# The pins take consecutive slots, centred on the spine.
set spare [expr {[llength $slots] - [llength $west_order]}]
set first [expr {$spare / 2}]
set partner [dict create west_valid east_valid west_credit east_credit]
foreach name $west_order {
    if {[regexp {^west_(data|tag)\[(\d+)\]$} $name -> field bit]} {
        dict set partner $name "east_$field\[$bit\]"
    }
}
set index $first
foreach name $west_order {
    lassign [lindex $slots $index] y layer size
    wide_place $name $layer 0 $y $size
    wide_place [dict get $partner $name] $layer $die_width $y $size
    incr index
}
puts [format "pins_wide: %d pins, clk at %.3f, %d link slots for %d pins each side" \
    $wide_pins_placed $clock_x [llength $slots] [llength $west_order]]

# Every signal port needs its pin.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [[$bterm getNet] isSpecial]} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] != 0} {
    error "pins_wide: [llength $unplaced] ports have no pin, first [lrange $unplaced 0 4]"
}
