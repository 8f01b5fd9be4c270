# Abstract of a hardened level for its parent: LEF, and Liberty of the loaded corner

source flow/lib/util.tcl
source flow/lib/load.tcl

read_db $build/2_place.odb
source $platform/setRC.tcl

# The views are timed without the port drivers, because write_timing_model
# would count the clock port's driver into every arc.
set views $build/abstract
file mkdir $views
foreach sdc [glob constraints/$design.*.sdc] {
    set in [open $sdc]
    set out [open $views/[file tail $sdc] w]
    foreach line [split [read $in] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $out $line
        }
    }
    close $in
    close $out
}
read_sdc $views/[file tail $sdc_func]
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
# The parent places the tile mirrored, which the LEF must allow.
if {$corner eq "SS"} {
    set lef_path $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_path
    set in [open $lef_path]
    set text [read $in]
    close $in
    regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
    set out [open $lef_path w]
    puts -nonewline $out $text
    close $out
}
