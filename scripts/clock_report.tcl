# Insertion delay and skew of clk at every flop of the top and of every tile

source scripts/flat_design.tcl

# Limits of the specification
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 595.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 100.0}]

# The placed top has no tree yet, so its clock nets are timed as they stand,
# one unbuffered net each, and the figures show only how far off they are.
if {$extracted} {
    lappend banner "clk propagated through the routed tree"
} else {
    set_propagated_clock [all_clocks]
    lappend banner "clk propagated through the placed nets, before the top's tree"
}

# Each flop's arrival is taken midway between its early and late arrival, as
# sign-off takes it, so the derates of on-chip variation cancel.
set arrivals {}
set unclocked {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
    }
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend unclocked $name
        continue
    }
    set instance $design
    foreach tile [dict keys $tiles] {
        if {[string first $tile/ $name] == 0} {
            set instance $tile
            break
        }
    }
    dict lappend arrivals $instance [expr {($early + $late) / 2.0}]
}
if {![dict size $arrivals]} {
    error "no flop is clocked by clk"
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        lappend unclocked [get_full_name $pin]
    }
}

# Table by instance, the top first, and overall
proc spread_row {name times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%-20s %7d %9.1f %9.1f %9.1f %9.1f" $name [llength $times] $low $mean $high [expr {$high - $low}]]
}

set lines [concat $banner [list $missing_words ""]]
lappend lines [format "%-20s %7s %9s %9s %9s %9s" instance flops "min ps" "mean ps" "max ps" "skew ps"]
set all {}
foreach instance [concat [list $design] [dict keys $tiles]] {
    if {![dict exists $arrivals $instance]} {
        error "no flop of $instance is clocked by clk"
    }
    lappend lines [spread_row $instance [dict get $arrivals $instance]]
    lappend all {*}[dict get $arrivals $instance]
}
lappend lines [spread_row overall $all] ""
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]

# Limits
set failed 0
lappend lines [format "insertion %.1f ps, limit %.1f ps" $high $insertion_limit]
if {$high > $insertion_limit} {
    lappend lines "FAIL: insertion delay over the limit"
    set failed 1
}
lappend lines [format "skew %.1f ps, limit %.1f ps" [expr {$high - $low}] $skew_limit]
if {$high - $low > $skew_limit} {
    lappend lines "FAIL: skew over the limit"
    set failed 1
}
if {[llength $unclocked]} {
    lappend lines "FAIL: [llength $unclocked] flops have no clock arrival, first [lindex $unclocked 0]"
    set failed 1
}
set stream [open $out/clock_$corner.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

if {$failed} {
    puts "clock report $corner: failed"
    exit 1
}
puts "clock report $corner: passed"
