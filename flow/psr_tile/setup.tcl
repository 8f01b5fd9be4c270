# psr_tile implementation settings

set design psr_tile
set netlist $build/synth/psr_tile.v

# Build: empty for 1,000 MHz, 1150 for the 1,150 MHz grade, whose
# constraints are named psr_tile_1150.*.sdc (specification, Speed grades), or
# wide for the wide derivative, which is the 1,000 MHz grade on an outline of
# its own (specification, Wide derivative). grade names the speed grade alone.
set build_name [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
set wide [expr {$build_name eq "wide"}]
set grade [expr {$wide ? "" : $build_name}]
set sdc_name [expr {$grade eq "" ? $design : "${design}_$grade"}]
set sdc_func constraints/$sdc_name.func.sdc
set sdc_shift constraints/$sdc_name.shift.sdc

# Libraries
# Synthesis maps to LVT and RVT. SLVT is left out until a path needs it,
# because it may make up at most 32% of the cells. The 1,150 MHz grade loads
# SLVT as well, kept from synthesis and repair by slvt_dont_use, and swaps a
# cell to its SLVT twin of the same footprint only on a path that misses.
set vt_flavors {L R}
set slvt_dont_use {*_ASAP7_75t_SL}
if {$grade ne ""} {
    lappend vt_flavors SL
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set kit_dont_use $dont_use
if {$grade ne ""} {
    lappend dont_use {*}$slvt_dont_use
}

# Synthesis
# The 1,150 MHz tile is synthesized to the 1,000 MHz constraints and closed at
# 869 ps by threshold swaps and repair: synthesized at 869 ps it came out 2.2%
# larger and routed at 62.0% utilization.
set keep_modules {}
if {$grade ne ""} {
    set synth_sdc constraints/$design.func.sdc
}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.60
set height_over_width 2.9
# Placement repair added 3% to the scan netlist's area and the clock tree
# with its hold buffers another 4%, so the tile sits near 60% after the tree.
set repair_allowance 0.05
set core_margin 0.54
if {$grade ne ""} {
    set grade_die {35.424 101.52}
}
# The derivative's tile is shorter, so that two rows of eight about the spine
# make a top of about 2:1 (specification, Wide derivative).
set wide_height_over_width 1.70
set width_step 0.432
set height_step 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set spine_pins {clk rst_n stall in_* west_* nbr_index* result* scan_*}
set spine_layer M5
set bank_pins acc_data*
set bank_layer M4
set bank_height 33.6
set bank_first_pin 0.060
set bank_pin_pitch 0.144

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25

# Fill
# Fillers only: the kit's decap cells have M1 shapes, which can break
# spacing to wires that are already routed. Each gap takes the flavor of its
# neighbours' implant, so both flavors in use are listed.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {$grade ne ""} {
    lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Placement
set place_density 0.70
set scan_band 4.32

# Clock tree
# The tile's share of the 595 ps insertion cap is 250 ps, and its own skew
# is kept small because skew over all instances must stay within 100 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set insertion_budget 250
set hold_margin 6
# The 1,150 MHz tile lost 3.6 ps of hold in detailed routing (6.0 to 2.4 ps),
# so its ECO stage repairs hold up to the margin again.
if {$grade ne ""} {
    set eco_hold_trigger $hold_margin
}

