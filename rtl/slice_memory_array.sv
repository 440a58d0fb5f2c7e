module slice_memory_array (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [3:0]       read_enable,
  input  logic [3:0][5:0]  read_addr,
  output logic [3:0][63:0] even_data,
  output logic [3:0][39:0] odd_data,
  output logic [3:1][23:0] copy_data,
  input  logic             write_enable,
  input  logic [5:0]       write_addr,
  input  logic [3:0][63:0] write_even,
  input  logic [3:0][39:0] write_odd,
  input  logic [3:1][23:0] write_copy
);

  // odd macros hold chroma in bits 39:0; pairs 1 to 3 keep a copy of the column to the left in
  // bits 63:40, and pair 0, whose left column belongs to another beat, writes zero there
  logic [23:0] unused_copy;

  sram_64x64_1r1w u_pair0_even (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_enable[0]),
    .read_addr(read_addr[0]),
    .read_data(even_data[0]),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_even[0])
  );

  sram_64x64_1r1w u_pair0_odd (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_enable[0]),
    .read_addr(read_addr[0]),
    .read_data({unused_copy, odd_data[0]}),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data({24'd0, write_odd[0]})
  );

  sram_64x64_1r1w u_pair1_even (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_enable[1]),
    .read_addr(read_addr[1]),
    .read_data(even_data[1]),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_even[1])
  );

  sram_64x64_1r1w u_pair1_odd (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_enable[1]),
    .read_addr(read_addr[1]),
    .read_data({copy_data[1], odd_data[1]}),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data({write_copy[1], write_odd[1]})
  );

  sram_64x64_1r1w u_pair2_even (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_enable[2]),
    .read_addr(read_addr[2]),
    .read_data(even_data[2]),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_even[2])
  );

  sram_64x64_1r1w u_pair2_odd (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_enable[2]),
    .read_addr(read_addr[2]),
    .read_data({copy_data[2], odd_data[2]}),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data({write_copy[2], write_odd[2]})
  );

  sram_64x64_1r1w u_pair3_even (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_enable[3]),
    .read_addr(read_addr[3]),
    .read_data(even_data[3]),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_even[3])
  );

  sram_64x64_1r1w u_pair3_odd (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_enable[3]),
    .read_addr(read_addr[3]),
    .read_data({copy_data[3], odd_data[3]}),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data({write_copy[3], write_odd[3]})
  );

endmodule
