`default_nettype none

module trembler_lb_tb;
  import trembler_model::*;
  import bench_stimulus::*;

  // run settings
  string test_name = "random";
  int unsigned seed = 1;
  real core_period = 0.8889;
  real sens_period = 20.0;
  real drive_delay = 0.25;
  real watchdog_ns = 400000.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic sens_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic sens_rst_n = 1'b1;

  // engine ports
  logic rreq_valid [4];
  logic rreq_ready [4];
  read_request_t rreq [4];
  logic rbeat_valid [4];
  logic rbeat_ready [4];
  logic [159:0] rbeat_luma [4];
  logic [159:0] rbeat_chroma [4];
  logic [95:0] rbeat_ctx [4];
  logic [29:0] rbeat_corner [4];
  logic rbeat_last [4];
  logic wbeat_valid [4];
  logic wbeat_ready [4];
  write_beat_t wbeat [4];

  // filter port
  logic flt_req_valid = 1'b0;
  logic flt_req_ready;
  filter_request_t flt_req = '0;
  logic flt_rbeat_valid;
  logic flt_rbeat_ready = 1'b0;
  logic [639:0] flt_rbeat_data;

  // register, sensor and test ports
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic sens_alarm;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [48:0] scan_in = '0;
  logic [48:0] scan_out;

  trembler_lb dut (
    .eng0_rreq_valid(rreq_valid[0]),
    .eng0_rreq_ready(rreq_ready[0]),
    .eng0_rreq_start(rreq[0].start),
    .eng0_rreq_beats(rreq[0].beats),
    .eng0_rreq_edge(rreq[0].edge_length),
    .eng0_rreq_filter(rreq[0].filter_length),
    .eng0_rreq_strength(rreq[0].strength),
    .eng0_rreq_corner_filter(rreq[0].corner_filter),
    .eng0_rreq_left_luma(rreq[0].left_luma),
    .eng0_rreq_left_cb(rreq[0].left_cb),
    .eng0_rreq_left_cr(rreq[0].left_cr),
    .eng0_rbeat_valid(rbeat_valid[0]),
    .eng0_rbeat_ready(rbeat_ready[0]),
    .eng0_rbeat_luma(rbeat_luma[0]),
    .eng0_rbeat_chroma(rbeat_chroma[0]),
    .eng0_rbeat_ctx(rbeat_ctx[0]),
    .eng0_rbeat_corner(rbeat_corner[0]),
    .eng0_rbeat_last(rbeat_last[0]),
    .eng0_wbeat_valid(wbeat_valid[0]),
    .eng0_wbeat_ready(wbeat_ready[0]),
    .eng0_wbeat_addr(wbeat[0].addr),
    .eng0_wbeat_luma(wbeat[0].luma),
    .eng0_wbeat_chroma(wbeat[0].chroma),
    .eng0_wbeat_ctx(wbeat[0].ctx),
    .eng1_rreq_valid(rreq_valid[1]),
    .eng1_rreq_ready(rreq_ready[1]),
    .eng1_rreq_start(rreq[1].start),
    .eng1_rreq_beats(rreq[1].beats),
    .eng1_rreq_edge(rreq[1].edge_length),
    .eng1_rreq_filter(rreq[1].filter_length),
    .eng1_rreq_strength(rreq[1].strength),
    .eng1_rreq_corner_filter(rreq[1].corner_filter),
    .eng1_rreq_left_luma(rreq[1].left_luma),
    .eng1_rreq_left_cb(rreq[1].left_cb),
    .eng1_rreq_left_cr(rreq[1].left_cr),
    .eng1_rbeat_valid(rbeat_valid[1]),
    .eng1_rbeat_ready(rbeat_ready[1]),
    .eng1_rbeat_luma(rbeat_luma[1]),
    .eng1_rbeat_chroma(rbeat_chroma[1]),
    .eng1_rbeat_ctx(rbeat_ctx[1]),
    .eng1_rbeat_corner(rbeat_corner[1]),
    .eng1_rbeat_last(rbeat_last[1]),
    .eng1_wbeat_valid(wbeat_valid[1]),
    .eng1_wbeat_ready(wbeat_ready[1]),
    .eng1_wbeat_addr(wbeat[1].addr),
    .eng1_wbeat_luma(wbeat[1].luma),
    .eng1_wbeat_chroma(wbeat[1].chroma),
    .eng1_wbeat_ctx(wbeat[1].ctx),
    .eng2_rreq_valid(rreq_valid[2]),
    .eng2_rreq_ready(rreq_ready[2]),
    .eng2_rreq_start(rreq[2].start),
    .eng2_rreq_beats(rreq[2].beats),
    .eng2_rreq_edge(rreq[2].edge_length),
    .eng2_rreq_filter(rreq[2].filter_length),
    .eng2_rreq_strength(rreq[2].strength),
    .eng2_rreq_corner_filter(rreq[2].corner_filter),
    .eng2_rreq_left_luma(rreq[2].left_luma),
    .eng2_rreq_left_cb(rreq[2].left_cb),
    .eng2_rreq_left_cr(rreq[2].left_cr),
    .eng2_rbeat_valid(rbeat_valid[2]),
    .eng2_rbeat_ready(rbeat_ready[2]),
    .eng2_rbeat_luma(rbeat_luma[2]),
    .eng2_rbeat_chroma(rbeat_chroma[2]),
    .eng2_rbeat_ctx(rbeat_ctx[2]),
    .eng2_rbeat_corner(rbeat_corner[2]),
    .eng2_rbeat_last(rbeat_last[2]),
    .eng2_wbeat_valid(wbeat_valid[2]),
    .eng2_wbeat_ready(wbeat_ready[2]),
    .eng2_wbeat_addr(wbeat[2].addr),
    .eng2_wbeat_luma(wbeat[2].luma),
    .eng2_wbeat_chroma(wbeat[2].chroma),
    .eng2_wbeat_ctx(wbeat[2].ctx),
    .eng3_rreq_valid(rreq_valid[3]),
    .eng3_rreq_ready(rreq_ready[3]),
    .eng3_rreq_start(rreq[3].start),
    .eng3_rreq_beats(rreq[3].beats),
    .eng3_rreq_edge(rreq[3].edge_length),
    .eng3_rreq_filter(rreq[3].filter_length),
    .eng3_rreq_strength(rreq[3].strength),
    .eng3_rreq_corner_filter(rreq[3].corner_filter),
    .eng3_rreq_left_luma(rreq[3].left_luma),
    .eng3_rreq_left_cb(rreq[3].left_cb),
    .eng3_rreq_left_cr(rreq[3].left_cr),
    .eng3_rbeat_valid(rbeat_valid[3]),
    .eng3_rbeat_ready(rbeat_ready[3]),
    .eng3_rbeat_luma(rbeat_luma[3]),
    .eng3_rbeat_chroma(rbeat_chroma[3]),
    .eng3_rbeat_ctx(rbeat_ctx[3]),
    .eng3_rbeat_corner(rbeat_corner[3]),
    .eng3_rbeat_last(rbeat_last[3]),
    .eng3_wbeat_valid(wbeat_valid[3]),
    .eng3_wbeat_ready(wbeat_ready[3]),
    .eng3_wbeat_addr(wbeat[3].addr),
    .eng3_wbeat_luma(wbeat[3].luma),
    .eng3_wbeat_chroma(wbeat[3].chroma),
    .eng3_wbeat_ctx(wbeat[3].ctx),
    .flt_req_valid(flt_req_valid),
    .flt_req_ready(flt_req_ready),
    .flt_req_write(flt_req.write),
    .flt_req_plane(flt_req.plane),
    .flt_req_column(flt_req.column),
    .flt_req_data(flt_req.data),
    .flt_rbeat_valid(flt_rbeat_valid),
    .flt_rbeat_ready(flt_rbeat_ready),
    .flt_rbeat_data(flt_rbeat_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .sens_alarm(sens_alarm),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference model and bookkeeping
  trembler_reference model = new();
  int errors = 0;
  int max_printed = 40;
  int beats_checked = 0;
  int filter_beats_checked = 0;
  int register_checks = 0;
  int literal_checks = 0;
  int alarm_checks = 0;
  int sensor_checks = 0;
  int cycle = 0;
  real posedge_time = 0.0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= max_printed) $display("ERROR %0t ns: %s", $realtime, text);
    if (errors == max_printed) $display("ERROR further errors are counted but not printed");
  endfunction

  bit trace = 0;
  int period_ps = 889;
  int low_ps = 445;
  localparam int SENS_OFFSET_PS = 1237;

  // within 3 ps of a rising core clock edge
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  function automatic bit near_core_edge();
    longint phase;
    phase = (now_ps() - low_ps) % period_ps;
    return phase <= 3 || phase >= period_ps - 3;
  endfunction

  // within 3 ps of either sensor clock edge
  function automatic bit near_sens_edge();
    longint phase;
    phase = (now_ps() - SENS_OFFSET_PS) % 10000;
    return phase <= 3 || phase >= 10000 - 3;
  endfunction

  function automatic void note(string text);
    $display("NOTE %0t ns: %s", $realtime, text);
  endfunction

  // random numbers
  stimulus_source stimulus = new();

  function automatic int unsigned random32();
    return stimulus.next();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic real random_real(real low, real high);
    return stimulus.between(low, high);
  endfunction

  function automatic logic [9:0] random_sample();
    return stimulus.sample();
  endfunction

  function automatic write_beat_t random_beat(int g);
    return stimulus.beat(g);
  endfunction

  function automatic logic [639:0] random_row_data();
    return stimulus.row_data();
  endfunction

  function automatic read_request_t make_read(int start, int beats, int edge_length, int strength,
                                              int corner_filter = 0, int left_luma = 0,
                                              int left_cb = 0, int left_cr = 0,
                                              int filter_length = 0);
    return stimulus.read(start, beats, edge_length, strength, corner_filter, left_luma, left_cb,
                         left_cr, filter_length);
  endfunction

  function automatic read_request_t random_read();
    return stimulus.random_read();
  endfunction

  // beat field helpers for directed data
  function automatic void set_luma(ref write_beat_t beat, input int column, input int sample,
                                   input int value);
    beat.luma[40 * column + 10 * sample +: 10] = 10'(value);
  endfunction

  function automatic void set_chroma(ref write_beat_t beat, input int column, input int sample,
                                     input int value);
    beat.chroma[40 * column + 10 * sample +: 10] = 10'(value);
  endfunction

  function automatic void fill_beat(ref write_beat_t beat, input int value);
    for (int i = 0; i < 16; i++) begin
      beat.luma[10 * i +: 10] = 10'(value);
      beat.chroma[10 * i +: 10] = 10'(value);
    end
  endfunction

  // stimulus queues and knobs
  read_request_t read_queue [4][$];
  int read_id_queue [4][$];
  write_beat_t write_queue [4][$];
  filter_request_t filter_queue [$];
  int filter_id_queue [$];
  int read_id [4];
  int next_read_id [4];
  int filter_id = 0;
  int next_filter_id = 0;
  int rbeat_stall [4];
  int read_gap [4];
  int write_gap [4];
  bit rbeat_block [4];
  int filter_stall = 0;
  int filter_gap = 0;
  int row_left [4][$];

  // acceptance at the last edge
  bit read_taken [4];
  bit write_taken [4];
  bit filter_taken = 0;

  // expected results
  expected_beat_t expected [4][$];
  expected_filter_t filter_expected [$];
  bit head_seen [4];
  bit held [4];
  engine_beat_t held_beat [4];
  bit filter_head_seen = 0;
  bit filter_held = 0;
  logic [639:0] filter_held_data = '0;

  // request records, keyed by engine and request number
  read_request_t request_log [int];
  int accept_cycle_of [int];
  int first_valid_of [int];
  int last_valid_of [int];
  int filter_accept_of [int];
  int filter_valid_of [int];
  int reads_accepted [4];
  int writes_accepted [4];
  int write_accept_cycle [4];
  int write_cycles [4][$];
  int filter_accepted = 0;

  // literal figures that a directed case must return
  class literal_check;
    int engine;
    int request;
    int index;
    int field;
    int offset;
    int value;
    string label;
    bit done;
  endclass
  literal_check literals [$];

  // directed cases of the ordering model: port events at numbered edges, counted from
  // the case's first acceptance (edge 1)
  typedef struct packed {
    int edge_number;
    bit has_read;
    read_request_t read;
    int read_id;
    bit has_write;
    write_beat_t write;
  } case_step_t;

  case_step_t case_steps [4][$];
  int case_low_from [4][$];
  int case_low_to [4][$];
  bit case_on [4];
  int case_number [4];
  int case_row [4];
  int case_next [4];
  bit case_presented [4];
  bit case_read_open [4];
  bit case_write_open [4];
  bit case_started [4];
  int case_base [4];
  int case_delay [4];
  int case_stall [4];
  bit case_hold_until_wait [4];
  bit case_released [4];
  bit case_deviated [4];

  // the case's own expected beats, from the raw columns it gives
  expected_beat_t case_expected [int][$];
  bit case_planned [int];
  bit case_checked [int];
  string case_label [int];
  int case_variants = 0;
  int case_checks = 0;
  int case_unplanned = 0;
  int case_full_ports = 0;

  // reset tracking
  int core_resets = 0;
  real core_release_time = -1.0;
  int release_edges = 0;
  bit release_armed = 0;
  bit taken_since_release [10];
  bit restart_rows_on_reset = 1;
  bit reg_req_at_release = 0;

  function automatic int key(int k, int id);
    return k * 16777216 + id;
  endfunction

  function automatic int push_read(int k, read_request_t request);
    int id;
    id = next_read_id[k];
    next_read_id[k]++;
    read_queue[k].push_back(request);
    read_id_queue[k].push_back(id);
    request_log[key(k, id)] = request;
    return id;
  endfunction

  function automatic void push_write(int k, write_beat_t beat);
    write_queue[k].push_back(beat);
  endfunction

  function automatic int push_filter(bit write, int plane, int column, logic [639:0] data = '0);
    filter_request_t item;
    int id;
    item.write = write;
    item.plane = 1'(plane);
    item.column = 8'(column);
    item.data = data;
    id = next_filter_id;
    next_filter_id++;
    filter_queue.push_back(item);
    filter_id_queue.push_back(id);
    return id;
  endfunction

  function automatic void expect_literal(int k, int id, int index, int field, int offset,
                                         int value, string label);
    literal_check entry;
    entry = new();
    entry.engine = k;
    entry.request = id;
    entry.index = index;
    entry.field = field;
    entry.offset = offset;
    entry.value = value;
    entry.label = label;
    entry.done = 0;
    literals.push_back(entry);
  endfunction

  // write beats of superblock rows, each row a permutation of its beats
  // a row writes its beats from left to right
  function automatic int next_row_beat(int k);
    int beats;
    beats = model.frame_beats(k);
    if (beats == 0) return random_range(0, 63);
    if (row_left[k].size() == 0)
      for (int i = 0; i < beats; i++) row_left[k].push_back(i);
    return row_left[k].pop_front();
  endfunction

  // after a reset or a frame start the next write is the first of a row; a write
  // still offered stays in only when it is that first beat
  bit withdraw_write [4];

  function automatic void restart_rows(int k);
    int beats;
    write_queue[k].delete();
    row_left[k].delete();
    beats = model.frame_beats(k);
    withdraw_write[k] = wbeat_valid[k] && wbeat[k].addr != 0;
    for (int i = (wbeat_valid[k] && !withdraw_write[k]) ? 1 : 0; i < beats; i++)
      row_left[k].push_back(i);
  endfunction

  function automatic engine_beat_t port_beat(int k);
    return {rbeat_luma[k], rbeat_chroma[k], rbeat_ctx[k], rbeat_corner[k], rbeat_last[k]};
  endfunction

  // first mismatching sample of a field, for the report
  function automatic string describe_mismatch(int k, expected_beat_t item, engine_beat_t got);
    engine_beat_t diff;
    read_request_t request;
    int column;
    string where;
    diff = (got ^ item.value) & item.mask;
    request = request_log[key(k, int'(item.request))];
    where = $sformatf("eng%0d request %0d accepted at cycle %0d (start %0d, beats %0d, edge %0d, filtered %0d, strength %0d, corner filter %b) beat %0d",
                      k, item.request, item.accept_cycle, request.start, int'(request.beats) + 1,
                      int'(request.edge_length) + 1, int'(request.filter_length) + 1,
                      request.strength, request.corner_filter, item.index);
    if (int'(request.start) % 16 == 0 && request.start != 0)
      where = $sformatf("%s [column %0d last written in row %0d, column %0d in row %0d]", where,
                        int'(request.start) - 1, item.above_left_row, request.start, item.start_row);
    for (int p = 0; p < 3; p++)
      if (diff.corner[10 * p +: 10] != 0)
        return $sformatf("%s: rbeat_corner plane %0d expected %0d got %0d", where, p,
                         item.value.corner[10 * p +: 10], got.corner[10 * p +: 10]);
    for (int i = 0; i < 16; i++) begin
      column = int'(request.start) + 4 * int'(item.index) + i / 4;
      if (diff.luma[10 * i +: 10] != 0)
        return $sformatf("%s: rbeat_luma column %0d sample %0d expected %0d got %0d", where, column,
                         i % 4, item.value.luma[10 * i +: 10], got.luma[10 * i +: 10]);
    end
    for (int i = 0; i < 16; i++) begin
      column = int'(request.start) + 4 * int'(item.index) + i / 4;
      if (diff.chroma[10 * i +: 10] != 0)
        return $sformatf("%s: rbeat_chroma column %0d %s sample %0d expected %0d got %0d", where,
                         column, (i % 2) == 0 ? "Cb" : "Cr", (i % 4) / 2,
                         item.value.chroma[10 * i +: 10], got.chroma[10 * i +: 10]);
    end
    for (int j = 0; j < 4; j++)
      if (diff.ctx[24 * j +: 24] != 0)
        return $sformatf("%s: rbeat_ctx column %0d expected %h got %h", where,
                         int'(request.start) + 4 * int'(item.index) + j,
                         item.value.ctx[24 * j +: 24], got.ctx[24 * j +: 24]);
    return $sformatf("%s: rbeat_last expected %b got %b", where, item.value.last, got.last);
  endfunction

  function automatic void check_beat(int k, expected_beat_t item);
    engine_beat_t got;
    logic [159:0] field;
    got = port_beat(k);
    if (((got ^ item.value) & item.mask) != 0) report_error(describe_mismatch(k, item, got));
    beats_checked++;
    foreach (literals[i]) begin
      if (literals[i].engine != k || literals[i].request != int'(item.request) ||
          literals[i].index != int'(item.index))
        continue;
      case (literals[i].field)
        0: field = got.luma;
        1: field = got.chroma;
        default: field = {130'd0, got.corner};
      endcase
      if (int'(field[literals[i].offset +: 10]) != literals[i].value)
        report_error($sformatf("eng%0d %s: expected %0d got %0d", k, literals[i].label,
                               literals[i].value, field[literals[i].offset +: 10]));
      literals[i].done = 1;
      literal_checks++;
    end
    check_case_beat(k, item, got);
  endfunction

  // a case read is held to the case's own figures when the port took its events in
  // the case's order; otherwise the reference model alone checks it
  function automatic void check_case_beat(int k, expected_beat_t item, engine_beat_t got);
    int id;
    int index;
    expected_beat_t figures [$];
    expected_beat_t figure;
    id = key(k, int'(item.request));
    if (!case_expected.exists(id)) return;
    case_checked[id] = 1;
    if (!case_planned[id]) begin
      if (item.index == 0) case_unplanned++;
      return;
    end
    index = item.index;
    figures = case_expected[id];
    figure = figures[index];
    figure.request = item.request;
    figure.accept_cycle = item.accept_cycle;
    figure.above_left_row = item.above_left_row;
    figure.start_row = item.start_row;
    if (((got ^ figure.value) & figure.mask) != 0)
      report_error($sformatf("%s: %s", case_label[id], describe_mismatch(k, figure, got)));
    case_checks++;
  endfunction

  // engine port at an edge, before the edge's updates
  function automatic void sample_engine(int k);
    expected_beat_t beats [$];
    engine_beat_t current;
    expected_beat_t head;
    read_taken[k] = rreq_valid[k] && rreq_ready[k] && core_rst_n;
    write_taken[k] = wbeat_valid[k] && wbeat_ready[k] && core_rst_n;

    // a read and a write of one edge: the read is the older
    if (read_taken[k]) begin
      model.engine_read(k, rreq[k], beats);
      foreach (beats[i]) begin
        beats[i].request = 32'(read_id[k]);
        beats[i].accept_cycle = 32'(cycle);
        expected[k].push_back(beats[i]);
      end
      accept_cycle_of[key(k, read_id[k])] = cycle;
      reads_accepted[k]++;
      taken_since_release[2 * k] = 1;
    end
    if (write_taken[k]) begin
      model.engine_write(k, wbeat[k]);
      writes_accepted[k]++;
      write_accept_cycle[k] = cycle;
      write_cycles[k].push_back(cycle);
      taken_since_release[2 * k + 1] = 1;
    end

    current = port_beat(k);
    if (held[k]) begin
      if (!rbeat_valid[k]) report_error($sformatf("eng%0d_rbeat_valid fell before the transfer", k));
      else if (current != held_beat[k])
        report_error($sformatf("eng%0d_rbeat payload changed while valid and not ready", k));
    end
    held[k] = rbeat_valid[k] && !rbeat_ready[k];
    held_beat[k] = current;

    if (rbeat_valid[k] === 1'b1) begin
      if (expected[k].size() == 0) begin
        report_error($sformatf("eng%0d_rbeat_valid with no read outstanding", k));
      end else begin
        head = expected[k][0];
        if (!head_seen[k]) begin
          head_seen[k] = 1;
          if (head.index == 0) first_valid_of[key(k, int'(head.request))] = cycle;
          if (head.index == head.count - 1) last_valid_of[key(k, int'(head.request))] = cycle;
        end
        if (rbeat_ready[k]) begin
          check_beat(k, head);
          void'(expected[k].pop_front());
          head_seen[k] = 0;
        end
      end
    end
  endfunction

  function automatic void drive_engine(int k);
    if (case_on[k]) begin
      drive_case(k);
      return;
    end
    if (!rreq_valid[k] || read_taken[k]) begin
      if (read_queue[k].size() > 0 && !chance(read_gap[k])) begin
        rreq[k] = read_queue[k].pop_front();
        read_id[k] = read_id_queue[k].pop_front();
        rreq_valid[k] = 1'b1;
      end else begin
        rreq[k] = {random32(), random32()};
        rreq_valid[k] = 1'b0;
      end
    end
    if (!wbeat_valid[k] || write_taken[k]) begin
      if (write_queue[k].size() > 0 && !chance(write_gap[k])) begin
        wbeat[k] = write_queue[k].pop_front();
        wbeat_valid[k] = 1'b1;
      end else begin
        wbeat[k] = random_beat(random_range(0, 63));
        wbeat_valid[k] = 1'b0;
      end
    end

    // an engine takes read beats while a write of its own waits
    if (wbeat_valid[k]) rbeat_ready[k] = 1'b1;
    else if (rbeat_block[k]) rbeat_ready[k] = 1'b0;
    else rbeat_ready[k] = !chance(rbeat_stall[k]);
  endfunction

  // edges after edge 1 move by the case's delay
  function automatic int case_shifted(int k, int edge_number);
    return edge_number > 1 ? edge_number + case_delay[k] : edge_number;
  endfunction

  function automatic void drive_case(int k);
    case_step_t step;
    int next_edge;
    int last_edge;
    bit low;

    // acceptances at this edge; a write taken before the read of its own edge turns the order
    if (case_read_open[k] && read_taken[k]) begin
      case_read_open[k] = 0;
      rreq_valid[k] = 1'b0;
      case_planned[key(k, read_id[k])] = !case_deviated[k];
    end
    if (case_write_open[k] && write_taken[k]) begin
      case_write_open[k] = 0;
      wbeat_valid[k] = 1'b0;
      if (case_read_open[k]) case_deviated[k] = 1;
    end
    if (case_presented[k] && !case_started[k] && (read_taken[k] || write_taken[k])) begin
      case_started[k] = 1;
      case_base[k] = cycle - case_steps[k][0].edge_number + 1;
    end
    if (case_presented[k] && !case_read_open[k] && !case_write_open[k]) begin
      if (trace)
        note($sformatf("eng%0d case %0d: step %0d (edge %0d) taken at edge %0d", k, case_number[k],
                       case_next[k], case_steps[k][case_next[k]].edge_number, cycle - case_base[k] + 1));
      case_presented[k] = 0;
      case_next[k]++;
    end
    next_edge = case_started[k] ? cycle + 1 - case_base[k] + 1 : 0;

    // the next step, once its edge has come
    if (!case_presented[k] && case_next[k] < case_steps[k].size()) begin
      step = case_steps[k][case_next[k]];
      if (case_next[k] == 0 || next_edge >= case_shifted(k, step.edge_number)) begin
        case_presented[k] = 1;
        if (step.has_read) begin
          rreq[k] = step.read;
          read_id[k] = step.read_id;
          rreq_valid[k] = 1'b1;
          case_read_open[k] = 1;
        end
        if (step.has_write) begin
          wbeat[k] = step.write;
          wbeat_valid[k] = 1'b1;
          case_write_open[k] = 1;
        end
      end
    end
    if (!rreq_valid[k]) rreq[k] = {random32(), random32()};
    if (!wbeat_valid[k]) wbeat[k] = random_beat(random_range(0, 63));

    // rbeat_ready low in the case's windows, but never while a write waits
    low = 0;
    last_edge = 0;
    foreach (case_low_from[k][i]) begin
      if (next_edge >= case_shifted(k, case_low_from[k][i]) &&
          next_edge <= case_shifted(k, case_low_to[k][i]))
        low = 1;
      if (case_shifted(k, case_low_to[k][i]) > last_edge) last_edge = case_shifted(k, case_low_to[k][i]);
    end
    if (case_stall[k] > 0) begin
      if (next_edge >= case_shifted(k, 3) && next_edge < case_shifted(k, 3) + case_stall[k]) low = 1;
      if (case_shifted(k, 3) + case_stall[k] > last_edge) last_edge = case_shifted(k, 3) + case_stall[k];
    end
    if (case_hold_until_wait[k] && !case_released[k] && next_edge >= case_shifted(k, 3)) low = 1;
    if (wbeat_valid[k] && !wbeat_ready[k]) begin
      low = 0;
      if (case_hold_until_wait[k] && !case_released[k] && next_edge >= case_shifted(k, 3)) begin
        case_released[k] = 1;
        case_full_ports++;
      end
    end

    // with every write taken there is nothing left to wait for
    if (case_next[k] == case_steps[k].size()) case_released[k] = 1;
    rbeat_ready[k] = !(low && case_started[k]);

    // the case ends once its events are taken and its windows are over
    if (case_next[k] == case_steps[k].size() && next_edge > last_edge &&
        (!case_hold_until_wait[k] || case_released[k]))
      case_on[k] = 0;
  endfunction

  function automatic void sample_filter();
    expected_filter_t items [$];
    expected_filter_t head;
    filter_taken = flt_req_valid && flt_req_ready && core_rst_n;
    if (filter_taken) begin
      model.filter_request(flt_req, items);
      foreach (items[i]) begin
        items[i].request = 32'(filter_id);
        items[i].accept_cycle = 32'(cycle);
        filter_expected.push_back(items[i]);
      end
      filter_accept_of[filter_id] = cycle;
      filter_accepted++;
      taken_since_release[8] = 1;
    end

    if (filter_held) begin
      if (!flt_rbeat_valid) report_error("flt_rbeat_valid fell before the transfer");
      else if (flt_rbeat_data != filter_held_data)
        report_error("flt_rbeat_data changed while valid and not ready");
    end
    filter_held = flt_rbeat_valid && !flt_rbeat_ready;
    filter_held_data = flt_rbeat_data;

    if (flt_rbeat_valid === 1'b1) begin
      if (filter_expected.size() == 0) begin
        report_error("flt_rbeat_valid with no filter read outstanding");
      end else begin
        head = filter_expected[0];
        if (!filter_head_seen) begin
          filter_head_seen = 1;
          filter_valid_of[int'(head.request)] = cycle;
        end
        if (flt_rbeat_ready) begin
          if (((flt_rbeat_data ^ head.value) & head.mask) != 0) begin
            for (int i = 0; i < 64; i++)
              if (((flt_rbeat_data[10 * i +: 10] ^ head.value[10 * i +: 10]) & head.mask[10 * i +: 10]) != 0) begin
                report_error($sformatf("flt read %0d: flt_rbeat_data row %0d sample %0d expected %0d got %0d",
                                       head.request, i / 16, i % 16, head.value[10 * i +: 10],
                                       flt_rbeat_data[10 * i +: 10]));
                break;
              end
          end
          filter_beats_checked++;
          void'(filter_expected.pop_front());
          filter_head_seen = 0;
        end
      end
    end
  endfunction

  function automatic void drive_filter();
    if (!flt_req_valid || filter_taken) begin
      if (filter_queue.size() > 0 && !chance(filter_gap)) begin
        flt_req = filter_queue.pop_front();
        filter_id = filter_id_queue.pop_front();
        flt_req_valid = 1'b1;
      end else begin
        flt_req.write = random32() % 2;
        flt_req.plane = random32() % 2;
        flt_req.column = 8'(random32());
        flt_req.data = random_row_data();
        flt_req_valid = 1'b0;
      end
    end
    // the filter takes read beats while a request of its own waits
    flt_rbeat_ready = flt_req_valid || !chance(filter_stall);
  endfunction

  // every ready and valid at the engine and filter ports, and reg_ack
  function automatic void check_quiet_in_reset(string when);
    for (int k = 0; k < 4; k++) begin
      if (rreq_ready[k] !== 1'b0) report_error($sformatf("eng%0d_rreq_ready not low %s", k, when));
      if (wbeat_ready[k] !== 1'b0) report_error($sformatf("eng%0d_wbeat_ready not low %s", k, when));
      if (rbeat_valid[k] !== 1'b0) report_error($sformatf("eng%0d_rbeat_valid not low %s", k, when));
    end
    if (flt_req_ready !== 1'b0) report_error($sformatf("flt_req_ready not low %s", when));
    if (flt_rbeat_valid !== 1'b0) report_error($sformatf("flt_rbeat_valid not low %s", when));
    if (reg_ack !== 1'b0) report_error($sformatf("reg_ack not low %s", when));
  endfunction

  // readies are back by the fourth edge after the release, where nothing was taken yet
  function automatic void check_release();
    if (!release_armed) return;
    release_edges++;
    if (release_edges < 4) return;
    release_armed = 0;
    for (int k = 0; k < 4; k++) begin
      if (!taken_since_release[2 * k] && rreq_ready[k] !== 1'b1)
        report_error($sformatf("eng%0d_rreq_ready not high at the fourth edge after core_rst_n rose", k));
      if (!taken_since_release[2 * k + 1] && wbeat_ready[k] !== 1'b1)
        report_error($sformatf("eng%0d_wbeat_ready not high at the fourth edge after core_rst_n rose", k));
    end
    if (!taken_since_release[8] && flt_req_ready !== 1'b1)
      report_error("flt_req_ready not high at the fourth edge after core_rst_n rose");
  endfunction

  // all port activity happens here: sample at the edge, drive a little later
  always @(posedge core_clk) begin
    cycle++;
    posedge_time = $realtime;
    if (!core_rst_n) check_quiet_in_reset("at an edge while core_rst_n is low");
    check_release();
    for (int k = 0; k < 4; k++) sample_engine(k);
    sample_filter();
    track_drain();
    #(drive_delay);
    for (int k = 0; k < 4; k++) drive_engine(k);
    drive_filter();
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (!core_rst_n) check_quiet_in_reset("just after core_rst_n fell");
  end

  always @(posedge core_rst_n) begin
    release_armed = 1;
    release_edges = 0;
    core_release_time = $realtime;
    reg_req_at_release = reg_req;
    for (int i = 0; i < 10; i++) taken_since_release[i] = 0;
  end

  // readies and valids change only at a clock edge or when a reset begins
  real core_reset_fall_time = -1.0;
  always @(negedge core_rst_n) core_reset_fall_time = $realtime;

  function automatic void check_edge_aligned(string name);
    if ($realtime != posedge_time && $realtime != core_reset_fall_time && $realtime > 1.0)
      report_error($sformatf("%s changed between clock edges, after an input changed", name));
  endfunction

  for (genvar k = 0; k < 4; k++) begin : edge_alignment
    always @(rreq_ready[k]) check_edge_aligned($sformatf("eng%0d_rreq_ready", k));
    always @(wbeat_ready[k]) check_edge_aligned($sformatf("eng%0d_wbeat_ready", k));
    always @(rbeat_valid[k]) check_edge_aligned($sformatf("eng%0d_rbeat_valid", k));
  end
  always @(flt_req_ready) check_edge_aligned("flt_req_ready");
  always @(flt_rbeat_valid) check_edge_aligned("flt_rbeat_valid");

  // control outputs are never unknown once the first reset has acted, and
  // rbeat_last, a payload field, whenever rbeat_valid is high
  bit x_check_on = 0;
  always @(negedge core_clk) begin
    if (x_check_on) begin
      for (int k = 0; k < 4; k++)
        if ($isunknown({rreq_ready[k], wbeat_ready[k], rbeat_valid[k]}) ||
            (rbeat_valid[k] !== 1'b0 && $isunknown(rbeat_last[k])))
          report_error($sformatf("eng%0d control output unknown: rreq_ready %b wbeat_ready %b rbeat_valid %b rbeat_last %b",
                                 k, rreq_ready[k], wbeat_ready[k], rbeat_valid[k], rbeat_last[k]));
      if ($isunknown({flt_req_ready, flt_rbeat_valid, reg_ack, sens_alarm}))
        report_error($sformatf("control output unknown: flt_req_ready %b flt_rbeat_valid %b reg_ack %b sens_alarm %b",
                               flt_req_ready, flt_rbeat_valid, reg_ack, sens_alarm));
    end
  end

  // register host
  typedef enum int {REG_IDLE, REG_READ_WAIT, REG_READ_ACKED, REG_WRITE_WAIT, REG_WRITE_ACKED,
                    REG_RELEASE} reg_phase_t;
  reg_phase_t reg_phase = REG_IDLE;
  bit reg_release_read = 0;
  logic [31:0] reg_held_rdata = '0;
  real reg_ack_time = 0.0;
  real reg_raise_time = 0.0;
  real reg_lower_time = 0.0;

  // ack may come later after a core reset: the port counts from its fourth edge
  function automatic real ack_deadline(real since, int resets_before);
    real base;
    base = since;
    if (core_release_time + 4.0 * core_period > base) base = core_release_time + 4.0 * core_period;
    return base + 5.0 * core_period + 0.002;
  endfunction

  // one process serves every register access, so the handshake exists once
  typedef struct packed {
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
  } reg_request_t;
  reg_request_t reg_requests [$];
  int reg_requested = 0;
  int reg_served = 0;
  logic [31:0] reg_results [int];
  bit reg_disturbed [int];

  event reg_access_done;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit disturbed);
    int ticket;
    reg_requests.push_back({write, addr, wdata});
    reg_requested++;
    ticket = reg_requested;
    while (reg_served < ticket) @(reg_access_done);
    rdata = reg_results[ticket];
    disturbed = reg_disturbed[ticket];
  endtask

  initial begin : register_host
    reg_request_t request;
    real raised;
    real lowered;
    int resets_before;
    logic [31:0] rdata;
    forever begin
      wait (reg_requested > reg_served);
      request = reg_requests.pop_front();
      rdata = '0;
      resets_before = core_resets;
      #(random_real(0.0, 1.2));
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.write ? request.wdata : random32();
      #(random_real(0.05, 0.3));
      reg_req = 1'b1;
      if (trace) note($sformatf("reg_req raised: %s 0x%02h", request.write ? "write" : "read", request.addr));
      raised = $realtime;
      reg_raise_time = raised;
      reg_phase = request.write ? REG_WRITE_WAIT : REG_READ_WAIT;
      while (reg_ack !== 1'b1) begin
        #(core_period / 8.0);
        if (!core_rst_n) continue;
        if ($realtime > ack_deadline(raised, resets_before)) begin
          report_error($sformatf("reg_ack did not rise within 5 cycles of reg_req (%s 0x%02h)",
                                 request.write ? "write" : "read", request.addr));
          break;
        end
      end
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        reg_held_rdata = rdata;
        reg_ack_time = $realtime;
        reg_phase = request.write ? REG_WRITE_ACKED : REG_READ_ACKED;
      end
      #(random_real(0.0, 0.8));
      reg_release_read = !request.write;
      reg_req = 1'b0;
      lowered = $realtime;
      reg_lower_time = lowered;
      reg_phase = REG_RELEASE;
      while (reg_ack !== 1'b0) begin
        #(core_period / 8.0);
        if ($realtime > lowered + 5.0 * core_period + 0.002) begin
          report_error($sformatf("reg_ack did not fall within 5 cycles of reg_req falling (0x%02h)",
                                 request.addr));
          break;
        end
      end
      reg_phase = REG_IDLE;
      reg_results[reg_served + 1] = rdata;
      reg_disturbed[reg_served + 1] = core_resets != resets_before;
      reg_served++;
      -> reg_access_done;
    end
  end

  task automatic reg_write_data(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit disturbed;
    reg_access(1'b1, addr, data, ignored, disturbed);
    model.register_write(addr, data);
  endtask

  task automatic reg_read_data(input logic [7:0] addr, output logic [31:0] data);
    bit disturbed;
    reg_access(1'b0, addr, '0, data, disturbed);
  endtask

  // read a register and compare it with the model
  // a read that a core reset cut into is not compared
  task automatic reg_check(input logic [7:0] addr, input bit engines_quiet = 0,
                           input bit filter_quiet = 0);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    bit disturbed;
    reg_access(1'b0, addr, '0, data, disturbed);
    if (disturbed) return;
    model.register_read(addr, engines_quiet, filter_quiet, value, mask);
    if (((data ^ value) & mask) != 0)
      report_error($sformatf("register 0x%02h read 0x%08h, expected 0x%08h (checked bits 0x%08h)",
                             addr, data, value, mask));
    register_checks++;
  endtask

  always @(posedge reg_ack)
    if (x_check_on && core_rst_n && reg_req !== 1'b1) report_error("reg_ack rose while reg_req was low");

  // handshake rules of the register port, seen between edges
  always @(negedge core_clk) begin
    if (core_rst_n && $realtime > core_release_time + 6.0 * core_period) begin
      case (reg_phase)
        REG_IDLE:
          if (!reg_ack && reg_rdata !== '0)
            report_error($sformatf("reg_rdata is 0x%08h outside a read", reg_rdata));
        REG_WRITE_WAIT, REG_WRITE_ACKED:
          if (reg_rdata !== '0)
            report_error($sformatf("reg_rdata is 0x%08h during a write", reg_rdata));
        REG_READ_ACKED:
          if (reg_ack && reg_rdata !== reg_held_rdata)
            report_error("reg_rdata changed while reg_ack was high");
        REG_RELEASE:
          if (reg_ack && reg_release_read && reg_rdata !== reg_held_rdata)
            report_error("reg_rdata changed while reg_ack was high");
          else if (reg_ack && !reg_release_read && reg_rdata !== '0)
            report_error($sformatf("reg_rdata is 0x%08h during a write", reg_rdata));
        default: ;
      endcase
    end
  end

  // the sensor's alarm output changes at its clock edge
  logic sensor_alarm_out = 1'b0;
  real alarm_changed_at = 0.0;
  bit alarm_check_on = 0;
  bit alarm_failed = 0;
  bit alarm_waiting = 0;
  real alarm_latency_ns = 0.0;
  int alarm_latencies = 0;
  always @(posedge sens_clk) begin
    if (sensor_stim_pkg::alarm !== sensor_alarm_out) begin
      sensor_alarm_out = sensor_stim_pkg::alarm;
      alarm_changed_at = $realtime;
      alarm_failed = 0;
      if (alarm_check_on) begin
        alarm_checks++;
        alarm_waiting = 1;
      end
    end
  end

  // alarm latency, from the sensor's edge to the pin, in core cycles
  always @(sens_alarm) begin
    if (alarm_waiting && sens_alarm === sensor_alarm_out) begin
      alarm_waiting = 0;
      alarm_latencies++;
      if ($realtime - alarm_changed_at > alarm_latency_ns) alarm_latency_ns = $realtime - alarm_changed_at;
    end
  end

  always @(posedge core_clk) begin
    if (alarm_check_on && !alarm_failed && $realtime > alarm_changed_at + 6.0 * core_period + 0.002 &&
        sens_alarm !== sensor_alarm_out) begin
      report_error($sformatf("sens_alarm is %b, 6 core cycles after the sensor's alarm became %b at %0t ns%s",
                             sens_alarm, sensor_alarm_out, alarm_changed_at,
                             core_rst_n ? "" : " (core reset asserted)"));
      alarm_failed = 1;
    end
  end

  // The design's assertions hold from the first core reset on: before it
  // every flop may start at any value, the partitions' reset registers too.
  // They are off until the first core_clk edge after core_rst_n first falls,
  // and on from the falling edge after it. The partitions' resets assert with
  // the core reset at once (trembler_lb.sv); but a simulator's model of an
  // asynchronous clear waits for a falling edge, so a reset level that starts
  // low from a random start clears its registers only at that first edge.
  initial begin : assertions_from_reset
    $assertoff(0, dut);
    @(negedge core_rst_n);
    @(posedge core_clk);
    @(negedge core_clk);
    $asserton(0, dut);
  end

  // resets
  task automatic assert_core_reset();
    // a reset that falls on a clock edge races it, so it moves off the edge
    if (near_core_edge()) #0.1;
    if (trace) note("core reset asserted");
    core_reset_fall_time = $realtime;
    core_rst_n = 1'b0;
    core_resets++;
    release_armed = 0;
    model.reset();
    for (int k = 0; k < 4; k++) begin
      expected[k].delete();
      head_seen[k] = 0;
      held[k] = 0;
      if (restart_rows_on_reset) restart_rows(k);
    end
    filter_expected.delete();
    filter_head_seen = 0;
    filter_held = 0;
  endtask

  task automatic core_reset(int cycles = 8);
    assert_core_reset();
    #(cycles * core_period);
    for (int k = 0; k < 4; k++)
      if (withdraw_write[k]) begin
        wbeat_valid[k] = 1'b0;
        withdraw_write[k] = 0;
      end
    core_release_time = $realtime;
    core_rst_n = 1'b1;
    if (trace) note("core reset released");
  endtask

  // assert a core reset just before an edge, so that it is the reset's first edge
  task automatic core_reset_before_edge(int cycles = 8, real lead = 0.02);
    @(posedge core_clk);
    #(core_period - lead);
    core_reset(cycles);
  endtask

  task automatic sens_reset(int cycles = 4);
    if (near_sens_edge()) #0.1;
    if (trace) note("sensor reset asserted");
    sens_rst_n = 1'b0;
    #(cycles * sens_period);
    sens_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(8);
      sens_reset(4);
    join
  endtask

  // waiting
  function automatic bit all_idle();
    for (int k = 0; k < 4; k++)
      if (read_queue[k].size() != 0 || write_queue[k].size() != 0 || rreq_valid[k] ||
          wbeat_valid[k] || expected[k].size() != 0)
        return 0;
    return filter_queue.size() == 0 && !flt_req_valid && filter_expected.size() == 0;
  endfunction

  // a time already past is not waited for
  task automatic wait_until(real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the clocked process counts idle cycles and the time spent draining
  int idle_streak = 0;
  bit drain_waiting = 0;
  int drain_cycles = 0;
  int drain_limit = 20000;
  bit drain_timed_out = 0;
  int drain_settle = 24;
  bit drain_done = 0;

  function automatic void track_drain();
    if (all_idle()) idle_streak++;
    else idle_streak = 0;
    if (!drain_waiting) return;
    if (idle_streak >= drain_settle) drain_done = 1;
    drain_cycles++;
    if (drain_cycles == drain_limit) begin
      report_error($sformatf("ports did not drain within %0d cycles", drain_limit));
      for (int k = 0; k < 4; k++)
        note($sformatf("eng%0d: %0d reads, %0d writes queued, %0d beats outstanding, rreq_ready %b wbeat_ready %b",
                       k, read_queue[k].size(), write_queue[k].size(), expected[k].size(),
                       rreq_ready[k], wbeat_ready[k]));
      note($sformatf("filter: %0d queued, %0d outstanding", filter_queue.size(),
                     filter_expected.size()));
      drain_timed_out = 1;
      drain_done = 1;
    end
  endfunction

  // accepted writes complete some cycles after their acceptance
  // the clocked process decides when the wait is over, so that the wait is on one bit
  task automatic wait_idle(int limit = 20000, int settle = 24);
    drain_limit = limit;
    drain_settle = settle;
    drain_cycles = 0;
    drain_timed_out = 0;
    drain_done = 0;
    idle_streak = 0;
    drain_waiting = 1;
    wait (drain_done);
    drain_waiting = 0;
  endtask

  task automatic set_traffic(int stall, int gap);
    for (int k = 0; k < 4; k++) begin
      rbeat_stall[k] = stall;
      read_gap[k] = gap;
      write_gap[k] = gap;
    end
    filter_stall = stall;
    filter_gap = gap;
  endtask

  // the rest of the current superblock row, or a whole new one
  task automatic write_row(int k);
    int beats;
    beats = model.frame_beats(k);
    if (beats == 0) return;
    if (row_left[k].size() == 0)
      for (int i = 0; i < beats; i++) row_left[k].push_back(i);
    while (row_left[k].size() > 0) push_write(k, random_beat(row_left[k].pop_front()));
  endtask

  task automatic new_frame();
    reg_write_data(8'h08, 32'h1);
    for (int k = 0; k < 4; k++) restart_rows(k);
  endtask

  task automatic finish_test();
    int checks;
    int unchecked;
    wait_idle();
    foreach (literals[i])
      if (!literals[i].done)
        report_error($sformatf("eng%0d %s: the case was never reached", literals[i].engine,
                               literals[i].label));
    foreach (case_checked[id])
      if (!case_checked[id]) report_error($sformatf("%s: the read never returned", case_label[id]));
    if (case_variants != 0)
      $display("CASES %0d case runs, %0d beats held to the cases' figures, %0d reads taken out of the case's order, %0d writes waiting behind a full output path",
               case_variants, case_checks, case_unplanned, case_full_ports);
    unchecked = 0;
    for (int k = 0; k < 4; k++) unchecked += model.slices[k].boundary_unchecked;
    if (unchecked != 0)
      note($sformatf("%0d boundary corners at start columns beyond the tile's width left unchecked",
                     unchecked));
    checks = beats_checked + filter_beats_checked + register_checks + literal_checks + alarm_checks +
             sensor_checks + case_checks;
    $display("SUMMARY test %s seed %0d: %0d engine beats, %0d filter beats, %0d register reads, %0d literal figures, %0d alarm changes, %0d sensor checks, %0d cycles",
             test_name, seed, beats_checked, filter_beats_checked, register_checks, literal_checks,
             alarm_checks, sensor_checks, cycle);
    if (checks == 0) report_error("the run checked nothing");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "BENCH FAIL");
  end


  task automatic power_on();
    for (int k = 0; k < 4; k++) begin
      rreq_valid[k] = 1'b0;
      rreq[k] = '0;
      rbeat_ready[k] = 1'b0;
      wbeat_valid[k] = 1'b0;
      wbeat[k] = '0;
      rbeat_stall[k] = 0;
      read_gap[k] = 0;
      write_gap[k] = 0;
      rbeat_block[k] = 0;
      read_taken[k] = 0;
      write_taken[k] = 0;
      head_seen[k] = 0;
      held[k] = 0;
      next_read_id[k] = 0;
      read_id[k] = 0;
      reads_accepted[k] = 0;
      writes_accepted[k] = 0;
      write_accept_cycle[k] = -1;
      withdraw_write[k] = 0;
    end
    sensor_stim_pkg::temperature = 10'd301;
    sensor_stim_pkg::voltage = 10'd702;
    sensor_stim_pkg::alarm = 1'b0;
    sensor_stim_pkg::conversion_cycles = 6;

    // both resets at their minimum length, from whatever state the flops start in; they
    // fall after time 0 so that the asynchronous assertion is an event
    #0.05;
    core_reset_fall_time = $realtime;
    core_rst_n = 1'b0;
    sens_rst_n = 1'b0;
    fork
      begin
        #(8.0 * core_period);
        core_release_time = $realtime;
        core_rst_n = 1'b1;
        wait_cycles(4);
        x_check_on = 1;
      end
      begin
        #(4.0 * sens_period);
        sens_rst_n = 1'b1;
      end
    join
    alarm_check_on = 1;
    wait_cycles(2);
  endtask

  // measured cycles of a read: from acceptance to the first beat, and first to last beat
  function automatic int latency_of(int k, int id);
    return first_valid_of[key(k, id)] - accept_cycle_of[key(k, id)];
  endfunction

  function automatic int span_of(int k, int first_id, int last_id);
    return last_valid_of[key(k, last_id)] - first_valid_of[key(k, first_id)] + 1;
  endfunction

  // first to last beat of reads taken back to back, one array slot a cycle; the last read's
  // beat is formed with its last slot when that slot reads its right neighbour
  function automatic int stream_cycles(int k, int ids [$]);
    int total;
    read_request_t last;
    total = 0;
    foreach (ids[i]) total += read_slots(request_log[key(k, ids[i])]);
    last = request_log[key(k, ids[ids.size() - 1])];
    return total - read_slots(last) + int'(last.beats) + 1;
  endfunction

  task automatic wait_accepted(int k, int id);
    while (!accept_cycle_of.exists(key(k, id))) @(posedge core_clk);
  endtask

  task automatic wait_written(int k);
    while (write_queue[k].size() != 0 || wbeat_valid[k]) @(posedge core_clk);
  endtask

  // random traffic for a number of cycles
  task automatic random_traffic(int cycles, int read_percent, int write_percent,
                                int filter_percent);
    int until_cycle;
    int plane;
    int column;
    until_cycle = cycle + cycles;
    while (cycle < until_cycle) begin
      @(posedge core_clk);
      for (int k = 0; k < 4; k++) begin
        if (read_queue[k].size() < 3 && chance(read_percent)) void'(push_read(k, random_read()));
        if (write_queue[k].size() < 3 && chance(write_percent))
          push_write(k, random_beat(next_row_beat(k)));
      end
      if (filter_queue.size() < 3 && chance(filter_percent)) begin
        plane = random_range(0, 1);
        column = chance(80) ? random_range(0, 15) : random_range(0, 255);
        if (chance(50)) void'(push_filter(1, plane, column, random_row_data()));
        else void'(push_filter(0, plane, column));
      end
    end
  endtask

  task automatic background_registers(int cycles);
    int until_cycle;
    logic [7:0] addresses [6] = '{8'h00, 8'h04, 8'h14, 8'h18, 8'h1C, 8'h20};
    until_cycle = cycle + cycles;
    while (cycle < until_cycle) begin
      reg_check(addresses[random_range(0, 5)]);
      wait_cycles(random_range(0, 30));
    end
  endtask

  // workload
  task automatic engine_workload(int k, int until_cycle);
    int start;
    while (cycle < until_cycle) begin
      for (int j = 0; j < 8 && cycle < until_cycle; j++) begin
        start = 32 * j;
        void'(push_read(k, make_read(start, 16, start + 64 > 256 ? 256 - start : 64,
                                     random_range(0, 3), random_range(0, 7),
                                     int'(random_sample()), int'(random_sample()),
                                     int'(random_sample()))));
        for (int m = 0; m < 4; m++)
          void'(push_read(k, make_read(start + 8 * m, 1, random_range(4, 8), random_range(0, 3),
                                       0, 0, 0, 0, random_range(4, 16))));
        for (int g = 8 * j; g < 8 * j + 8; g++) push_write(k, random_beat(g));
        while (read_queue[k].size() > 4 || write_queue[k].size() > 8) @(posedge core_clk);
      end
    end
  endtask

  task automatic filter_workload(int until_cycle);
    int column;
    column = 0;
    while (cycle < until_cycle) begin
      for (int p = 0; p < 2; p++)
        for (int c = column; c < column + 8; c++) void'(push_filter(0, p, c));
      for (int p = 0; p < 2; p++)
        for (int c = column; c < column + 8; c++) void'(push_filter(1, p, c, random_row_data()));
      column = (column + 8) % 256;
      while (filter_queue.size() > 8) @(posedge core_clk);
    end
  endtask

  task automatic test_workload(int sustained_cycles);
    int ids [$];
    int id;
    int lanes;
    int expected_latency;
    int engine_latency;
    int filter_latency;
    int stream;
    int filtered_stream;
    int single;
    int odd_start;
    int superblock;
    int span;
    int until_cycle;

    // every slice and the first superblocks of the border store hold data
    set_traffic(0, 0);
    for (int k = 0; k < 4; k++) write_row(k);
    for (int c = 0; c < 16; c++)
      for (int p = 0; p < 2; p++) void'(push_filter(1, p, c, random_row_data()));
    wait_idle();

    // 64 beats in one request, unfiltered and filtered
    id = push_read(0, make_read(0, 64, 256, 0));
    wait_idle();
    stream = span_of(0, id, id);
    if (stream != 64)
      report_error($sformatf("64 unfiltered beats of one request took %0d cycles, one a cycle gives 64",
                             stream));
    id = push_read(1, make_read(0, 64, 256, 3));
    wait_idle();
    filtered_stream = span_of(1, id, id);
    if (filtered_stream == 64) begin
      lanes = 16;
    end else begin
      lanes = 8;
      if (filtered_stream != 127)
        report_error($sformatf("64 filtered beats took %0d cycles: one slot a beat (16 lanes) gives 64, two slots (8 lanes) 127",
                               filtered_stream));
    end
    note($sformatf("filtered beats arrive at the rate of %0d lanes", lanes));

    // 10 cycles at either lane count, filtered or not
    expected_latency = 10;

    // latency without contention
    engine_latency = 0;
    for (int k = 0; k < 4; k++) begin
      id = push_read(k, make_read(4, 4, 16, 0));
      wait_idle();
      if (latency_of(k, id) != 10)
        report_error($sformatf("eng%0d unfiltered read latency %0d cycles, the table gives 10",
                               k, latency_of(k, id)));
      if (latency_of(k, id) > engine_latency) engine_latency = latency_of(k, id);
      id = push_read(k, make_read(5, 2, 16, 2));
      wait_idle();
      if (latency_of(k, id) != expected_latency)
        report_error($sformatf("eng%0d filtered read latency %0d cycles, the table gives %0d",
                               k, latency_of(k, id), expected_latency));
      if (latency_of(k, id) > engine_latency) engine_latency = latency_of(k, id);
    end
    id = push_filter(0, 1, 3);
    wait_idle();
    filter_latency = filter_valid_of[id] - filter_accept_of[id];
    if (filter_latency != 6)
      report_error($sformatf("filter read latency %0d cycles, the table gives 6", filter_latency));

    // one-beat requests back to back
    ids.delete();
    for (int i = 0; i < 64; i++) ids.push_back(push_read(2, make_read(4 * i, 1, 4, 0)));
    wait_idle();
    single = span_of(2, ids[0], ids[63]);
    if (single != 64)
      report_error($sformatf("64 one-beat reads at multiples of 4 took %0d cycles, one a cycle gives 64",
                             single));
    ids.delete();
    for (int i = 0; i < 64; i++) ids.push_back(push_read(3, make_read(4 * i, 1, 4, 3)));
    wait_idle();
    span = span_of(3, ids[0], ids[63]);
    if (span != (lanes == 16 ? 64 : 127))
      report_error($sformatf("64 filtered one-beat reads at multiples of 4 took %0d cycles, expected %0d",
                             span, lanes == 16 ? 64 : 127));

    // one-beat reads at starts 1, 2 and 3 modulo 4, one a cycle
    ids.delete();
    for (int i = 0; i < 64; i++) ids.push_back(push_read(0, make_read(4 * (i % 32) + 1, 1, 4, 0)));
    wait_idle();
    odd_start = span_of(0, ids[0], ids[63]);
    if (odd_start != 64)
      report_error($sformatf("64 one-beat reads at starts 4i + 1 took %0d cycles, one a cycle gives 64",
                             odd_start));
    for (int low = 2; low < 4; low++) begin
      ids.delete();
      for (int i = 0; i < 64; i++) ids.push_back(push_read(1, make_read(4 * (i % 32) + low, 1, 4, 0)));
      wait_idle();
      span = span_of(1, ids[0], ids[63]);
      if (span != 64)
        report_error($sformatf("64 one-beat reads at starts 4i + %0d took %0d cycles, one a cycle gives 64",
                               low, span));
    end

    // two-beat reads across every superblock boundary, from each start beside it
    ids.delete();
    for (int m = 1; m < 16; m++)
      for (int low = 1; low < 4; low++) ids.push_back(push_read(3, make_read(16 * m - 4 + low, 2, 8, 0)));
    wait_idle();
    span = span_of(3, ids[0], ids[44]);
    if (span != stream_cycles(3, ids))
      report_error($sformatf("45 two-beat reads across superblock boundaries took %0d cycles, one beat a cycle gives %0d",
                             span, stream_cycles(3, ids)));

    // the same while the row has written the boundary groups up to column 143 but not the
    // start group at column 144, so boundary columns 15 to 143 hold two generations
    for (int g = 0; g < 36; g++) push_write(2, random_beat(g));
    wait_idle();
    ids.delete();
    for (int m = 1; m < 16; m++)
      for (int low = 0; low < 4; low++) ids.push_back(push_read(2, make_read(16 * m + low, 1, 4, 0)));
    for (int m = 1; m < 16; m++)
      for (int low = 1; low < 4; low++) ids.push_back(push_read(2, make_read(16 * m - 4 + low, 2, 8, 0)));
    wait_idle();
    span = span_of(2, ids[0], ids[104]);
    if (span != stream_cycles(2, ids))
      report_error($sformatf("105 reads of 150 beats at and beside boundaries in a half-written row took %0d cycles, one beat a cycle gives %0d",
                             span, stream_cycles(2, ids)));
    for (int g = 36; g < 64; g++) push_write(2, random_beat(g));
    wait_idle();

    // a filtered one-beat read whose last beat needs two samples to the right takes two slots
    if (lanes == 16) begin
      for (int low = 0; low < 2; low++) begin
        ids.delete();
        for (int i = 0; i < 32; i++) ids.push_back(push_read(1, make_read(8 * i + low, 1, 8, 3)));
        wait_idle();
        span = span_of(1, ids[0], ids[31]);
        if (span != 63 || stream_cycles(1, ids) != 63)
          report_error($sformatf("32 filtered one-beat reads at starts 8i + %0d needing two samples to the right took %0d cycles, two slots each give 63 (model %0d)",
                                 low, span, stream_cycles(1, ids)));
      end
    end

    // writes that no read holds go on one a cycle
    write_cycles[0].delete();
    for (int g = 0; g < 64; g++) push_write(0, random_beat(g));
    wait_idle();
    span = write_cycles[0][63] - write_cycles[0][0] + 1;
    if (span != 64)
      report_error($sformatf("64 write beats were accepted in %0d cycles, not 64", span));

    // one superblock: 16 reads, then 16 writes
    ids.delete();
    for (int p = 0; p < 2; p++)
      for (int c = 8; c < 16; c++) ids.push_back(push_filter(0, p, c));
    for (int p = 0; p < 2; p++)
      for (int c = 8; c < 16; c++) ids.push_back(push_filter(1, p, c, random_row_data()));
    wait_idle();
    superblock = filter_accept_of[ids[31]] - filter_accept_of[ids[0]] + 1;
    if (superblock != 32)
      report_error($sformatf("one superblock's 32 filter requests took %0d cycles, one a cycle gives 32",
                             superblock));

    $display("FIGURE engine_latency_cycles %0d", engine_latency);
    $display("FIGURE filter_latency_cycles %0d", filter_latency);
    $display("FIGURE superblock_cycles %0d", superblock);
    $display("FIGURE engine_stream_cycles %0d", stream);
    $display("FIGURE engine_single_beat_cycles %0d", single);
    $display("FIGURE engine_odd_start_cycles %0d", odd_start);

    // sustained traffic on every port
    set_traffic(5, 0);
    until_cycle = cycle + sustained_cycles;
    fork
      engine_workload(0, until_cycle);
      engine_workload(1, until_cycle);
      engine_workload(2, until_cycle);
      engine_workload(3, until_cycle);
      filter_workload(until_cycle);
    join
    wait_idle();
  endtask

  // edge filter figures
  task automatic filter_figures();
    write_beat_t row [4][64];
    int id;
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 64; g++) row[k][g] = random_beat(g);

    // clamped taps at the left end: p382 = 0, p383 to p386 = 1023
    for (int x = 0; x < 4; x++) set_luma(row[0][23], 3, x, x == 2 ? 0 : 1023);
    fill_beat(row[0][24], 1023);
    for (int x = 0; x < 4; x++) set_luma(row[3][14], 3, x, x == 2 ? 0 : 1023);
    fill_beat(row[3][15], 1023);

    // clamped taps at the right end: 1023 up to the edge, 0 beyond it
    fill_beat(row[0][25], 1023);
    fill_beat(row[0][26], 1023);
    fill_beat(row[0][27], 0);

    // corner filter: left 160, corner and above 0
    for (int x = 0; x < 4; x++) set_luma(row[1][9], 3, x, 0);
    for (int x = 0; x < 4; x++) set_chroma(row[1][9], 3, x, 0);
    for (int g = 10; g < 14; g++) fill_beat(row[1][g], 0);

    // padding before the filter: a14 = 0, a15 = 1023, stored zeros beyond the edge
    set_luma(row[2][50], 3, 2, 0);
    set_luma(row[2][50], 3, 3, 1023);
    fill_beat(row[2][51], 0);

    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 64; g++) push_write(k, row[k][g]);
    wait_idle();

    id = push_read(0, make_read(96, 1, 4, 3));
    expect_literal(0, id, 0, 0, 0, 1023, "strength 3, p382 = 0, p383 to p386 = 1023: p384'");
    id = push_read(3, make_read(60, 1, 4, 3));
    expect_literal(3, id, 0, 0, 0, 1023, "strength 3 at start 60, clamped left taps: first sample");
    id = push_read(0, make_read(100, 3, 8, 3));
    expect_literal(0, id, 1, 0, 150, 1023, "strength 3, last sample before the edge's end");
    expect_literal(0, id, 2, 0, 0, 1023, "padding after the edge's end");
    id = push_read(1, make_read(40, 4, 16, 3, 7, 160, 160, 160));
    expect_literal(1, id, 0, 2, 0, 50, "corner filter, luma: corner");
    expect_literal(1, id, 0, 2, 10, 50, "corner filter, Cb: corner");
    expect_literal(1, id, 0, 2, 20, 50, "corner filter, Cr: corner");
    expect_literal(1, id, 0, 0, 0, 19, "corner filter then strength 3, luma: first sample");
    expect_literal(1, id, 0, 1, 0, 19, "corner filter then strength 3, Cb: first sample");
    expect_literal(1, id, 0, 1, 10, 19, "corner filter then strength 3, Cr: first sample");
    id = push_read(2, make_read(200, 2, 4, 3, 0, 0, 0, 0, 8));
    expect_literal(2, id, 1, 0, 0, 895, "16x16 at 45 degrees, strength 3, a14 = 0, a15 = 1023: first padded sample");
    expect_literal(2, id, 1, 0, 150, 1023, "16x16 at 45 degrees, strength 3: last filtered sample");
    wait_idle();
  endtask

  // reads at starts across the tile, every strength, edge and filtered lengths
  task automatic filter_sweep(int k, int part, int parts);
    int starts [$] = '{1, 4, 5, 15, 16, 17, 32, 60, 63, 96, 100, 130, 199, 200, 224, 240};
    int lengths [$] = '{4, 8, 20, 64};
    int filtered [4];
    int beats;
    foreach (starts[i]) begin
      if (i % parts != part) continue;
      for (int strength = 0; strength < 4; strength++)
        foreach (lengths[j]) begin
          filtered = '{lengths[j], 2 * lengths[j] > 256 ? 256 : 2 * lengths[j],
                       lengths[j] + 3, random_range(1, 4)};
          foreach (filtered[f]) begin
            beats = ((filtered[f] > lengths[j] ? filtered[f] : lengths[j]) + 3) / 4 + 1;
            if (beats > 64) beats = 64;
            void'(push_read(k, make_read(starts[i], beats, lengths[j], strength,
                                         random_range(0, 7), int'(random_sample()),
                                         int'(random_sample()), int'(random_sample()),
                                         filtered[f])));
          end
        end
    end
  endtask

  task automatic test_filter();
    set_traffic(0, 0);
    filter_figures();
    for (int k = 0; k < 4; k++) filter_sweep(k, k, 4);
    wait_idle(40000);
    set_traffic(40, 20);
    for (int k = 0; k < 4; k++) filter_sweep(k, (k + 1) % 4, 4);
    wait_idle(60000);
    set_traffic(0, 0);
  endtask

  // tile and frame edges
  task automatic edge_sweep(int k, int part, int parts);
    int starts [$] = '{0, 1, 2, 3, 4, 248, 249, 250, 251, 252, 253, 254, 255};
    int lengths [$] = '{1, 2, 3, 4, 8, 20, 64, 256};
    int beats;
    int count;
    count = 0;
    foreach (starts[i])
      for (int strength = 0; strength < 4; strength++)
        foreach (lengths[j]) begin
          count++;
          if (count % parts != part) continue;
          beats = chance(30) ? 64 : (lengths[j] + 3) / 4 + 1;
          if (beats > 64) beats = 64;
          void'(push_read(k, make_read(starts[i], beats, lengths[j], strength, random_range(0, 7),
                                       int'(random_sample()), int'(random_sample()),
                                       int'(random_sample()),
                                       chance(50) ? lengths[j] : random_range(1, 256))));
        end
  endtask

  task automatic test_edges();
    write_beat_t beat;
    int id;
    set_traffic(0, 0);
    for (int k = 0; k < 4; k++) write_row(k);
    wait_idle();

    // start 0: the above-left sample is the first above sample, at every strength
    beat = random_beat(0);
    for (int x = 0; x < 3; x++) set_luma(beat, 0, x, 0);
    set_luma(beat, 0, 3, 160);
    for (int c = 1; c < 4; c++)
      for (int x = 0; x < 4; x++) set_luma(beat, c, x, 0);
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 64; g++) push_write(k, g == 0 ? beat : random_beat(g));
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      for (int strength = 0; strength < 4; strength++) begin
        id = push_read(k, make_read(0, 1, 4, strength));
        expect_literal(k, id, 0, 0, 0, 0, $sformatf("start 0, above 0, 0, 0, 160, strength %0d: first sample",
                                                    strength));
        expect_literal(k, id, 0, 2, 0, 0, $sformatf("start 0, strength %0d: corner", strength));
      end
    end
    wait_idle();

    // starts at both ends of the tile, counts past column 255
    for (int k = 0; k < 4; k++) edge_sweep(k, k, 4);
    wait_idle(40000);
    for (int k = 0; k < 4; k++) rbeat_stall[k] = 30;
    for (int k = 0; k < 4; k++) edge_sweep(k, (k + 2) % 4, 4);
    wait_idle(40000);
    set_traffic(0, 0);

    // slice 3 of a narrow frame: 100 columns of 64-sample superblocks, one beat a row
    reg_write_data(8'h04, 32'd100);
    new_frame();
    for (int k = 0; k < 4; k++) reg_check(8'h14 + 8'(4 * k), 1, 1);
    for (int i = 0; i < 5; i++) push_write(3, random_beat(next_row_beat(3)));
    wait_idle();
    for (int k = 0; k < 4; k++) reg_check(8'h14 + 8'(4 * k), 1, 1);
    for (int s = 248; s < 256; s++)
      for (int strength = 0; strength < 4; strength++) begin
        void'(push_read(3, make_read(s, 64, 256 - s, strength)));
        void'(push_read(3, make_read(s, 3, random_range(1, 8), strength, 7, 1023, 0, 512,
                                     random_range(1, 16))));
      end
    wait_idle();

    // a tile of 132 columns: 900 columns of 128-sample superblocks
    reg_write_data(8'h04, 32'h0001_0384);
    new_frame();
    for (int i = 0; i < 33; i++) push_write(3, random_beat(next_row_beat(3)));
    wait_idle();
    for (int k = 0; k < 4; k++) reg_check(8'h14 + 8'(4 * k), 1, 1);
    for (int s = 124; s < 140; s++)
      void'(push_read(3, make_read(s, 64, random_range(1, 256), random_range(0, 3), 0, 0, 0, 0,
                                   random_range(1, 256))));
    edge_sweep(3, 0, 2);
    wait_idle(40000);
    reg_write_data(8'h04, FRAME_RESET);
    new_frame();
  endtask

  // the above-left samples of the next superblock across superblock rows
  task automatic corner_sequence(int k, int start);
    write_beat_t beat;
    int g;
    int id;
    int older;
    int newer;
    g = (start - 1) / 4;

    // row 0 leaves A at column start - 1
    for (int i = 0; i < 64; i++) push_write(k, random_beat(i));
    wait_idle();
    for (int generation = 1; generation < 4; generation++) begin
      older = int'(model.slices[k].luma[start - 1][3]);

      // the row's beats left of the boundary
      for (int i = 0; i < g; i++) push_write(k, random_beat(i));
      wait_idle();

      // before the write of the boundary column
      id = push_read(k, make_read(start, 2, 8, 0));
      expect_literal(k, id, 0, 2, 0, older,
                     $sformatf("read at %0d before row %0d writes column %0d: corner", start,
                               generation, start - 1));
      wait_idle();

      // at the same edge as that write
      beat = random_beat(g);
      newer = int'(beat.luma[159:150]);
      id = push_read(k, make_read(start, 2, 8, 0));
      push_write(k, beat);
      expect_literal(k, id, 0, 2, 0, older,
                     $sformatf("read at %0d with row %0d's write of column %0d: corner", start,
                               generation, start - 1));
      wait_idle();
      if (write_accept_cycle[k] != accept_cycle_of[key(k, id)])
        report_error($sformatf("eng%0d: the read and the write of the same-edge case were accepted at cycles %0d and %0d",
                               k, accept_cycle_of[key(k, id)], write_accept_cycle[k]));

      // after it: column start - 1 is in a later row than column start
      id = push_read(k, make_read(start, 2, 8, 0));
      expect_literal(k, id, 0, 2, 0, older,
                     $sformatf("read at %0d after row %0d wrote column %0d only: corner", start,
                               generation, start - 1));
      void'(push_read(k, make_read(start, 4, 16, 3, 7, int'(random_sample()),
                                   int'(random_sample()), int'(random_sample()))));
      id = push_read(k, make_read(start - 1, 2, 8, 0));
      expect_literal(k, id, 0, 2, 0, int'(beat.luma[40 * 2 + 30 +: 10]),
                     $sformatf("read at %0d after row %0d's write: corner as it stands", start - 1,
                               generation));
      wait_idle();

      // once the row has written column start too, both are in the same row
      push_write(k, random_beat(g + 1));
      wait_idle();
      id = push_read(k, make_read(start, 2, 8, 1));
      expect_literal(k, id, 0, 2, 0, newer,
                     $sformatf("read at %0d after row %0d wrote columns %0d and %0d: corner", start,
                               generation, start - 1, start));

      // a read of the next row ahead of this row's last beat
      for (int i = g + 2; i < 63; i++) push_write(k, random_beat(i));
      wait_idle();
      id = push_read(k, make_read(start, 1, 4, 0));
      expect_literal(k, id, 0, 2, 0, newer,
                     $sformatf("read ahead at %0d before row %0d's last beat: corner", start,
                               generation));
      push_write(k, random_beat(63));
      wait_idle();
    end

    // the next row reads before it writes anything
    id = push_read(k, make_read(start, 1, 4, 0));
    expect_literal(k, id, 0, 2, 0, int'(model.slices[k].luma[start - 1][3]),
                   $sformatf("read at %0d in the row after: corner", start));
    wait_idle();
  endtask

  task automatic test_corner();
    int starts [4] = '{32, 64, 16, 128};
    write_beat_t beat;
    int id;
    int earlier;
    set_traffic(0, 0);
    fork
      corner_sequence(0, starts[0]);
      corner_sequence(1, starts[1]);
      corner_sequence(2, starts[2]);
      corner_sequence(3, starts[3]);
    join

    // after a frame start the first row again takes the older samples
    new_frame();
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g <= (starts[k] - 1) / 4; g++) push_write(k, random_beat(g));
      wait_idle();
      earlier = int'(model.slices[k].previous_luma[starts[k] - 1]);
      id = push_read(k, make_read(starts[k], 1, 4, 0));
      expect_literal(k, id, 0, 2, 0, earlier, "read after a frame start and a boundary write: corner");
      for (int g = (starts[k] - 1) / 4 + 1; g < 64; g++) push_write(k, random_beat(g));
      wait_idle();
    end

    // 64-sample superblocks, reads at every boundary while rows are written
    reg_write_data(8'h04, 32'd1024);
    new_frame();
    set_traffic(20, 10);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 64; i++) begin
          push_write(k, random_beat(next_row_beat(k)));
          if (i % 4 == 0)
            void'(push_read(k, make_read(16 * random_range(0, 15), random_range(1, 8),
                                         random_range(1, 64), random_range(0, 3),
                                         random_range(0, 7), int'(random_sample()),
                                         int'(random_sample()), int'(random_sample()),
                                         random_range(1, 64))));
        end
      wait_idle();
    end
    set_traffic(0, 0);
    reg_write_data(8'h04, FRAME_RESET);
    new_frame();

    // every boundary of every slice, in rows of both parities
    fork
      boundary_sweep(0, 3);
      boundary_sweep(1, 3);
      boundary_sweep(2, 3);
      boundary_sweep(3, 3);
    join
    wait_idle();
    ordering_cases('{3, 3, 3, 7, 8}, '{0, 1, 2, 0, 0});
  endtask

  // a read at each boundary before the row writes the boundary group, between that write
  // and the row's write of the start group, and after both
  task automatic boundary_sweep(int k, int rows);
    int id;
    int g;
    for (int r = 0; r < rows; r++) begin
      g = 0;
      for (int m = 0; m < 15; m++) begin
        while (g < 4 * m + 3) push_write(k, random_beat(g++));
        wait_written(k);
        for (int step = 0; step < 3; step++) begin
          id = push_read(k, make_read(16 * m + 16, 1, 4, 0));
          wait_accepted(k, id);
          if (step < 2) begin
            push_write(k, random_beat(g++));
            wait_written(k);
          end
        end
      end
      while (g < 64) push_write(k, random_beat(g++));
      wait_written(k);
    end
  endtask

  // cases of the ordering model in real columns: value A is 256 in every sample with
  // context 0x0000AA, value B 768 with 0x000055
  function automatic write_beat_t case_beat(int g, bit b);
    write_beat_t beat;
    beat.addr = 6'(g);
    fill_beat(beat, b ? 768 : 256);
    for (int j = 0; j < 4; j++) beat.ctx[24 * j +: 24] = b ? 24'h000055 : 24'h0000AA;
    return beat;
  endfunction

  // R8, R9, R12 and R16: start, beats, strength, edge and filtered lengths
  function automatic read_request_t case_read(int start);
    case (start)
      8: return make_read(8, 2, 8, 0, 0, 0, 0, 0, 8);
      9: return make_read(9, 1, 8, 1, 0, 0, 0, 0, 8);
      12: return make_read(12, 1, 8, 1, 0, 0, 0, 0, 8);
      16: return make_read(16, 1, 4, 0, 0, 0, 0, 0, 4);
      default: return make_read(0, 64, 256, 0, 0, 0, 0, 0, 256);
    endcase
  endfunction

  function automatic int register_read(int k, read_request_t request);
    int id;
    id = next_read_id[k];
    next_read_id[k]++;
    request_log[key(k, id)] = request;
    return id;
  endfunction

  // a step's events: a read at start column read_start (none when negative), a write of
  // beat write_beat with B or A (none when negative); returns the read's number
  function automatic int case_step(int k, int edge_number, int read_start, int write_beat = -1,
                                   bit write_b = 0);
    case_step_t step;
    step = '0;
    step.edge_number = edge_number;
    if (read_start >= 0) begin
      step.has_read = 1;
      step.read = case_read(read_start);
      step.read_id = register_read(k, step.read);
    end
    if (write_beat >= 0) begin
      step.has_write = 1;
      step.write = case_beat(write_beat, write_b);
    end
    case_steps[k].push_back(step);
    return step.read_id;
  endfunction

  // what a case read returns: columns b_first to b_last hold B and the others A, and the
  // above-left column holds corner_b ? B : A, all raw and filtered here as the read asks
  function automatic void case_expect(int k, int id, bit corner_b, int b_first = -1,
                                      int b_last = -2);
    slice_model raw;
    read_request_t request;
    expected_beat_t beats [$];
    bit b;
    int s;
    raw = new();
    request = request_log[key(k, id)];
    s = int'(request.start);
    for (int c = 0; c < 256; c++) begin
      b = c == s - 1 ? corner_b : (c >= b_first && c <= b_last);
      for (int x = 0; x < 4; x++) raw.luma[c][x] = b ? 768 : 256;
      for (int x = 0; x < 2; x++) begin
        raw.cb[c][x] = b ? 768 : 256;
        raw.cr[c][x] = b ? 768 : 256;
      end
      raw.ctx[c] = b ? 'h55 : 'hAA;
      raw.written_row[c] = 0;
      raw.written_in_frame[c] = 1;
    end
    raw.read(request, 64, beats);
    case_expected[key(k, id)] = beats;
    case_planned[key(k, id)] = 0;
    case_checked[key(k, id)] = 0;
    case_label[key(k, id)] = $sformatf("case %0d row %0d, delay %0d, rbeat_ready low %0d from edge 3",
                                       case_number[k], case_row[k], case_delay[k], case_stall[k]);
  endfunction

  function automatic void case_low(int k, int from, int to);
    case_low_from[k].push_back(from);
    case_low_to[k].push_back(to);
  endfunction

  function automatic void case_build(int k, int number);
    int id;
    int second;
    case_steps[k].delete();
    case_low_from[k].delete();
    case_low_to[k].delete();
    case_hold_until_wait[k] = 0;
    case (number)
      // write at the edge of an older read
      1: begin
        id = case_step(k, 1, 8, 2, 1);
        case_expect(k, id, 0);
        id = case_step(k, 2, 8);
        case_expect(k, id, 0, 8, 11);
      end
      // read after older writes that another read holds
      2: begin
        id = case_step(k, 1, 9, 2, 1);
        case_expect(k, id, 0);
        void'(case_step(k, 2, -1, 3, 1));
        id = case_step(k, 3, 12);
        case_expect(k, id, 1, 12, 15);
      end
      // boundary read after the row's write of beat 3
      3: begin
        void'(case_step(k, 1, -1, 2, 1));
        void'(case_step(k, 2, -1, 3, 1));
        id = case_step(k, 3, 16);
        case_expect(k, id, 0);
      end
      // held write with the output path full: a 64-beat read fills it first
      4: begin
        void'(case_step(k, 0, 0));
        id = case_step(k, 1, 9);
        case_expect(k, id, 0);
        id = case_step(k, 2, 8, 2, 0);
        case_expect(k, id, 0);
        id = case_step(k, 3, 8);
        case_expect(k, id, 0);
        for (int g = 3; g < 8; g++) void'(case_step(k, g + 1, -1, g, 0));
        case_hold_until_wait[k] = 1;
      end
      // read one edge after a write
      5: begin
        id = case_step(k, 1, 9, 2, 1);
        case_expect(k, id, 0);
        id = case_step(k, 2, 9);
        case_expect(k, id, 1, 9, 11);
      end
      // register corner behind stalled reads
      6: begin
        id = case_step(k, 1, 8);
        case_expect(k, id, 0);
        id = case_step(k, 2, 9);
        case_expect(k, id, 0);
        id = case_step(k, 5, 12);
        case_expect(k, id, 0);
        void'(case_step(k, 9, -1, 2, 1));
        case_low(k, 7, 13);
      end
      // boundary read issued as its last older write lands
      7: begin
        void'(case_step(k, 1, -1, 2, 0));
        void'(case_step(k, 2, -1, 3, 1));
        id = case_step(k, 3, 16);
        case_expect(k, id, 0);
      end
      // read-ahead of the next row
      default: begin
        void'(case_step(k, 1, -1, 2, 0));
        void'(case_step(k, 2, -1, 3, 1));
        void'(case_step(k, 3, -1, 4, 0));
        id = case_step(k, 4, 16);
        case_expect(k, id, 1);
        for (int g = 5; g < 8; g++) void'(case_step(k, g, -1, g, 0));
        for (int g = 0; g < 4; g++) void'(case_step(k, g + 8, -1, g, 0));
        second = case_step(k, 12, 16);
        case_expect(k, second, 1);
        case_low(k, 4, 15);
      end
    endcase
  endfunction

  // one case on every slice at once, each with its own delay and stall; the rows before
  // it are written with A and completed before edge 1
  task automatic case_batch(int number, int row, int delays [4], int stalls [4]);
    int limit;
    int remaining;
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 8; g++) push_write(k, case_beat(g, 0));
    wait_idle(2000, 8);
    new_frame();
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < row; r++)
        for (int g = 0; g < 8; g++) push_write(k, case_beat(g, 0));
      push_write(k, case_beat(0, 0));
      push_write(k, case_beat(1, 0));
    end
    wait_idle(2000, 8);

    for (int k = 0; k < 4; k++) begin
      case_number[k] = number;
      case_row[k] = row;
      case_delay[k] = delays[k];
      case_stall[k] = stalls[k];
      case_next[k] = 0;
      case_presented[k] = 0;
      case_read_open[k] = 0;
      case_write_open[k] = 0;
      case_started[k] = 0;
      case_released[k] = 0;
      case_deviated[k] = 0;
      case_build(k, number);
    end
    for (int k = 0; k < 4; k++) case_on[k] = 1;
    limit = cycle + 2000;
    while ((case_on[0] || case_on[1] || case_on[2] || case_on[3]) && cycle < limit)
      @(posedge core_clk);
    for (int k = 0; k < 4; k++)
      if (case_on[k]) begin
        report_error($sformatf("eng%0d: case %0d (delay %0d, stall %0d) still running after 2000 cycles, at step %0d",
                               k, number, delays[k], stalls[k], case_next[k]));
        case_on[k] = 0;
      end
    for (int k = 0; k < 4; k++)
      if (delays[k] == 0 && stalls[k] == 0 && case_deviated[k])
        report_error($sformatf("eng%0d: case %0d row %0d: a write was taken before the read of its own edge",
                               k, number, row));
    case_variants += 4;

    // the row goes on to its end
    for (int k = 0; k < 4; k++) begin
      remaining = model.slices[k].row_writes;
      if (remaining != 0)
        for (int g = remaining; g < 8; g++) push_write(k, case_beat(g, 0));
    end
  endtask

  // every case with every delay of the edges after edge 1 (0 to 12) and every stall of
  // rbeat_ready from edge 3 (0 to 20 cycles), four at a time
  task automatic ordering_cases(int numbers [$], int rows [$]);
    int delays [4];
    int stalls [4];
    int variant;
    set_traffic(0, 0);
    reg_write_data(8'h04, 32'd128);
    new_frame();
    case_full_ports = 0;
    foreach (numbers[n])
      for (int first = 0; first < 13 * 21; first += 4) begin
        for (int k = 0; k < 4; k++) begin
          variant = (first + k) % (13 * 21);
          delays[k] = variant % 13;
          stalls[k] = variant / 13;
        end
        case_batch(numbers[n], rows[n], delays, stalls);
      end
    if (4 inside {numbers} && case_full_ports == 0)
      report_error("case 4: no write ever waited with the output path full");
    wait_idle();
    reg_write_data(8'h04, FRAME_RESET);
    new_frame();
  endtask

  task automatic test_ordering();
    int id;
    int ids [4][$];
    int span;
    write_beat_t beat;
    set_traffic(0, 0);
    for (int k = 0; k < 4; k++) write_row(k);
    wait_idle();

    // a write one cycle after a long read changes nothing that the read returns
    id = push_read(0, make_read(0, 64, 256, 0));
    wait_accepted(0, id);
    beat = random_beat(2);
    push_write(0, beat);
    expect_literal(0, id, 2, 0, 0, int'(model.slices[0].luma[8][0]),
                   "64-beat read, write to columns 8 to 11 one cycle later: old column 8");

    // the same with the engine holding its beats, and a read behind the held write
    rbeat_block[1] = 1;
    id = push_read(1, make_read(0, 64, 256, 0));
    wait_accepted(1, id);
    expect_literal(1, id, 50, 0, 0, int'(model.slices[1].luma[200][0]),
                   "64-beat read, write to columns 200 to 203 ten cycles later: old column 200");
    wait_cycles(10);
    beat = random_beat(50);
    push_write(1, beat);
    wait_written(1);
    id = push_read(1, make_read(200, 1, 4, 0));
    expect_literal(1, id, 0, 0, 0, int'(beat.luma[9:0]),
                   "read accepted after a held write to its columns: the written column 200");
    wait_cycles(60);
    rbeat_block[1] = 0;

    // an engine that holds its beats until it has written the bottom row
    for (int g = 0; g < 7; g++) push_write(2, random_beat(g));
    wait_idle();
    rbeat_block[2] = 1;
    void'(push_read(2, make_read(32, 16, 64, 1)));
    void'(push_read(2, make_read(32, 16, 64, 3, 7, 160, 160, 160)));
    wait_cycles(40);
    push_write(2, random_beat(7));
    wait_written(2);
    wait_cycles(20);
    rbeat_block[2] = 0;
    for (int g = 8; g < 64; g++) push_write(2, random_beat(g));
    wait_idle();

    // writes to columns that a long read has passed or never reads go on one a cycle
    id = push_read(3, make_read(0, 60, 256, 0));
    wait_accepted(3, id);
    wait_cycles(24);
    write_cycles[3].delete();
    for (int i = 0; i < 16; i++) push_write(3, random_beat(i < 8 ? 60 + i % 4 : i % 4));
    wait_idle();
    span = write_cycles[3][15] - write_cycles[3][0] + 1;
    if (span != 16)
      report_error($sformatf("eng3: 16 write beats to columns 240 to 255 and 0 to 15 during a read of columns 0 to 239 that had passed column 15 were accepted in %0d cycles, not 16",
                             span));
    if (last_valid_of[key(3, id)] < write_cycles[3][15] + 12)
      report_error($sformatf("eng3: the 60-beat read ended at cycle %0d, before the writes beside it (last accepted at cycle %0d)",
                             last_valid_of[key(3, id)], write_cycles[3][15]));
    new_frame();

    // the same past a read that ends at column 143
    id = push_read(3, make_read(0, 36, 256, 0));
    wait_accepted(3, id);
    wait_cycles(4);
    write_cycles[3].delete();
    for (int i = 0; i < 16; i++) push_write(3, random_beat(36 + i));
    wait_idle();
    span = write_cycles[3][15] - write_cycles[3][0] + 1;
    if (span != 16)
      report_error($sformatf("eng3: 16 write beats to columns 144 to 207 during a read of columns 0 to 143 were accepted in %0d cycles, not 16",
                             span));
    if (last_valid_of[key(3, id)] < write_cycles[3][15] + 12)
      report_error($sformatf("eng3: the 36-beat read ended at cycle %0d, before the writes beside it (last accepted at cycle %0d)",
                             last_valid_of[key(3, id)], write_cycles[3][15]));
    new_frame();

    // one-beat reads on every port at once
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 64; i++) ids[k].push_back(push_read(k, make_read(4 * i, 1, 4, 0)));
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      span = span_of(k, ids[k][0], ids[k][63]);
      if (span != 64)
        report_error($sformatf("eng%0d: 64 one-beat reads at multiples of 4 took %0d cycles, not 64",
                               k, span));
    end

    // overlapping reads and writes under back-pressure
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++) begin
        rbeat_stall[k] = 40 + 15 * round;
        read_gap[k] = 20;
        write_gap[k] = 10 * round;
        for (int i = 0; i < 64; i++) begin
          push_write(k, random_beat(next_row_beat(k)));
          if (i % 3 == 0) void'(push_read(k, random_read()));
        end
      end
      filter_stall = 20 * round;
      for (int i = 0; i < 40; i++) begin
        void'(push_filter(1, random_range(0, 1), random_range(0, 7), random_row_data()));
        void'(push_filter(0, random_range(0, 1), random_range(0, 7)));
      end
      wait_idle(40000);
    end
    set_traffic(0, 0);
    filter_full_path();
    ordering_cases('{1, 2, 4, 5, 6}, '{0, 0, 0, 0, 0});
  endtask

  // Six filter reads taken back to back and then held at the port fill the output
  // station, the read queue's output register and its three spares. Four reads before
  // them move the spares' write pointer by one, so over three rounds the spares fill
  // from each of their three entries.
  task automatic filter_full_path();
    int column;
    int batch [2] = '{4, 6};
    set_traffic(0, 0);
    for (int c = 16; c < 48; c++)
      for (int p = 0; p < 2; p++) void'(push_filter(1, p, c, random_row_data()));
    wait_idle();
    column = 16;
    for (int round = 0; round < 3; round++) begin
      foreach (batch[n]) begin
        filter_stall = 100;
        for (int i = 0; i < batch[n]; i++) begin
          void'(push_filter(0, i % 2, column));
          column++;
        end
        wait_cycles(30);
        if (filter_expected.size() != batch[n])
          report_error($sformatf("flt: %0d of %0d reads held at the port, the case needs all of them",
                                 filter_expected.size(), batch[n]));
        filter_stall = 0;
        wait_idle();
      end
    end
  endtask

  // an access in the first cycle after a core reset
  task automatic first_cycle_access();
    write_beat_t beats [4];
    int id;
    fork
      core_reset(8);
      begin
        #(core_period);
        for (int k = 0; k < 4; k++) begin
          beats[k] = random_beat(next_row_beat(k));
          push_write(k, beats[k]);
        end
        void'(push_filter(1, 1, 9, random_row_data()));
      end
    join
    fork
      reg_check(8'h04, 1, 1);
      begin
        for (int k = 0; k < 4; k++) wait_written(k);
        for (int k = 0; k < 4; k++) begin
          id = push_read(k, make_read(4 * int'(beats[k].addr), 1, 4, 0));
          expect_literal(k, id, 0, 0, 40, int'(beats[k].luma[49:40]),
                         "read of a beat written in the first cycle after a core reset");
        end
        void'(push_filter(0, 1, 9));
      end
    join
    wait_idle();
    new_frame();
  endtask

  // sensor
  // while stamping, the codes count sensor clock edges, so a result tells when its conversion ran
  bit stamp_codes = 0;
  int sens_edges = 0;
  real sens_edge_time [int];

  always @(posedge sens_clk) begin
    sens_edges++;
    sens_edge_time[sens_edges] = $realtime;
  end

  always @(negedge sens_clk)
    if (stamp_codes) {sensor_stim_pkg::voltage, sensor_stim_pkg::temperature} = 20'(sens_edges);

  function automatic real conversion_start(logic [31:0] result);
    int start_edge;
    start_edge = int'({result[25:16], result[9:0]}) + 1 - int'(sensor_stim_pkg::conversion_cycles);
    if (!sens_edge_time.exists(start_edge)) return -1.0;
    return sens_edge_time[start_edge];
  endfunction

  task automatic sensor_codes(int temperature, int voltage);
    stamp_codes = 0;
    sensor_stim_pkg::temperature = 10'(temperature);
    sensor_stim_pkg::voltage = 10'(voltage);
  endtask

  task automatic sensor_status(output logic [31:0] status, output logic [31:0] result);
    reg_read_data(8'h0C, status);
    reg_read_data(8'h10, result);
    sensor_checks++;
  endtask

  task automatic sensor_expect(bit busy, bit valid, logic [31:0] expected, string when);
    logic [31:0] status;
    logic [31:0] result;
    sensor_status(status, result);
    if (status[1:0] != {valid, busy})
      report_error($sformatf("SENSOR busy %b valid %b %s, expected busy %b valid %b", status[0],
                             status[1], when, busy, valid));
    if (result != expected)
      report_error($sformatf("RESULT 0x%08h %s, expected 0x%08h", result, when, expected));
  endtask

  function automatic logic [31:0] result_of(int temperature, int voltage);
    return {6'd0, 10'(voltage), 6'd0, 10'(temperature)};
  endfunction

  // a measurement's bound: twelve sensor cycles and eight core cycles beyond the conversion
  function automatic real measurement_bound();
    return real'(sensor_stim_pkg::conversion_cycles + 12) * sens_period + 8.0 * core_period;
  endfunction

  task automatic sensor_start(output real raised);
    reg_write_data(8'h08, 32'h2);
    raised = reg_raise_time;
  endtask

  // poll until the measurement is done, then check where its result came from
  task automatic sensor_finish(real requested, int limit, string when, output logic [31:0] result);
    logic [31:0] status;
    int polls;
    polls = 0;
    sensor_status(status, result);
    while (!(status[1] && !status[0]) && polls < limit) begin
      #(sens_period);
      sensor_status(status, result);
      polls++;
    end
    if (!(status[1] && !status[0]))
      report_error($sformatf("SENSOR busy %b valid %b: the measurement %s did not finish", status[0],
                             status[1], when));
    else if (stamp_codes && conversion_start(result) <= requested)
      report_error($sformatf("RESULT 0x%08h %s comes from a conversion started at %0.3f ns, before the start request at %0.3f ns",
                             result, when, conversion_start(result), requested));
  endtask

  task automatic measure(string when, bit stamped = 1, int temperature = 0, int voltage = 0);
    real raised;
    logic [31:0] status;
    logic [31:0] result;
    if (stamped) stamp_codes = 1;
    else sensor_codes(temperature, voltage);
    sensor_start(raised);
    wait_until(reg_ack_time + measurement_bound());
    reg_read_data(8'h0C, status);
    sensor_checks++;
    if (!status[1])
      report_error($sformatf("SENSOR result valid not set within the measurement bound %s", when));
    sensor_finish(raised, 40, when, result);
    if (!stamped && result != result_of(temperature, voltage))
      report_error($sformatf("RESULT 0x%08h %s, expected 0x%08h", result, when,
                             result_of(temperature, voltage)));
  endtask

  // each reset in each sensor cycle of a measurement
  task automatic sensor_reset_sweep();
    real raised;
    real again;
    real reset_at;
    logic [31:0] status;
    logic [31:0] result;
    bit early;
    sensor_stim_pkg::conversion_cycles = 3;
    stamp_codes = 1;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 17; offset++) begin
        sensor_start(raised);
        wait_until(reg_ack_time + real'(offset) * sens_period + random_real(0.0, sens_period));
        reset_at = $realtime;
        early = reset_at < reg_ack_time + real'(sensor_stim_pkg::conversion_cycles) * sens_period;
        case (kind)
          0: core_reset(8);
          1: sens_reset(4);
          default: both_resets();
        endcase
        if (kind != 1) begin
          // a new start at once gets a conversion of its own
          sensor_start(again);
          sensor_finish(again, 60, $sformatf("started right after a %s reset %0d sensor cycles into another",
                                             kind == 0 ? "core" : "core and sensor", offset), result);
        end else begin
          // a sensor reset withdraws, the measurement stays busy and the sensor side starts again
          if (early) begin
            reg_read_data(8'h0C, status);
            sensor_checks++;
            if (status[1:0] != 2'b01)
              report_error($sformatf("SENSOR busy %b valid %b after a sensor reset %0d cycles into a measurement, expected busy",
                                     status[0], status[1], offset));
          end
          sensor_finish(raised, 60, $sformatf("cut by a sensor reset %0d sensor cycles in", offset),
                        result);

          // a reset never creates a measurement
          sens_reset(4);
          #(10.0 * sens_period);
          sensor_expect(0, 1, result, "after a sensor reset while idle");
        end
      end

    // a core reset while idle creates none either
    core_reset(8);
    #(10.0 * sens_period);
    sensor_expect(0, 0, '0, "after a core reset while idle");
    sens_reset(4);
    measure("started right after a sensor reset");
    core_reset(8);
    measure("started right after a core reset");
    sensor_stim_pkg::conversion_cycles = 6;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    set_traffic(0, 0);
    first_cycle_access();

    // a reset asserted in each cycle of a transfer
    for (int delay = 0; delay < 16; delay++) begin
      for (int k = 0; k < 4; k++) begin
        write_row(k);
        void'(push_read(k, make_read(4 * delay, 4, 16, delay % 4)));
      end
      void'(push_filter(1, 0, delay, random_row_data()));
      void'(push_filter(0, 0, delay));
      wait_cycles(4 + delay);
      core_reset_before_edge(8, delay % 2 == 0 ? 0.02 : core_period / 2.0);
      wait_cycles(6);
      wait_idle();
    end
    new_frame();

    // resets alone and together in mid-traffic
    set_traffic(25, 15);
    for (int round = 0; round < 6; round++) begin
      fork
        random_traffic(1200, 60, 60, 60);
        background_registers(1100);
        begin
          wait_cycles(random_range(300, 800));
          #(random_real(0.0, core_period));
          case (round % 3)
            0: core_reset(8);
            1: sens_reset(4);
            default: both_resets();
          endcase
        end
      join
      wait_idle();
      if (round % 3 != 1) reg_check(8'h04, 1, 1);
    end
    set_traffic(0, 0);
    first_cycle_access();

    // a core reset in each cycle of a register write: the write stands when reg_req
    // was still high at the release and stayed high long enough to be seen again
    for (int delay = 0; delay < 14; delay++) begin
      logic [31:0] frame;
      logic [31:0] written;
      value = 32'(random_range(1, 1024)) | (chance(50) ? 32'h0001_0000 : 32'h0);
      fork
        begin
          logic [31:0] ignored;
          bit disturbed;
          reg_access(1'b1, 8'h04, value, ignored, disturbed);
        end
        begin
          wait (reg_req === 1'b1);
          #(delay * core_period / 2.0 + random_real(0.0, 0.4));
          core_reset(8);
        end
      join
      wait_cycles(4);
      reg_read_data(8'h04, frame);
      register_checks++;
      written = value & 32'h0001_07FF;
      if (!reg_req_at_release) begin
        if (frame != FRAME_RESET)
          report_error($sformatf("FRAME 0x%08h after a core reset that cut a write whose reg_req was low at the release, expected the reset value",
                                 frame));
      end else if (reg_lower_time - core_release_time >= 6.0 * core_period) begin
        if (frame != written)
          report_error($sformatf("FRAME 0x%08h after a core reset that ended while the write's reg_req was high, expected the write performed again (0x%08h)",
                                 frame, written));
      end else if (frame != FRAME_RESET && frame != written) begin
        report_error($sformatf("FRAME 0x%08h after a core reset during a write, expected 0x%08h or the reset value",
                               frame, written));
      end
      model.frame = frame;
    end
    reg_write_data(8'h04, FRAME_RESET);
    new_frame();

    // each reset in each cycle of the sensor handshake
    sensor_reset_sweep();
  endtask

  // alarm
  // busy and valid are not known here
  task automatic alarm_status(bit level, bit seen);
    model.sensor_known = 0;
    model.alarm_known = 1;
    model.alarm_level = level;
    model.alarm_seen = seen;
    reg_check(8'h0C, 1, 1);
    model.alarm_known = 0;
    model.sensor_known = 1;
  endtask

  // a core reset of minimum length that falls between two sensor edges, and a new start
  // at once: the sensor side never sees the old request fall, so only the echo keeps the
  // new request from taking the old conversion's result
  task automatic short_reset_restart();
    real raised;
    real again;
    real reset_at;
    logic [31:0] result;
    stamp_codes = 1;
    for (int offset = 1; offset < 12; offset++) begin
      sensor_start(raised);
      wait_until(reg_ack_time + real'(offset) * sens_period);
      @(posedge sens_clk);
      #0.3;
      reset_at = $realtime;
      core_reset(8);
      sensor_start(again);
      if (reg_ack_time - reset_at > sens_period - 0.3)
        note($sformatf("start after the core reset %0d sensor cycles in came %0.3f ns after the reset, past the next sensor edge",
                       offset, reg_ack_time - reset_at));
      sensor_finish(again, 60, $sformatf("started at once after a core reset between two sensor edges, %0d sensor cycles into another",
                                         offset), result);
    end
  endtask

  task automatic test_sensor();
    logic [31:0] status;
    logic [31:0] result;
    real raised;
    real again;
    real lead;
    set_traffic(0, 0);
    model.alarm_known = 0;
    sensor_expect(0, 0, '0, "after reset");
    measure("after power-on");
    short_reset_restart();

    // a long conversion still ends within the bound, whenever the start comes; a sensor
    // side that converts while the core is idle would make it wait
    sensor_stim_pkg::conversion_cycles = 30;
    for (int gap = 0; gap < 6; gap++) begin
      #(real'(7 * gap + 1) * sens_period + random_real(0.0, sens_period));
      measure($sformatf("with a 30-cycle conversion after %0d idle sensor cycles", 7 * gap + 1));
    end
    sensor_stim_pkg::conversion_cycles = 6;

    // busy while it measures, and a second start while busy is ignored
    stamp_codes = 1;
    sensor_start(raised);
    reg_read_data(8'h0C, status);
    sensor_checks++;
    if (status[1:0] != 2'b01)
      report_error($sformatf("SENSOR busy %b valid %b just after a start, expected busy 1 valid 0",
                             status[0], status[1]));
    sensor_start(again);
    sensor_finish(raised, 40, "with a second start written while busy", result);
    #(measurement_bound() * 2.0);
    sensor_expect(0, 1, result, "long after a start written while busy");
    measure("with the highest codes", 0, 1023, 1023);
    measure("with the lowest codes", 0, 0, 0);
    measure("with mixed codes", 0, 1023, 0);

    // alarm levels and the sticky bit
    #(random_real(0.0, sens_period));
    alarm_status(0, 0);
    sensor_stim_pkg::alarm = 1'b1;
    #(2.0 * sens_period);
    alarm_status(1, 1);
    sensor_stim_pkg::alarm = 1'b0;
    #(2.0 * sens_period);
    alarm_status(0, 1);
    reg_write_data(8'h0C, 32'h0000_0007);
    alarm_status(0, 1);
    reg_write_data(8'h0C, 32'h0000_0008);
    alarm_status(0, 0);

    // random alarm changes, with traffic on the ports
    fork
      random_traffic(12000, 30, 30, 30);
      for (int i = 0; i < 50; i++) begin
        #(random_real(1.0, 100.0));
        sensor_stim_pkg::alarm = ~sensor_stim_pkg::alarm;
      end
    join
    sensor_stim_pkg::alarm = 1'b0;
    wait_idle();

    // rising and falling while a minimum-length core reset is asserted
    for (int i = 0; i < 12; i++) begin
      lead = 0.3 + 0.6 * real'(i);
      @(posedge sens_clk);
      #(sens_period - lead - 0.5);
      sensor_stim_pkg::alarm = ~sensor_stim_pkg::alarm;
      #0.5;
      core_reset(8);
      #(3.0 * sens_period);
    end
    sensor_stim_pkg::alarm = 1'b0;

    // and while the sensor side is reset
    fork
      sens_reset(4);
      begin
        #(1.5 * sens_period);
        sensor_stim_pkg::alarm = 1'b1;
      end
    join
    #(3.0 * sens_period);
    sensor_stim_pkg::alarm = 1'b0;
    #(3.0 * sens_period);
    new_frame();

    if (alarm_latencies == 0) report_error("no alarm change reached sens_alarm, so its latency is unmeasured");
    else $display("FIGURE alarm_latency_cycles %0d", $rtoi($ceil(alarm_latency_ns / core_period - 0.001)));
  endtask

  // register map
  task automatic frame_check(logic [31:0] frame);
    reg_write_data(8'h04, frame);
    reg_check(8'h04, 1, 1);
    new_frame();
    for (int k = 0; k < 4; k++) reg_check(8'h14 + 8'(4 * k), 1, 1);
    for (int k = 0; k < 4; k++) push_write(k, random_beat(next_row_beat(k)));
    wait_idle();
    for (int k = 0; k < 4; k++) reg_check(8'h14 + 8'(4 * k), 1, 1);
  endtask

  task automatic test_registers();
    logic [31:0] frames [$] = '{32'h0001_0400, 32'h0001_03E8, 32'h0000_0064, 32'h0001_0014,
                                32'h0000_0001, 32'h0000_0201, 32'h0000_0400, 32'h0001_02BC,
                                32'h0001_0001, 32'h0000_0081, 32'h0000_0000, 32'h0001_07D0,
                                32'h0000_0401, 32'h0001_07FF, 32'h0001_0000};
    logic [7:0] other [$] = '{8'h28, 8'h2C, 8'h30, 8'h40, 8'h7C, 8'h80, 8'hC4, 8'hFC};
    set_traffic(0, 0);

    // reset values, and the ignored low address bits
    for (int a = 0; a < 10; a++) reg_check(8'(4 * a), 1, 1);
    for (int a = 0; a < 10; a++) reg_check(8'(4 * a + random_range(1, 3)), 1, 1);

    // writable bits, read-only registers and unused addresses
    reg_write_data(8'h04, 32'hFFFF_FFFF);
    reg_check(8'h04, 1, 1);
    reg_write_data(8'h07, 32'h0000_0123);
    reg_check(8'h05, 1, 1);
    reg_write_data(8'h00, 32'h0000_0000);
    reg_write_data(8'h10, 32'hFFFF_FFFF);
    reg_write_data(8'h24, 32'hFFFF_FFFF);
    reg_write_data(8'h14, 32'hFFFF_FFFF);
    foreach (other[i]) reg_write_data(other[i], 32'hFFFF_FFFF);
    for (int a = 0; a < 64; a++) reg_check(8'(4 * a), 1, 1);

    // beats per row of each tile, widths of 0 and over 1,024 included
    foreach (frames[i]) frame_check(frames[i]);

    // superblock rows completed, and a frame start
    reg_write_data(8'h04, FRAME_RESET);
    new_frame();
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 4; k++) if (r <= k) write_row(k);
    wait_idle();
    for (int k = 0; k < 4; k++) reg_check(8'h14 + 8'(4 * k), 1, 1);
    for (int i = 0; i < 10; i++) push_write(1, random_beat(next_row_beat(1)));
    wait_idle();
    reg_check(8'h18, 1, 1);
    new_frame();
    for (int k = 0; k < 4; k++) reg_check(8'h14 + 8'(4 * k), 1, 1);

    // filter requests counted
    for (int i = 0; i < 23; i++) void'(push_filter(1, random_range(0, 1), i, random_row_data()));
    for (int i = 0; i < 37; i++) void'(push_filter(0, random_range(0, 1), random_range(0, 22)));
    wait_idle();
    reg_check(8'h24, 1, 1);
    core_reset(8);
    wait_cycles(4);
    for (int a = 0; a < 10; a++) reg_check(8'(4 * a), 1, 1);
  endtask

  task automatic test_random();
    int stalls [4] = '{0, 30, 70, 95};
    logic [31:0] frame;
    for (int phase = 0; phase < 8; phase++) begin
      set_traffic(stalls[random_range(0, 3)], random_range(0, 40));
      for (int k = 0; k < 4; k++) rbeat_stall[k] = stalls[random_range(0, 3)];
      fork
        random_traffic(1500, random_range(20, 90), random_range(20, 90), random_range(20, 90));
        background_registers(1300);
        begin
          if (chance(40)) begin
            wait_cycles(random_range(100, 1200));
            #(random_real(0.0, core_period));
            case (random_range(0, 2))
              0: core_reset(8);
              1: sens_reset(4);
              default: both_resets();
            endcase
          end
        end
        begin
          if (chance(50)) begin
            #(random_real(10.0, 600.0));
            sensor_stim_pkg::alarm = ~sensor_stim_pkg::alarm;
          end
        end
      join
      wait_idle(60000);
      reg_check(8'h24, 1, 1);
      for (int k = 0; k < 4; k++) reg_check(8'h14 + 8'(4 * k), 1, 1);

      // a new frame shape now and then
      if (chance(40)) begin
        frame = 32'(random_range(1, 1024)) | (chance(50) ? 32'h0001_0000 : 32'h0);
        reg_write_data(8'h04, frame);
        new_frame();
      end
    end
    sensor_stim_pkg::alarm = 1'b0;
  endtask

  task automatic test_xcheck();
    set_traffic(10, 10);
    random_traffic(300, 50, 50, 50);
    reg_check(8'h00, 1, 1);
    wait_idle();
  endtask

  initial begin : main
    real high;
    real low;
    $timeformat(-9, 3, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("errors=%d", max_printed));
    void'($value$plusargs("period_ns=%f", core_period));
    stimulus.seed(seed);
    drive_delay = core_period * 0.3;
    case (test_name)
      "workload": watchdog_ns = 120000.0;
      "resets": watchdog_ns = 400000.0;
      default: watchdog_ns = 200000.0;
    endcase

    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    low_ps = period_ps - period_ps / 2;
    high = real'(period_ps / 2) / 1000.0;
    low = real'(low_ps) / 1000.0;
    fork
      forever begin
        #(low);
        core_clk = 1'b1;
        #(high);
        core_clk = 1'b0;
      end
      begin
        #(real'(SENS_OFFSET_PS) / 1000.0);
        forever begin
          sens_clk = 1'b1;
          #(sens_period / 2.0);
          sens_clk = 1'b0;
          #(sens_period / 2.0);
        end
      end
    join_none

    power_on();
    case (test_name)
      "workload": test_workload(12000);
      "filter": test_filter();
      "edges": test_edges();
      "corner": test_corner();
      "ordering": test_ordering();
      "resets": test_resets();
      "sensor": test_sensor();
      "registers": test_registers();
      "random": test_random();
      "xcheck": test_xcheck();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule

`default_nettype wire
