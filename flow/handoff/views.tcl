# Hand-off parasitics and netlists of a routed level

source flow/lib/util.tcl
source flow/lib/load.tcl

read_db $build/6_final.odb
source $platform/setRC.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out

# Parasitics
# The platform's extraction rules hold a single model, so the slow and the
# fast corner get the same wires, as they do at sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach kit_corner $corners {
    write_spef $out/${design}_$kit_corner.spef
}

# Netlist for timing and simulation, without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v

# Netlist for LVS, with supplies, fill and taps
write_verilog -include_pwr_gnd $out/$design.lvs.v
