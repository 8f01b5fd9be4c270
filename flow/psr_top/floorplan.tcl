# psr_top floorplan: tiles, banks, spine, pins, taps, power grid and scan flops

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/lib/scan.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-6)}
}

proc tracks_per_micron {layers} {
    set tracks 0.0
    foreach name $layers {
        set tracks [expr {$tracks + 1.0 / [microns [[[ord::get_db_tech] findLayer $name] getPitch]]}]
    }
    return $tracks
}

# Macro sizes from their LEF
set tile_width [microns [[$db findMaster $tile_master] getWidth]]
set tile_height [microns [[$db findMaster $tile_master] getHeight]]
set bank_width [microns [[$db findMaster $bank_master] getWidth]]
set bank_height [microns [[$db findMaster $bank_master] getHeight]]

# Tiles by master, in the order of the index in their instance names
set tiles {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $tile_master { lappend tiles [list [$inst getName] $inst] } \
        $bank_master { lappend banks $inst }
}
set tiles [lmap item [lsort -dictionary -index 0 $tiles] { lindex $item 1 }]
if {[llength $tiles] != 16 || [llength $banks] != 16} {
    error "floorplan: expected 16 tiles and 16 banks, found [llength $tiles] and [llength $banks]"
}

# Each bank is the one whose read data drives its tile's acc_data.
set bank_of [dict create]
foreach tile $tiles {
    set found ""
    foreach iterm [[[$tile findITerm {acc_data[0]}] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $bank_master} {
            set found [$iterm getInst]
        }
    }
    if {$found eq ""} {
        error "floorplan: no bank drives acc_data of [$tile getName]"
    }
    dict set bank_of [$tile getName] $found
}

# Nets that run along the spine to tiles or banks in more than one place
set clock_pins {clk rclk wclk}
set common_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set tile_count 0
    set bank_count 0
    set clock 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] in $clock_pins} {
            set clock 1
        }
        if {[$master getName] eq $tile_master} {
            incr tile_count
        } elseif {[$master getName] eq $bank_master} {
            incr bank_count
        }
    }
    if {!$clock && ($tile_count > 1 || $bank_count > 1)} {
        incr common_nets
    }
}

# Spine height
# At the boundary before tile column b, the west bus still carries the bits of
# the tiles east of it and the east bus those of the tiles west of it, beside
# the common nets. Those wires run on the spine's horizontal layers at the
# planned track use. The west and east port pins must also fit on the spine's
# edges, two tracks apart on the same layers.
set tile_master_obj [$db findMaster $tile_master]
set west_bits [llength [lsearch -all -glob [lmap term [$tile_master_obj getMTerms] { $term getName }] {west_data*}]]
set result_bits [llength [lsearch -all -glob [lmap term [$tile_master_obj getMTerms] { $term getName }] {result*}]]
set crossing 0
for {set boundary 1} {$boundary < 8} {incr boundary} {
    set wires [expr {$west_bits * 2 * (8 - $boundary) + $result_bits * 2 * $boundary + $common_nets}]
    set crossing [expr {max($crossing, $wires)}]
}
set edge_pins [expr {max([llength [get_ports west_*]], [llength [get_ports {east_*}]])}]
set wire_height [expr {$crossing / ([tracks_per_micron $spine_layers] * $track_use)}]
set pin_height [expr {2.0 * $edge_pins / [tracks_per_micron $edge_layers]}]
set spine_height [snap_up [expr {max($wire_height, $pin_height) + 2 * $macro_halo}] [expr {2 * $row_height}]]
puts [format "floorplan: %d wires cross the spine (%.1f um), %d pins on each side (%.1f um), spine %.2f um" \
    $crossing $wire_height $edge_pins $pin_height $spine_height]

# Bank channel width
# Beside the bank's own pins, the channel carries the write data of both banks
# from the spine, the far bank's read data up to its tile and the common address
# and enables, on the vertical layers in the gaps and over the macros.
set bank_inputs [dict create]
set first_bank [lindex $banks 0]
foreach iterm [$first_bank getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $clock_pins} {
        dict set bank_inputs [$net getName] 1
    }
}
set bank_inputs [dict size $bank_inputs]
set channel_nets [expr {2 * $bank_inputs + $west_bits}]
set vertical [expr {[tracks_per_micron $channel_layers] * $track_use}]
set over_bank [expr {[tracks_per_micron [lindex $channel_layers end]] * $track_use * $bank_width}]
set gap [expr {max($macro_halo, ($channel_nets - $over_bank) / $vertical / 2)}]
set bank_channel [snap_up [expr {$bank_width + 2 * $gap}] $site_width]
puts [format "floorplan: %d nets in a bank channel, channel %.2f um" $channel_nets $bank_channel]

