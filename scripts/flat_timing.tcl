# Flat timing of psr_top and its tiles: setup at SS, hold at FF

source scripts/flat_design.tcl

# Setup at the slow corner, hold at the fast one
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set margin [expr {[info exists ::env(REPORT_SLACK_MARGIN)] ? $::env(REPORT_SLACK_MARGIN) : 0.0}]
set session ${mode}_$corner
if {$extracted} {
    lappend banner "clocks propagated through the routed tree"
} else {
    lappend banner "clocks ideal, as before the top's tree"
}

# Worst paths
set report $out/$session.rpt
set stream [open $report w]
puts $stream [join [concat $banner [list $missing_words ""]] \n]
close $stream
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
    error "no $check path is timed"
}
set worst [lindex $worst 0]
set slack [get_property $worst slack]
set failing 0
foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    incr failing [expr {[get_property $path slack] < $margin}]
}
set summary [format "%s %s: worst slack %.1f ps, %s to %s, %d endpoints under %.1f ps" \
    $session $check $slack [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] $failing $margin]

# Stall registers in the top into each tile, found from the tile's stall pin
if {$mode eq "func"} {
    set stall_rows $out/$session.stall.tsv
    set stream [open $stall_rows.part w]
    foreach line $banner {
        puts $stream "# $line"
    }
    puts $stream [join {tile registers slack_ps startpoint endpoint endpoints} \t]
    dict for {tile instance} $tiles {
        set pin [get_pins -of_objects $instance -filter "name == $tile_stall_pin"]
        set registers {}
        foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
            if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
                lappend registers $cell
            }
        }
        if {![llength $registers]} {
            error "$tile/$tile_stall_pin is driven by no register"
        }
        set paths {}
        foreach path [find_timing_paths -from $registers -through $pin -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1] {
            if {[string first $tile/ [get_full_name [get_property $path endpoint]]] == 0} {
                lappend paths [list [get_property $path slack] $path]
            }
        }
        if {![llength $paths]} {
            error "no $check path runs from the stall registers into $tile"
        }
        lassign [lindex [lsort -real -index 0 $paths] 0] stall_slack path
        puts $stream [join [list $tile [join [lmap register $registers {get_full_name $register}] ,] \
            [format %.1f $stall_slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [llength $paths]] \t]
    }
    close $stream
    file rename -force $stall_rows.part $stall_rows
}

set stream [open $report a]
puts $stream $summary
close $stream
puts [join $banner \n]
puts $summary
if {$slack < $margin} {
    puts "flat timing $session: failed"
    exit 1
}
puts "flat timing $session: passed"
