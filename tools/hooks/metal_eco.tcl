# Checks that end the metal-only ECO's check run
# Every net must be routed and joined to each of its pins. DRT-9890 and
# ANT-9700 as for detailed routing.
check_wiring
check_run -allow {STA-1556 DRT-9890 ANT-9700} {placement power_grid routed antennas timed clocked limits}
