module border_store
  import trembler_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [BORDER_CHAINS-1:0]    scan_in,
  output logic [BORDER_CHAINS-1:0]    scan_out,

  input  logic                        flt_req_valid,
  input  logic                        flt_req_write,
  input  logic                        flt_req_plane,
  input  logic [COLUMN_BITS-1:0]      flt_req_column,
  input  logic [FILTER_BEAT_BITS-1:0] flt_req_data,
  output logic                        flt_req_credit,

  output logic                        flt_rbeat_valid,
  output logic [FILTER_BEAT_BITS-1:0] flt_rbeat_data,
  input  logic                        flt_rbeat_ready
);

  localparam int ROW_BITS = FILTER_BEAT_BITS / 4;

  // issue to the banks, then three stages to the output register and one
  // more until the station's ready frees the slot
  localparam int READ_QUEUE_DEPTH = 4;

  logic                        read_slot_free;
  logic                        read_issue;
  logic                        read_plane;
  logic [7:0]                  bank_enable;
  logic                        bank_write;
  logic [COLUMN_BITS-1:0]      bank_addr;
  logic [FILTER_BEAT_BITS-1:0] bank_write_data;
  logic [ROW_BITS-1:0]         bank_read_data [8];
  logic [FILTER_BEAT_BITS-1:0] luma_read_data;
  logic [FILTER_BEAT_BITS-1:0] chroma_read_data;

  border_request_pipeline u_request (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .flt_req_valid(flt_req_valid),
    .flt_req_write(flt_req_write),
    .flt_req_plane(flt_req_plane),
    .flt_req_column(flt_req_column),
    .flt_req_data(flt_req_data),
    .flt_req_credit(flt_req_credit),
    .read_slot_free(read_slot_free),
    .read_issue(read_issue),
    .read_plane(read_plane),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_write_data(bank_write_data)
  );

  // rows of plane p are banks 4p to 4p + 3
  border_row_bank u_bank0 (
    .clk(core_clk),
    .test_mode(test_mode),
    .enable(bank_enable[0]),
    .write_enable(bank_write),
    .addr(bank_addr),
    .write_data(bank_write_data[0*ROW_BITS +: ROW_BITS]),
    .read_data(bank_read_data[0])
  );

  border_row_bank u_bank1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .enable(bank_enable[1]),
    .write_enable(bank_write),
    .addr(bank_addr),
    .write_data(bank_write_data[1*ROW_BITS +: ROW_BITS]),
    .read_data(bank_read_data[1])
  );

  border_row_bank u_bank2 (
    .clk(core_clk),
    .test_mode(test_mode),
    .enable(bank_enable[2]),
    .write_enable(bank_write),
    .addr(bank_addr),
    .write_data(bank_write_data[2*ROW_BITS +: ROW_BITS]),
    .read_data(bank_read_data[2])
  );

  border_row_bank u_bank3 (
    .clk(core_clk),
    .test_mode(test_mode),
    .enable(bank_enable[3]),
    .write_enable(bank_write),
    .addr(bank_addr),
    .write_data(bank_write_data[3*ROW_BITS +: ROW_BITS]),
    .read_data(bank_read_data[3])
  );

  border_row_bank u_bank4 (
    .clk(core_clk),
    .test_mode(test_mode),
    .enable(bank_enable[4]),
    .write_enable(bank_write),
    .addr(bank_addr),
    .write_data(bank_write_data[0*ROW_BITS +: ROW_BITS]),
    .read_data(bank_read_data[4])
  );

  border_row_bank u_bank5 (
    .clk(core_clk),
    .test_mode(test_mode),
    .enable(bank_enable[5]),
    .write_enable(bank_write),
    .addr(bank_addr),
    .write_data(bank_write_data[1*ROW_BITS +: ROW_BITS]),
    .read_data(bank_read_data[5])
  );

  border_row_bank u_bank6 (
    .clk(core_clk),
    .test_mode(test_mode),
    .enable(bank_enable[6]),
    .write_enable(bank_write),
    .addr(bank_addr),
    .write_data(bank_write_data[2*ROW_BITS +: ROW_BITS]),
    .read_data(bank_read_data[6])
  );

  border_row_bank u_bank7 (
    .clk(core_clk),
    .test_mode(test_mode),
    .enable(bank_enable[7]),
    .write_enable(bank_write),
    .addr(bank_addr),
    .write_data(bank_write_data[3*ROW_BITS +: ROW_BITS]),
    .read_data(bank_read_data[7])
  );

  assign luma_read_data = {bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};
  assign chroma_read_data = {bank_read_data[7], bank_read_data[6], bank_read_data[5], bank_read_data[4]};

  read_queue #(
    .WIDTH(FILTER_BEAT_BITS),
    .DEPTH(READ_QUEUE_DEPTH)
  ) u_read_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .read_issue(read_issue),
    .read_plane(read_plane),
    .luma_read_data(luma_read_data),
    .chroma_read_data(chroma_read_data),
    .slot_free(read_slot_free),
    .out_valid(flt_rbeat_valid),
    .out_data(flt_rbeat_data),
    .out_ready(flt_rbeat_ready)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
