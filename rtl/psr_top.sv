// Top of the reduction fabric: port registers, stall, sixteen tiles and banks.
// The local port register is stage P0. It holds the row and the merge tag that
// the arrival counters give it as it is taken. The west port register takes a
// row every cycle that one arrives, whatever the stall, and the east port
// register is stage E. The stall register holds every tile and the merge
// control on the next edge, and the wide data registers run on clock gates
// that open only for a transfer, or throughout reset.
module psr_top
  import psr_pkg::*;
#(
  localparam int ROW_WIDTH = 32 * COLUMNS,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int TAG_BITS = SLOT_BITS + ROW_BITS,
  localparam int SLICES_FIELD_BITS = $clog2(MAX_SLICES + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  // hresetn is released synchronously to hclk, so the address-phase register
  // takes it as a synchronous reset while the synchronizer clears on it.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 hresetn,
  /* verilator lint_on SYNCASYNCNET */

  // Local port
  input  logic                 loc_valid,
  output logic                 loc_ready,
  input  logic [ROW_WIDTH-1:0] loc_data,
  input  logic [31:0]          loc_scale,
  input  logic [15:0]          loc_tag,

  // West input
  input  logic                 west_valid,
  input  logic [ROW_WIDTH-1:0] west_data,
  input  logic [TAG_BITS-1:0]  west_tag,
  output logic                 west_credit,

  // East output
  output logic                 east_valid,
  output logic [ROW_WIDTH-1:0] east_data,
  output logic [TAG_BITS-1:0]  east_tag,
  input  logic                 east_credit,

  // AHB-Lite
  input  logic                 ahb_sel,
  input  logic [7:0]           ahb_addr,
  // HTRANS[0] only tells SEQ from NONSEQ, and the port treats both alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ahb_write,
  input  logic [2:0]           ahb_size,
  input  logic [31:0]          ahb_wdata,
  input  logic                 ahb_ready,
  output logic                 ahb_readyout,
  output logic [31:0]          ahb_rdata,
  output logic                 ahb_resp,

  // Scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  // Scan input 15 starts the hclk chain, which the layout stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILES-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILES-1:0]     scan_out
);

  // Core reset
  logic core_reset_sync_n;
  logic core_rst_n;

  psr_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_sync_n;
  end

  // AHB reset
  logic ahb_rst_n;

  psr_reset_sync u_ahb_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(ahb_rst_n)
  );

  // Stall and ready
  // The stall takes its reset term from the synchronizer, one edge ahead of
  // the distribution register, so that it is set in exactly the cycles in
  // which the core is held in reset. One copy runs the top's own logic and
  // each tile column gets its own.
  logic                 stall_next;
  logic                 intake_next;
  logic                 stall_d;
  logic                 stall_q;
  logic [TILES/2-1:0]   stall_tile_q;
  logic                 ready_q;

  assign stall_d = stall_next || !core_reset_sync_n;

  always_ff @(posedge clk) begin
    stall_q <= stall_d;
    stall_tile_q <= {(TILES/2){stall_d}};
    ready_q <= intake_next && !stall_d;
  end

  // The pin forces ready low from the moment the reset asserts.
  assign loc_ready = ready_q && rst_n;

  // Local port register, P0
  // The port takes the tag, the row and its scale into P0 unchanged, and its
  // gate opens on the registered ready alone, so that no input port drives a
  // gate enable or logic ahead of its first register. The merge control reads
  // the slot's arrival counter from P0's registered tag. Rows loaded while
  // loc_valid is low are never used: p0_valid qualifies them.
  logic                 take;
  logic                 p0_valid;
  logic [15:0]          p0_tag;
  logic                 p0_first;
  logic                 p0_nbr;
  logic                 local_clk;
  logic [ROW_WIDTH-1:0] p0_data;
  logic [31:0]          p0_scale;

  assign take = loc_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      p0_valid <= 1'b0;
    end else if (!stall_q) begin
      p0_valid <= take;
    end
  end

  psr_clock_gate u_local_gate (
    .clk(clk),
    .enable(ready_q || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(local_clk)
  );

  always_ff @(posedge local_clk) begin
    p0_tag <= loc_tag;
    p0_data <= loc_data;
    p0_scale <= loc_scale;
  end

  // West port register
  logic                 west_room;
  logic                 west_valid_q;
  logic                 west_write_q;
  logic [TAG_BITS-1:0]  west_tag_q;
  logic [ROW_WIDTH-1:0] west_data_q;

  // The port registers also take the synchronizer's output, so that no row
  // or credit passes at the first edge of a core reset, one edge before the
  // distribution register holds the logic.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      west_valid_q <= 1'b0;
      west_write_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid && core_reset_sync_n;
      west_write_q <= west_valid && west_room && core_reset_sync_n;
    end
  end

  // The west tag and row are taken every cycle, ungated, and west_valid_q
  // qualifies them, so that west_valid drives no gate enable.
  always_ff @(posedge clk) begin
    west_tag_q <= west_tag;
    west_data_q <= west_data;
  end

  // East port register, E
  logic                 east_send;
  logic [TAG_BITS-1:0]  east_tag_next;
  logic                 east_clk;
  logic [ROW_WIDTH-1:0] row_result;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= east_send && core_reset_sync_n;
    end
  end

  psr_clock_gate u_east_gate (
    .clk(clk),
    .enable(east_send || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_tag <= east_tag_next;
    east_data <= row_result;
  end

  // Credit registers
  logic credit_in_q;
  logic west_credit_next;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_in_q <= 1'b0;
      west_credit <= 1'b0;
    end else begin
      credit_in_q <= east_credit;
      west_credit <= west_credit_next && core_reset_sync_n;
    end
  end

  // Merge control
  logic                                    enable_sync;
  logic                                    chain_first;
  logic [SLOTS-1:0][SLICES_FIELD_BITS-1:0] slices;
  logic [LINK_INDEX_BITS-1:0]              west_index;
  logic [LINK_INDEX_BITS-1:0]              nbr_index;
  logic                                    sram_read_enable;
  logic [TAG_BITS-1:0]                     sram_read_address;
  logic                                    sram_write_enable;
  logic [TAG_BITS-1:0]                     sram_write_address;
  logic                                    running;
  logic                                    idle;
  logic                                    error_order;
  logic                                    error_overflow;
  logic                                    error_west_unexpected;
  logic                                    error_credit;
  logic                                    error_west_order;
  logic                                    merge_event;
  logic                                    order_local_event;
  logic                                    order_west_event;

  psr_merge_ctrl u_merge_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall_q(stall_q),
    .enable_sync(enable_sync),
    .chain_first(chain_first),
    .slices(slices),
    .p0_valid(p0_valid),
    .p0_tag(p0_tag),
    .p0_first(p0_first),
    .p0_nbr(p0_nbr),
    .stall_next(stall_next),
    .intake_next(intake_next),
    .west_valid_q(west_valid_q),
    .west_write_q(west_write_q),
    .west_tag_q(west_tag_q),
    .west_room(west_room),
    .west_index(west_index),
    .nbr_index(nbr_index),
    .west_credit_next(west_credit_next),
    .credit_in_q(credit_in_q),
    .east_send(east_send),
    .east_tag_next(east_tag_next),
    .sram_read_enable(sram_read_enable),
    .sram_read_address(sram_read_address),
    .sram_write_enable(sram_write_enable),
    .sram_write_address(sram_write_address),
    .running(running),
    .idle(idle),
    .error_order(error_order),
    .error_overflow(error_overflow),
    .error_west_unexpected(error_west_unexpected),
    .error_credit(error_credit),
    .error_west_order(error_west_order),
    .merge_event(merge_event),
    .order_local_event(order_local_event),
    .order_west_event(order_west_event)
  );

  // Register port
  logic        read_request_sync;
  logic [3:0]  read_select;
  logic        read_ack;
  logic [31:0] read_data;

  psr_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_rst_n(ahb_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_transfer(ahb_trans[1]),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .enable_sync(enable_sync),
    .chain_first(chain_first),
    .core_slices(slices),
    .read_request_sync(read_request_sync),
    .read_select(read_select),
    .read_ack(read_ack),
    .read_data(read_data)
  );

  // Counters
  psr_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .merge_event(merge_event),
    .stall_event(stall_q && core_rst_n),
    .west_event(west_valid_q),
    .east_event(east_valid),
    .order_local_event(order_local_event),
    .order_west_event(order_west_event),
    .status({error_west_order, error_credit, error_west_unexpected, error_overflow, error_order, idle, running}),
    .read_request(read_request_sync),
    .read_select(read_select),
    .read_ack(read_ack),
    .read_data(read_data)
  );

  // Scan chains through the tiles
  // The fifteen clk chains take the tiles' own chains in tile order, west to
  // east, four or five each. The layout appends the top's own clk flops to the
  // chains of four and stitches the hclk chain, so the last tile chain of each
  // chain is left open here, and so is scan input 15.
  localparam int TILE_CHAINS = TILES * TILE_SCAN_CHAINS;
  localparam int CORE_CHAINS = TILES - 1;

  logic [TILE_CHAINS-1:0] tile_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_CHAINS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar chain = 0; chain < CORE_CHAINS; chain++) begin : g_scan_chain
    localparam int FIRST = chain * TILE_CHAINS / CORE_CHAINS;
    localparam int NEXT = (chain + 1) * TILE_CHAINS / CORE_CHAINS;

    assign tile_scan_in[FIRST] = scan_in[chain];
    for (genvar segment = FIRST + 1; segment < NEXT; segment++) begin : g_segment
      assign tile_scan_in[segment] = tile_scan_out[segment - 1];
    end
  end

  // Tiles and banks

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [63:0] acc_data;
    logic [63:0] result;

    psr_tile u_tile (
      .clk(clk),
      .rst_n(core_rst_n),
      .stall(stall_tile_q[tile / 2]),
      .in_valid(p0_valid),
      .in_first(p0_first),
      .in_nbr(p0_nbr),
      .in_scale(p0_scale),
      .in_local(p0_data[64*tile +: 64]),
      .west_write(west_write_q),
      .west_index(west_index),
      .west_data(west_data_q[64*tile +: 64]),
      .nbr_index(nbr_index),
      .acc_data(acc_data),
      .result(result),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[TILE_SCAN_CHAINS*tile +: TILE_SCAN_CHAINS]),
      .scan_out(tile_scan_out[TILE_SCAN_CHAINS*tile +: TILE_SCAN_CHAINS])
    );

    psr_sram u_bank (
      .clk(clk),
      .read_enable(sram_read_enable),
      .read_address(sram_read_address),
      .write_enable(sram_write_enable),
      .write_address(sram_write_address),
      .write_data(result),
      .read_data(acc_data)
    );

    assign row_result[64*tile +: 64] = result;
  end

  // Scan outputs until stitching
  assign scan_out = '0;

endmodule
