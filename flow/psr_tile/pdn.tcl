# psr_tile power grid: M1 and M2 rails, M5 and M6 stripes, block pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The top joins the tile from M7 straps, which cross every M6 stripe, so
# the whole M6 layer of the grid is the tile's power pin.
define_pdn_grid -name tile -voltage_domains Core -pins M6

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Stripes every 20 rows (5.4 um), a VDD and VSS pair each
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
