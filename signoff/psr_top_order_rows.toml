# Release 1.1 of psr_top: ORDER_COUNT counts rows, made as an ECO on the routed top of release 1.0
include = ["signoff/psr_top.limits.toml", "signoff/psr_top.common.toml"]
design = "build/order_rows/design.json"

[files]
synth = "build/order_rows/synth/psr_top.v"
def = "build/order_rows/final/psr_top.def"
gds = "build/order_rows/final/psr_top.gds"

[frozen]
start = "build/psr_top/final/psr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
