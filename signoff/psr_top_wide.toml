include = ["signoff/psr_top_wide.limits.toml", "signoff/psr_top.common.toml"]
design = "design.json"

[files]
synth = "build/psr_top_wide/synth/psr_top.v"
def = "build/psr_top_wide/final/psr_top.def"
gds = "build/psr_top_wide/final/psr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/psr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_top.shift.sdc"]

[[macro]]
name = "psr_tile"
lef = "build/psr_tile_wide/abstract/psr_tile.lef"
gds = "build/psr_tile_wide/final/psr_tile.gds"
lib = { slow = "build/psr_tile_wide/abstract/psr_tile_SS.lib", typical = "build/psr_tile_wide/abstract/psr_tile_TT.lib", fast = "build/psr_tile_wide/abstract/psr_tile_FF.lib" }
report = "build/signoff/psr_tile_wide/report.json"

# Targets of the derivative's top that the run measures, the 1,000 MHz
# grade's but for the power of the top's own cells, which the wider die's
# buses, broadcast and clock trunk raise (specification, Wide derivative)
[[goal]]
figure = "placed_cells"
max = 19800

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 21.0

# Whole design in the workload: the 1,000 MHz grade's 297.90 mW plus 2%
[[goal]]
figure = "power_mw"
max = 304
