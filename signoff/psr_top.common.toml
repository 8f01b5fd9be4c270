# Settings of psr_top that hold for both speed grades

# Power from the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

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

# Clock-domain crossings, as the specification's table of crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable", "u_regs.read_request", "u_regs.config_request", "u_counters.read_ack", "u_regs.config_ack", "core_rst_n"]
reason = "two-flop synchronizers: the enable, the read request and the configuration request into clk, the read acknowledge, the configuration acknowledge and the core reset state into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.chain_first", "u_regs.core_slices"]
reason = "the copy of CHAIN.FIRST and SLICES that the core captures changes only while CTRL.ENABLE is 0 and the configuration acknowledge shows the synchronized enable at 0, so it is held whenever the synchronized enable can be 1, also through an AHB reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_select"]
reason = "the select is held by the AHB side while the synchronized read request is up"

[[crossing]]
scheme = "qualified"
from = ["u_counters.read_data"]
reason = "the read data is held by the core while the synchronized acknowledge is up"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "reset synchronizer of the core reset, asserted at once and released after two edges of clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the core reset synchronizer's clear asserts at once, so the stall, ready and port registers that read it take their reset value at the next edge, and release is synchronized by its two stages. The bench run +test=reset_core shows this: it asserts rst_n at random phases of clk in mid-traffic and checks that no transfer is taken, that loc_ready, east_valid and west_credit hold 0 until the release latency has passed, and that traffic restarts with results equal to the reference model"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the slave treats both alike (interface, AHB-Lite port)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
