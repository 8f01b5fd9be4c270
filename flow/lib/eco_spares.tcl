# Spare cells and their tie nets under dont_touch, as the spares stage left
# them, for a layout read from DEF, which does not carry it. Flops stay free
# for the clock tree builder, and so does every name in skip.
proc hold_spares {prefix skip} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $prefix* $name] && ![string match *_flop $name] && $name ni $skip} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[regexp "^${prefix}.*_(low|high)\$" $name] && $name ni $skip} {
            $net setDoNotTouch 1
        }
    }
}
