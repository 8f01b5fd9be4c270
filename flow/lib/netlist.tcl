# Netlist of a saved stage, for the equivalence check

source flow/lib/util.tcl

read_db $build/$::env(STAGE).odb
file mkdir $build/place
write_verilog $build/place/$design.v
