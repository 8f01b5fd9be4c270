# psr_top release 1.3: spare cells joined in metal on release 1.2's final layout
#
# Every cell stays where it is, fillers included. The edit list moves spare
# pins from their ties to signals, and two register data pins to new nets.
# The changed connections are routed in a scratch copy in which every other
# net is special wiring, so that the router can neither move nor reroute it,
# and their wires are then spliced into the edited layout (scripts/eco_splice.py).

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/lib/eco_spares.tcl

set start_def $::env(ECO_START_DEF)
set edit_list $::env(ECO_EDIT_LIST)
set eco $build/eco
file mkdir $eco

read_def $start_def
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
hold_spares $spare_prefix {}

# Edits
# A spare and the tie net that it leaves lose dont_touch, and nothing else.
set new_nets {}
set changed_nets [dict create]
set in [open $edit_list]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line \t] inst_name pin_name net_name kind
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$kind eq "new"} {
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            lappend new_nets $net_name
        }
    } elseif {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "eco: $inst_name/$pin_name is already on $net_name"
        }
        $old setDoNotTouch 0
        dict lappend changed_nets [$old getName] [list lost $inst_name $pin_name]
    }
    $inst setDoNotTouch 0
    $iterm connect $net
    if {$kind eq "existing"} {
        dict lappend changed_nets $net_name [list gained $inst_name $pin_name]
    }
}
close $in
write_def $eco/edited.def

# Kinds of change
# A net that lost a pin is routed again whole, since its wires reached that
# pin. A net that only gained pins keeps its wires and gets a branch from the
# new pins to its nearest old pin. In the scratch copy the branch is a net of
# its own, and the old wires at that pin stay in place as another net's, so
# the branch reaches the pin at an access point clear of them.
set rerouted {}
set extended [dict create]
dict for {net_name changes} $changed_nets {
    if {[lsearch -index 0 $changes lost] >= 0} {
        lappend rerouted $net_name
    } else {
        dict set extended $net_name [lmap change $changes {lrange $change 1 2}]
    }
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set branches [dict create]
dict for {net_name pins} $extended {
    set net [$block findNet $net_name]
    set new_iterms [lmap pin $pins {[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]}]
    lassign [iterm_centre [lindex $new_iterms 0]] x y
    set nearest ""
    foreach iterm [$net getITerms] {
        if {$iterm in $new_iterms} {
            continue
        }
        lassign [iterm_centre $iterm] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $iterm
            set best $distance
        }
    }
    dict set branches $net_name [list $new_iterms $nearest]
}

set report [open $build/reports/5_1_eco_edits.txt w]
puts $report "new nets: [llength $new_nets]"
foreach name $new_nets {
    puts $report "  new $name"
}
puts $report "nets routed again whole, having lost a pin: [llength $rerouted]"
foreach name $rerouted {
    puts $report "  rerouted $name"
}
puts $report "nets with a branch to new pins: [dict size $branches]"
dict for {name branch} $branches {
    lassign $branch new_iterms nearest
    set pins [lmap iterm $new_iterms {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    puts $report "  branch $name: [join $pins {, }] to [[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
}
close $report

# Scratch copy
# Held nets near the change become special wiring, shape for shape; those
# further out lose their wires, which no route of the change can reach.
set window_margin [expr {round(20.0 * $dbu)}]
set xs {}
set ys {}
foreach name [concat $new_nets $rerouted [dict keys $branches]] {
    foreach iterm [[$block findNet $name] getITerms] {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $window_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $window_margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $window_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $window_margin}]]
puts "eco: scratch window [lmap value $window {format %.2f [expr {double($value) / $dbu}]}] um"

proc overlaps {box window} {
    lassign $window x1 y1 x2 y2
    expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}
}

set branch_names [dict create]
dict for {name branch} $branches {
    lassign $branch new_iterms nearest
    set branch_name eco_branch_$name
    dict set branch_names $name $branch_name
    set branch_net [odb::dbNet_create $block $branch_name]
    foreach iterm [concat $new_iterms [list $nearest]] {
        $iterm connect $branch_net
    }
}

set routed_names [concat $new_nets $rerouted [dict values $branch_names]]
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $routed_names} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[overlaps [$wire getBBox] $window]} {
            set swire [odb::dbSWire_create $net ROUTED]
            set shape_itr [odb::dbWireShapeItr]
            $shape_itr begin $wire
            while {[$shape_itr next $shape]} {
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set centre [$shape getViaXY]
                    odb::dbSBox_create $swire $via [lindex $centre 0] [lindex $centre 1] NONE
                    incr shapes
                    continue
                }
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                incr shapes
            }
            incr held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $held held nets near the change as $shapes special shapes"

# Routes of the change on the planned layers
# M1 pins are reached from M2 as in the release's routing; M4 is the highest
# layer that the changed connections may use.
set eco_route_layers M2-M4
lassign [split $eco_route_layers -] bottom_layer top_layer
flow_hook metal_eco_route
set_routing_layers -signal $eco_route_layers
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_1_eco_scratch_drc.rpt -verbose 1
write_def $eco/scratch.def

set out [open $eco/branches.tsv w]
puts $out "net\tbranch"
dict for {name branch_name} $branch_names {
    puts $out "$name\t$branch_name"
}
close $out
