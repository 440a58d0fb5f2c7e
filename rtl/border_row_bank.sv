module border_row_bank (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   addr,
  input  logic [159:0] write_data,
  output logic [159:0] read_data
);

  logic [127:0] high_write;
  logic [31:0]  low_write;
  logic [127:0] high_read;
  logic [31:0]  low_read;

  // bits 9:2 and 1:0 of each sample go to separate macros
  for (genvar i = 0; i < 16; i++) begin : g_sample
    assign high_write[8*i +: 8] = write_data[10*i + 2 +: 8];
    assign low_write[2*i +: 2] = write_data[10*i +: 2];
    assign read_data[10*i +: 10] = {high_read[8*i +: 8], low_read[2*i +: 2]};
  end

  sram_256x128_1rw u_high (
    .clk(clk),
    .test_mode(test_mode),
    .enable(enable),
    .write_enable(write_enable),
    .addr(addr),
    .write_data(high_write),
    .read_data(high_read)
  );

  sram_256x32_1rw u_low (
    .clk(clk),
    .test_mode(test_mode),
    .enable(enable),
    .write_enable(write_enable),
    .addr(addr),
    .write_data(low_write),
    .read_data(low_read)
  );

endmodule
