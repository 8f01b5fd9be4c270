// Unit testbench of the binary32 multiplier and adder

module tb_psr_fp_unit #(
  parameter string UNIT = "mul"
) ();

  localparam int LATENCY = 3;

  // Clock
  // The three stage clocks run free and together, as in the tile while no
  // stall or bubble gates them.
  logic clk = 1'b0;

  always #5 clk = !clk;

  // Vectors
  logic [31:0] vector_a[$];
  logic [31:0] vector_b[$];
  logic [31:0] vector_result[$];
  string       vector_file;

  initial begin
    int    file;
    int    fields;
    string line;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_result;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = $sformatf("tests/cases/fp_%s.txt", UNIT);
    end
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $display("cannot open %s", vector_file);
      $display("UNIT FAIL");
      $fatal(0);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "/" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h", value_a, value_b, value_result);
      if (fields != 3) begin
        $display("bad line in %s: %s", vector_file, line);
        $display("UNIT FAIL");
        $fatal(0);
      end
      vector_a.push_back(value_a);
      vector_b.push_back(value_b);
      vector_result.push_back(value_result);
    end
    $fclose(file);
  end

  // Unit under test
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;

  if (UNIT == "mul") begin : gen_mul
    psr_fp_mul dut (
      .clk_stage1(clk),
      .clk_stage2(clk),
      .clk_stage3(clk),
      .a(a),
      .b(b),
      .result(result)
    );
  end else if (UNIT == "add") begin : gen_add
    psr_fp_add dut (
      .clk_stage1(clk),
      .clk_stage2(clk),
      .clk_stage3(clk),
      .a(a),
      .b(b),
      .result(result)
    );
  end else begin : gen_unknown
    initial begin
      $display("unknown unit %s", UNIT);
      $display("UNIT FAIL");
      $fatal(0);
    end
  end

  // Operand register
  // One vector enters on every edge, as from the stage ahead of the unit.
  int issued = 0;

  always @(posedge clk) begin
    if (issued < vector_a.size()) begin
      a <= vector_a[issued];
      b <= vector_b[issued];
    end else begin
      a <= 32'hx;
      b <= 32'hx;
    end
    issued <= issued + 1;
  end

  // Result check
  // The result register has taken vector N on the edge that issued vector
  // N + LATENCY, so the check runs on the falling edge after it.
  int checked = 0;
  int errors = 0;

  always @(negedge clk) begin
    int index;

    index = issued - 1 - LATENCY;
    if (index >= 0 && index < vector_a.size()) begin
      if (result !== vector_result[index]) begin
        errors++;
        $display("MISMATCH %s vector %0d: a %h b %h expected %h got %h",
                 UNIT, index, vector_a[index], vector_b[index], vector_result[index], result);
      end
      checked++;
    end
    if (issued > 1 && index >= vector_a.size()) begin
      $display("%s: %0d vectors from %s, %0d checked, %0d mismatches", UNIT, vector_a.size(),
               vector_file, checked, errors);
      if (errors == 0 && checked == vector_a.size() && checked > 0) begin
        $display("UNIT PASS");
        $finish;
      end else begin
        $display("UNIT FAIL");
        $fatal(0);
      end
    end
  end

endmodule
