module sram_256x32_1rw (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  // clocked only in cycles that access the memory, and on every edge in scan
  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
