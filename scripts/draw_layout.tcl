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

set die [$block getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / $width}]
save_image -resolution $microns_per_pixel $image
exit
