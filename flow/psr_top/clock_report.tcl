# Clock arrival at the top's registers, inside the tiles and at the banks

# Port budgets
# The constraints count the port budgets from the register nearest the
# registers' mean clock arrival, which the sign-off helper picks when they are
# read. A stage reads them as it loads its database, before any wire values,
# so that pick is nearest the mean on bare pins and may stand a few ps off it
# once wires are in, which moves the hold and setup of every port path at
# once. port_budgets_from_wires reads the constraints again once the stage
# has its wire values, so that the pick is nearest the mean on those wires,
# as sign-off's is on its own extraction.
proc port_budgets_from_wires {} {
    read_sdc $::sdc_func
    set_propagated_clock [all_clocks]
    foreach clock {clk hclk} {
        set pick [at_mean_arrival $clock]
        set at [lsearch -exact $pick -reference_pin]
        if {$at < 0} {
            error "port budgets: no reference register for $clock"
        }
        puts "port budgets of $clock count from [get_full_name [lindex $pick [expr {$at + 1}]]]"
    }
}

# Tile insertion at one corner from its Liberty: {min|max {slews} {times}}
# of the rising clock tree paths of the clk pin.
proc tile_tree_paths {corner} {
    set path $::tile_views/${::tile_master}_$corner.lib
    set in [open $path]
    set text [read $in]
    close $in
    set templates {}
    set pattern {lu_table_template\((\w+)\)[^\x7d]*?index_1\("([^"]*)"\)}
    foreach {-> name index} [regexp -all -inline $pattern $text] {
        dict set templates $name [split $index ,]
    }
    set clock [string first {pin("clk")} $text]
    if {$clock < 0} {
        error "$path has no clk pin"
    }
    set found {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"\)} $side]
        if {![regexp -start $clock $pattern $text -> template values]} {
            error "$path gives the clk pin no ${side}_clock_tree_path"
        }
        dict set found $side [list [dict get $templates $template] [split $values ,]]
    }
    return $found
}

# Linear interpolation in a table of one index, held at its ends
proc table_value {table slew} {
    lassign $table slews times
    if {$slew <= [lindex $slews 0]} {
        return [lindex $times 0]
    }
    for {set i 1} {$i < [llength $slews]} {incr i} {
        set high [lindex $slews $i]
        if {$slew <= $high} {
            set low [lindex $slews [expr {$i - 1}]]
            set share [expr {($slew - $low) / ($high - $low)}]
            return [expr {[lindex $times [expr {$i - 1}]] * (1 - $share) + [lindex $times $i] * $share}]
        }
    }
    return [lindex $times end]
}

# Early and late arrival of the rising clk edge at a pin, at one corner
proc clock_arrival {pin corner} {
    set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Arrivals at one corner, as {kind name early late} rows: every rising clk
# register of the top, each tile's registers by its pin and its Liberty, and
# each bank clock pin.
proc clock_arrivals {corner} {
    set rows {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {![get_property $cell is_macro] && [get_property $cell ref_name] ne $::bank_master} {
            lappend rows [list register [get_full_name $pin] {*}[clock_arrival $pin $corner]]
        }
    }
    set tree [tile_tree_paths $corner]
    foreach cell [get_cells -filter "ref_name == $::tile_master" *] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
        lassign [clock_arrival $pin $corner] early late
        set slew [get_property $pin slew_max_rise]
        lappend rows [list tile [get_full_name $cell] \
            [expr {$early + [table_value [dict get $tree min] $slew]}] \
            [expr {$late + [table_value [dict get $tree max] $slew]}]]
    }
    foreach cell [get_cells -filter "ref_name == $::bank_master" *] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins [get_full_name $cell]/[[$iterm getMTerm] getName]]
                lappend rows [list bank [get_full_name $pin] {*}[clock_arrival $pin $corner]]
            }
        }
    }
    return $rows
}

# Mean of the midpoints of some rows, as signoff takes a clock's mean arrival
proc arrival_mean {rows} {
    set total 0.0
    foreach row $rows {
        set total [expr {$total + ([lindex $row 2] + [lindex $row 3]) / 2}]
    }
    expr {$total / [llength $rows]}
}

# Insertion and skew over the top's registers and every tile's, at each
# corner. Skew is the spread of the late arrivals; the spread from the earliest
# early to the latest late arrival, which holds the derates too, is shown
# beside it. Returns the worst insertion and skew.
proc report_insertion {path} {
    set out [open $path w]
    set worst_insertion 0.0
    set worst_skew 0.0
    foreach corner $::corners {
        set rows [clock_arrivals $corner]
        set registers [lsearch -all -inline -index 0 $rows register]
        set tiles [lsearch -all -inline -index 0 $rows tile]
        set banks [lsearch -all -inline -index 0 $rows bank]
        set flops [concat $registers $tiles]
        set lates [lsort -real [lmap row $flops { lindex $row 3 }]]
        set earliest [tcl::mathfunc::min {*}[lmap row $flops { lindex $row 2 }]]
        set skew [expr {[lindex $lates end] - [lindex $lates 0]}]
        set insertion [lindex $lates end]
        set worst_insertion [expr {max($worst_insertion, $insertion)}]
        set worst_skew [expr {max($worst_skew, $skew)}]
        puts $out [format "%s: top registers %d, mean %.1f ps; tiles mean %.1f ps (%.1f to %.1f)" $corner \
            [llength $registers] [arrival_mean $registers] [arrival_mean $tiles] \
            [tcl::mathfunc::min {*}[lmap row $tiles { arrival_mean [list $row] }]] \
            [tcl::mathfunc::max {*}[lmap row $tiles { arrival_mean [list $row] }]]]
        puts $out [format "%s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s), %.1f ps with derates" $corner \
            $insertion $::insertion_limit $skew $::skew_limit [expr {[lindex $lates end] - $earliest}]]
        if {[llength $banks]} {
            puts $out [format "%s: bank clock pins mean %.1f ps, %.1f ps before the top's registers" $corner \
                [arrival_mean $banks] [expr {[arrival_mean $registers] - [arrival_mean $banks]}]]
        }
        foreach row [lsort -index 1 -dictionary $tiles] {
            puts $out [format "  %-24s %7.1f %7.1f" {*}[lrange $row 1 end]]
        }
    }
    close $out
    set in [open $path]
    puts [read $in]
    close $in
    list $worst_insertion $worst_skew
}
