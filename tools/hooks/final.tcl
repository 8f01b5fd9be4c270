# Checks that end the final run
# DRT-9890 and ANT-9700 as for detailed routing: the density rules need metal
# fill, and ASAP7's LEF has no antenna rules.
check_run -allow {STA-1556 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas timed clocked limits}
