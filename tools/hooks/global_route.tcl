# Checks that end the global routing run
# The end checks take the first scene (SS) alone, which STA-1556 reports in a
# session with both corners.
check_run -allow STA-1556 {placement power_grid timed clocked limits}
