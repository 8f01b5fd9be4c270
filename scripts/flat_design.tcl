# Flat design of psr_top with every tile instance, at one corner in one mode

set platform $::env(PLATFORM_DIR)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set parasitics $::env(REPORT_PARASITICS)
set out $::env(REPORT_OUT)
file mkdir $out

if {$corner ni {SS FF}} {
    error "corner $corner: the flat reports run at SS and FF"
}
if {$parasitics ni {estimated signoff flow}} {
    error "parasitics $parasitics: give estimated, signoff or flow"
}
set extracted [expr {$parasitics ne "estimated"}]

# Names and files of the top's own settings
set build build/psr_top
source flow/psr_top/setup.tcl

# Heading of every report, so that an estimate is never read as a sign-off figure
set source_words [dict get {
    estimated "placed layouts, parasitics estimated from placement: an estimate, not a sign-off figure"
    signoff "final layouts, parasitics extracted by sign-off"
    flow "final layouts, parasitics extracted by the flow, not by sign-off"
} $parasitics]
set banner [list "psr_top flat, mode $mode, corner $corner" $source_words]

# Libraries of the corner, every Vt flavor
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [list \
            asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/$lib
    }
}
read_liberty $bank_lib

# Netlists, the tile's read once and linked for every instance
read_verilog $::env(REPORT_TILE_NETLIST)
read_verilog $::env(REPORT_TOP_NETLIST)
link_design -hier $design

set tiles {}
foreach instance [get_cells -filter "ref_name == $tile_master" *] {
    lappend tiles [get_full_name $instance] $instance
}
set tiles [lsort -dictionary -stride 2 -index 0 $tiles]
if {![dict size $tiles]} {
    error "$::env(REPORT_TOP_NETLIST) holds no $tile_master"
}

# Parasitics of the top and of each tile instance
read_spef $::env(REPORT_TOP_SPEF)
foreach tile [dict keys $tiles] {
    read_spef -path $tile $::env(REPORT_TILE_SPEF)
}

# Constraints of the mode. Port budgets follow the tree's mean arrival once it is built.
if {$extracted} {
    set ::clock_tree_built 1
}
read_sdc [set sdc_$mode]
if {$extracted} {
    set_propagated_clock [all_clocks]
}

# Loaded nets without parasitics, leaving out constants
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin ne ""} {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[set port [get_ports -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $port]
    } else {
        error "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}

# A routed layout has every loaded net extracted. The estimate leaves out a
# few, which are then timed with their pin loads alone.
if {[llength $missing] && $extracted} {
    error "[llength $missing] loaded nets have no parasitics, first [join [lrange $missing 0 4] {, }]"
}
if {[llength $missing]} {
    set missing_words "[llength $missing] switching nets have no estimate, first [lindex $missing 0]"
} else {
    set missing_words "every loaded switching net annotated"
}
puts "[dict size $tiles] tile instances, $missing_words"
