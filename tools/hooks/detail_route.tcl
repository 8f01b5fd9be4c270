# Checks that end the detailed routing run
# The technology LEF sets metal density rules on M5 and Pad that only metal
# fill could hold (DRT-9890). The kit's KLayout deck has no density rule, and
# this flow adds no metal fill.
# ASAP7's LEF has no antenna rules, so the antenna check finds nothing
# (ANT-9700). The step stays in the flow for kits that have them.
check_run -allow {STA-1556 DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas timed clocked limits}