# Tile columns west to east, with a bank channel after every even column
set column_x {}
set x $core_margin
for {set column 0} {$column < 8} {incr column} {
    lappend column_x $x
    set x [expr {$x + $tile_width}]
    if {$column % 2 == 0} {
        set x [expr {$x + $bank_channel}]
    } elseif {$column == 3} {
        set x [expr {$x + $middle_channel}]
    } elseif {$column < 7} {
        set x [expr {$x + $plain_channel}]
    }
}
set die_width [snap_up [expr {$x + $core_margin}] $site_width]
set spine_bottom [expr {$core_margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_height [snap_up [expr {$spine_top + $tile_height + $core_margin}] $row_height]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), tiles %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tiles and banks
# Tile column c holds tile 2c below the spine (R0) and 2c+1 above it (MX), and
# odd columns are mirrored so that their bank pins face the channel. In each
# bank channel the west column's bank stands against the spine and the east
# column's bank below or above it, and upper banks are mirrored with their
# tiles so that the read data keep their bit order.
set bank_x_offset [expr {($bank_channel - $bank_width) / 2}]
for {set index 0} {$index < 16} {incr index} {
    set tile [lindex $tiles $index]
    set bank [dict get $bank_of [$tile getName]]
    set column [expr {$index / 2}]
    set upper [expr {$index % 2}]
    set east [expr {$column % 2}]
    set x [lindex $column_x $column]
    set tile_y [expr {$upper ? $spine_top : $core_margin}]
    set tile_orient [lindex {R0 MY MX R180} [expr {2 * $upper + $east}]]
    place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation $tile_orient

    set channel_x [expr {$east ? [lindex $column_x [expr {$column - 1}]] + $tile_width : $x + $tile_width}]
    set stack [expr {$east ? $bank_height + $bank_stack_gap : 0.0}]
    if {$upper} {
        set bank_y [expr {$spine_top + $stack}]
    } else {
        set bank_y [expr {$spine_bottom - $bank_height - $stack}]
    }
    set bank_orient [lindex {R0 MY MX R180} [expr {2 * $upper + $east}]]
    place_macro -macro_name [$bank getName] -location [list [expr {$channel_x + $bank_x_offset}] $bank_y] \
        -orientation $bank_orient
}
foreach inst [concat $tiles $banks] {
    $inst setPlacementStatus FIRM
}

# Bands of half density along the spine's edges
# Each tile brings about 250 pins into the spine on its edge, and at full
# density the first rows there left global routing a track short in places.
set band_height [expr {12 * $row_height}]
foreach {bottom top} [list $spine_bottom [expr {$spine_bottom + $band_height}] \
        [expr {$spine_top - $band_height}] $spine_top] {
    set band [odb::dbBlockage_create $block [expr {round($core_margin * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round(($die_width - $core_margin) * $dbu)}] [expr {round($top * $dbu)}]]
    $band setMaxDensity $spine_edge_density
    $band setSoft
}

# Taps, also as end caps, in the rows that remain around the macros
# Row pieces in the channels are too short to get a tap, so they are dropped and
# the top's cells stay in the spine.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

source flow/psr_top/pdn.tcl

# Pins
# The top's pins stand where release 1.0 placed them, so that its LEF stays
# the integrating team's. flow/psr_top/pins.tsv lists each signal pin's layer,
# rectangle and status, as scripts/pin_list.py read them from release 1.0's
# routed top (make top-pin-list), and make top-check-floorplan holds the
# placed top to that list. Release 1.0 had placed them by these rules: both
# clocks fixed in the middle of the north edge, above the middle channel that
# their trunk takes to the spine (hclk twenty M7 tracks east of clk); each
# local row column of 32 bits in order below its quarter of a tile column;
# the local port's scale, tag and handshake below the middle channel; the
# west and east links on the spine's edges; AHB, resets and scan over the two
# middle tile columns of the north edge. The power pins come from the bump
# list (pdn.tcl).
# The wide derivative has an outline of its own, so its pins are placed by
# name by the same rules (flow/psr_top/pins_wide.tcl).
if {$wide} {
    source flow/psr_top/pins_wide.tcl
} else {
    source flow/psr_top/pins.tcl
    place_listed_pins $block flow/psr_top/pins.tsv
}

# SRAM write masks
# Every bank's write mask is tied high, and synthesis gives all 1,024 pins one
# tie cell. Placement repair would split it into a tie for each pin, all in the
# spine, with 64 wires up each channel where the floorplan counts one. So each
# bank gets a tie of its own, kept as it is, which placement puts at the
# spine's edge beside the bank's pins.
set shared_ties {}
for {set index 0} {$index < 16} {incr index} {
    set bank [dict get $bank_of [[lindex $tiles $index] getName]]
    set pins [lmap iterm [$bank getITerms] {
        expr {[string match {wmask_in*} [[$iterm getMTerm] getName]] ? $iterm : [continue]}
    }]
    set shared [[lindex $pins 0] getNet]
    lappend shared_ties $shared
    set driver [lindex [lmap iterm [$shared getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]

    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] wmask_tie_$index]
    set net [odb::dbNet_create $block wmask_$index]
    [$tie findITerm [[$driver getMTerm] getName]] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
}
foreach net [lsort -unique $shared_ties] {
    if {[llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $driver
    }
}
global_connect

scan_swap scan_en

report_cells
save_stage 1_floorplan
