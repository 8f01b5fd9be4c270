// Two-flop synchronizer of level signals
module psr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // The stages have no reset, so that nothing but the first flop sits on the
  // crossing. Every source is a register with its own reset, and both clocks
  // run during either reset, so the output is defined two edges after its
  // source.
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= in;
    stage2_q <= stage1_q;
  end

  assign out = stage2_q;

endmodule
