# Scan flop swap and chain stitching on the database

# ASAP7 scan twin of a plain rising-edge flop, or "" for any other cell.
# DFFHQN and SDFH both drive only QN, so the swap keeps the function.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> size flavor]} {
        return SDFHx${size}_ASAP7_75t_$flavor
    }
    return ""
}

# Cell area after every flop is swapped to its twin
proc scan_cell_area {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Replace every plain flop by its scan twin, scan enable on SE and SI open until stitching.
# The odb swap of masters refuses cells with other pins, so each flop is made anew under its own name.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan swap: $swapped flops"
    return $swapped
}

# Remove a net that nothing reads, its driver, and so on back through the
# cells that fed only it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

# One chain by location, from the scan input down the west half of the core
# and back up the east half, so that both ends lie near the north edge.
# Within each band of the given height the order alternates in x.
proc scan_stitch {input_port output_port band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set step [expr {round($band * $dbu)}]

    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {([$core yMax] - $y) / $step}]
        if {$x < $middle} {
            lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        } else {
            set row [expr {([$core yMax] - [$core yMin]) / $step - $row}]
            lappend east [list $row [expr {$row % 2 ? $x : -$x}] $inst]
        }
    }
    set order {}
    foreach half [list $west $east] {
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $item 2]
        }
    }

    set input [$block findBTerm $input_port]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $input_port]
        $input connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_[$inst getName]]
            $output connect $previous
        }
    }

    # The RTL ties the scan output low until stitching.
    set output [$block findBTerm $output_port]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL"} {
        remove_unread $tied
    }
    $output connect $previous
    puts "scan stitch: [llength $order] flops in one chain from $input_port to $output_port"
    return [llength $order]
}
