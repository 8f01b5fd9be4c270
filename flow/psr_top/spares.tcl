# psr_top spare cells for changes in metal alone

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cells_named {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
    }
}

proc mean_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    if {$count == 0} {
        error "spares: no cell to place a cluster by"
    }
    list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]
}

# One cluster side by side in the row nearest (x, y), centred on x. Its ties
# come first and every input of the cluster goes to one of them. A tie's net
# is named for its level, since a netlist may not give a net and a cell one
# name. The clock of the flop joins clk, so that the clock tree stage hangs
# it on a leaf.
proc spare_cluster {cluster x y} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells [concat $::spare_ties $::spare_mix]
    set width 0
    foreach {kind master} $cells {
        incr width [[$db findMaster $master] getWidth]
    }
    set left [expr {round($x * $::dbu) - $width / 2}]
    set bottom [expr {round($y * $::dbu)}]

    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $bottom)}]
        if {$row eq "" || $distance < $nearest} {
            set row $candidate
            set nearest $distance
        }
    }
    if {$row eq ""} {
        error "spares: no row takes cluster $cluster at ($x, $y)"
    }
    set origin [$row getBBox]
    set site [[$row getSite] getWidth]
    set cursor [expr {[$origin xMin] + ($left - [$origin xMin]) / $site * $site}]

    set clock [[$block findBTerm clk] getNet]
    set ties [dict create]
    foreach {kind master} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] $::spare_prefix${cluster}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$origin yMin]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock
            } elseif {[$mterm getSigType] ne "SIGNAL"} {
                continue
            } elseif {[$mterm getIoType] eq "OUTPUT" && [dict exists $::spare_ties $kind]} {
                set level [expr {$kind eq "tielo" ? "low" : "high"}]
                set net [odb::dbNet_create $block $::spare_prefix${cluster}_$level]
                $iterm connect $net
                dict set ties $kind $net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                set tie [expr {$kind in $::spare_tied_high ? "tiehi" : "tielo"}]
                $iterm connect [dict get $ties $tie]
            }
        }

        # A flop under dont_touch stops the clock tree builder.
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    dict for {kind net} $ties {
        $net setDoNotTouch 1
    }
    return [expr {$width / double($::dbu)}]
}

# Places by query
# The merge control is split at its mean x into two halves of a cluster each.
# A tile column's local port register holds four data columns of 32 bits.
set places {}
set merge [cells_named u_merge_ctrl.*]
set merge_x [lindex [mean_centre $merge] 0]
set west {}
set east {}
foreach inst $merge {
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $merge_x} {
        lappend west $inst
    } else {
        lappend east $inst
    }
}
lappend places merge_west [mean_centre $west] merge_east [mean_centre $east]

lappend places regs [mean_centre [cells_named u_regs.*]]
lappend places counters [mean_centre [cells_named u_counters.*]]

set local [dict create]
foreach inst [cells_named {p0_data\\\[*}] {
    regexp {^p0_data\\\[(\d+)\\\]} [$inst getName] -> bit
    dict lappend local [expr {$bit / 128}] $inst
}
foreach column [lsort -integer [dict keys $local]] {
    lappend places local_$column [mean_centre [dict get $local $column]]
}
lappend places west_port [mean_centre [cells_named {west_data_q\\\[*}]]
lappend places east_port [mean_centre [cells_named {east_data\\\[*}]]

# Clusters
set spare_report $build/reports/2_2_spares.rpt
set out [open $spare_report w]
puts $out [format "%-12s %8s %8s %6s %10s" cluster "x (um)" "y (um)" cells "width (um)"]
foreach {cluster place} $places {
    lassign $place x y
    set width [spare_cluster $cluster $x $y]
    puts $out [format "%-12s %8.1f %8.1f %6d %10.2f" $cluster $x $y [expr {[llength $spare_mix] / 2}] $width]
}
set clusters [expr {[llength $places] / 2}]
puts $out "spares: $clusters clusters of [expr {[llength $spare_mix] / 2}] cells,\
    [expr {$clusters * [llength $spare_mix] / 2}] in all, and [expr {$clusters * [llength $spare_ties] / 2}] ties"
close $out
global_connect
set in [open $spare_report]
puts [read $in]
close $in
