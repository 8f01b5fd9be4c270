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

# Chains by location. The flops are dealt into as many strips, west to
# east, as there are scan inputs, with equal counts, so the chains differ by
# one flop at most. Chain i takes strip i from scan_in[i] down the west half
# of the strip and back up the east half to scan_out[i], so both ends lie
# near the north edge, where its pins are. Within each band of the given
# height the order alternates in x.
proc scan_stitch {input_port output_port band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {round($band * $dbu)}]
    set top_row [expr {([$core yMax] - [$core yMin]) / $step}]

    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $input_port} {
            lappend inputs $index
        }
    }
    set chains [llength $inputs]
    if {$chains == 0} {
        error "scan stitch: no $input_port port"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west {}
        foreach flop [lrange $strip 0 [expr {$half - 1}]] {
            lassign $flop x y inst
            set row [expr {([$core yMax] - $y) / $step}]
            lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set east {}
        foreach flop [lrange $strip $half end] {
            lassign $flop x y inst
            set row [expr {$top_row - ([$core yMax] - $y) / $step}]
            lappend east [list $row [expr {$row % 2 ? $x : -$x}] $inst]
        }
        set order {}
        foreach part [list $west $east] {
            foreach item [lsort -integer -index 0 [lsort -integer -index 1 $part]] {
                lappend order [lindex $item 2]
            }
        }

        set input [$block findBTerm "${input_port}\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${input_port}\[$chain\]"]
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

        # The RTL ties the scan outputs low until stitching.
        set output [$block findBTerm "${output_port}\[$chain\]"]
        set tied [$output getNet]
        $output disconnect
        if {$tied ne "NULL"} {
            remove_unread $tied
        }
        $output connect $previous
        lappend lengths [llength $order]
    }
    puts "scan stitch: $count flops in $chains chains of [join $lengths {, }] from $input_port to $output_port"
    return $lengths
}
