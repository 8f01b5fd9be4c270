# Release 1.3 of psr_top: STATUS.WEST_ORDER and PARAMS.REVISION, built from
# release 1.2's spare cells in metal alone
include = ["signoff/psr_top.limits.toml", "signoff/psr_top.common.toml"]
design = "build/west_order/design.json"

[files]
synth = "build/west_order/synth/psr_top.v"
def = "build/west_order/final/psr_top.def"
gds = "build/west_order/final/psr_top.gds"

# Release 1.2's final layout, fill included. Only the spare cells' pins move
# from their ties to signals, two register data pins to new nets, and wires
# and vias on M1 to M4 change.
[frozen]
start = "build/psr_top/final/psr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "Pad", "V4", "V5", "V6", "V7", "V8", "V9"]

# Release 1.3 targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The specification's count of changed nets: 8 new, 8 routed again whole and
# 7 with a branch
[[goal]]
figure = "nets_rerouted"
max = 23

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025
