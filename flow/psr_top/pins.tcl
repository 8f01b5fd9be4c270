# Signal pins of the top from a list (scripts/pin_list.py): one shape each,
# on its layer and rectangle in database units, with its placement status.

proc place_listed_pins {block path} {
    set tech [[$block getDataBase] getTech]
    set stream [open $path]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set placed 0
    foreach line $lines {
        if {[string match "#*" $line] || [string match "pin\t*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            error "$path: unparsed line: $line"
        }
        lassign $fields name layer_name x1 y1 x2 y2 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$path: no port $name in the netlist"
        }
        if {[llength [$bterm getBPins]] != 0} {
            error "$path: port $name has pins already"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$path: no layer $layer_name for port $name"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        # The database's FIRM is the DEF's FIXED.
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr placed
    }
    # Every signal port needs its pin.
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [[$bterm getNet] isSpecial]} {
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced] != 0} {
        error "$path: [llength $unplaced] ports have no listed pin, first [lrange $unplaced 0 4]"
    }
    puts "pins: $placed placed from $path"
}
