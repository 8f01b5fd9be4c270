include = ["signoff/psr_top.limits.toml", "signoff/psr_top.common.toml"]
design = "design.json"

[files]
synth = "build/psr_top/synth/psr_top.v"
def = "build/psr_top/final/psr_top.def"
gds = "build/psr_top/final/psr_top.gds"

# Release 1.2 targets of the top that the run measures
[[goal]]
figure = "placed_cells"
max = 19800

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 19.89
