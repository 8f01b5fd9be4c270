# Netlist and estimated parasitics of one placed level, for the flat reports

set platform $::env(PLATFORM_DIR)
set out $::env(REPORT_OUT)
file mkdir $out

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set name [$block getName]

# setRC.tcl gives its values in the libraries' units, so a library of each
# placed flavor is read first. Without one the wires come out in farads.
# The estimate holds wires alone, so one file serves both corners.
set flavors {}
set physical {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
        dict set flavors $flavor 1
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical [$master getName]
    }
}
foreach flavor [dict keys $flavors] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz
}

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/$name.spef

# Netlist without taps and fillers, as sign-off writes a final one
write_verilog -remove_cells [lsort -unique $physical] $out/$name.v
