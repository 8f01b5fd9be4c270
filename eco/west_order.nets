# Nets of release 1.2's top that the change joins, as functions of registers
# and ports: NAME: SUPPORT = EXPRESSION, or NAME: D = REGISTER for the net on
# a register's data pin. The support lists every variable that the net
# depends on; test_mode and scan_en are free, so a match holds in every mode.

# Merge control
west_event: u_merge_ctrl.order_west_event = Q("u_merge_ctrl.order_west_event")
core_reset_n: core_rst_n = Q("core_rst_n")
capture: core_rst_n u_regs.u_enable_sync.stage2_q u_merge_ctrl.running p0_valid u_merge_ctrl.stage_valid[*] = Q("core_rst_n") & Q("u_regs.u_enable_sync.stage2_q") & ~Q("u_merge_ctrl.running") & ~Q("p0_valid") & ~any(bits("u_merge_ctrl.stage_valid"))
sticky_keep: core_rst_n u_regs.u_enable_sync.stage2_q u_merge_ctrl.running p0_valid u_merge_ctrl.stage_valid[*] = Q("core_rst_n") & ~(Q("u_regs.u_enable_sync.stage2_q") & ~Q("u_merge_ctrl.running") & ~Q("p0_valid") & ~any(bits("u_merge_ctrl.stage_valid")))

# STATUS read in the core
status_select: u_regs.read_select[*] = ~Q("u_regs.read_select[0]") & Q("u_regs.read_select[1]") & ~Q("u_regs.read_select[2]") & ~Q("u_regs.read_select[3]")
read_load: u_regs.u_request_sync.stage2_q u_counters.read_ack = Q("u_regs.u_request_sync.stage2_q") & ~Q("u_counters.read_ack")
status_bit7_next: D = u_counters.read_data[7]

# PARAMS read on the AHB side
params_bit24_next: D = u_regs.ahb_rdata[24]
params_bit25_next: D = u_regs.ahb_rdata[25]
define hold = (~Q("u_regs.phase[2]") & ~Q("u_regs.phase[1]") & Q("u_regs.phase[0]"))
define core_wait = (Q("u_regs.phase[2]") & Q("u_regs.phase[1]") & ~Q("u_regs.phase[0]"))
define word_is_3 = (lambda prefix: Q(prefix + "[2]") & Q(prefix + "[3]") & ~Q(prefix + "[4]") & ~Q(prefix + "[5]"))
define ahb_reset_n = ((Q("test_mode") & Q("hresetn")) | (~Q("test_mode") & Q("u_ahb_reset_sync.stage2_q")))
define request_start = ((hold & ahb_reset_n) | (~hold & Q("u_regs.ahb_readyout") & Q("ahb_sel") & Q("ahb_ready") & Q("ahb_trans[1]")))
define request_write = ((hold & Q("u_regs.write_q")) | (~hold & Q("ahb_write")))
define ahb_support = test_mode hresetn u_ahb_reset_sync.stage2_q u_regs.phase[*] u_regs.ahb_readyout ahb_sel ahb_ready ahb_trans[1] u_regs.write_q ahb_write
define address_support = u_regs.addr_q[2] u_regs.addr_q[3] u_regs.addr_q[4] u_regs.addr_q[5] ahb_addr[2] ahb_addr[3] ahb_addr[4] ahb_addr[5]
# The select leaves out the core wait, in which no AHB-side value is loaded.
# The load also takes a core read's completion, in which the select is 0.
params_select: u_regs.phase[*] address_support = ~core_wait & ((hold & word_is_3("u_regs.addr_q")) | (~hold & word_is_3("ahb_addr")))
ahb_load: ahb_support u_regs.read_request u_regs.u_ack_sync.stage2_q u_regs.u_core_reset_sync.stage2_q = (~core_wait & request_start & ahb_reset_n & ~request_write) | (core_wait & (~Q("u_regs.u_core_reset_sync.stage2_q") | (Q("u_regs.read_request") & Q("u_regs.u_ack_sync.stage2_q"))))
