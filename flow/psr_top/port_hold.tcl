# Hold padding of the ports with delay cells

# Pads every port path that is under the margin at the fast scene with one
# delay cell, in front of the register of an input or the buffer of an output,
# the smallest of the list that its need calls for. Returns the cells added,
# each with the pin that it drives and its input port, if any.
proc pad_port_hold {scene margin cells delays} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set padded {}
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set pin [get_property $end endpoint]
        set port ""
        if {[get_ports -quiet $start] ne ""} {
            set port $start
        } elseif {[get_ports -quiet [get_full_name $pin]] ne ""} {
            set buffer [port_buffer [get_full_name $pin]]
            if {$buffer eq ""} {
                continue
            }
            set pin [get_pins [$buffer getName]/A]
        } else {
            continue
        }
        if {[string match port_hold* [[[$block findITerm [get_full_name $pin]] getNet] getName]]} {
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
        set sink [$block findITerm [get_full_name $pin]]
        lassign [$sink getAvgXY] -> x y
        set inst [insert_buffer -buffer_cell $choice -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_hold -net_name port_hold]
        lappend padded [list [get_full_name $inst] [get_full_name $pin] $port]
    }
    return $padded
}

# Takes the next larger cell where a padded path still misses the margin.
# Once the padding cell is the largest, the port buffer itself becomes a delay
# cell, if the wire that it drives is short. Need beyond that is left to the
# hold repair.
proc grow_port_hold {scene margin cells padded port_wire} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set largest [lindex $cells end]
    for {set round 1} {$round <= 2 * [llength $cells]} {incr round} {
        set larger 0
        set port_buffers 0
        foreach entry $padded {
            lassign $entry name pin port
            set end [find_timing_paths -path_delay min -scenes $scene -through [get_pins $pin]]
            if {[get_property $end slack] >= $margin} {
                continue
            }
            set inst [$block findInst $name]
            if {[[$inst getMaster] getName] ne $largest} {
                set index [lsearch -exact $cells [[$inst getMaster] getName]]
                $inst swapMaster [[ord::get_db] findMaster [lindex $cells [expr {$index + 1}]]]
                incr larger
                continue
            }
            if {$port eq ""} {
                continue
            }
            set buffer [port_buffer $port]
            if {$buffer eq ""} {
                continue
            }
            set output [[$buffer findITerm Y] getNet]
            set box [$output getTermBBox]
            if {[$box dx] + [$box dy] > $port_wire * $dbu} {
                continue
            }
            set index [lsearch -exact $cells [[$buffer getMaster] getName]]
            if {$index == [llength $cells] - 1} {
                continue
            }
            set index [expr {$index < 0 ? 1 : $index + 1}]
            $buffer swapMaster [[ord::get_db] findMaster [lindex $cells $index]]
            incr port_buffers
        }
        puts "port hold padding, round $round: $larger padding cells and $port_buffers port buffers made larger"
        if {!$larger && !$port_buffers} {
            break
        }
    }
}

# Padding cells that an earlier stage placed, each with the pin that it
# drives and its input port, if any
proc port_hold_cells {} {
    set block [ord::get_db_block]
    set padded {}
    foreach inst [$block getInsts] {
        if {![string match port_hold* [$inst getName]]} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        set pin [[lindex $loads 0] getName]
        set port ""
        set driver [lindex [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
        }] 0]
        if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
            set bterms [[[$driver findITerm A] getNet] getBTerms]
            if {[llength $bterms] == 1} {
                set port [[lindex $bterms 0] getName]
            }
        }
        lappend padded [list [$inst getName] $pin $port]
    }
    return $padded
}

# Buffer on the port's net, if it is the only cell there
proc port_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}
