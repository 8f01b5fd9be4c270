// Two columns of the merge datapath, acc + (nbr + s * local), from P1 to R.
// Each lane multiplies its local column by the scale in M1 to M3, adds the
// west row's column from the bypass store in A1 to A3, and adds the running
// sum in B1 to R. A stage's clock runs only on an advancing edge that brings
// it a valid row, and the store takes west rows on gates of its own, whatever
// the stall.
module psr_tile
  import psr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stall,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_nbr,
  input  logic [31:0]                in_scale,
  input  logic [63:0]                in_local,
  input  logic                       west_write,
  input  logic [LINK_INDEX_BITS-1:0] west_index,
  input  logic [63:0]                west_data,
  input  logic [LINK_INDEX_BITS-1:0] nbr_index,
  input  logic [63:0]                acc_data,
  output logic [63:0]                result,
  input  logic                       scan_en,
  // scan_in gets its load only when the flow stitches the chain
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int LANES = 2;
  localparam logic [63:0] ABSENT_PAIR = {FP_NEG_ZERO, FP_NEG_ZERO};

  // Scan output until stitching
  assign scan_out = '0;

  // Gate enables
  // Every gate is held open during reset, because stall is high then and the
  // gated valid bits must still see their synchronous clear.
  logic advance;
  logic in_reset;

  assign advance = !stall;
  assign in_reset = !rst_n;

  // Valid bits
  logic p1_valid;
  logic m1_valid;
  logic m2_valid;
  logic m3_valid;
  logic a1_valid;
  logic a2_valid;
  logic a3_valid;
  logic b1_valid;
  logic b2_valid;
  logic b3_valid;

  // Stage clocks
  logic clk_control;
  logic clk_p1;
  logic clk_m1;
  logic clk_m2;
  logic clk_m3;
  logic clk_a1;
  logic clk_a2;
  logic clk_a3;
  logic clk_b1;
  logic clk_b2;
  logic clk_b3;
  logic clk_r;

  psr_clock_gate u_gate_control (
    .clk(clk),
    .enable(advance || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_control)
  );

  psr_clock_gate u_gate_p1 (
    .clk(clk),
    .enable((advance && in_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_p1)
  );

  psr_clock_gate u_gate_m1 (
    .clk(clk),
    .enable((advance && p1_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_m1)
  );

  psr_clock_gate u_gate_m2 (
    .clk(clk),
    .enable((advance && m1_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_m2)
  );

  psr_clock_gate u_gate_m3 (
    .clk(clk),
    .enable((advance && m2_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_m3)
  );

  psr_clock_gate u_gate_a1 (
    .clk(clk),
    .enable((advance && m3_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_a1)
  );

  psr_clock_gate u_gate_a2 (
    .clk(clk),
    .enable((advance && a1_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_a2)
  );

  psr_clock_gate u_gate_a3 (
    .clk(clk),
    .enable((advance && a2_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_a3)
  );

  psr_clock_gate u_gate_b1 (
    .clk(clk),
    .enable((advance && a3_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_b1)
  );

  psr_clock_gate u_gate_b2 (
    .clk(clk),
    .enable((advance && b1_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_b2)
  );

  psr_clock_gate u_gate_b3 (
    .clk(clk),
    .enable((advance && b2_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_b3)
  );

  psr_clock_gate u_gate_r (
    .clk(clk),
    .enable((advance && b3_valid) || in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_r)
  );

  // Valid pipeline
  always_ff @(posedge clk_control) begin
    if (in_reset) begin
      p1_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
    end else begin
      p1_valid <= in_valid;
      m1_valid <= p1_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      a1_valid <= m3_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      b1_valid <= a3_valid;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
    end
  end

  // Merge tag pipeline
  // Each flag is carried only as far as its last reader, the nbr select as
  // the row leaves P1 and the first-slice flag into B1.
  logic p1_first;
  logic p1_nbr;
  logic m1_first;
  logic m2_first;
  logic m3_first;
  logic a1_first;
  logic a2_first;
  logic a3_first;

  always_ff @(posedge clk_control) begin
    p1_first <= in_first;
    p1_nbr <= in_nbr;
    m1_first <= p1_first;
    m2_first <= m1_first;
    m3_first <= m2_first;
    a1_first <= m3_first;
    a2_first <= a1_first;
    a3_first <= a2_first;
  end

  // Stage P1
  // The store index arrives with the row and is held one-hot, so that the
  // read as the row leaves P1 starts from a local register.
  logic [31:0]             p1_scale;
  logic [63:0]             p1_local;
  logic [LINK_ENTRIES-1:0] p1_head;

  always_ff @(posedge clk_p1) begin
    p1_scale <= in_scale;
    p1_local <= in_local;
    for (int entry = 0; entry < LINK_ENTRIES; entry++) begin
      p1_head[entry] <= nbr_index == LINK_INDEX_BITS'(entry);
    end
  end

  // Bypass store
  logic [63:0] store [LINK_ENTRIES];

  for (genvar entry = 0; entry < LINK_ENTRIES; entry++) begin : g_store
    logic        clk_entry;
    logic [63:0] entry_data;

    psr_clock_gate u_gate_entry (
      .clk(clk),
      .enable((west_write && west_index == LINK_INDEX_BITS'(entry)) || in_reset),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_data <= west_data;
    end

    assign store[entry] = entry_data;
  end

  // Store head
  logic [63:0] store_head;

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < LINK_ENTRIES; entry++) begin
      store_head = store_head | (store[entry] & {64{p1_head[entry]}});
    end
  end

  // Neighbor operand, M1 to M3
  logic [63:0] m1_nbr;
  logic [63:0] m2_nbr;
  logic [63:0] m3_nbr;

  always_ff @(posedge clk_m1) begin
    m1_nbr <= p1_nbr ? store_head : ABSENT_PAIR;
  end

  always_ff @(posedge clk_m2) begin
    m2_nbr <= m1_nbr;
  end

  always_ff @(posedge clk_m3) begin
    m3_nbr <= m2_nbr;
  end

  // Lanes
  logic [63:0] a3_sum;
  logic [63:0] b1_sum;
  logic [63:0] b1_acc;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Product, M1 to M3
    logic [31:0] product;

    psr_fp_mul u_mul (
      .clk_stage1(clk_m1),
      .clk_stage2(clk_m2),
      .clk_stage3(clk_m3),
      .a(p1_scale),
      .b(p1_local[32*lane +: 32]),
      .result(product)
    );

    // Neighbor sum, A1 to A3
    psr_fp_add u_add_nbr (
      .clk_stage1(clk_a1),
      .clk_stage2(clk_a2),
      .clk_stage3(clk_a3),
      .a(m3_nbr[32*lane +: 32]),
      .b(product),
      .result(a3_sum[32*lane +: 32])
    );

    // Running sum, B2 to R
    psr_fp_add u_add_acc (
      .clk_stage1(clk_b2),
      .clk_stage2(clk_b3),
      .clk_stage3(clk_r),
      .a(b1_acc[32*lane +: 32]),
      .b(b1_sum[32*lane +: 32]),
      .result(result[32*lane +: 32])
    );
  end

  // Stage B1
  // The SRAM data comes straight from the bank's read, so it passes through
  // one select only before it is registered.
  always_ff @(posedge clk_b1) begin
    b1_sum <= a3_sum;
    b1_acc <= a3_first ? ABSENT_PAIR : acc_data;
  end

endmodule
