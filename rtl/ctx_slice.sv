module ctx_slice
  import trembler_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    eng_rreq_valid,
  input  logic [7:0]              eng_rreq_start,
  input  logic [5:0]              eng_rreq_beats,
  input  logic [7:0]              eng_rreq_edge,
  input  logic [7:0]              eng_rreq_filter,
  input  logic [1:0]              eng_rreq_strength,
  input  logic [2:0]              eng_rreq_corner_filter,
  input  logic [9:0]              eng_rreq_left_luma,
  input  logic [9:0]              eng_rreq_left_cb,
  input  logic [9:0]              eng_rreq_left_cr,
  output logic                    eng_rreq_credit,

  input  logic                    eng_wbeat_valid,
  input  logic [5:0]              eng_wbeat_addr,
  input  logic [LUMA_BITS-1:0]    eng_wbeat_luma,
  input  logic [CHROMA_BITS-1:0]  eng_wbeat_chroma,
  input  logic [CTX_BITS-1:0]     eng_wbeat_ctx,
  output logic                    eng_wbeat_credit,

  output logic                    eng_rbeat_valid,
  input  logic                    eng_rbeat_ready,
  output logic [LUMA_BITS-1:0]    eng_rbeat_luma,
  output logic [CHROMA_BITS-1:0]  eng_rbeat_chroma,
  output logic [CTX_BITS-1:0]     eng_rbeat_ctx,
  output logic [CORNER_BITS-1:0]  eng_rbeat_corner,
  output logic                    eng_rbeat_last,

  input  logic [6:0]              seq_row_beats,
  input  logic                    seq_frame_start,
  output logic                    seq_row_done
);

  // entries: pipeline from beat issue to queue departure (5) plus the registered reservation count
  localparam int OUTPUT_DEPTH = 6;
  localparam int WRITE_BITS = 6 + 1 + CTX_BITS + CHROMA_BITS + LUMA_BITS;
  localparam int BEAT_BITS = 1 + CORNER_BITS + CTX_BITS + CHROMA_BITS + LUMA_BITS;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // write queue
  logic                  wbeat_parity;
  logic                  write_pending;
  logic                  write_go;
  logic [2:0]            write_fill;
  logic [WRITE_BITS-1:0] write_head;
  logic [5:0]            write_group;
  logic                  write_parity;
  logic [CTX_BITS-1:0]   write_ctx;
  logic [CHROMA_BITS-1:0] write_chroma;
  logic [LUMA_BITS-1:0]  write_luma;

  write_queue #(
    .DEPTH(WBEAT_QUEUE_DEPTH),
    .WIDTH(WRITE_BITS)
  ) u_write_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .push(eng_wbeat_valid),
    .push_data({eng_wbeat_addr, wbeat_parity, eng_wbeat_ctx, eng_wbeat_chroma, eng_wbeat_luma}),
    .pop(write_go),
    .head_valid(write_pending),
    .head_data(write_head),
    .fill(write_fill)
  );

  assign {write_group, write_parity, write_ctx, write_chroma, write_luma} = write_head;

  // sequencer
  logic            issue_slot;
  logic            issue_first_slot;
  logic            issue_above_left;
  logic [5:0]      issue_group;
  logic [1:0]      issue_start_low;
  logic [29:0]     issue_left;
  logic [2:0]      issue_corner_filter;
  logic            issue_form;
  logic            form_first;
  logic            form_last;
  logic [2:0]      form_columns;
  logic [2:0]      form_filter_columns;
  logic [1:0]      form_start_low;
  logic [1:0]      form_strength;
  logic            beat_departure;
  logic [3:0]      read_enable;
  logic [3:0][5:0] read_addr;

  slice_request_sequencer #(
    .LANES(LANES),
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rreq_valid(eng_rreq_valid),
    .rreq_start(eng_rreq_start),
    .rreq_beats(eng_rreq_beats),
    .rreq_edge(eng_rreq_edge),
    .rreq_filter(eng_rreq_filter),
    .rreq_strength(eng_rreq_strength),
    .rreq_corner_filter(eng_rreq_corner_filter),
    .rreq_left({eng_rreq_left_cr, eng_rreq_left_cb, eng_rreq_left_luma}),
    .rreq_credit(eng_rreq_credit),
    .wbeat_valid(eng_wbeat_valid),
    .wbeat_parity(wbeat_parity),
    .write_pending(write_pending),
    .write_group(write_group),
    .write_fill(write_fill),
    .write_go(write_go),
    .wbeat_credit(eng_wbeat_credit),
    .row_beats(seq_row_beats),
    .frame_start(seq_frame_start),
    .row_done(seq_row_done),
    .beat_departure(beat_departure),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .issue_slot(issue_slot),
    .issue_first_slot(issue_first_slot),
    .issue_above_left(issue_above_left),
    .issue_group(issue_group),
    .issue_start_low(issue_start_low),
    .issue_left(issue_left),
    .issue_corner_filter(issue_corner_filter),
    .issue_form(issue_form),
    .form_first(form_first),
    .form_last(form_last),
    .form_columns(form_columns),
    .form_filter_columns(form_filter_columns),
    .form_start_low(form_start_low),
    .form_strength(form_strength)
  );

  // memories
  logic [3:0][63:0] even_data;
  logic [3:0][39:0] odd_data;
  logic [3:0][63:0] write_even;
  logic [3:0][39:0] write_odd;
  logic [3:1][23:0] write_copy;
  logic [3:1][23:0] copy_data;
  logic [17:0]      write_inner;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_even[p] = {write_ctx[24 * p +: 24], write_luma[40 * p +: 40]};
      write_odd[p] = write_chroma[40 * p +: 40];
    end
  end

  // last samples of columns 0 to 2 of the beat beside the column to their right:
  // luma 3, Cb 1 and bits 3:0 of Cr 1 in the array, bits 9:4 of Cr 1 in the column registers
  always_comb begin
    for (int p = 1; p < 4; p++) begin
      write_copy[p] = {write_chroma[40 * p - 10 +: 4], write_chroma[40 * p - 20 +: 10], write_luma[40 * p - 10 +: 10]};
      write_inner[6 * p - 6 +: 6] = write_chroma[40 * p - 6 +: 6];
    end
  end

  slice_memory_array u_memory (
    .clk(core_clk),
    .test_mode(test_mode),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .even_data(even_data),
    .odd_data(odd_data),
    .copy_data(copy_data),
    .write_enable(write_go),
    .write_addr(write_group),
    .write_even(write_even),
    .write_odd(write_odd),
    .write_copy(write_copy)
  );

  // above-left copies of columns 4g+3
  logic [29:0] above_left;
  logic [5:0]  above_inner;

  corner_save u_corner_save (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .frame_start(seq_frame_start),
    .write_enable(write_go),
    .write_group(write_group),
    .write_parity(write_parity),
    .write_corner({write_chroma[159:150], write_chroma[149:140], write_luma[159:150]}),
    .write_inner(write_inner),
    .lookup_enable(issue_above_left),
    .lookup_group(issue_group),
    .lookup_low(issue_start_low),
    .lookup_corner(above_left),
    .lookup_inner(above_inner)
  );

  // read data, rotate and window
  logic         window_new;
  logic [199:0] window_luma;
  logic [239:0] window_chroma;
  logic [95:0]  window_ctx;
  logic [29:0]  window_corner;
  logic [15:0][1:0] window_kernel;
  logic [19:0]  window_keep_luma;
  logic [39:0]  window_keep_chroma;
  logic [3:1]   window_keep_column;
  logic         window_last;

  read_rotate u_read_rotate (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .even_data(even_data),
    .odd_data(odd_data),
    .copy_data(copy_data),
    .issue_slot(issue_slot),
    .issue_first_slot(issue_first_slot),
    .issue_above_left(issue_above_left),
    .issue_start_low(issue_start_low),
    .issue_left(issue_left),
    .issue_corner_filter(issue_corner_filter),
    .above_left(above_left),
    .above_inner(above_inner),
    .issue_form(issue_form),
    .form_first(form_first),
    .form_last(form_last),
    .form_columns(form_columns),
    .form_filter_columns(form_filter_columns),
    .form_start_low(form_start_low),
    .form_strength(form_strength),
    .window_new(window_new),
    .window_luma(window_luma),
    .window_chroma(window_chroma),
    .window_ctx(window_ctx),
    .window_corner(window_corner),
    .window_kernel(window_kernel),
    .window_keep_luma(window_keep_luma),
    .window_keep_chroma(window_keep_chroma),
    .window_keep_column(window_keep_column),
    .window_last(window_last)
  );

  // edge filter
  logic                 queue_write;
  logic [BEAT_BITS-1:0] queue_data;

  edge_filter #(
    .LANES(LANES)
  ) u_edge_filter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .window_new(window_new),
    .window_luma(window_luma),
    .window_chroma(window_chroma),
    .window_ctx(window_ctx),
    .window_corner(window_corner),
    .window_kernel(window_kernel),
    .window_keep_luma(window_keep_luma),
    .window_keep_chroma(window_keep_chroma),
    .window_keep_column(window_keep_column),
    .window_last(window_last),
    .queue_write(queue_write),
    .queue_data(queue_data)
  );

  // output queue and register
  output_queue #(
    .DEPTH(OUTPUT_DEPTH),
    .WIDTH(BEAT_BITS)
  ) u_output_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .write_valid(queue_write),
    .write_data(queue_data),
    .out_ready(eng_rbeat_ready),
    .out_valid(eng_rbeat_valid),
    .out_data({eng_rbeat_last, eng_rbeat_corner, eng_rbeat_ctx, eng_rbeat_chroma, eng_rbeat_luma}),
    .departure(beat_departure)
  );

endmodule
