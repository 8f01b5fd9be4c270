include = "signoff/psr_tile_wide.limits.toml"
design = "designs/psr_tile.json"

[files]
synth = "build/psr_tile_wide/synth/psr_tile.v"
def = "build/psr_tile_wide/final/psr_tile.def"
gds = "build/psr_tile_wide/final/psr_tile.gds"

# Power from the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/psr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_tile.shift.sdc"]

# Tile budgets, the 1,000 MHz grade's (specification, Timing budgets); the
# derivative has the same netlist and constraints on its own outline
# (specification, Wide derivative)
[[timing.port]]
name = ["in_*", "west_*", "nbr_index*", "stall", "rst_n", "scan_en", "scan_in"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "acc_data*"
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["result*", "scan_out"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The bench is the top's, so the top's banks need their model here
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched by location after the first global placement"
