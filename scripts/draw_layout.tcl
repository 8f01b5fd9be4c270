# Picture of a level from its DEF, drawn by the open layout viewer

set def $::env(LAYOUT_DEF)
set image [file normalize $::env(LAYOUT_PNG)]
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $def

# The headless viewer takes no display settings, so the supply wires, which
# would hide everything below them, are taken out of this session's copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Cells to mark, by name patterns, in the viewer's highlight colors
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    set group 0
    foreach pattern $::env(LAYOUT_HIGHLIGHT) {
        set found [select -type Inst -name $pattern -highlight $group]
        puts "highlight $group: $pattern, $found cells"
        if {!$found} {
            error "no cell matches $pattern"
        }
        incr group
    }
}

# The whole die, or LAYOUT_AREA as {x0 y0 x1 y1} in um
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(LAYOUT_AREA)]} {
    set area $::env(LAYOUT_AREA)
} else {
    set area [list 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}
set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
save_image -area $area -resolution $microns_per_pixel $image
exit
