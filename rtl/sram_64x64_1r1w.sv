module sram_64x64_1r1w (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // each port clocked only in cycles that access it, and on every edge in scan
  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
