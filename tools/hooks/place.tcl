# Checks that end the placement run
# Pulse width limits are left out, because the gated clock nets have no tree
# before the clock tree stage and their slew is far off then.
check_run {placement power_grid timed}
