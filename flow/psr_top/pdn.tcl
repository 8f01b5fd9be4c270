# psr_top power grid: rails and stripes in the spine, M7 straps over the tiles, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The supplies are fed from bumps on M9, so the mesh's M9 straps are the top's supply pins.
define_pdn_grid -name top -voltage_domains Core -pins M9

# Rails and stripes for the top's own cells, as in the tile
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The M6 stripes start a quarter pitch into the spine, so that none is cut at its edges.
set spine_offset [expr {fmod($spine_bottom - $core_margin + 1.35, 5.4)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $spine_offset

# M7 straps cross the tiles' M6 pins, and M8 and M9 carry the supply from the bumps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays from M6 up and between M8 and M9 break the cut spacing rules, so
# their cuts are spread to pitches that pass.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles join the M7 straps that pass over them.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains Core
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Banks have their supply pins on M4, which M5 stripes over each bank pick up.
# Each bank draws about as much as a tile from a far smaller area, so its M5
# and M6 stripes are twice as dense as the core's, and it has M7 straps of its
# own up to the M8 mesh: the core's M7 straps stand 10.8 um apart and may pass
# beside a bank of 8.36 um without crossing it.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains Core
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
