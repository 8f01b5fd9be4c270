# psr_top implementation settings

set design psr_top
set netlist $build/synth/psr_top.v

# Build: empty for 1,000 MHz, 1150 for the 1,150 MHz grade, whose
# constraints are named psr_top_1150.*.sdc (specification, Speed grades), or
# wide for the wide derivative, which is the 1,000 MHz grade on an outline of
# its own (specification, Wide derivative). grade names the speed grade alone.
set build_name [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
set wide [expr {$build_name eq "wide"}]
set grade [expr {$wide ? "" : $build_name}]
set sdc_name [expr {$grade eq "" ? $design : "${design}_$grade"}]
set sdc_func constraints/$sdc_name.func.sdc
set sdc_shift constraints/$sdc_name.shift.sdc

# Libraries
# LVT and RVT as in the tile. SLVT stays out, since it may make up at most 32%
# of the cells. Unlike the tile, the top keeps DFFASRHQN, the only flop with an
# asynchronous reset, for its reset synchronizers.
set vt_flavors {L R}
set slvt_dont_use {*_ASAP7_75t_SL}
if {$grade ne ""} {
    lappend vt_flavors SL
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set kit_dont_use $dont_use
if {$grade ne ""} {
    lappend dont_use {*}$slvt_dont_use
}

# Synthesis
set keep_modules {}

# Stall registers: the wide derivative places each tile column's stall
# register between its two tiles' stall pins (place.tcl).
set stall_registers_at_tiles $wide

# Hardened tile and SRAM bank
# The tile's views come from its own flow. TILE_VIEWS points elsewhere only for a trial.
set tile_master psr_tile
set tile_stall_pin stall
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
} else {
    set tile_views build/psr_tile/abstract
}
set bank_master fakeregfile_128x64
set bank_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
set macro_lefs [list $tile_views/psr_tile.lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef]
# The SRAM has a typical view only, which both corners take. A session with
# both corners reads a copy under another library name for FF, since the timer
# refuses to read one library twice.
set macro_libs [dict create \
    SS [list $tile_views/psr_tile_SS.lib $bank_lib] \
    FF [list $tile_views/psr_tile_FF.lib $build/views/${bank_master}_FF.lib]]

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0

# Channels between tile columns
# No tile has pins on the edges that face a plain channel, so such a channel is
# four halos wide. The middle one is twice that, because the clock trunk comes
# down it and the local port's control pins sit below it.
set plain_channel 4.32
set middle_channel 8.64
set bank_stack_gap 1.08
set spine_edge_density 50

# Track use for the spine and the bank channels
set spine_layers {M4 M6}
set channel_layers {M3 M5}
set track_use 0.60

# Pins
# North and south pins are on M7, because their wires cross the tiles, which
# use M1 to M6, on their way to the spine.
set edge_layers {M4 M6}
set north_south_layers {M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.70

# Repeaters
# Estimates before routing take the spine's wires, M4 along it and M5 across,
# in place of the kit's mean of all layers, which has 1.6 times M4's
# resistance. No wire runs longer than the slew-limited length of a BUFx2 on
# M4.
set signal_wire_layers {M4 M5}
set repeater_spacing 150

# Scan
# A synchronizer's first stage must not end a chain, where the scan output
# would be read straight off a crossing.
set scan_band 4.32
set scan_ends_apart {*_sync.stage1_q*}
set scan_enable_slew_margin 20
# After the clock tree the 1,000 MHz top orders each chain's flops leaf by
# leaf (scan_restitch_by_leaf in scan.tcl), so that few shift paths cross
# between clock leaves, where hold repair pads them: the hold cells outside
# the input ports are held to 85 (specification, Buffers added by the layout).
set scan_restitch [expr {$grade eq "" && !$wide}]

# Spare cells
# Each cluster holds one cell of every kind and its own two ties, named
# spare_<cluster>_<kind>. The kit has no MUX2, so an AO22 stands in, with the
# cluster's inverter on the select. Inputs of the kinds in spare_tied_high go
# to the tie-high cell and all others to the tie-low cell, which splits the
# 23 inputs 10 to 13 and leaves a one and a zero wired in every cluster.
set spare_prefix spare_
set spare_mix {flop SDFHx1_ASAP7_75t_R inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R mux2 AO22x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R}
set spare_ties {tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
set spare_tied_high {nand2 mux2 aoi22}

# Clock tree
# The trunk and the taps are built by hand in LVT. Below the taps the tree
# builder balances the top's registers against the tiles' clock pins, whose
# internal insertion the tile's Liberty gives.
set clock_wire_layer M5
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set bank_clock_buffer BUFx8_ASAP7_75t_L
set bank_chain_buffer BUFx2_ASAP7_75t_L
set bank_chain_step 12
set bank_chain_limit 16
set sram_clock_offset 40
set insertion_limit 595
set skew_limit 100

# Routing
# Global routing leaves a tenth of each layer's tracks to detailed routing,
# but none of M4's. The tiles' pins come up into the spine's edges and the
# banks' pins sit on M4, so at their corners M4 ended a track over, while
# detailed routing had room to spare there.
set route_adjustment 0.10
set route_adjustment_layers {M2-M3 M5-M7}
# Slack that repair on routed estimates and wires keeps in hand, since
# sign-off extracts the wires anew. Hold repair pads only the ends under its
# margin. Sign-off's worst hold at FF came out 0.6 to 3.5 ps under the flow's
# own on four layouts of this flow, so a hold margin of 5 ps covers the gap
# with 1.5 ps to spare, at global routing as after detailed routing.
set route_setup_margin 10
set route_hold_margin 5
# Moves of the setup repair on routed estimates. In the 1,000 MHz grade a
# counter's carry missed the margin by 25 ps at global routing after release
# 1.6's change to the registers, and the default repair's buffering step then
# split 529 nets from the tiles' results to the banks' write data, which had
# 410 ps of slack, for 1.5 mW of the top's own power. With sizing, pin swaps,
# threshold swaps and remapping alone it reached the same slack (+33.6 ps at
# global routing) with 30 cells instead of 613. The 1,150 MHz grade and the
# wide derivative keep every move: without buffering the grade's repair left
# 6.7 ps at global routing against 16.2, and the derivative's adds 14 cells.
set route_setup_moves {}
if {$grade eq "" && !$wide} {
    set route_setup_moves {-sequence {size swap vt_swap remap}}
}
# In the wide derivative, flat timing read the worst hold at FF 6.5 ps under
# the top's own, on the ports' paths, at hold margins of 5 and 10 ps, and
# sign-off's extraction 2 ps under the flow's. So its routed repairs keep
# 12 ps. A margin of 15 ps gave 1,625 more hold cells than one of 10, above
# the goal of placed cells (specification, Wide derivative).
if {$wide} {
    set route_hold_margin 12
}
set hold_margin $route_hold_margin
# The 1,000 MHz top reads its constraints again once a stage has its wire
# values, so that the port budgets count from the register nearest the mean
# clock arrival on those wires (port_budgets_from_wires in clock_report.tcl),
# and the hold cells at the input ports stay within 2,171.
set port_budgets_on_wires [expr {$grade eq "" && !$wide}]

# Port hold padding
# Delay cells from the smallest, with first guesses of their delay at FF in
# ps, which the padding corrects by timing, and that of the plain port
# buffer. A port buffer whose wires are no longer than port_buffer_wire um
# (half perimeter) may become a delay cell.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set delay_cell_ps {10 18 27 34}
set port_buffer_ps 12
set port_buffer_wire 20
set port_hold_margin 10

# Fill
# Fillers only, of both flavors in use: the kit's decap cells have M1 shapes
# that can break spacing to wires already routed.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {$grade ne ""} {
    lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Power bumps
# The supply comes in at bumps on a square grid over the die, VDD and VSS
# alternating, each centred on an M9 strap of its own net. The final stage
# writes their places for the integration notes and the drop analysis.
set bump_pitch 32.4
set bump_pad 16.0
set bump_feeds 3
