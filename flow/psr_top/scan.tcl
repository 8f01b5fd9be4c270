# psr_top scan chains, stitched by location on the database

# Flops of one clock net, as {x y inst} at their placed centres
proc scan_flops_on {clock_nets} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [$clock getName] ni $clock_nets} {
            continue
        }
        set box [$inst getBBox]
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    return $found
}

# Snake order: bands of the given height from south to north, x alternating
proc scan_snake {flops band} {
    set step [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {$y / $step}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A flop whose name matches one of the patterns must not end a chain, so it
# swaps places with the flop before it.
proc scan_keep_off_end {order patterns} {
    set last [lindex $order end]
    foreach pattern $patterns {
        if {[string match $pattern [$last getName]] && [llength $order] > 1} {
            return [linsert [lrange $order 0 end-1] end-1 $last]
        }
    }
    return $order
}

# Chain the flops from net start; returns the net of the last scan output.
proc scan_chain {start flops} {
    set block [ord::get_db_block]
    set previous $start
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_[$inst getName]]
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

# Chain c runs from scan_in[c] through tile c and a share of the top's core
# flops to scan_out[c]. The hclk flops take the last chain alone, so the last
# tile is joined behind the tile before it, whose chain gets no share.
proc top_scan_stitch {tiles band ends_apart} {
    set block [ord::get_db_block]
    set chains [llength $tiles]
    set hclk_net [[[$block findBTerm hclk] getNet] getName]
    set core_nets {}
    foreach net [$block getNets] {
        if {[$net getName] ne $hclk_net && [llength [$net getITerms]] > 0} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    lappend core_nets [$net getName]
                    break
                }
            }
        }
    }
    set core_flops [lsort -integer -index 0 [scan_flops_on $core_nets]]
    set ahb_flops [scan_flops_on [list $hclk_net]]

    # Shares in order of x, west to east, one for each chain that has one tile
    set sharing [expr {$chains - 2}]
    set per_chain [expr {int(ceil(double([llength $core_flops]) / $sharing))}]
    for {set chain 0} {$chain < $sharing} {incr chain} {
        set share [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set tile [lindex $tiles $chain]
        set order [scan_keep_off_end [scan_snake $share $band] $ends_apart]
        set last [scan_chain [[$tile findITerm scan_out] getNet] $order]
        scan_drive_output "scan_out\[$chain\]" $last
        puts "scan chain $chain: tile [$tile getName], [llength $order] top flops"
    }

    # Two tiles on the chain before the last
    set chain [expr {$chains - 2}]
    set first [lindex $tiles $chain]
    set second [lindex $tiles end]
    set join [[$second findITerm scan_in] getNet]
    [$second findITerm scan_in] disconnect
    [$second findITerm scan_in] connect [[$first findITerm scan_out] getNet]
    scan_drive_output "scan_out\[$chain\]" [[$second findITerm scan_out] getNet]
    puts "scan chain $chain: tiles [$first getName] and [$second getName]"

    # AHB clock flops alone on the last chain, from the input that the last tile had
    set chain [expr {$chains - 1}]
    set order [scan_keep_off_end [scan_snake $ahb_flops $band] $ends_apart]
    set last [scan_chain $join $order]
    scan_drive_output "scan_out\[$chain\]" $last
    puts "scan chain $chain: [llength $order] hclk flops"
}
