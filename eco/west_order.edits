# Connections of the spare cells for STATUS.WEST_ORDER and PARAMS.REVISION
# PIN (instance/pin) and the net that it joins: a net of eco/west_order.nets
# by query and polarity, or a new net by name. A pin that held a register's
# data input is moved to the new net, and its old net goes to the spare gate.
# Where a query finds several copies of a net, the one driven nearest to the
# pin is taken.

# WEST_ORDER, sticky: next = reset ? 0 : (west_order & !capture) | west_event
# OAI22 = !((keep_n | west_order_n) & (reset | west_event_n))
spare_merge_east_flop/QN          new:eco_west_order_n
spare_merge_east_flop/D           new:eco_west_order_next
spare_merge_east_oai22/Y          new:eco_west_order_next
spare_merge_east_oai22/A1         query:sticky_keep:inverted
spare_merge_east_oai22/A2         new:eco_west_order_n
spare_merge_east_oai22/B1         query:core_reset_n:inverted
spare_merge_east_oai22/B2         query:west_event:inverted

# STATUS[7] into the core's read data: bit7 | (read_load & status_select & west_order)
spare_counters_nand2/A            query:read_load:true
spare_counters_nand2/B            query:status_select:true
spare_counters_nand2/Y            new:eco_status_load_n
spare_counters_nor2/A             new:eco_status_load_n
spare_counters_nor2/B             new:eco_west_order_n
spare_counters_nor2/Y             new:eco_status_west_order
spare_counters_mux2/A1            query:status_bit7_next:true
spare_counters_mux2/B1            new:eco_status_west_order
spare_counters_mux2/Y             new:eco_status_bit7_next
u_counters.read_data[7]$_DFFE_PP_/D  new:eco_status_bit7_next

# PARAMS[25:24] = 3 on an AHB-side load of PARAMS: bit | (load & params_select)
spare_regs_mux2/A1                query:params_bit24_next:true
spare_regs_mux2/B1                query:ahb_load:true
spare_regs_mux2/B2                query:params_select:true
spare_regs_mux2/Y                 new:eco_params_bit24_next
u_regs.ahb_rdata[24]$_DFFE_PP_/D  new:eco_params_bit24_next
spare_regs_aoi22/A1               query:params_bit25_next:true
spare_regs_aoi22/B1               query:ahb_load:true
spare_regs_aoi22/B2               query:params_select:true
spare_regs_aoi22/Y                new:eco_params_bit25_next_n
spare_regs_inv/A                  new:eco_params_bit25_next_n
spare_regs_inv/Y                  new:eco_params_bit25_next
u_regs.ahb_rdata[25]$_DFFE_PP_/D  new:eco_params_bit25_next
