# Netlist of a placed or routed database, without its physical-only cells

read_db $::env(SCAN_DB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
    }
}

file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)
