module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ack_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        frame_write,
  output logic        control_write,
  output logic        sensor_write,

  input  logic [31:0] frame_value,
  input  logic [31:0] sensor_value,
  input  logic [31:0] result_value,
  input  logic [31:0] rows_value [4],
  input  logic [31:0] filter_value
);

  localparam logic [23:0] BLOCK_ID = 24'h544C_42;

  localparam logic [5:0] ID_INDEX = 6'h00;
  localparam logic [5:0] FRAME_INDEX = 6'h01;
  localparam logic [5:0] CONTROL_INDEX = 6'h02;
  localparam logic [5:0] SENSOR_INDEX = 6'h03;
  localparam logic [5:0] RESULT_INDEX = 6'h04;
  localparam logic [5:0] ROWS0_INDEX = 6'h05;
  localparam logic [5:0] ROWS1_INDEX = 6'h06;
  localparam logic [5:0] ROWS2_INDEX = 6'h07;
  localparam logic [5:0] ROWS3_INDEX = 6'h08;
  localparam logic [5:0] FILTER_INDEX = 6'h09;

  logic        request;
  logic        access_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        frame_write_q;
  logic        control_write_q;
  logic        sensor_write_q;
  logic        start;
  logic [5:0]  index;
  logic [31:0] read_value;
  logic [7:0]  revision;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d(reg_req),
    .q(request)
  );

  revision_code u_revision (
    .code(revision)
  );

  // address and data are held by the host from before reg_req rises until
  // it sees reg_ack, so they are sampled directly
  assign start = request && !access_q && !ack_q;
  assign index = reg_addr[7:2];

  always_comb begin
    case (index)
      ID_INDEX: read_value = {BLOCK_ID, revision};
      FRAME_INDEX: read_value = frame_value;
      SENSOR_INDEX: read_value = sensor_value;
      RESULT_INDEX: read_value = result_value;
      ROWS0_INDEX: read_value = rows_value[0];
      ROWS1_INDEX: read_value = rows_value[1];
      ROWS2_INDEX: read_value = rows_value[2];
      ROWS3_INDEX: read_value = rows_value[3];
      FILTER_INDEX: read_value = filter_value;
      default: read_value = '0;
    endcase
  end

  // read data is loaded one cycle before reg_ack rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
      frame_write_q <= 1'b0;
      control_write_q <= 1'b0;
      sensor_write_q <= 1'b0;
    end else begin
      access_q <= start;
      ack_q <= access_q || (ack_q && request);
      if (start && !reg_write) begin
        rdata_q <= read_value;
      end else if (ack_q && !request) begin
        rdata_q <= '0;
      end
      frame_write_q <= start && reg_write && index == FRAME_INDEX;
      control_write_q <= start && reg_write && index == CONTROL_INDEX;
      sensor_write_q <= start && reg_write && index == SENSOR_INDEX;
    end
  end

  // bits 1:0 of the byte address are ignored
  logic unused_addr;
  assign unused_addr = ^reg_addr[1:0];

  // ack_rst_n is asserted asynchronously and drops reg_ack at once
  assign reg_ack = ack_q && ack_rst_n;
  assign reg_rdata = rdata_q;
  assign frame_write = frame_write_q;
  assign control_write = control_write_q;
  assign sensor_write = sensor_write_q;

endmodule
