# Clock arrival at every flop of the top and of every tile, and at the banks

source scripts/flat_design.tcl

# The placed top has no tree yet, so its clock nets are timed as they stand,
# one unbuffered net each, and the figures show only how far off they are.
if {$extracted} {
    lappend banner "clocks propagated through the routed tree"
} else {
    set_propagated_clock [all_clocks]
    lappend banner "clocks propagated through the placed nets, before the top's tree"
}

# Instance that holds a pin
proc instance_of {name} {
    foreach tile [dict keys $::tiles] {
        if {[string first $tile/ $name] == 0} {
            return $tile
        }
    }
    return $::design
}

# Early and late arrival of the rising edge, or nothing where no clock arrives
proc arrival_fields {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return {{} {}}
    }
    list [format %.3f $early] [format %.3f $late]
}

set rows {}

# Flops of every clock, and flops that no clock or more than one reaches
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict lappend clocked [get_full_name $pin] [get_full_name $clock]
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $bank_master} {
        continue
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
        error "[get_full_name $pin] is a macro's clock pin, and only the banks are expected"
    }
    set name [get_full_name $pin]
    set clocks [expr {[dict exists $clocked $name] ? [dict get $clocked $name] : {}}]
    if {[llength $clocks] == 1} {
        lappend rows [list $clocks [instance_of $name] flop $name {*}[arrival_fields $pin]]
    } else {
        lappend rows [list [join [concat none $clocks] +] [instance_of $name] flop $name {} {}]
    }
}

# Both clock pins of every bank
set banks [get_cells -filter "ref_name == $bank_master" *]
if {![llength $banks]} {
    error "$::env(REPORT_TOP_NETLIST) holds no $bank_master"
}
foreach pin [get_pins -of_objects $banks -filter "is_clock == 1"] {
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    lappend rows [list [join $clocks +] [get_full_name [get_cells -of_objects $pin]] bank \
        [get_full_name $pin] {*}[arrival_fields $pin]]
}

set path $out/clock_$corner.tsv
set stream [open $path.part w]
foreach line [concat $banner [list $missing_words]] {
    puts $stream "# $line"
}
puts $stream [join {clock instance kind pin early_ps late_ps} \t]
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream
file rename -force $path.part $path
puts "clock report $corner: [llength $rows] clock pins in $path"
