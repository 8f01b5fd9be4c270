# A routed tile that the ECO stage cannot mend: the drivers of its twenty
# widest buffered nets shrink to the smallest size, and drivers and nets are
# held, so that no repair may size or buffer them.

source flow/lib/util.tcl
source flow/lib/load.tcl

read_db $build/5_route.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Widest signal nets driven by a buffer or an inverter
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match *clk* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(INV|BUF)x} [[[$iterm getInst] getMaster] getName]]} {
            lappend candidates [list [llength [$net getITerms]] $net [$iterm getInst]]
        }
    }
}
set spoiled [lrange [lsort -integer -decreasing -index 0 $candidates] 0 19]
if {[llength $spoiled] < 20} {
    error "only [llength $spoiled] buffered signal nets found"
}

# Smallest drivers, rerouted
global_route -start_incremental
foreach item $spoiled {
    lassign $item pins net driver
    regexp {^(INV|BUF)x} [[$driver getMaster] getName] -> kind
    set small [[ord::get_db] findMaster [expr {$kind eq "INV" ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
    puts "spoiled: [$driver getName] [[$driver getMaster] getName] to [$small getName], net [$net getName] with $pins pins"
    $driver swapMaster $small
    foreach iterm [$driver getITerms] {
        set wired [$iterm getNet]
        if {$wired ne "NULL" && ![$wired isSpecial] && [$wired getWire] ne "NULL"} {
            odb::dbWire_destroy [$wired getWire]
        }
    }
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
write_db $build/5_route.odb
write_def $build/5_route.def
