# Technology, cells and timing libraries of one corner or several

set platform $::env(PLATFORM_DIR)
set corners $::env(FLOW_CORNER)
set corner [lindex $corners 0]
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach kit_corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
    foreach flavor $vt_flavors {
        set vt ${flavor}VT
        foreach lib [list \
                asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
            read_liberty {*}$options $lib_dir/$lib
        }
    }
}

# Macros of the level, after the cells so that the kit sets the units
if {[info exists macro_lefs]} {
    foreach lef $macro_lefs {
        read_lef $lef
    }
}
if {[info exists macro_libs]} {
    foreach kit_corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner $kit_corner] : {}}]
        foreach lib [dict get $macro_libs $kit_corner] {
            read_liberty {*}$options $lib
        }
    }
}
