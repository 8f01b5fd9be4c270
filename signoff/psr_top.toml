include = "signoff/psr_top.limits.toml"
design = "design.json"

[files]
synth = "build/psr_top/synth/psr_top.v"
def = "build/psr_top/final/psr_top.def"
gds = "build/psr_top/final/psr_top.gds"

# Power from the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/psr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "psr_tile"
lef = "build/psr_tile/abstract/psr_tile.lef"
gds = "build/psr_tile/final/psr_tile.gds"
lib = { slow = "build/psr_tile/abstract/psr_tile_SS.lib", typical = "build/psr_tile/abstract/psr_tile_TT.lib", fast = "build/psr_tile/abstract/psr_tile_FF.lib" }

# Budgets of the ports that the specification's limits leave open: the AHB
# reset is timed with the AHB port, and scan ports and every port in shift
# get the same or a looser share of the 10 ns shift period.
[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 0.80]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "loc_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["west_*", "east_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
