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

# Tile chains of one top chain, in the order that the RTL joins them, as
# {tile index} from the chain's scan input. It must run before placement,
# which may buffer the joins.
proc scan_tile_group {port} {
    set group {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
                set tile [$iterm getInst]
                lappend group [list $tile $index]
                set next [[$tile findITerm "scan_out\[$index\]"] getNet]
                break
            }
        }
        set net $next
    }
    return $group
}

proc scan_tile_groups {} {
    set chains [llength [lsearch -all [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }] {scan_in\[*}]]
    set groups {}
    for {set chain 0} {$chain < $chains - 1} {incr chain} {
        lappend groups [scan_tile_group "scan_in\[$chain\]"]
    }
    return $groups
}

# The RTL joins the tiles' own chains into the fifteen clk chains, four or
# five each, west to east. The top's clk flops are shared, also west to east,
# among the chains of four tile chains alone, because a chain of five is
# already longer than the mean, and follow the last tile chain. The last chain
# holds the hclk flops alone.
proc top_scan_stitch {groups band ends_apart} {
    set block [ord::get_db_block]
    set core_chains [llength $groups]
    set sizes [lmap group $groups { llength $group }]
    set smallest [tcl::mathfunc::min {*}$sizes]
    set short_groups [llength [lsearch -all $sizes $smallest]]

    set core_flops [lsort -integer -index 0 [scan_flops_of clk]]
    set shared 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set group [lindex $groups $chain]
        lassign [lindex $group end] tile index
        set output [$tile findITerm "scan_out\[$index\]"]
        set tail [$output getNet]
        if {$tail eq "NULL"} {
            set tail [odb::dbNet_create $block "scan_[$tile getName]_$index"]
            $output connect $tail
        }
        set share {}
        if {[llength $group] == $smallest} {
            set first [expr {$shared * [llength $core_flops] / $short_groups}]
            set next [expr {($shared + 1) * [llength $core_flops] / $short_groups}]
            set share [lrange $core_flops $first [expr {$next - 1}]]
            incr shared
        }
        set order [scan_keep_off_end [scan_snake $share $band] $ends_apart]
        scan_drive_output "scan_out\[$chain\]" [scan_chain $tail $order]
        puts "scan chain $chain: [llength $group] tile chains, [llength $share] top flops"
    }

    set chain $core_chains
    set order [scan_keep_off_end [scan_snake [scan_flops_of hclk] $band] $ends_apart]
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    scan_drive_output "scan_out\[$chain\]" [scan_chain $input $order]
    puts "scan chain $chain: [llength $order] hclk flops"
}

# Slew repair of the scan enable's buffer tree alone
# Case analysis holds scan_en in both modes, so repair takes its net for a
# constant and leaves its slew alone. Here the case analysis is lifted, and
# every net and cell outside the tree is held, so that nothing else moves.
proc scan_repair_enable_tree {port slew_margin} {
    set block [ord::get_db_block]
    set tree [dict create]
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set tree [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] isCore] && [string match BUF* [[$inst getMaster] getName]]} {
                dict set tree [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }

    set held {}
    foreach object [concat [$block getNets] [$block getInsts]] {
        if {![dict exists $tree [$object getName]] && ![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held $object
        }
    }
    unset_case_analysis [get_ports $port]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports $port]
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Re-stitch after the clock tree
# A shift path between two flops of one clock leaf sees the same clock edge at
# both ends; one between leaves, or between the branches of two clock gates,
# carries their skew, and hold repair pads it where that skew eats the path's
# hold. scan_restitch_by_leaf keeps each chain's top flops, its start and its
# end, and orders the flops leaf by leaf: from the chain's source it takes the
# leaf whose flop is nearest, runs through that leaf's flops nearest first,
# and goes on from the last one. Buffers that fed only an old link are
# removed; repair on the routed estimates buffers long links again.

# Driver of a net as an iterm, or NULL
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc scan_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master]}
}

