# psr_top implementation settings

set design psr_top
set netlist $build/synth/psr_top.v
set sdc_func constraints/psr_top.func.sdc
set sdc_shift constraints/psr_top.shift.sdc

# Libraries
# LVT and RVT as in the tile. SLVT stays out, since it may make up at most 32%
# of the cells. Unlike the tile, the top keeps DFFASRHQN, the only flop with an
# asynchronous reset, for its reset synchronizers.
set vt_flavors {L R}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Synthesis
set keep_modules {}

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
# The SRAM has a typical view only, which both corners take.
set macro_libs [dict create \
    SS [list $tile_views/psr_tile_SS.lib $bank_lib] \
    FF [list $tile_views/psr_tile_FF.lib $bank_lib]]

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

# Scan
# A synchronizer's first stage must not end a chain, where the scan output
# would be read straight off a crossing.
set scan_band 4.32
set scan_ends_apart {*_sync.stage1_q*}
