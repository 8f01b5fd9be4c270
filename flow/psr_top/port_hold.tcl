# Hold padding of the ports with delay cells

# Buffer on the port's net, if it is the only cell there
proc port_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

# Padding cell of a port: in front of the register of an input, or of the
# buffer of an output
proc padding_cell {port buffer} {
    set block [ord::get_db_block]
    if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
        set iterms [[[$buffer findITerm Y] getNet] getITerms]
    } else {
        set iterms [[[$buffer findITerm A] getNet] getITerms]
    }
    foreach iterm $iterms {
        if {[string match port_hold* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Whether the wire that the port buffer drives, or that drives it, is short
# enough for a delay cell
proc short_port_wire {buffer limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin {A Y} {
        set box [[[$buffer findITerm $pin] getNet] getTermBBox]
        if {[$box dx] + [$box dy] > $limit * $dbu} {
            return 0
        }
    }
    return 1
}

# Worst hold slack of a port over the scenes, or "" if it has no path
proc port_hold_slack {scenes port} {
    set direction [expr {[[[ord::get_db_block] findBTerm $port] getIoType] eq "INPUT" ? "-from" : "-to"}]
    set worst ""
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene $direction [get_ports $port]] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Next delay cell of the list, or "" at the largest. A plain buffer goes to
# the second, since the first is no slower than it.
proc larger_cell {master cells} {
    set index [lsearch -exact $cells $master]
    if {$index == [llength $cells] - 1} {
        return ""
    }
    return [lindex $cells [expr {$index < 0 ? 1 : $index + 1}]]
}

proc add_padding_cell {port buffer cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
        set iterms [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
    } else {
        set iterms [list [$buffer findITerm A]]
    }
    lassign [[lindex $iterms 0] getAvgXY] -> x y
    set pins [lmap iterm $iterms { get_pins [$iterm getName] }]
    insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_hold -net_name port_hold
}

# Pads every port path under the margin in any scene with the fewest
# delay cells. A port buffer on a short wire becomes the delay cell whose
# gain over a plain buffer covers the need, where one does. Other paths get
# one delay cell in front of the register of an input or the buffer of an
# output, the smallest that covers the need. Ports padded before are left to
# grow_port_hold. Returns the counts of port buffers changed and of cells
# added.
proc pad_port_hold {scenes margin cells delays buffer_delay port_wire} {
    set swapped 0
    set added 0
    set ends {}
    foreach scene $scenes {
        lappend ends {*}[find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        if {[get_ports -quiet $start] ne ""} {
            set port $start
        } elseif {[get_ports -quiet $stop] ne ""} {
            set port $stop
        } else {
            continue
        }
        set buffer [port_buffer $port]
        if {$buffer eq "" || [string match HB* [[$buffer getMaster] getName]] \
                || [padding_cell $port $buffer] ne ""} {
            continue
        }
        set need [expr {$margin - [get_property $end slack]}]

        if {[short_port_wire $buffer $port_wire]} {
            set choice ""
            foreach cell $cells delay $delays {
                if {$delay - $buffer_delay >= $need} {
                    set choice $cell
                    break
                }
            }
            if {$choice ne ""} {
                $buffer swapMaster [[ord::get_db] findMaster $choice]
                incr swapped
                continue
            }
        }

        set choice [lindex $cells end]
        foreach cell $cells delay $delays {
            if {$delay >= $need} {
                set choice $cell
                break
            }
        }
        add_padding_cell $port $buffer $choice
        incr added
    }
    return [list $swapped $added]
}

# Takes the next larger delay cell where a padded port path still misses the
# margin: the padding cell, else the port buffer on a short wire, which gets a
# padding cell of its own once it is the largest. Need beyond the largest
# padding cell is left to the hold repair. The padding cells are then kept
# from later repairs, which took some out for setup.
proc grow_port_hold {scenes margin cells port_wire} {
    set block [ord::get_db_block]
    set padded {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set buffer [port_buffer [$bterm getName]]
        if {$buffer ne "" && ([string match HB* [[$buffer getMaster] getName]] \
                || [padding_cell [$bterm getName] $buffer] ne "")} {
            lappend padded [$bterm getName]
        }
    }

    foreach port $padded {
        set cell [padding_cell $port [port_buffer $port]]
        if {$cell ne ""} {
            $cell setDoNotTouch 0
        }
    }

    for {set round 1} {$round <= 2 * [llength $cells]} {incr round} {
        set changed 0
        foreach port $padded {
            set slack [port_hold_slack $scenes $port]
            if {$slack eq "" || $slack >= $margin} {
                continue
            }
            set buffer [port_buffer $port]
            set cell [padding_cell $port $buffer]
            set short [short_port_wire $buffer $port_wire]
            if {$cell ne "" && [larger_cell [[$cell getMaster] getName] $cells] ne ""} {
                $cell swapMaster [[ord::get_db] findMaster [larger_cell [[$cell getMaster] getName] $cells]]
            } elseif {$short && [larger_cell [[$buffer getMaster] getName] $cells] ne ""} {
                $buffer swapMaster [[ord::get_db] findMaster [larger_cell [[$buffer getMaster] getName] $cells]]
            } elseif {$cell eq ""} {
                add_padding_cell $port $buffer [lindex $cells 0]
            } else {
                continue
            }
            incr changed
        }
        puts "port hold padding, round $round: $changed cells made larger or added"
        if {!$changed} {
            break
        }
    }
    foreach port $padded {
        set cell [padding_cell $port [port_buffer $port]]
        if {$cell ne ""} {
            $cell setDoNotTouch 1
        }
    }
    return [llength $padded]
}

# Scan paths under the margin get one delay cell each in front of the SI pin,
# the smallest that covers the need, and the next larger one while a path
# still misses. They are mostly between neighbours on gated branches of the
# tree. Returns the cells added.
proc pad_scan_hold {scenes margin cells delays} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            set sink [$block findITerm $pin]
            if {$sink eq "NULL" || [[$sink getMTerm] getName] ne "SI" \
                    || [string match scan_hold* [[$sink getNet] getName]]} {
                continue
            }
            set need [expr {$margin - [get_property $end slack]}]
            set choice [lindex $cells end]
            foreach cell $cells delay $delays {
                if {$delay >= $need} {
                    set choice $cell
                    break
                }
            }
            lassign [$sink getAvgXY] -> x y
            set inst [insert_buffer -buffer_cell $choice -load_pins [list [get_pins $pin]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_hold -net_name scan_hold]
            lappend added [list [get_full_name $inst] $pin]
        }
    }
    return $added
}

proc grow_scan_hold {scenes margin cells added} {
    set block [ord::get_db_block]
    for {set round 1} {$round < [llength $cells]} {incr round} {
        set changed 0
        foreach entry $added {
            lassign $entry name pin
            set worst ""
            foreach scene $scenes {
                foreach path [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin]] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            set inst [$block findInst $name]
            set larger [larger_cell [[$inst getMaster] getName] $cells]
            if {$worst ne "" && $worst < $margin && $larger ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $larger]
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }
    foreach entry $added {
        [$block findInst [lindex $entry 0]] setDoNotTouch 1
    }
}
