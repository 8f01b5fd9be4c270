# Checks that end the clock tree run
# The end checks take the first scene (SS) alone, which STA-1556 reports in a
# session with both corners; hold at FF is judged by the stage's own report.
check_run -allow STA-1556 {placement power_grid timed clocked limits}
