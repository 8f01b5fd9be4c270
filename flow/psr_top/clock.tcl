# psr_top clock tree: trunk and taps by hand, trees below the taps, SRAM clocks
# hung on the register tree, then setup repair at SS

source flow/lib/util.tcl
source flow/lib/load.tcl
source flow/psr_top/clock_report.tcl
source flow/psr_top/port_hold.tcl
source flow/psr_top/scan.tcl

read_db $build/2_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

flow_hook cts
flow_hook top_repair

# Clock nets are estimated on M5, where the tree below the taps is routed.
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles and banks in index order
set tiles {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $tile_master { lappend tiles [list [$inst getName] $inst] } \
        $bank_master { lappend banks [list [$inst getName] $inst] }
}
set tiles [lmap item [lsort -dictionary -index 0 $tiles] { lindex $item 1 }]
set banks [lmap item [lsort -dictionary -index 0 $banks] { lindex $item 1 }]

# Tile columns west to east as {left right}, and the spine between the rows
set spans {}
for {set column 0} {$column < [llength $tiles] / 2} {incr column} {
    set box [[lindex $tiles [expr {2 * $column}]] getBBox]
    lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set spine_bottom [expr {double([[[lindex $tiles 0] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[lindex $tiles 1] getBBox] yMin]) / $dbu}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# SRAM clock pins stay off the tree until it is built, so that the tree
# builder does not give the macros a tree of their own.
set bank_clock_pins {}
foreach bank $banks {
    foreach pin {rclk wclk} {
        set iterm [$bank findITerm $pin]
        $iterm disconnect
        lappend bank_clock_pins $iterm
    }
}

# A new clock buffer centred on x at y, driving a new net of the name given.
# The buffer's name ends in _buf, since a netlist may not give a net and a cell
# one name.
proc new_clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
    $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

# Trunk: halves of the columns west to east, down to one tap for each column.
# Each buffer stands at the middle of the columns that it serves, so the
# branches of one level have the same length.
proc clock_trunk {spans first input} {
    set last [expr {$first + [llength $spans] - 1}]
    set x [expr {([lindex $spans 0 0] + [lindex $spans end 1]) / 2}]
    set name [expr {$first == $last ? "clk_tap_$first" : "clk_trunk_${first}_$last"}]
    set output [[[new_clock_buffer $::clock_trunk_buffer $name $x $::spine_middle $input] findITerm Y] getNet]
    if {$first == $last} {
        return [list $output]
    }
    set half [expr {[llength $spans] / 2}]
    concat [clock_trunk [lrange $spans 0 [expr {$half - 1}]] $first $output] \
        [clock_trunk [lrange $spans $half end] [expr {$first + $half}] $output]
}

set root [[$block findBTerm clk] getNet]
set sinks [lsearch -all -inline -not -exact [$root getITerms] {}]
set taps [clock_trunk $spans 0 $root]
foreach iterm $sinks {
    $iterm disconnect
}

# Region of a column: its own span and half of each channel beside it
proc clock_region {x} {
    set region 0
    foreach left [lrange $::spans 1 end] right [lrange $::spans 0 end-1] {
        if {$x > ([lindex $left 0] + [lindex $right 1]) / 2} {
            incr region
        }
    }
    return $region
}

proc iterm_x {iterm} {
    set box [[$iterm getInst] getBBox]
    expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}
}

# Sinks to their taps: each tile to its column, each register by place. A clock
# gate is copied for every region that holds registers behind it, so each tap
# gates its own registers, and the copies share the enable.
set gated_nets {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
        set region [expr {[lsearch -exact $tiles $inst] / 2}]
        $iterm connect [lindex $taps $region]
        continue
    }
    if {[$master getName] eq $bank_master} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
        $iterm connect [lindex $taps [clock_region [iterm_x $iterm]]]
        continue
    }

    set gated [$output getNet]
    set by_region [dict create]
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            dict lappend by_region [clock_region [iterm_x $load]] $load
        }
    }
    set original 1
    foreach region [lsort -integer [dict keys $by_region]] {
        set loads [dict get $by_region $region]
        if {$original} {
            set gate $inst
            set net $gated
            set original 0
        } else {
            set gate [odb::dbInst_create $block $master "[$inst getName]_tap$region"]
            set net [odb::dbNet_create $block "[$gated getName]_tap$region"]
            $net setSigType CLOCK
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK" && [$pin getNet] ne "NULL"} {
                    [$gate findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                }
            }
            [$gate findITerm GCLK] connect $net
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
        }
        set xs [lmap load $loads { iterm_x $load }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($spine_middle * $dbu)}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect [lindex $taps $region]
        lappend gated_nets $net
        puts [format "clock gate %s: %d registers in region %d" [$gate getName] [llength $loads] $region]
    }
}
global_connect
detailed_placement
foreach net $taps {
    set names [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { [$iterm getInst] getName } else { continue } }]
    puts "[$net getName]: [llength $names] sinks"
}

