// Running-sum bank, one fakeregfile_128x64 macro
module psr_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Every write is a full word, so the mask is tied to all ones.
  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

  // No read and write of one word in a cycle
  // The macro does not define that case, and the slice order rules it out,
  // because slice k+1 of a row comes at least 32 rows after slice k.
  // Written as an implication, so that enables still unknown before reset
  // has acted leave the check vacuous rather than failed.
  no_read_write_collision: assert property (
    @(posedge clk) (read_enable && write_enable) |-> read_address != write_address
  );

endmodule
