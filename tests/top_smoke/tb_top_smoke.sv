// Smoke test of psr_top: configure, merge a few rows and check them
`timescale 1ps / 1ps

module tb_top_smoke;

  import psr_pkg::*;

  localparam int ROW_WIDTH = 32 * COLUMNS;
  localparam int MAX_ROWS = 256;
  // hclk runs a little below 500 MHz, so that its edges drift against clk
  // and the crossings see many phases.
  localparam int CORE_HALF = 500;
  localparam int AHB_HALF = 1030;
  localparam int TIMEOUT_CYCLES = 20000;

  // Credits withheld by the receiver in this window of core cycles, to make
  // the east link stall.
  localparam int HOLD_START = 150;
  localparam int HOLD_END = 190;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_HALF) clk = !clk;
  always #(AHB_HALF) hclk = !hclk;

  // Ports
  logic                 loc_valid = 1'b0;
  logic                 loc_ready;
  logic [ROW_WIDTH-1:0] loc_data = '0;
  logic [31:0]          loc_scale = '0;
  logic [15:0]          loc_tag = '0;
  logic                 west_valid = 1'b0;
  logic [ROW_WIDTH-1:0] west_data = '0;
  logic [6:0]           west_tag = '0;
  logic                 west_credit;
  logic                 east_valid;
  logic [ROW_WIDTH-1:0] east_data;
  logic [6:0]           east_tag;
  logic                 east_credit = 1'b0;
  logic                 ahb_sel = 1'b0;
  logic [7:0]           ahb_addr = '0;
  logic [1:0]           ahb_trans = '0;
  logic                 ahb_write = 1'b0;
  logic [2:0]           ahb_size = 3'd2;
  logic [31:0]          ahb_wdata = '0;
  logic                 ahb_readyout;
  logic [31:0]          ahb_rdata;
  logic                 ahb_resp;
  logic [15:0]          scan_out;

  psr_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .loc_valid(loc_valid),
    .loc_ready(loc_ready),
    .loc_data(loc_data),
    .loc_scale(loc_scale),
    .loc_tag(loc_tag),
    .west_valid(west_valid),
    .west_data(west_data),
    .west_tag(west_tag),
    .west_credit(west_credit),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_tag(east_tag),
    .east_credit(east_credit),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_readyout),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Stimulus and expected rows
  logic [16+32+ROW_WIDTH-1:0] local_rows [MAX_ROWS];
  logic [8+ROW_WIDTH-1:0]     west_rows [MAX_ROWS];
  logic [8+ROW_WIDTH-1:0]     east_rows [MAX_ROWS];
  logic [31:0]                counts [5];
  int local_count;
  int west_count;
  int east_count;
  int failures = 0;

  initial begin
    string folder;
    if (!$value$plusargs("rows=%s", folder)) begin
      $display("SMOKE FAIL: no +rows=FOLDER");
      $finish;
    end
    $readmemh({folder, "/local.hex"}, local_rows);
    $readmemh({folder, "/west.hex"}, west_rows);
    $readmemh({folder, "/east.hex"}, east_rows);
    $readmemh({folder, "/counts.hex"}, counts);
    local_count = int'(counts[0]);
    west_count = int'(counts[1]);
    east_count = int'(counts[2]);
  end

  // Core cycle count
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Local sender
  // Inputs change at the falling edge, and loc_ready seen there is the value
  // that the next rising edge samples.
  logic traffic = 1'b0;
  int local_sent = 0;
  logic local_taken = 1'b0;

  always @(negedge clk) begin
    if (local_taken) begin
      local_sent = local_sent + 1;
    end
    if (traffic && local_sent < local_count && ($urandom_range(7) != 0 || loc_valid)) begin
      loc_valid <= 1'b1;
      {loc_tag, loc_scale, loc_data} <= local_rows[local_sent];
    end else begin
      loc_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    #1;
    local_taken = loc_valid && loc_ready;
  end

  // West sender with credits
  int west_sent = 0;
  int west_credits = LINK_ENTRIES;

  always @(negedge clk) begin
    if (west_credit) begin
      west_credits = west_credits + 1;
    end
    if (traffic && west_sent < west_count && west_credits > 0 && $urandom_range(3) != 0) begin
      west_valid <= 1'b1;
      west_tag <= west_rows[west_sent][ROW_WIDTH +: 7];
      west_data <= west_rows[west_sent][ROW_WIDTH-1:0];
      west_sent = west_sent + 1;
      west_credits = west_credits - 1;
    end else begin
      west_valid <= 1'b0;
    end
  end

  // East receiver
  // Each row's credit comes back three cycles after the row, as from a
  // receiver of this design, except in the hold window.
  int east_received = 0;
  int credit_owed = 0;
  logic [3:0] credit_delay = '0;

  always @(negedge clk) begin
    east_credit <= 1'b0;
    if (credit_delay[0]) begin
      credit_owed = credit_owed + 1;
    end
    credit_delay = credit_delay >> 1;
    if (east_valid) begin
      if (east_received >= east_count) begin
        $display("SMOKE FAIL: east row %0d beyond the %0d expected", east_received, east_count);
        failures = failures + 1;
      end else if ({1'b0, east_tag, east_data} !== east_rows[east_received]) begin
        $display("SMOKE FAIL: east row %0d tag %h, expected %h", east_received, east_tag,
                 east_rows[east_received][ROW_WIDTH +: 7]);
        for (int column = 0; column < COLUMNS; column++) begin
          if (east_data[32*column +: 32] !== east_rows[east_received][32*column +: 32]) begin
            $display("  column %0d: %h, expected %h", column, east_data[32*column +: 32],
                     east_rows[east_received][32*column +: 32]);
          end
        end
        failures = failures + 1;
      end
      east_received = east_received + 1;
      credit_delay[2] = 1'b1;
    end
    if (credit_owed > 0 && (cycle < HOLD_START || cycle > HOLD_END)) begin
      east_credit <= 1'b1;
      credit_owed = credit_owed - 1;
    end
  end

  // AHB master
  task automatic ahb_transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = addr;
    ahb_size = 3'd2;
    while (!ahb_readyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    while (!ahb_readyout) begin
      @(negedge hclk);
    end
    rdata = ahb_rdata;
    error = ahb_resp;
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] value, input logic refused);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, addr, value, rdata, error);
    if (error !== refused) begin
      $display("SMOKE FAIL: write of %h to %h gave response %b, expected %b", value, addr, error, refused);
      failures = failures + 1;
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b0, addr, 32'd0, rdata, error);
    if (error !== 1'b0 || rdata !== value) begin
      $display("SMOKE FAIL: read of %h gave %h (response %b), expected %h", addr, rdata, error, value);
      failures = failures + 1;
    end
  endtask

  // Sequence
  logic [31:0] params;
  logic [31:0] stall_cycles;
  logic        ignored;

  initial begin
    params = {8'd0, 8'(LINK_LOOP), 8'(LINK_ENTRIES), 8'(BYPASS_DEPTH)};
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    // Configuration
    expect_read(8'h0C, params);
    expect_write(8'h10, 32'(counts[3]), 1'b0);
    expect_write(8'h14, 32'(counts[4]), 1'b0);
    expect_write(8'h14, 32'd0, 1'b1);
    expect_write(8'h04, 32'd0, 1'b0);
    expect_read(8'h14, 32'(counts[4]));
    expect_write(8'h00, 32'd1, 1'b0);
    expect_write(8'h10, 32'd3, 1'b1);

    // Traffic
    wait (u_dut.running);
    traffic = 1'b1;
    while (east_received < east_count && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // Status and counters
    expect_read(8'h08, 32'h6);
    expect_read(8'h20, 32'(local_count));
    expect_read(8'h28, 32'(west_count));
    expect_read(8'h2C, 32'(east_count));
    expect_read(8'h30, 32'd0);
    ahb_transfer(1'b0, 8'h24, 32'd0, stall_cycles, ignored);

    if (east_received != east_count) begin
      $display("SMOKE FAIL: %0d of %0d east rows after %0d cycles", east_received, east_count, cycle);
      failures = failures + 1;
    end
    $display("smoke: %0d local, %0d west, %0d east rows, %0d stall cycles", local_sent, west_sent,
             east_received, stall_cycles);
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
