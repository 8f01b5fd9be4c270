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