# Trees behind the clock gates and the hclk tree first, then the trees below
# the taps. The tree builder balances a net that it builds against what
# already stands behind its sinks, but not against nets built in the same call.
set_dont_touch [get_cells {clk_trunk* clk_tap*}]
set gated_names [concat [lmap net $gated_nets { $net getName }] [[[$block findBTerm hclk] getNet] getName]]
clock_tree_synthesis -clk_nets $gated_names -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [lmap net $taps { $net getName }] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -max_skew $clock_max_skew

# Port budgets count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$port_budgets_on_wires} {
    port_budgets_from_wires
}

# SRAM clocks
# The banks of a column hang on its tap through a chain of small buffers and a
# buffer of each bank's own beside it. Stages are added until the banks' mean
# arrival at the fast corner, where their hold binds, reaches the top
# registers' mean less the specification's offset.
set fast [lindex $corners end]
set register_mean [arrival_mean [lsearch -all -inline -index 0 [clock_arrivals $fast] register]]
set bank_target [expr {$register_mean - $sram_clock_offset}]
set chains {}
foreach tap $taps {
    set column [lsearch -exact $taps $tap]
    set driver [[lindex [lmap iterm [$tap getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    lassign [$driver getLocation] x y
    set x [expr {double($x) / $dbu}]
    set head [new_clock_buffer $bank_chain_buffer clk_bank_chain_${column}_0 $x $spine_middle $tap]
    foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        set bank [lindex $banks $index]
        lassign [[$bank findITerm rclk] getAvgXY] -> pin_x pin_y
        set edge [expr {$pin_y < $spine_bottom * $dbu ? $spine_bottom : $spine_top - $row_height}]
        set buffer [new_clock_buffer $bank_clock_buffer clk_bank_$index [expr {double($pin_x) / $dbu}] $edge \
            [[$head findITerm Y] getNet]]
        foreach pin {rclk wclk} {
            [$bank findITerm $pin] connect [[$buffer findITerm Y] getNet]
        }
    }
    dict set chains $column [list $head]
}
global_connect
detailed_placement
estimate_parasitics -placement

for {set stage 1} {$stage <= $bank_chain_limit} {incr stage} {
    set rows [lsearch -all -inline -index 0 [clock_arrivals $fast] bank]
    set longer 0
    dict for {column chain} $chains {
        set pins [lsearch -all -inline -regexp -index 1 $rows "^g_tile\\\[([expr {2 * $column}]|[expr {2 * $column + 1}])\\\]"]
        if {[arrival_mean $pins] >= $bank_target - $bank_chain_step / 2} {
            continue
        }
        set last [lindex $chain end]
        set output [[$last findITerm Y] getNet]
        lassign [$last getLocation] x y
        set next [new_clock_buffer $bank_chain_buffer clk_bank_chain_${column}_$stage \
            [expr {double($x) / $dbu}] $spine_middle $output]
        set next_net [[$next findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $next} {
                $iterm disconnect
                $iterm connect $next_net
            }
        }
        dict lappend chains $column $next
        incr longer
    }
    if {!$longer} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
dict for {column chain} $chains {
    puts "banks of column $column: [llength $chain] chain buffers"
}
report_insertion $build/reports/3_1_tree_clock.rpt
save_stage 3_1_tree

# Scan chains leaf by leaf, now that the leaves stand
if {$scan_restitch} {
    scan_restitch_by_leaf $scan_ends_apart
}

# Port hold padding
# Setup repair pads every hold miss that it meets with small buffers, so the
# port paths get their delay cells first, on placement estimates. The global
# routing stage takes them larger where routes call for it.
unset_dont_use $delay_cells
lassign [pad_port_hold $corners $port_hold_margin $delay_cells $delay_cell_ps $port_buffer_ps $port_buffer_wire] \
    swapped added
estimate_parasitics -placement
set padded [grow_port_hold $corners $port_hold_margin $delay_cells $port_buffer_wire]
set_dont_use $dont_use
puts "port hold padding: $padded ports, $swapped port buffers made delay cells, $added cells added"

# Slew and load, the enables of the copied clock gates included, then setup
# at SS. Other hold misses are left to the routing stages.
repair_design
estimate_parasitics -placement
repair_setup -sequence {size swap vt_swap}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_insertion $build/reports/3_cts_clock.rpt
report_stage 3_cts
save_stage 3_cts
