module slice_request_sequencer
  import trembler_pkg::*;
#(
  parameter int LANES = 16,
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            rreq_valid,
  input  logic [7:0]      rreq_start,
  input  logic [5:0]      rreq_beats,
  input  logic [7:0]      rreq_edge,
  input  logic [7:0]      rreq_filter,
  input  logic [1:0]      rreq_strength,
  input  logic [2:0]      rreq_corner_filter,
  input  logic [29:0]     rreq_left,
  output logic            rreq_credit,

  input  logic            wbeat_valid,
  output logic            wbeat_parity,
  input  logic            write_pending,
  input  logic [5:0]      write_group,
  input  logic [2:0]      write_fill,
  output logic            write_go,
  output logic            wbeat_credit,

  input  logic [6:0]      row_beats,
  input  logic            frame_start,
  output logic            row_done,

  input  logic            beat_departure,

  output logic [3:0]      read_enable,
  output logic [3:0][5:0] read_addr,

  output logic            issue_slot,
  output logic            issue_first_slot,
  output logic            issue_above_left,
  output logic [5:0]      issue_group,
  output logic [1:0]      issue_start_low,
  output logic [29:0]     issue_left,
  output logic [2:0]      issue_corner_filter,

  output logic            issue_form,
  output logic            form_first,
  output logic            form_last,
  output logic [2:0]      form_columns,
  output logic [2:0]      form_filter_columns,
  output logic [1:0]      form_start_low,
  output logic [1:0]      form_strength
);

  typedef struct packed {
    logic [7:0]  base;
    logic [5:0]  base_group_next;
    logic [3:0]  first_enable;
    logic [7:0]  last_column;
    logic [6:0]  slots;
    logic [5:0]  low_group;
    logic [7:0]  span;
    logic [7:0]  filter_span;
    logic [5:0]  beats;
    logic        above_left;
    logic [1:0]  strength;
    logic [2:0]  corner_filter;
    logic [29:0] left;
  } request_t;

  // columns of a window (beat and right neighbour) before a column limit; span carries its sign in bit 9
  function automatic logic [2:0] window_columns(logic [9:0] span);
    logic [2:0] columns;
    if (span[9]) begin
      columns = 3'd0;
    end else if (span > 10'd3) begin
      columns = 3'd5;
    end else begin
      columns = span[2:0] + 3'd1;
    end
    return columns;
  endfunction

  // pairs whose column in a slot from first_column lies at or before last_column
  function automatic logic [3:0] pair_enables(logic [8:0] first_column, logic [7:0] last_column);
    logic [3:0] enables;
    logic [6:0] group;
    for (int p = 0; p < 4; p++) begin
      group = first_column[8:2] + {6'd0, 2'(p) < first_column[1:0]};
      enables[p] = {group, 2'(p)} <= {1'b0, last_column};
    end
    return enables;
  endfunction

  // superblock rows
  logic [6:0] row_count;
  logic [6:0] row_count_next;
  logic       row_parity;
  logic       row_end;

  assign row_count_next = row_count + 7'd1;
  assign row_end = wbeat_valid && row_beats != 7'd0 && row_count_next == row_beats;
  assign wbeat_parity = row_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
      row_parity <= 1'b0;
      row_done <= 1'b0;
    end else begin
      row_done <= row_end && !frame_start;
      if (frame_start) begin
        row_count <= '0;
        row_parity <= 1'b0;
      end else if (row_end) begin
        row_count <= '0;
        row_parity <= !row_parity;
      end else if (wbeat_valid) begin
        row_count <= row_count_next;
      end
    end
  end

  // column arithmetic of an arriving request
  request_t   arriving;
  logic       arriving_filtered;
  logic       arriving_aligned;
  logic [8:0] arriving_edge_end;
  logic [7:0] arriving_edge_last;
  logic [9:0] arriving_beat_last;
  logic [7:0] arriving_right_column;
  logic       arriving_before_edge;
  logic       arriving_right;
  logic [7:0] arriving_span;

  always_comb begin
    arriving_filtered = rreq_strength != 2'd0;
    arriving_aligned = rreq_start[1:0] == 2'd0;
    arriving_edge_end = {1'b0, rreq_start} + {1'b0, rreq_edge};
    arriving_edge_last = arriving_edge_end[8] ? 8'd255 : arriving_edge_end[7:0];
    arriving_beat_last = {2'b00, rreq_start} + {2'b00, rreq_beats, 2'b11};
    arriving_right_column = rreq_start + {rreq_beats, 2'b00} + 8'd4;
    arriving_before_edge = arriving_beat_last < {2'b00, arriving_edge_last};

    // the last beat's right neighbour is read only when it is both stored and filtered on
    arriving_right = arriving_filtered && arriving_before_edge && {rreq_beats, 2'b11} < rreq_filter;
    arriving_span = (rreq_edge > ~rreq_start) ? ~rreq_start : rreq_edge;
    arriving.base = rreq_start;
    arriving.base_group_next = rreq_start[7:2] + 6'd1;
    for (int p = 0; p < 4; p++) begin
      arriving.first_enable[p] = {6'd0, 2'(p) - rreq_start[1:0]} <= arriving_span;
    end
    if (arriving_right) begin
      arriving.last_column = arriving_right_column;
    end else if (arriving_before_edge) begin
      arriving.last_column = arriving_beat_last[7:0];
    end else begin
      arriving.last_column = arriving_edge_last;
    end
    arriving.slots = {1'b0, rreq_beats} + 7'd1 + {6'd0, arriving_right};

    // the above-left samples come from the first slot's copy and the column registers, never from
    // a slot of their own; at a multiple of 4 they are in the group to the left
    arriving.above_left = rreq_start != 8'd0;
    arriving.low_group = rreq_start[7:2] - {5'd0, arriving_aligned && arriving.above_left};
    arriving.span = arriving_span;
    arriving.filter_span = rreq_filter;
    arriving.beats = rreq_beats;
    arriving.strength = rreq_strength;
    arriving.corner_filter = rreq_corner_filter;
    arriving.left = rreq_left;
  end

  // request queue
  request_t        queue_entry [RREQ_QUEUE_DEPTH];
  logic [1:0]      queue_write_ptr;
  logic [1:0]      queue_read_ptr;
  logic [RREQ_QUEUE_DEPTH-1:0]      queue_valid;
  logic [RREQ_QUEUE_DEPTH-1:0][2:0] queue_wait;

  for (genvar i = 0; i < RREQ_QUEUE_DEPTH; i++) begin : g_request
    logic     entry_clk;
    request_t data;

    clock_gate u_gate (
      .clk(clk),
      .enable(rreq_valid && queue_write_ptr == 2'(i)),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= arriving;
    end

    assign queue_entry[i] = data;
  end

  request_t head;
  logic     head_ready;

  assign head = queue_entry[queue_read_ptr];
  assign head_ready = queue_valid[queue_read_ptr] && queue_wait[queue_read_ptr] == 3'd0;

  // request being fetched and the beat waiting for its right neighbour
  logic              active_valid;
  logic [8:0]        active_column;
  logic [6:0]        active_group_next;
  logic [3:0]        active_enable;
  logic [6:0]        active_left;
  logic [7:0]        active_last;
  logic [9:0]        active_span;
  logic [9:0]        active_filter_span;
  logic [5:0]        active_beats;

  logic              pending_valid;
  logic              pending_first;
  logic              pending_last;
  logic [2:0]        pending_columns;
  logic [2:0]        pending_filter_columns;
  logic [1:0]        pending_start_low;
  logic [1:0]        pending_strength;

  logic              lane_busy;
  logic [2:0]        reserved;
  logic              reserve_free;

  // a write waits while an older read still needs one of its columns
  logic       hold_active;
  logic [RREQ_QUEUE_DEPTH-1:0] hold_queued;

  always_comb begin
    hold_active = active_valid && {1'b0, write_group} >= active_column[8:2] && write_group <= active_last[7:2];
    for (int i = 0; i < RREQ_QUEUE_DEPTH; i++) begin
      hold_queued[i] = queue_valid[i] && queue_wait[i] == 3'd0 && write_group >= queue_entry[i].low_group && write_group <= queue_entry[i].last_column[7:2];
    end
  end

  assign write_go = write_pending && !hold_active && hold_queued == '0;

  // slot issue
  logic       active_go;
  logic       head_go;
  logic       alone_go;
  logic       form_go;
  logic       slot_go;
  logic [1:0] slot_low;
  logic [5:0] slot_group;
  logic [5:0] slot_group_next;
  logic [3:0] slot_enable;

  assign active_go = active_valid && reserve_free && !lane_busy;
  assign alone_go = !active_valid && pending_valid && reserve_free && !lane_busy;
  assign head_go = !active_valid && head_ready && (!pending_valid || (reserve_free && !lane_busy));
  assign form_go = active_go || alone_go;
  assign slot_go = active_go || head_go;

  // column c is in pair c mod 4 at address c div 4; enables were worked out a cycle ahead
  assign slot_low = active_valid ? active_column[1:0] : head.base[1:0];
  assign slot_group = active_valid ? active_column[7:2] : head.base[7:2];
  assign slot_group_next = active_valid ? active_group_next[5:0] : head.base_group_next;
  assign slot_enable = active_valid ? active_enable : head.first_enable;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_addr[p] = (2'(p) < slot_low) ? slot_group_next : slot_group;
      read_enable[p] = slot_go && slot_enable[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (head_go) begin
        active_valid <= head.slots != 7'd1;
      end else if (active_go) begin
        active_valid <= active_left != 7'd1;
      end
      if (head_go) begin
        pending_valid <= 1'b1;
      end else if (active_go) begin
        pending_valid <= active_beats != 6'd0;
      end else if (alone_go) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      active_column <= {1'b0, head.base} + 9'd4;
      active_group_next <= {1'b0, head.base_group_next} + 7'd1;
      active_enable <= pair_enables({1'b0, head.base} + 9'd4, head.last_column);
      active_left <= head.slots - 7'd1;
      active_last <= head.last_column;
      active_span <= {2'b00, head.span} - 10'd4;
      active_filter_span <= {2'b00, head.filter_span} - 10'd4;
      active_beats <= head.beats;
    end else if (active_go) begin
      active_column <= active_column + 9'd4;
      active_group_next <= active_group_next + 7'd1;
      active_enable <= pair_enables(active_column + 9'd4, active_last);
      active_left <= active_left - 7'd1;
      active_span <= active_span - 10'd4;
      active_filter_span <= active_filter_span - 10'd4;
      if (active_beats != 6'd0) begin
        active_beats <= active_beats - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      pending_first <= 1'b1;
      pending_last <= head.beats == 6'd0;
      pending_columns <= window_columns({2'b00, head.span});
      pending_filter_columns <= window_columns({2'b00, head.filter_span});
      pending_start_low <= head.base[1:0];
      pending_strength <= head.strength;
    end else if (active_go) begin
      pending_first <= 1'b0;
      pending_last <= active_beats == 6'd1;
      pending_columns <= window_columns(active_span);
      pending_filter_columns <= window_columns(active_filter_span);
    end
  end

  // output queue entries in use, counted from the issue of each beat
  logic [2:0] reserved_next;

  assign reserved_next = reserved + {2'd0, form_go} - {2'd0, beat_departure};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      reserve_free <= 1'b1;
    end else begin
      reserved <= reserved_next;
      reserve_free <= reserved_next < 3'(OUTPUT_DEPTH);
    end
  end

  // with 8 lanes the filter takes a filtered beat's window in two halves, so the
  // next beat is formed two cycles after it; a slot that forms no beat is free
  if (LANES < 16) begin : g_half_rate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_busy <= 1'b0;
      end else begin
        lane_busy <= form_go && pending_strength != 2'd0;
      end
    end
  end else begin : g_full_rate
    assign lane_busy = 1'b0;
  end

  // request queue bookkeeping; a read waits for every write accepted before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_valid <= '0;
      queue_wait <= '0;
    end else begin
      for (int i = 0; i < RREQ_QUEUE_DEPTH; i++) begin
        if (rreq_valid && queue_write_ptr == 2'(i)) begin
          queue_wait[i] <= write_fill - {2'd0, write_go};
        end else if (write_go && queue_wait[i] != 3'd0) begin
          queue_wait[i] <= queue_wait[i] - 3'd1;
        end
      end
      if (head_go) begin
        queue_valid[queue_read_ptr] <= 1'b0;
        queue_read_ptr <= (queue_read_ptr == 2'(RREQ_QUEUE_DEPTH - 1)) ? 2'd0 : queue_read_ptr + 2'd1;
      end
      if (rreq_valid) begin
        queue_valid[queue_write_ptr] <= 1'b1;
        queue_write_ptr <= (queue_write_ptr == 2'(RREQ_QUEUE_DEPTH - 1)) ? 2'd0 : queue_write_ptr + 2'd1;
      end
    end
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 1'b0;
      issue_first_slot <= 1'b0;
      issue_above_left <= 1'b0;
      issue_form <= 1'b0;
      rreq_credit <= 1'b0;
      wbeat_credit <= 1'b0;
    end else begin
      issue_slot <= slot_go;
      issue_first_slot <= head_go;
      issue_above_left <= head_go && head.above_left;
      issue_form <= form_go;
      rreq_credit <= head_go;
      wbeat_credit <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    issue_group <= head.low_group;
    issue_start_low <= head.base[1:0];
    issue_left <= head.left;
    issue_corner_filter <= head.corner_filter;
    form_first <= pending_first;
    form_last <= pending_last;
    form_columns <= pending_columns;
    form_filter_columns <= pending_filter_columns;
    form_start_low <= pending_start_low;
    form_strength <= pending_strength;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rreq_valid && queue_valid[queue_write_ptr]));
      assert (!(active_valid && !pending_valid));
    end
  end

endmodule
