# Functional ECO: the fan-in cones of changed registers, copied from a resynthesized netlist

# The edit list (scripts/eco_cone.py) gives eco_registers and eco_gates. Gate
# names of the new netlist mean nothing in the layout, so every copied gate
# and net gets a name of its own under the prefix. Registers keep their names.

# Center of an instance in database units
proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Scan twin of a plain flop of the new netlist, as the flow's scan step swaps it
proc eco_scan_master {master} {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> size flavor]} {
        error "ECO: no scan twin for register cell $master"
    }
    return SDFHx${size}_ASAP7_75t_$flavor
}

# Net of a reference: a copied gate, a register of the cone, or a layout cell
proc eco_net {ref gate_net register_net} {
    lassign $ref kind name pin
    if {$kind eq "gate"} {
        return [dict get $gate_net $name $pin]
    }
    if {$kind eq "register" && [dict exists $register_net $name $pin]} {
        return [dict get $register_net $name $pin]
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: leaf $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: leaf $name/$pin has no net in the layout"
    }
    return [$iterm getNet]
}

proc eco_import_cones {cone_file prefix report} {
    global eco_registers eco_gates
    source $cone_file
    set db [ord::get_db]
    set block [ord::get_db_block]
    set added {}
    set removed {}
    set rewired {}

    # Registers: new ones are made as scan flops, changed ones keep their cell
    set register_net [dict create]
    set layout_of [dict create]
    set new_registers {}
    foreach entry $eco_registers {
        lassign $entry source name master old_name data output peers
        if {$old_name ne ""} {
            set inst [$block findInst $old_name]
            if {$inst eq "NULL"} {
                error "ECO: register $old_name is not in the layout"
            }
        } else {
            set inst [odb::dbInst_create $block [$db findMaster [eco_scan_master $master]] $name]
            if {$inst eq "NULL"} {
                error "ECO: cannot make register $name"
            }
            lappend added $name
            lappend new_registers [list $inst $peers]
        }
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${prefix}_[string map {. _ [ _ ] _ $ _} $source]]
            [$inst findITerm $output] connect $net
        }
        dict set register_net $name $output $net
        dict set layout_of $name $inst
    }

    # Gates with fresh names, and a net for each output
    set gate_net [dict create]
    set gate_inst [dict create]
    set index 0
    foreach entry $eco_gates {
        lassign $entry name master pins
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "ECO: no cell $master"
        }
        set inst [odb::dbInst_create $block $cell ${prefix}_g$index]
        lappend added [$inst getName]
        dict set gate_inst $name $inst
        foreach {pin ref} $pins {
            if {[lindex $ref 0] eq "output"} {
                set net [odb::dbNet_create $block ${prefix}_n$index]
                [$inst findITerm $pin] connect $net
                dict set gate_net $name $pin $net
            }
        }
        incr index
    }

    foreach entry $eco_gates {
        lassign $entry name master pins
        set inst [dict get $gate_inst $name]
        foreach {pin ref} $pins {
            if {[lindex $ref 0] ne "output"} {
                [$inst findITerm $pin] connect [eco_net $ref $gate_net $register_net]
            }
        }
    }

    # Data pins of the registers, keeping the nets that the old cones leave
    set orphans {}
    foreach entry $eco_registers {
        lassign $entry source name master old_name data output peers
        set inst [dict get $layout_of $name]
        foreach {pin ref} $data {
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend orphans [$old getName]
            }
            $iterm connect [eco_net $ref $gate_net $register_net]
            lappend rewired "[$inst getName]/$pin"
        }
    }

    # Cells that fed only the old cones
    set protected [dict create]
    foreach name $added {
        dict set protected $name 1
    }
    while {[llength $orphans]} {
        set net [$block findNet [lindex $orphans 0]]
        set orphans [lrange $orphans 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
            continue
        }
        set read 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set read 1
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {$read} {
            continue
        }
        set removable 1
        foreach driver $drivers {
            set master [$driver getMaster]
            if {![$master isCore] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]] || [dict exists $protected [$driver getName]]
                    || [llength [lsearch -all -inline [lmap iterm [$driver getITerms] {$iterm isOutputSignal}] 1]] != 1} {
                set removable 0
            }
        }
        if {!$removable} {
            continue
        }
        foreach driver $drivers {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend orphans [[$iterm getNet] getName]
                }
            }
            lappend removed "[$driver getName] [[$driver getMaster] getName]"
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }

    # First places: each new cell at the mean of the pins it connects to,
    # relaxed a few times so that a chain of new gates spreads between its ends
    set position [dict create]
    set anchor [dict create]
    foreach name $added {
        set inst [$block findInst $name]
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {[$peer getPlacementStatus] ne "NONE" && [lsearch -exact $added [$peer getName]] < 0} {
                    lappend points [eco_center $peer]
                }
            }
        }
        dict set anchor $name $points
    }
    foreach name $added {
        dict set position $name [eco_mean [dict get $anchor $name] {}]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach name $added {
            set inst [$block findInst $name]
            set points [dict get $anchor $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [[$other getInst] getName]
                    if {$peer ne $name && [dict exists $position $peer] && [dict get $position $peer] ne ""} {
                        lappend points [dict get $position $peer]
                    }
                }
            }
            dict set position $name [eco_mean $points [dict get $position $name]]
        }
    }
    foreach name $added {
        set point [dict get $position $name]
        if {$point eq ""} {
            error "ECO: new cell $name connects to no placed cell"
        }
        set inst [$block findInst $name]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }

    # New registers: clock from the nearest register of the same clock net,
    # scan enable beside it, and into its chain just ahead of it
    foreach item $new_registers {
        lassign $item inst peers
        set here [eco_center $inst]
        set nearest ""
        set best {}
        foreach peer_name $peers {
            set peer [$block findInst $peer_name]
            if {$peer eq "NULL" || ![string match SDFH* [[$peer getMaster] getName]]} {
                continue
            }
            set distance [eco_distance $here [eco_center $peer]]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set nearest $peer
            }
        }
        if {$nearest eq ""} {
            error "ECO: no scan register on the clock of [$inst getName] in the layout"
        }
        [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
        [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
        set scan_input [$nearest findITerm SI]
        set chain_net [$scan_input getNet]
        $scan_input disconnect
        [$inst findITerm SI] connect $chain_net
        $scan_input connect [[$inst findITerm QN] getNet]
        lappend rewired "[$nearest getName]/SI"
        puts "ECO: [$inst getName] clocked from the leaf net [[[$nearest findITerm CLK] getNet] getName] of [$nearest getName],\
            [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um away, and stitched ahead of it"
    }
    global_connect

    # List of the edit
    set out [open $report w]
    puts $out "cells added: [llength $added]"
    foreach name $added {
        set inst [$block findInst $name]
        puts $out "  added $name [[$inst getMaster] getName]"
    }
    puts $out "cells removed: [llength $removed]"
    foreach line $removed {
        puts $out "  removed $line"
    }
    puts $out "pins rewired: [llength $rewired]"
    foreach pin $rewired {
        puts $out "  rewired $pin"
    }
    close $out
    puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $rewired] pins rewired; list in $report"
    return $added
}

# Mean of points, or the fallback when there are none
proc eco_mean {points fallback} {
    if {![llength $points]} {
        return $fallback
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
