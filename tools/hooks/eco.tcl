# Checks that end the ECO run
# STA-3373 comes between the shift constraints and the scenes that the stage
# gives them next. DRT-9890 and ANT-9700 as for detailed routing.
check_run -allow {STA-1556 STA-3373 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas timed clocked limits}
