module trembler_lb
  import trembler_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        sens_clk,
  input  logic                        sens_rst_n,
  output logic                        sens_alarm,

  input  logic                        eng0_rreq_valid,
  output logic                        eng0_rreq_ready,
  input  logic [COLUMN_BITS-1:0]      eng0_rreq_start,
  input  logic [GROUP_BITS-1:0]       eng0_rreq_beats,
  input  logic [COLUMN_BITS-1:0]      eng0_rreq_edge,
  input  logic [COLUMN_BITS-1:0]      eng0_rreq_filter,
  input  logic [1:0]                  eng0_rreq_strength,
  input  logic [2:0]                  eng0_rreq_corner_filter,
  input  logic [SAMPLE_BITS-1:0]      eng0_rreq_left_luma,
  input  logic [SAMPLE_BITS-1:0]      eng0_rreq_left_cb,
  input  logic [SAMPLE_BITS-1:0]      eng0_rreq_left_cr,
  output logic                        eng0_rbeat_valid,
  input  logic                        eng0_rbeat_ready,
  output logic [LUMA_BITS-1:0]        eng0_rbeat_luma,
  output logic [CHROMA_BITS-1:0]      eng0_rbeat_chroma,
  output logic [CTX_BITS-1:0]         eng0_rbeat_ctx,
  output logic [CORNER_BITS-1:0]      eng0_rbeat_corner,
  output logic                        eng0_rbeat_last,
  input  logic                        eng0_wbeat_valid,
  output logic                        eng0_wbeat_ready,
  input  logic [GROUP_BITS-1:0]       eng0_wbeat_addr,
  input  logic [LUMA_BITS-1:0]        eng0_wbeat_luma,
  input  logic [CHROMA_BITS-1:0]      eng0_wbeat_chroma,
  input  logic [CTX_BITS-1:0]         eng0_wbeat_ctx,

  input  logic                        eng1_rreq_valid,
  output logic                        eng1_rreq_ready,
  input  logic [COLUMN_BITS-1:0]      eng1_rreq_start,
  input  logic [GROUP_BITS-1:0]       eng1_rreq_beats,
  input  logic [COLUMN_BITS-1:0]      eng1_rreq_edge,
  input  logic [COLUMN_BITS-1:0]      eng1_rreq_filter,
  input  logic [1:0]                  eng1_rreq_strength,
  input  logic [2:0]                  eng1_rreq_corner_filter,
  input  logic [SAMPLE_BITS-1:0]      eng1_rreq_left_luma,
  input  logic [SAMPLE_BITS-1:0]      eng1_rreq_left_cb,
  input  logic [SAMPLE_BITS-1:0]      eng1_rreq_left_cr,
  output logic                        eng1_rbeat_valid,
  input  logic                        eng1_rbeat_ready,
  output logic [LUMA_BITS-1:0]        eng1_rbeat_luma,
  output logic [CHROMA_BITS-1:0]      eng1_rbeat_chroma,
  output logic [CTX_BITS-1:0]         eng1_rbeat_ctx,
  output logic [CORNER_BITS-1:0]      eng1_rbeat_corner,
  output logic                        eng1_rbeat_last,
  input  logic                        eng1_wbeat_valid,
  output logic                        eng1_wbeat_ready,
  input  logic [GROUP_BITS-1:0]       eng1_wbeat_addr,
  input  logic [LUMA_BITS-1:0]        eng1_wbeat_luma,
  input  logic [CHROMA_BITS-1:0]      eng1_wbeat_chroma,
  input  logic [CTX_BITS-1:0]         eng1_wbeat_ctx,

  input  logic                        eng2_rreq_valid,
  output logic                        eng2_rreq_ready,
  input  logic [COLUMN_BITS-1:0]      eng2_rreq_start,
  input  logic [GROUP_BITS-1:0]       eng2_rreq_beats,
  input  logic [COLUMN_BITS-1:0]      eng2_rreq_edge,
  input  logic [COLUMN_BITS-1:0]      eng2_rreq_filter,
  input  logic [1:0]                  eng2_rreq_strength,
  input  logic [2:0]                  eng2_rreq_corner_filter,
  input  logic [SAMPLE_BITS-1:0]      eng2_rreq_left_luma,
  input  logic [SAMPLE_BITS-1:0]      eng2_rreq_left_cb,
  input  logic [SAMPLE_BITS-1:0]      eng2_rreq_left_cr,
  output logic                        eng2_rbeat_valid,
  input  logic                        eng2_rbeat_ready,
  output logic [LUMA_BITS-1:0]        eng2_rbeat_luma,
  output logic [CHROMA_BITS-1:0]      eng2_rbeat_chroma,
  output logic [CTX_BITS-1:0]         eng2_rbeat_ctx,
  output logic [CORNER_BITS-1:0]      eng2_rbeat_corner,
  output logic                        eng2_rbeat_last,
  input  logic                        eng2_wbeat_valid,
  output logic                        eng2_wbeat_ready,
  input  logic [GROUP_BITS-1:0]       eng2_wbeat_addr,
  input  logic [LUMA_BITS-1:0]        eng2_wbeat_luma,
  input  logic [CHROMA_BITS-1:0]      eng2_wbeat_chroma,
  input  logic [CTX_BITS-1:0]         eng2_wbeat_ctx,

  input  logic                        eng3_rreq_valid,
  output logic                        eng3_rreq_ready,
  input  logic [COLUMN_BITS-1:0]      eng3_rreq_start,
  input  logic [GROUP_BITS-1:0]       eng3_rreq_beats,
  input  logic [COLUMN_BITS-1:0]      eng3_rreq_edge,
  input  logic [COLUMN_BITS-1:0]      eng3_rreq_filter,
  input  logic [1:0]                  eng3_rreq_strength,
  input  logic [2:0]                  eng3_rreq_corner_filter,
  input  logic [SAMPLE_BITS-1:0]      eng3_rreq_left_luma,
  input  logic [SAMPLE_BITS-1:0]      eng3_rreq_left_cb,
  input  logic [SAMPLE_BITS-1:0]      eng3_rreq_left_cr,
  output logic                        eng3_rbeat_valid,
  input  logic                        eng3_rbeat_ready,
  output logic [LUMA_BITS-1:0]        eng3_rbeat_luma,
  output logic [CHROMA_BITS-1:0]      eng3_rbeat_chroma,
  output logic [CTX_BITS-1:0]         eng3_rbeat_ctx,
  output logic [CORNER_BITS-1:0]      eng3_rbeat_corner,
  output logic                        eng3_rbeat_last,
  input  logic                        eng3_wbeat_valid,
  output logic                        eng3_wbeat_ready,
  input  logic [GROUP_BITS-1:0]       eng3_wbeat_addr,
  input  logic [LUMA_BITS-1:0]        eng3_wbeat_luma,
  input  logic [CHROMA_BITS-1:0]      eng3_wbeat_chroma,
  input  logic [CTX_BITS-1:0]         eng3_wbeat_ctx,

  input  logic                        flt_req_valid,
  output logic                        flt_req_ready,
  input  logic                        flt_req_write,
  input  logic                        flt_req_plane,
  input  logic [COLUMN_BITS-1:0]      flt_req_column,
  input  logic [FILTER_BEAT_BITS-1:0] flt_req_data,
  output logic                        flt_rbeat_valid,
  input  logic                        flt_rbeat_ready,
  output logic [FILTER_BEAT_BITS-1:0] flt_rbeat_data,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  typedef struct packed {
    logic [COLUMN_BITS-1:0] start;
    logic [GROUP_BITS-1:0]  beats;
    logic [COLUMN_BITS-1:0] edge_columns;
    logic [COLUMN_BITS-1:0] filter_columns;
    logic [1:0]             strength;
    logic [2:0]             corner_filter;
    logic [SAMPLE_BITS-1:0] left_luma;
    logic [SAMPLE_BITS-1:0] left_cb;
    logic [SAMPLE_BITS-1:0] left_cr;
  } rreq_t;

  typedef struct packed {
    logic [GROUP_BITS-1:0]  addr;
    logic [LUMA_BITS-1:0]   luma;
    logic [CHROMA_BITS-1:0] chroma;
    logic [CTX_BITS-1:0]    ctx;
  } wbeat_t;

  typedef struct packed {
    logic [LUMA_BITS-1:0]   luma;
    logic [CHROMA_BITS-1:0] chroma;
    logic [CTX_BITS-1:0]    ctx;
    logic [CORNER_BITS-1:0] corner;
    logic                   last;
  } rbeat_t;

  typedef struct packed {
    logic                        write;
    logic                        plane;
    logic [COLUMN_BITS-1:0]      column;
    logic [FILTER_BEAT_BITS-1:0] data;
  } freq_t;

  localparam int TOP_SCAN_BASE = 4 * SLICE_CHAINS + BORDER_CHAINS;

  logic         core_rst_level;
  logic         valid_rst_level;
  logic         sens_rst_level;
  logic         control_rst_n_q;
  logic         station_rst_n_q;
  logic         station_rst_n;
  logic [3:0]   slice_rst_n_q;
  logic         border_rst_n_q;

  logic         rreq_valid [4];
  logic         rreq_ready [4];
  rreq_t        rreq [4];
  logic         wbeat_valid [4];
  logic         wbeat_ready [4];
  wbeat_t       wbeat [4];
  logic         rbeat_valid [4];
  logic         rbeat_ready [4];
  rbeat_t       rbeat [4];

  logic         slice_rreq_valid [4];
  rreq_t        slice_rreq [4];
  logic         slice_rreq_credit [4];
  logic [3:0]   slice_wbeat_valid;
  wbeat_t       slice_wbeat [4];
  logic         slice_wbeat_credit [4];
  logic         slice_rbeat_valid [4];
  logic         slice_rbeat_ready [4];
  rbeat_t       slice_rbeat [4];
  logic [3:0]   slice_row_done;
  logic [6:0]   row_beats [4];
  logic         frame_start;

  logic         border_req_valid;
  freq_t        border_req;
  logic         border_req_credit;
  logic         border_rbeat_valid;
  logic         border_rbeat_ready;
  logic [FILTER_BEAT_BITS-1:0] border_rbeat_data;

  logic         frame_write;
  logic         control_write;
  logic         sensor_write;
  logic [31:0]  frame_value;
  logic [31:0]  sensor_value;
  logic [31:0]  result_value;
  logic [31:0]  rows_value [4];
  logic [31:0]  filter_value;

  logic         sensor_start;
  logic [9:0]   sensor_temp;
  logic [9:0]   sensor_volt;
  logic         sensor_done;
  logic         sensor_alarm;

  // resets
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst_n_sync(core_rst_level)
  );

  // a second synchroniser of the core reset gates the valids and reg_ack;
  // they are low whenever either level releases, so the two may release an
  // edge apart, and the level that gates the readies keeps a small load
  reset_sync u_core_valid_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst_n_sync(valid_rst_level)
  );

  reset_sync u_sens_reset_sync (
    .clk(sens_clk),
    .rst_n_async(sens_rst_n),
    .rst_n_sync(sens_rst_level)
  );

  // core_rst_level gates the readies at the ports; every partition and the
  // control logic take registered copies of it, which assert with it at
  // once and release at the next edge, so that no partition leaves reset
  // before the level has been low (the partitions' assertions hold from
  // their reset on)
  always_ff @(posedge core_clk or negedge core_rst_level) begin
    if (!core_rst_level) begin
      control_rst_n_q <= 1'b0;
      station_rst_n_q <= 1'b0;
      slice_rst_n_q <= '0;
      border_rst_n_q <= 1'b0;
    end else begin
      control_rst_n_q <= 1'b1;
      station_rst_n_q <= 1'b1;
      slice_rst_n_q <= '1;
      border_rst_n_q <= 1'b1;
    end
  end

  // the stations' registers are reset from the level's assertion until the
  // edge after its release
  assign station_rst_n = station_rst_n_q && core_rst_level;

  // engine 0 port
  assign rreq_valid[0] = eng0_rreq_valid;
  assign eng0_rreq_ready = rreq_ready[0];
  assign rreq[0] = {eng0_rreq_start, eng0_rreq_beats, eng0_rreq_edge, eng0_rreq_filter,
                    eng0_rreq_strength, eng0_rreq_corner_filter,
                    eng0_rreq_left_luma, eng0_rreq_left_cb, eng0_rreq_left_cr};
  assign wbeat_valid[0] = eng0_wbeat_valid;
  assign eng0_wbeat_ready = wbeat_ready[0];
  assign wbeat[0] = {eng0_wbeat_addr, eng0_wbeat_luma, eng0_wbeat_chroma, eng0_wbeat_ctx};
  assign eng0_rbeat_valid = rbeat_valid[0];
  assign rbeat_ready[0] = eng0_rbeat_ready;
  assign {eng0_rbeat_luma, eng0_rbeat_chroma, eng0_rbeat_ctx, eng0_rbeat_corner,
          eng0_rbeat_last} = rbeat[0];

  // engine 1 port
  assign rreq_valid[1] = eng1_rreq_valid;
  assign eng1_rreq_ready = rreq_ready[1];
  assign rreq[1] = {eng1_rreq_start, eng1_rreq_beats, eng1_rreq_edge, eng1_rreq_filter,
                    eng1_rreq_strength, eng1_rreq_corner_filter,
                    eng1_rreq_left_luma, eng1_rreq_left_cb, eng1_rreq_left_cr};
  assign wbeat_valid[1] = eng1_wbeat_valid;
  assign eng1_wbeat_ready = wbeat_ready[1];
  assign wbeat[1] = {eng1_wbeat_addr, eng1_wbeat_luma, eng1_wbeat_chroma, eng1_wbeat_ctx};
  assign eng1_rbeat_valid = rbeat_valid[1];
  assign rbeat_ready[1] = eng1_rbeat_ready;
  assign {eng1_rbeat_luma, eng1_rbeat_chroma, eng1_rbeat_ctx, eng1_rbeat_corner,
          eng1_rbeat_last} = rbeat[1];

  // engine 2 port
  assign rreq_valid[2] = eng2_rreq_valid;
  assign eng2_rreq_ready = rreq_ready[2];
  assign rreq[2] = {eng2_rreq_start, eng2_rreq_beats, eng2_rreq_edge, eng2_rreq_filter,
                    eng2_rreq_strength, eng2_rreq_corner_filter,
                    eng2_rreq_left_luma, eng2_rreq_left_cb, eng2_rreq_left_cr};
  assign wbeat_valid[2] = eng2_wbeat_valid;
  assign eng2_wbeat_ready = wbeat_ready[2];
  assign wbeat[2] = {eng2_wbeat_addr, eng2_wbeat_luma, eng2_wbeat_chroma, eng2_wbeat_ctx};
  assign eng2_rbeat_valid = rbeat_valid[2];
  assign rbeat_ready[2] = eng2_rbeat_ready;
  assign {eng2_rbeat_luma, eng2_rbeat_chroma, eng2_rbeat_ctx, eng2_rbeat_corner,
          eng2_rbeat_last} = rbeat[2];

  // engine 3 port
  assign rreq_valid[3] = eng3_rreq_valid;
  assign eng3_rreq_ready = rreq_ready[3];
  assign rreq[3] = {eng3_rreq_start, eng3_rreq_beats, eng3_rreq_edge, eng3_rreq_filter,
                    eng3_rreq_strength, eng3_rreq_corner_filter,
                    eng3_rreq_left_luma, eng3_rreq_left_cb, eng3_rreq_left_cr};
  assign wbeat_valid[3] = eng3_wbeat_valid;
  assign eng3_wbeat_ready = wbeat_ready[3];
  assign wbeat[3] = {eng3_wbeat_addr, eng3_wbeat_luma, eng3_wbeat_chroma, eng3_wbeat_ctx};
  assign eng3_rbeat_valid = rbeat_valid[3];
  assign rbeat_ready[3] = eng3_rbeat_ready;
  assign {eng3_rbeat_luma, eng3_rbeat_chroma, eng3_rbeat_ctx, eng3_rbeat_corner,
          eng3_rbeat_last} = rbeat[3];

  // engine stations
  for (genvar k = 0; k < 4; k++) begin : g_engine
    port_station_in #(
      .WIDTH($bits(rreq_t)),
      .CREDITS(RREQ_QUEUE_DEPTH)
    ) u_rreq_station (
      .clk(core_clk),
      .rst_n(station_rst_n),
      .ready_rst_n(core_rst_level),
      .valid_rst_n(valid_rst_level),
      .test_mode(test_mode),
      .port_valid(rreq_valid[k]),
      .port_ready(rreq_ready[k]),
      .port_data(rreq[k]),
      .part_valid(slice_rreq_valid[k]),
      .part_data(slice_rreq[k]),
      .part_credit(slice_rreq_credit[k])
    );

    port_station_in #(
      .WIDTH($bits(wbeat_t)),
      .CREDITS(WBEAT_QUEUE_DEPTH)
    ) u_wbeat_station (
      .clk(core_clk),
      .rst_n(station_rst_n),
      .ready_rst_n(core_rst_level),
      .valid_rst_n(valid_rst_level),
      .test_mode(test_mode),
      .port_valid(wbeat_valid[k]),
      .port_ready(wbeat_ready[k]),
      .port_data(wbeat[k]),
      .part_valid(slice_wbeat_valid[k]),
      .part_data(slice_wbeat[k]),
      .part_credit(slice_wbeat_credit[k])
    );

    port_station_out #(
      .WIDTH($bits(rbeat_t))
    ) u_rbeat_station (
      .clk(core_clk),
      .rst_n(station_rst_n),
      .valid_rst_n(valid_rst_level),
      .test_mode(test_mode),
      .part_valid(slice_rbeat_valid[k]),
      .part_ready(slice_rbeat_ready[k]),
      .part_data(slice_rbeat[k]),
      .port_valid(rbeat_valid[k]),
      .port_ready(rbeat_ready[k]),
      .port_data(rbeat[k])
    );
  end


  ctx_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n_q[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .eng_rreq_valid(slice_rreq_valid[0]),
    .eng_rreq_start(slice_rreq[0].start),
    .eng_rreq_beats(slice_rreq[0].beats),
    .eng_rreq_edge(slice_rreq[0].edge_columns),
    .eng_rreq_filter(slice_rreq[0].filter_columns),
    .eng_rreq_strength(slice_rreq[0].strength),
    .eng_rreq_corner_filter(slice_rreq[0].corner_filter),
    .eng_rreq_left_luma(slice_rreq[0].left_luma),
    .eng_rreq_left_cb(slice_rreq[0].left_cb),
    .eng_rreq_left_cr(slice_rreq[0].left_cr),
    .eng_rreq_credit(slice_rreq_credit[0]),
    .eng_wbeat_valid(slice_wbeat_valid[0]),
    .eng_wbeat_addr(slice_wbeat[0].addr),
    .eng_wbeat_luma(slice_wbeat[0].luma),
    .eng_wbeat_chroma(slice_wbeat[0].chroma),
    .eng_wbeat_ctx(slice_wbeat[0].ctx),
    .eng_wbeat_credit(slice_wbeat_credit[0]),
    .eng_rbeat_valid(slice_rbeat_valid[0]),
    .eng_rbeat_luma(slice_rbeat[0].luma),
    .eng_rbeat_chroma(slice_rbeat[0].chroma),
    .eng_rbeat_ctx(slice_rbeat[0].ctx),
    .eng_rbeat_corner(slice_rbeat[0].corner),
    .eng_rbeat_last(slice_rbeat[0].last),
    .eng_rbeat_ready(slice_rbeat_ready[0]),
    .seq_row_beats(row_beats[0]),
    .seq_frame_start(frame_start),
    .seq_row_done(slice_row_done[0])
  );

  ctx_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n_q[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .eng_rreq_valid(slice_rreq_valid[1]),
    .eng_rreq_start(slice_rreq[1].start),
    .eng_rreq_beats(slice_rreq[1].beats),
    .eng_rreq_edge(slice_rreq[1].edge_columns),
    .eng_rreq_filter(slice_rreq[1].filter_columns),
    .eng_rreq_strength(slice_rreq[1].strength),
    .eng_rreq_corner_filter(slice_rreq[1].corner_filter),
    .eng_rreq_left_luma(slice_rreq[1].left_luma),
    .eng_rreq_left_cb(slice_rreq[1].left_cb),
    .eng_rreq_left_cr(slice_rreq[1].left_cr),
    .eng_rreq_credit(slice_rreq_credit[1]),
    .eng_wbeat_valid(slice_wbeat_valid[1]),
    .eng_wbeat_addr(slice_wbeat[1].addr),
    .eng_wbeat_luma(slice_wbeat[1].luma),
    .eng_wbeat_chroma(slice_wbeat[1].chroma),
    .eng_wbeat_ctx(slice_wbeat[1].ctx),
    .eng_wbeat_credit(slice_wbeat_credit[1]),
    .eng_rbeat_valid(slice_rbeat_valid[1]),
    .eng_rbeat_luma(slice_rbeat[1].luma),
    .eng_rbeat_chroma(slice_rbeat[1].chroma),
    .eng_rbeat_ctx(slice_rbeat[1].ctx),
    .eng_rbeat_corner(slice_rbeat[1].corner),
    .eng_rbeat_last(slice_rbeat[1].last),
    .eng_rbeat_ready(slice_rbeat_ready[1]),
    .seq_row_beats(row_beats[1]),
    .seq_frame_start(frame_start),
    .seq_row_done(slice_row_done[1])
  );

  ctx_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n_q[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .eng_rreq_valid(slice_rreq_valid[2]),
    .eng_rreq_start(slice_rreq[2].start),
    .eng_rreq_beats(slice_rreq[2].beats),
    .eng_rreq_edge(slice_rreq[2].edge_columns),
    .eng_rreq_filter(slice_rreq[2].filter_columns),
    .eng_rreq_strength(slice_rreq[2].strength),
    .eng_rreq_corner_filter(slice_rreq[2].corner_filter),
    .eng_rreq_left_luma(slice_rreq[2].left_luma),
    .eng_rreq_left_cb(slice_rreq[2].left_cb),
    .eng_rreq_left_cr(slice_rreq[2].left_cr),
    .eng_rreq_credit(slice_rreq_credit[2]),
    .eng_wbeat_valid(slice_wbeat_valid[2]),
    .eng_wbeat_addr(slice_wbeat[2].addr),
    .eng_wbeat_luma(slice_wbeat[2].luma),
    .eng_wbeat_chroma(slice_wbeat[2].chroma),
    .eng_wbeat_ctx(slice_wbeat[2].ctx),
    .eng_wbeat_credit(slice_wbeat_credit[2]),
    .eng_rbeat_valid(slice_rbeat_valid[2]),
    .eng_rbeat_luma(slice_rbeat[2].luma),
    .eng_rbeat_chroma(slice_rbeat[2].chroma),
    .eng_rbeat_ctx(slice_rbeat[2].ctx),
    .eng_rbeat_corner(slice_rbeat[2].corner),
    .eng_rbeat_last(slice_rbeat[2].last),
    .eng_rbeat_ready(slice_rbeat_ready[2]),
    .seq_row_beats(row_beats[2]),
    .seq_frame_start(frame_start),
    .seq_row_done(slice_row_done[2])
  );

  ctx_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(slice_rst_n_q[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .eng_rreq_valid(slice_rreq_valid[3]),
    .eng_rreq_start(slice_rreq[3].start),
    .eng_rreq_beats(slice_rreq[3].beats),
    .eng_rreq_edge(slice_rreq[3].edge_columns),
    .eng_rreq_filter(slice_rreq[3].filter_columns),
    .eng_rreq_strength(slice_rreq[3].strength),
    .eng_rreq_corner_filter(slice_rreq[3].corner_filter),
    .eng_rreq_left_luma(slice_rreq[3].left_luma),
    .eng_rreq_left_cb(slice_rreq[3].left_cb),
    .eng_rreq_left_cr(slice_rreq[3].left_cr),
    .eng_rreq_credit(slice_rreq_credit[3]),
    .eng_wbeat_valid(slice_wbeat_valid[3]),
    .eng_wbeat_addr(slice_wbeat[3].addr),
    .eng_wbeat_luma(slice_wbeat[3].luma),
    .eng_wbeat_chroma(slice_wbeat[3].chroma),
    .eng_wbeat_ctx(slice_wbeat[3].ctx),
    .eng_wbeat_credit(slice_wbeat_credit[3]),
    .eng_rbeat_valid(slice_rbeat_valid[3]),
    .eng_rbeat_luma(slice_rbeat[3].luma),
    .eng_rbeat_chroma(slice_rbeat[3].chroma),
    .eng_rbeat_ctx(slice_rbeat[3].ctx),
    .eng_rbeat_corner(slice_rbeat[3].corner),
    .eng_rbeat_last(slice_rbeat[3].last),
    .eng_rbeat_ready(slice_rbeat_ready[3]),
    .seq_row_beats(row_beats[3]),
    .seq_frame_start(frame_start),
    .seq_row_done(slice_row_done[3])
  );

  // filter port
  port_station_in #(
    .WIDTH($bits(freq_t)),
    .CREDITS(FILTER_QUEUE_DEPTH)
  ) u_flt_req_station (
    .clk(core_clk),
    .rst_n(station_rst_n),
    .ready_rst_n(core_rst_level),
    .valid_rst_n(valid_rst_level),
    .test_mode(test_mode),
    .port_valid(flt_req_valid),
    .port_ready(flt_req_ready),
    .port_data({flt_req_write, flt_req_plane, flt_req_column, flt_req_data}),
    .part_valid(border_req_valid),
    .part_data(border_req),
    .part_credit(border_req_credit)
  );

  port_station_out #(
    .WIDTH(FILTER_BEAT_BITS)
  ) u_flt_rbeat_station (
    .clk(core_clk),
    .rst_n(station_rst_n),
    .valid_rst_n(valid_rst_level),
    .test_mode(test_mode),
    .part_valid(border_rbeat_valid),
    .part_ready(border_rbeat_ready),
    .part_data(border_rbeat_data),
    .port_valid(flt_rbeat_valid),
    .port_ready(flt_rbeat_ready),
    .port_data(flt_rbeat_data)
  );

  border_store u_border (
    .core_clk(core_clk),
    .core_rst_n(border_rst_n_q),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4 * SLICE_CHAINS +: BORDER_CHAINS]),
    .scan_out(scan_out[4 * SLICE_CHAINS +: BORDER_CHAINS]),
    .flt_req_valid(border_req_valid),
    .flt_req_write(border_req.write),
    .flt_req_plane(border_req.plane),
    .flt_req_column(border_req.column),
    .flt_req_data(border_req.data),
    .flt_req_credit(border_req_credit),
    .flt_rbeat_valid(border_rbeat_valid),
    .flt_rbeat_data(border_rbeat_data),
    .flt_rbeat_ready(border_rbeat_ready)
  );

  // sequencer and registers
  superblock_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(control_rst_n_q),
    .frame_write(frame_write),
    .frame_width(reg_wdata[10:0]),
    .frame_large(reg_wdata[16]),
    .frame_start_request(control_write && reg_wdata[0]),
    .wbeat_valid(slice_wbeat_valid),
    .row_done(slice_row_done),
    .filter_valid(border_req_valid),
    .filter_write(border_req.write),
    .row_beats(row_beats),
    .frame_start(frame_start),
    .frame_value(frame_value),
    .rows_value(rows_value),
    .filter_value(filter_value)
  );

  register_port u_register_port (
    .clk(core_clk),
    .rst_n(control_rst_n_q),
    .ack_rst_n(valid_rst_level),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .frame_write(frame_write),
    .control_write(control_write),
    .sensor_write(sensor_write),
    .frame_value(frame_value),
    .sensor_value(sensor_value),
    .result_value(result_value),
    .rows_value(rows_value),
    .filter_value(filter_value)
  );

  // sensor
  sensor_interface u_sensor_interface (
    .core_clk(core_clk),
    .core_rst_n(control_rst_n_q),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_level),
    .measure_start(control_write && reg_wdata[1]),
    .alarm_clear(sensor_write && reg_wdata[3]),
    .sensor_value(sensor_value),
    .result_value(result_value),
    .sens_alarm(sens_alarm),
    .sensor_start(sensor_start),
    .sensor_temp(sensor_temp),
    .sensor_volt(sensor_volt),
    .sensor_done(sensor_done),
    .sensor_alarm(sensor_alarm)
  );

  thermal_droop_sensor u_sensor (
    .clk(sens_clk),
    .start(sensor_start),
    .temp(sensor_temp),
    .volt(sensor_volt),
    .done(sensor_done),
    .alarm(sensor_alarm)
  );

  // the top's own chains are stitched in the layout
  assign scan_out[TOP_SCAN_BASE +: TOP_CHAINS + 1] = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in[TOP_SCAN_BASE +: TOP_CHAINS + 1], reg_wdata[31:17], reg_wdata[15:11]};

endmodule
