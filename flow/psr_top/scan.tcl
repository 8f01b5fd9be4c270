# psr_top scan chains, stitched by location on the database

# Clock input port behind a clock net, through clock gates and buffers
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set upstream "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set upstream [$input getNet]
                    break
                }
            }
        }
        set net $upstream
    }
    return ""
}

# Scan flops of one clock port, as {x y inst} at their placed centres
proc scan_flops_of {port} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[scan_clock_port [[$inst findITerm CLK] getNet]] ne $port} {
            continue
        }
        set box [$inst getBBox]
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    return $found
}

# Tile chains, as {x y {tile index}} at the tile's scan input pin
proc scan_tile_segments {tiles} {
    set found {}
    foreach tile $tiles {
        foreach iterm [$tile getITerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
                set box [$iterm getBBox]
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}] [list $tile $index]]
            }
        }
    }
    return $found
}

# Snake order: bands of the given height from south to north, x alternating.
# Items are {x y payload}, and the payloads come back in chain order.
proc scan_snake {items band} {
    set step [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set row [expr {$y / $step}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc scan_segment_name {segment} {
    if {[llength $segment] == 2} {
        lassign $segment tile index
        return "[$tile getName]/scan_out\[$index\]"
    }
    return [$segment getName]
}

# A flop whose name matches one of the patterns must not end a chain, where the
# scan output would be read straight off a crossing, so it swaps places with
# the segment before it.
proc scan_keep_off_end {order patterns} {
    set last [lindex $order end]
    if {[llength $last] == 2 || [llength $order] < 2} {
        return $order
    }
    foreach pattern $patterns {
        if {[string match $pattern [$last getName]]} {
            return [linsert [lrange $order 0 end-1] end-1 $last]
        }
    }
    return $order
}

# Chain the segments from net start; returns the net of the last scan output.
# A segment is a flop, or {tile index} for one of a tile's own chains.
proc scan_chain {start segments} {
    set block [ord::get_db_block]
    set previous $start
    foreach segment $segments {
        if {[llength $segment] == 2} {
            lassign $segment tile index
            set input [$tile findITerm "scan_in\[$index\]"]
            set output [$tile findITerm "scan_out\[$index\]"]
        } else {
            set input [$segment findITerm SI]
            set output [$segment findITerm QN]
        }
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[string map {/ _} [scan_segment_name $segment]]"]
            $output connect $previous
        }
    }
    return $previous
}

# Output port of a chain, taken off the tie that the RTL gives it until stitching
proc scan_drive_output {port net} {
    set block [ord::get_db_block]
    set output [$block findBTerm $port]
    set tied [$output getNet]
    $output disconnect
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied [lindex $inputs 0]
        if {$tied eq ""} {
            break
        }
    }
    $output connect $net
}

# The RTL ties all four scan inputs of a tile to one port until stitching,
# which the timer refuses on a timing model. Until the stitch, each tile's
# chains are joined in series behind that port instead.
proc scan_join_tile_chains {tiles} {
    foreach tile $tiles {
        set index 1
        while {[set input [$tile findITerm "scan_in\[$index\]"]] ne "NULL"} {
            set output [$tile findITerm "scan_out\[[expr {$index - 1}]\]"]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "scan_[$tile getName]_[expr {$index - 1}]"]
                $output connect $net
            }
            $input disconnect
            $input connect $net
            incr index
        }
    }
}

# The last chain holds the hclk flops alone. The other chains take the tiles'
# own chains west to east, in groups of four or five, so that the five-chain
# groups are spread along the spine. The top's clk flops are shared, also west
# to east, among the groups of four alone, because a group of five tile chains
# is already longer than the mean.
# A chain enters its tiles first, straight from its scan input. A tile's scan
# input fed by a top flop whose output also reaches that tile is refused by the
# timer, which cannot tell the tile's model that both pins switch together.
proc top_scan_stitch {tiles band ends_apart} {
    set block [ord::get_db_block]
    set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
    set core_chains [expr {$chains - 1}]

    # Tile pins come off the ties to the top's scan inputs.
    set segments [lsort -integer -index 0 [lsort -integer -index 1 [scan_tile_segments $tiles]]]
    foreach segment $segments {
        lassign [lindex $segment 2] tile index
        [$tile findITerm "scan_in\[$index\]"] disconnect
    }

    set groups {}
    set short_groups 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * [llength $segments] / $core_chains}]
        set next [expr {($chain + 1) * [llength $segments] / $core_chains}]
        lappend groups [lrange $segments $first [expr {$next - 1}]]
        set smallest [expr {[llength $segments] / $core_chains}]
        if {$next - $first == $smallest} {
            incr short_groups
        }
    }

    set core_flops [lsort -integer -index 0 [scan_flops_of clk]]
    set shared 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set group [lindex $groups $chain]
        set share {}
        if {[llength $group] == [llength $segments] / $core_chains} {
            set first [expr {$shared * [llength $core_flops] / $short_groups}]
            set next [expr {($shared + 1) * [llength $core_flops] / $short_groups}]
            set share [lrange $core_flops $first [expr {$next - 1}]]
            incr shared
        }
        set order [concat [scan_snake $group $band] [scan_snake $share $band]]
        set order [scan_keep_off_end $order $ends_apart]
        set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
        scan_drive_output "scan_out\[$chain\]" [scan_chain $input $order]
        puts "scan chain $chain: [llength $group] tile chains, [llength $share] top flops"
    }

    set chain $core_chains
    set order [scan_keep_off_end [scan_snake [scan_flops_of hclk] $band] $ends_apart]
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    scan_drive_output "scan_out\[$chain\]" [scan_chain $input $order]
    puts "scan chain $chain: [llength $order] hclk flops"
}
