// Four-state reset check of psr_top from an unknown start
`timescale 1ns/1ps

module xcheck_tb;

  import psr_pkg::*;

  localparam int ROW_WIDTH = 32 * COLUMNS;
  localparam int TAG_BITS = $clog2(SLOTS) + $clog2(ROWS);

  // Minimum reset lengths of the specification (Resets)
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;

  localparam int SETTLE_CYCLES = 64;
  localparam int READ_LIMIT = 64;
  localparam int LAST_REGISTER = 'h30;

  // Control outputs, the core's first, each watched in its own clock
  localparam int CONTROLS = 6;
  localparam int CORE_CONTROLS = 4;
  localparam string CONTROL_NAME [CONTROLS] = '{"loc_ready", "west_credit", "east_valid", "scan_out",
                                                "ahb_readyout", "ahb_resp"};

  realtime clk_period = 1.0;
  realtime hclk_period = 2.0;
  realtime hclk_offset;
  int unsigned seed = 1;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic                 loc_valid = 1'b0;
  logic [ROW_WIDTH-1:0] loc_data = '0;
  logic [31:0]          loc_scale = '0;
  logic [15:0]          loc_tag = '0;
  logic                 west_valid = 1'b0;
  logic [ROW_WIDTH-1:0] west_data = '0;
  logic [TAG_BITS-1:0]  west_tag = '0;
  logic                 east_credit = 1'b0;
  logic                 ahb_sel = 1'b0;
  logic [7:0]           ahb_addr = '0;
  logic [1:0]           ahb_trans = 2'b00;
  logic                 ahb_write = 1'b0;
  logic [2:0]           ahb_size = 3'd2;
  logic [31:0]          ahb_wdata = '0;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [TILES-1:0]     scan_in = '0;

  wire                  loc_ready;
  wire                  west_credit;
  wire                  east_valid;
  wire [ROW_WIDTH-1:0]  east_data;
  wire [TAG_BITS-1:0]   east_tag;
  wire                  ahb_readyout;
  wire [31:0]           ahb_rdata;
  wire                  ahb_resp;
  wire [TILES-1:0]      scan_out;

  // A lone slave: the bus's ready is the slave's own, and an unknown one counts as ready so that the bus goes on.
  wire ahb_ready = ahb_readyout !== 1'b0;

  psr_top dut (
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
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watch of the control outputs
  bit      watching [CONTROLS];
  int      samples [CONTROLS];
  int      unknown [CONTROLS];
  realtime first_unknown [CONTROLS];

  function automatic logic [TILES-1:0] control(int index);
    case (index)
      0: return loc_ready;
      1: return west_credit;
      2: return east_valid;
      3: return scan_out;
      4: return ahb_readyout;
      default: return ahb_resp;
    endcase
  endfunction

  function automatic void watch(int index);
    if (!watching[index]) begin
      return;
    end
    samples[index]++;
    if ($isunknown(control(index))) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      watch(index);
    end
  end

  always @(negedge hclk) begin
    for (int index = CORE_CONTROLS; index < CONTROLS; index++) begin
      watch(index);
    end
  end

  function automatic int unknown_bits(logic [ROW_WIDTH-1:0] value);
    int count = 0;
    for (int index = 0; index < ROW_WIDTH; index++) begin
      count += $isunknown(value[index]);
    end
    return count;
  endfunction

  // One AHB read; the data phase ends at the first edge with ahb_readyout high
  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data, output logic response,
                          output int waits);
    @(posedge hclk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= address;
    ahb_write <= 1'b0;
    @(posedge hclk);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_readyout !== 1'b1 && waits < READ_LIMIT);
    data = ahb_rdata;
    response = ahb_resp;
  endtask

  initial begin
    int failures;
    int start_unknown;
    string text;
    logic [31:0] data;
    logic response;
    int waits;

    // Assertions wait for the core reset. Until it has acted, the enables of the
    // banks are unknown and the bank's collision assertion would fire on them.
    $assertoff(0, dut);
    failures = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period));
    void'($urandom(seed));

    // Clocks, hclk at a phase that the seed picks
    hclk_offset = hclk_period * ($urandom_range(999) + 1) / 1000.0;
    $display("clk %0.2f ns, hclk %0.2f ns starting at %0.3f ns", clk_period, hclk_period, hclk_offset);
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2) hclk = ~hclk;
      end
    join_none

    // Data inputs at random but known values
    for (int word = 0; word < ROW_WIDTH / 32; word++) begin
      loc_data[32 * word +: 32] = $urandom();
      west_data[32 * word +: 32] = $urandom();
    end
    loc_scale = $urandom();
    loc_tag = $urandom();
    west_tag = $urandom();
    ahb_wdata = $urandom();

    // Both resets assert together, asynchronously, before the first edge
    #(0.1 * clk_period);
    start_unknown = 0;
    text = "";
    foreach (CONTROL_NAME[index]) begin
      if ($isunknown(control(index))) begin
        start_unknown++;
        text = {text, " ", CONTROL_NAME[index]};
      end
    end
    $display("start: %0d of %0d control outputs unknown:%s", start_unknown, CONTROLS, text);
    if (start_unknown == 0) begin
      $error("start: no control output is unknown, so the simulation did not start from X");
      failures++;
    end
    rst_n = 1'b0;
    hresetn = 1'b0;

    // Releases at the minimum lengths, rst_n after a clk edge and hresetn with an hclk edge
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        $asserton(0, dut);
        for (int index = 0; index < CORE_CONTROLS; index++) begin
          watching[index] = 1'b1;
        end
        $display("rst_n released at %0.2f ns after %0d clk edges", $realtime, CORE_RESET_CYCLES);
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
        for (int index = CORE_CONTROLS; index < CONTROLS; index++) begin
          watching[index] = 1'b1;
        end
        $display("hresetn released at %0.2f ns after %0d hclk edges", $realtime, AHB_RESET_CYCLES);
      end
    join

    repeat (SETTLE_CYCLES) @(posedge clk);

    // Every register, AHB and core side
    for (int address = 0; address <= LAST_REGISTER; address += 4) begin
      ahb_read(8'(address), data, response, waits);
      if (waits >= READ_LIMIT) begin
        $error("read of 0x%02h: no end of the data phase after %0d hclk cycles", address, waits);
        failures++;
      end else begin
        $display("read of 0x%02h: %08h, response %b after %0d cycles, %0d unknown data bits", address, data,
                 response, waits, unknown_bits(ROW_WIDTH'(data)));
      end
    end
    repeat (4) @(posedge clk);

    foreach (CONTROL_NAME[index]) begin
      if (samples[index] == 0) begin
        $error("%s: never sampled", CONTROL_NAME[index]);
        failures++;
      end else if (unknown[index] != 0) begin
        $error("%s: unknown in %0d of %0d samples after its reset, first at %0.2f ns", CONTROL_NAME[index],
               unknown[index], samples[index], first_unknown[index]);
        failures++;
      end else begin
        $display("%s: known in all %0d samples after its reset", CONTROL_NAME[index], samples[index]);
      end
    end

    // Data registers have no reset, so their outputs are reported only.
    $display("east_data: %0d of %0d bits unknown (data, not judged)", unknown_bits(east_data), ROW_WIDTH);
    $display("east_tag: %0d of %0d bits unknown (data, not judged)", unknown_bits(ROW_WIDTH'(east_tag)),
             TAG_BITS);

    if (failures == 0) begin
      $display("XCHECK PASS: no control output unknown after both resets at their minimum lengths, seed %0d",
               seed);
    end else begin
      $display("XCHECK FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
