u_merge_ctrl.error_west_order
u_counters.read_data[7]
u_regs.ahb_rdata[24]
u_regs.ahb_rdata[25]
