// Smoke test of one tile, with stalls, bubbles and store writes
module tb_psr_tile;

  import psr_pkg::*;

  localparam int MAX_ROWS = 256;
  localparam int STAGES = 11;
  localparam int STAGE_P1 = 0;
  localparam int STAGE_A3 = 6;
  localparam int STAGE_R = 10;
  localparam int CYCLE_LIMIT = 5000;
  localparam int STALL_PERCENT = 25;
  localparam int BUBBLE_PERCENT = 20;
  localparam int LAGGING_CYCLES = 80;
  localparam int LAGGING_WEST_PERCENT = 10;
  localparam int LEADING_WEST_PERCENT = 90;

  localparam logic [7:0] FLAG_FIRST = 8'h01;
  localparam logic [7:0] FLAG_NBR = 8'h02;
  localparam logic [7:0] FLAG_LAST = 8'h04;

  // Tile ports
  logic                       clk;
  logic                       rst_n;
  logic                       stall;
  logic                       in_valid;
  logic                       in_first;
  logic                       in_nbr;
  logic [31:0]                in_scale;
  logic [63:0]                in_local;
  logic                       west_write;
  logic [LINK_INDEX_BITS-1:0] west_index;
  logic [63:0]                west_data;
  logic [LINK_INDEX_BITS-1:0] nbr_index;
  logic [63:0]                acc_data;
  logic [63:0]                result;
  logic                       scan_en;
  logic                       scan_in;
  logic                       scan_out;

  psr_tile dut (.*);

  initial begin
    clk = 1'b0;
  end

  always #0.5 clk = !clk;

  // Rows from the model
  logic [7:0]  row_flags [MAX_ROWS];
  logic [31:0] row_scale [MAX_ROWS];
  logic [63:0] row_local [MAX_ROWS];
  logic [63:0] row_west [MAX_ROWS];
  logic [63:0] row_acc [MAX_ROWS];
  logic [63:0] row_expected [MAX_ROWS];
  int          row_west_sequence [MAX_ROWS];
  int          west_row [MAX_ROWS];
  int          row_count;
  int          west_count;

  task automatic fail_test(input string reason);
    $display("%s", reason);
    $display("TILE FAIL");
    $fatal(1);
  endtask

  task automatic load_rows(input string path);
    int file;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail_test({"cannot open ", path});
    end
    fields = $fscanf(file, "%d\n", row_count);
    if (fields != 1 || row_count < 1 || row_count > MAX_ROWS) begin
      fail_test({"bad row count in ", path});
    end
    west_count = 0;
    for (int row = 0; row < row_count; row++) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", row_flags[row], row_scale[row], row_local[row],
                       row_west[row], row_acc[row], row_expected[row]);
      if (fields != 6) begin
        fail_test($sformatf("bad row %0d in %s", row, path));
      end
      row_west_sequence[row] = -1;
      if ((row_flags[row] & FLAG_NBR) != 0) begin
        row_west_sequence[row] = west_count;
        west_row[west_count] = row;
        west_count++;
      end
    end
    $fclose(file);
  endtask

  function automatic logic [63:0] noise();
    return {$urandom, $urandom};
  endfunction

  function automatic logic percent(input int chance);
    return $urandom_range(99, 0) < chance;
  endfunction

  // Inputs that a stalled or empty stage must ignore
  task automatic drive_noise();
    in_valid = percent(50);
    in_first = percent(50);
    in_nbr = percent(50);
    in_scale = $urandom;
    in_local = noise();
    nbr_index = LINK_INDEX_BITS'($urandom_range(LINK_ENTRIES - 1, 0));
    acc_data = noise();
  endtask

  task automatic drive_no_write();
    west_write = 1'b0;
    west_index = LINK_INDEX_BITS'($urandom_range(LINK_ENTRIES - 1, 0));
    west_data = noise();
  endtask

  // Row held in each stage from P1 to R after the coming edge, or -1
  int          stage_row [STAGES];
  int          next_row;
  int          west_written;
  int          west_read;
  int          last_row_in_r;
  logic [63:0] result_after_reset;

  // Coverage of the cases that matter
  int row_checks;
  int errors;
  int stall_cycles;
  int bubble_cycles;
  int tight_writes;
  int stalled_writes;
  int reused_entries;

  task automatic check_result();
    logic [63:0] wanted;
    wanted = last_row_in_r < 0 ? result_after_reset : row_expected[last_row_in_r];
    if (result !== wanted) begin
      errors++;
      if (errors <= 10) begin
        $display("result %h, expected %h (row %0d) at %0t", result, wanted, last_row_in_r, $time);
      end
    end
    if (scan_out !== 1'b0) begin
      errors++;
      $display("scan_out %b before stitching at %0t", scan_out, $time);
    end
  endtask

  task automatic step(input int cycle);
    int     p1_row;
    int     a3_row;
    logic   offer;
    logic   read_now;
    logic   need_now;
    logic   free_entry;
    logic   write_now;
    int     write_chance;

    // Stall and neighbor read
    stall = percent(STALL_PERCENT);
    p1_row = stage_row[STAGE_P1];
    a3_row = stage_row[STAGE_A3];
    read_now = !stall && p1_row >= 0 && (row_flags[p1_row] & FLAG_NBR) != 0;

    // West writer, which ignores the stall
    // It lags its rows at first, so that rows meet their west row at P1, and
    // then leads them until the store is full.
    offer = !stall && next_row < row_count && !percent(BUBBLE_PERCENT);
    need_now = offer && row_west_sequence[next_row] == west_written;
    free_entry = west_written - west_read - int'(read_now) < LINK_ENTRIES;
    write_chance = cycle < LAGGING_CYCLES ? LAGGING_WEST_PERCENT : LEADING_WEST_PERCENT;
    write_now = west_written < west_count && free_entry && (need_now || percent(write_chance));

    if (write_now) begin
      west_write = 1'b1;
      west_index = LINK_INDEX_BITS'(west_written % LINK_ENTRIES);
      west_data = row_west[west_row[west_written]];
      tight_writes += int'(need_now);
      stalled_writes += int'(stall);
      reused_entries += int'(west_written - west_read == LINK_ENTRIES);
    end else begin
      drive_no_write();
    end

    // A row whose west row is not in the store waits, as the top's stall would make it
    if (offer && row_west_sequence[next_row] >= west_written + int'(write_now)) begin
      offer = 1'b0;
    end

    // Local row, head index and SRAM data
    drive_noise();
    if (!stall) begin
      in_valid = offer;
      if (offer) begin
        in_first = (row_flags[next_row] & FLAG_FIRST) != 0;
        in_nbr = (row_flags[next_row] & FLAG_NBR) != 0;
        in_scale = row_scale[next_row];
        in_local = row_local[next_row];
        if ((row_flags[next_row] & FLAG_NBR) != 0) begin
          nbr_index = LINK_INDEX_BITS'(row_west_sequence[next_row] % LINK_ENTRIES);
        end
      end
      if (a3_row >= 0 && (row_flags[a3_row] & FLAG_FIRST) == 0) begin
        acc_data = row_acc[a3_row];
      end
    end

    // State after the coming edge
    stall_cycles += int'(stall);
    bubble_cycles += int'(!stall && !offer);
    west_written += int'(write_now);
    west_read += int'(read_now);
    if (!stall) begin
      for (int stage = STAGES - 1; stage > 0; stage--) begin
        stage_row[stage] = stage_row[stage - 1];
      end
      stage_row[STAGE_P1] = offer ? next_row : -1;
      next_row += int'(offer);
      if (stage_row[STAGE_R] >= 0) begin
        last_row_in_r = stage_row[STAGE_R];
        row_checks++;
      end
    end
  endtask

  initial begin
    string path;
    int    seed;
    int    cycle;

    if (!$value$plusargs("vectors=%s", path)) begin
      fail_test("no +vectors= given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load_rows(path);

    for (int stage = 0; stage < STAGES; stage++) begin
      stage_row[stage] = -1;
    end
    next_row = 0;
    west_written = 0;
    west_read = 0;
    last_row_in_r = -1;
    row_checks = 0;
    errors = 0;
    stall_cycles = 0;
    bubble_cycles = 0;
    tight_writes = 0;
    stalled_writes = 0;
    reused_entries = 0;

    // Reset with the stall held high, as the top holds it
    scan_en = 1'b0;
    scan_in = 1'b0;
    rst_n = 1'b0;
    stall = 1'b1;
    drive_noise();
    drive_no_write();
    repeat (4) begin
      @(negedge clk);
      drive_noise();
      drive_no_write();
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    result_after_reset = result;

    // Traffic
    cycle = 0;
    while (row_checks < row_count && cycle < CYCLE_LIMIT) begin
      check_result();
      step(cycle);
      @(negedge clk);
      cycle++;
    end

    // Drain with bubbles, the last result must hold
    repeat (20) begin
      check_result();
      stall = percent(STALL_PERCENT);
      drive_noise();
      drive_no_write();
      in_valid = stall ? in_valid : 1'b0;
      @(negedge clk);
    end
    check_result();

    $display("rows %0d of %0d, cycles %0d, stall cycles %0d, bubbles %0d", row_checks, row_count, cycle,
             stall_cycles, bubble_cycles);
    $display("west rows %0d, written with their row %0d, during a stall %0d, into an entry freed at that edge %0d",
             west_written, tight_writes, stalled_writes, reused_entries);
    if (errors == 0 && row_checks == row_count && stall_cycles > 0 && bubble_cycles > 0 && tight_writes > 0
        && stalled_writes > 0 && reused_entries > 0) begin
      $display("TILE PASS");
      $finish;
    end else begin
      fail_test($sformatf("%0d result errors", errors));
    end
  end

endmodule