# The top flops of the chain that ends at the output port, from its source, as
# {flops end_load}: end_load is the iterm or bterm nearest the last flop that
# leads to the port through buffers of the chain alone. The walk goes back through buffers to a tile or an
# input port; the first flop's SI net stays the chain's source.
proc scan_chain_top_flops {port} {
    set block [ord::get_db_block]
    set load [$block findBTerm $port]
    set net [$load getNet]
    set flops {}
    set end_load ""
    while {$net ne "NULL"} {
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            break
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {$end_load eq ""} {
                set end_load $load
            }
            set flops [linsert $flops 0 $inst]
            set load [$inst findITerm SI]
        } elseif {[scan_is_buffer $inst]} {
            # A buffer that also serves other loads stays on the last flop's
            # path, and the chain's end is the pin after it.
            set sinks [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
            if {![llength $flops] && $end_load eq "" && $sinks > 1} {
                set end_load $load
            }
            set load [$inst findITerm A]
        } else {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) on the chain of $port"
        }
        set net [$load getNet]
    }
    list $flops $end_load
}

# Leaf nets that the links of a flop order cross
proc scan_leaf_crossings {flops} {
    set crossings 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set a [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]
        set b [[[lindex $flops $i] findITerm CLK] getNet]
        if {$a ne $b} {
            incr crossings
        }
    }
    return $crossings
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in leaf order from the point {x y}
proc scan_leaf_order {flops start} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [concat [scan_centre $inst] [list $inst]]
    }
    lassign $start px py
    set order {}
    while {[dict size $leaves]} {
        set best ""
        set best_distance ""
        dict for {leaf items} $leaves {
            foreach item $items {
                lassign $item x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        set items [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $items]} {
            set pick 0
            set pick_distance ""
            set index 0
            foreach item $items {
                lassign $item x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$pick_distance eq "" || $distance < $pick_distance} {
                    set pick $index
                    set pick_distance $distance
                }
                incr index
            }
            lassign [lindex $items $pick] px py inst
            lappend order $inst
            set items [lreplace $items $pick $pick]
        }
    }
    return $order
}

# Remove buffers whose output drives nothing, and then those before them
proc scan_remove_unloaded {candidates} {
    set removed 0
    while {[llength $candidates]} {
        set next {}
        foreach inst $candidates {
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            if {$input ne "NULL"} {
                set driver [scan_net_driver $input]
                if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
                    lappend next [$driver getInst]
                }
            }
        }
        set candidates [lsort -unique $next]
    }
    return $removed
}

proc scan_restitch_by_leaf {ends_apart} {
    set block [ord::get_db_block]
    set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*}]]
    set before_all 0
    set after_all 0
    set removed_all 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [scan_chain_top_flops "scan_out\[$chain\]"] flops end_load
        if {[llength $flops] < 2} {
            continue
        }
        set source [[lindex $flops 0] findITerm SI]
        set source_net [$source getNet]
        set driver [scan_net_driver $source_net]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] -> x y
        } else {
            lassign [[lindex [$source_net getBTerms] 0] getFirstPinLocation] -> x y
        }
        set order [scan_keep_off_end [scan_leaf_order $flops [list $x $y]] $ends_apart]
        if {[lsort $order] ne [lsort $flops]} {
            error "scan: the new order of chain $chain lost or doubled a flop"
        }
        set before [scan_leaf_crossings $flops]
        set after [scan_leaf_crossings $order]

        # Old links: the SI pins of every flop but the first lose their nets,
        # and the buffers on those nets that then drive nothing go.
        set candidates {}
        foreach inst [lrange $flops 1 end] {
            set input [$inst findITerm SI]
            set net [$input getNet]
            $input disconnect
            set link_driver [scan_net_driver $net]
            if {$link_driver ne "NULL" && [scan_is_buffer [$link_driver getInst]]} {
                lappend candidates [$link_driver getInst]
            }
        }
        set first_input [[lindex $flops 0] findITerm SI]
        $first_input disconnect
        $end_load disconnect

        # New links
        [[lindex $order 0] findITerm SI] connect $source_net
        for {set i 1} {$i < [llength $order]} {incr i} {
            set previous [[lindex $order [expr {$i - 1}]] findITerm QN]
            set net [$previous getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[[lindex $order [expr {$i - 1}]] getName]"]
                $previous connect $net
            }
            [[lindex $order $i] findITerm SI] connect $net
        }
        set last [[lindex $order end] findITerm QN]
        set net [$last getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[[lindex $order end] getName]"]
            $last connect $net
        }
        $end_load connect $net
        set removed [scan_remove_unloaded [lsort -unique $candidates]]
        puts "scan chain $chain: [llength $flops] top flops, links across clock leaves $before before and $after after, $removed buffers removed"
        incr before_all $before
        incr after_all $after
        incr removed_all $removed
    }
    puts "scan re-stitch by clock leaf: links across leaves $before_all before and $after_all after, $removed_all buffers removed"
}
