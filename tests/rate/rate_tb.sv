`default_nettype none

module rate_tb;
  import trembler_model::*;

  // run settings
  string test_name = "one_beat";
  int unsigned seed = 1;
  real core_period = 0.8889;
  real sens_period = 20.0;
  real drive_delay = 0.25;
  real watchdog_ns = 20000.0;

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

  // filter, register, sensor and test ports
  logic flt_req_valid = 1'b0;
  logic flt_req_ready;
  filter_request_t flt_req = '0;
  logic flt_rbeat_valid;
  logic flt_rbeat_ready = 1'b1;
  logic [639:0] flt_rbeat_data;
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
  int cycle = 0;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  // write data
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic write_beat_t random_beat(int g);
    write_beat_t beat;
    beat.addr = 6'(g);
    for (int i = 0; i < 16; i++) begin
      beat.luma[10 * i +: 10] = 10'(random32());
      beat.chroma[10 * i +: 10] = 10'(random32());
    end
    beat.ctx = {random32(), random32(), random32()};
    return beat;
  endfunction

  function automatic read_request_t make_read(int start, int beats, int edge_field, int filter_field,
                                              int strength);
    read_request_t request;
    request = '0;
    request.start = 8'(start);
    request.beats = 6'(beats - 1);
    request.edge_length = 8'(edge_field);
    request.filter_length = 8'(filter_field);
    request.strength = 2'(strength);
    return request;
  endfunction

  // stimulus of engine 0
  read_request_t read_queue [$];
  write_beat_t write_queue [$];
  read_request_t requests [$];
  int read_id = 0;
  int reads_offered = 0;
  int reads_accepted = 0;
  int writes_accepted = 0;
  bit read_taken = 0;
  bit write_taken = 0;

  // expected beats, and the beats as they arrived
  expected_beat_t expected [$];
  int beats_expected = 0;
  int beat_cycle [$];
  bit beat_filtered [$];
  int rate_limit = 0;

  function automatic engine_beat_t port_beat();
    return {rbeat_luma[0], rbeat_chroma[0], rbeat_ctx[0], rbeat_corner[0], rbeat_last[0]};
  endfunction

  function automatic string mismatch_text(expected_beat_t item, engine_beat_t got);
    engine_beat_t diff;
    read_request_t request;
    int id;
    int column;
    string where;
    diff = (got ^ item.value) & item.mask;
    id = int'(item.request);
    request = requests[id];
    where = $sformatf("request %0d (start %0d, strength %0d) beat %0d", item.request,
                      request.start, request.strength, item.index);
    for (int i = 0; i < 16; i++) begin
      column = int'(request.start) + 4 * int'(item.index) + i / 4;
      if (diff.luma[10 * i +: 10] != 0)
        return $sformatf("%s: rbeat_luma column %0d sample %0d expected %0d got %0d", where, column,
                         i % 4, item.value.luma[10 * i +: 10], got.luma[10 * i +: 10]);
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
    if (diff.corner != 0)
      return $sformatf("%s: rbeat_corner expected %h got %h", where, item.value.corner, got.corner);
    return $sformatf("%s: rbeat_last expected %b got %b", where, item.value.last, got.last);
  endfunction

  // a beat may follow a filtered beat after 2 cycles and an unfiltered one after 1
  function automatic void take_beat();
    expected_beat_t item;
    engine_beat_t got;
    read_request_t request;
    int id;
    int previous;
    int allowance;
    string kind;

    if (expected.size() == 0) begin
      report_error($sformatf("eng0_rbeat_valid at cycle %0d with no read outstanding", cycle));
      return;
    end
    item = expected.pop_front();
    got = port_beat();
    if (((got ^ item.value) & item.mask) != 0) report_error(mismatch_text(item, got));
    id = int'(item.request);
    request = requests[id];

    if (beat_cycle.size() > 0) begin
      previous = beat_cycle.size() - 1;
      allowance = beat_filtered[previous] ? 2 : 1;
      rate_limit += allowance;
      kind = beat_filtered[previous] ? "filtered" : "unfiltered";
      if (cycle - beat_cycle[previous] > allowance)
        report_error($sformatf("request %0d beat %0d (strength %0d) at cycle %0d came %0d cycles after the %s beat at cycle %0d, at most %0d",
                               item.request, item.index, request.strength, cycle,
                               cycle - beat_cycle[previous], kind, beat_cycle[previous], allowance));
    end
    // a beat past the filtered length still counts as filtered, because with 8 lanes
    // every beat of a filtered request takes two cycles
    beat_cycle.push_back(cycle);
    beat_filtered.push_back(request.strength != 2'd0);
  endfunction

  function automatic void sample_ports();
    expected_beat_t beats [$];

    // a read and a write of one edge: the read is the older
    read_taken = rreq_valid[0] && rreq_ready[0] && core_rst_n;
    write_taken = wbeat_valid[0] && wbeat_ready[0] && core_rst_n;
    if (read_taken) begin
      model.engine_read(0, rreq[0], beats);
      foreach (beats[i]) begin
        beats[i].request = 32'(read_id);
        beats[i].accept_cycle = 32'(cycle);
        expected.push_back(beats[i]);
      end
      reads_accepted++;
    end
    if (write_taken) begin
      model.engine_write(0, wbeat[0]);
      writes_accepted++;
    end

    if (rbeat_valid[0] === 1'b1 && rbeat_ready[0]) take_beat();
    for (int k = 1; k < 4; k++)
      if (rbeat_valid[k] === 1'b1)
        report_error($sformatf("eng%0d_rbeat_valid at cycle %0d with no read outstanding", k, cycle));
    if (flt_rbeat_valid === 1'b1)
      report_error($sformatf("flt_rbeat_valid at cycle %0d with no read outstanding", cycle));
  endfunction

  // requests and write beats follow each other without a gap
  function automatic void drive_ports();
    if (!rreq_valid[0] || read_taken) begin
      if (read_queue.size() > 0) begin
        rreq[0] = read_queue.pop_front();
        read_id = reads_offered;
        reads_offered++;
        rreq_valid[0] = 1'b1;
      end else begin
        rreq[0] = '0;
        rreq_valid[0] = 1'b0;
      end
    end
    if (!wbeat_valid[0] || write_taken) begin
      if (write_queue.size() > 0) begin
        wbeat[0] = write_queue.pop_front();
        wbeat_valid[0] = 1'b1;
      end else begin
        wbeat[0] = '0;
        wbeat_valid[0] = 1'b0;
      end
    end
  endfunction

  // sample at the edge, drive a little later
  always @(posedge core_clk) begin
    cycle++;
    sample_ports();
    #(drive_delay);
    drive_ports();
  end

  // the design's assertions hold from the first core reset on
  initial begin : assertions_from_reset
    $assertoff(0, dut);
    @(negedge core_rst_n);
    @(posedge core_clk);
    @(negedge core_clk);
    $asserton(0, dut);
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic power_on();
    for (int k = 0; k < 4; k++) begin
      rreq_valid[k] = 1'b0;
      rreq[k] = '0;
      rbeat_ready[k] = 1'b1;
      wbeat_valid[k] = 1'b0;
      wbeat[k] = '0;
    end
    sensor_stim_pkg::temperature = 10'd301;
    sensor_stim_pkg::voltage = 10'd702;
    sensor_stim_pkg::alarm = 1'b0;
    sensor_stim_pkg::conversion_cycles = 6;

    // both resets at their minimum length, falling after time 0 so that the
    // asynchronous assertion is an event
    #0.05;
    core_rst_n = 1'b0;
    sens_rst_n = 1'b0;
    fork
      begin
        #(8.0 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        #(4.0 * sens_period);
        sens_rst_n = 1'b1;
      end
    join
    wait_cycles(4);
  endtask

  // one superblock row of slice 0, left to right
  task automatic write_row();
    int until_cycle;
    until_cycle = cycle + 1000;
    for (int g = 0; g < 64; g++) write_queue.push_back(random_beat(g));
    while (writes_accepted < 64) begin
      if (cycle > until_cycle) begin
        report_error($sformatf("only %0d of 64 write beats accepted by cycle %0d", writes_accepted,
                               cycle));
        return;
      end
      @(posedge core_clk);
    end
    wait_cycles(32);
  endtask

  task automatic offer_reads(read_request_t batch [$]);
    foreach (batch[i]) begin
      requests.push_back(batch[i]);
      read_queue.push_back(batch[i]);
      beats_expected += int'(batch[i].beats) + 1;
    end
  endtask

  // every beat back, then a quiet spell in which nothing more may arrive
  task automatic collect_beats(int limit);
    int until_cycle;
    until_cycle = cycle + limit;
    while (beat_cycle.size() < beats_expected && cycle < until_cycle) @(posedge core_clk);
    wait_cycles(32);
    if (reads_accepted != requests.size())
      report_error($sformatf("%0d of %0d read requests accepted", reads_accepted, requests.size()));
    if (beat_cycle.size() != beats_expected)
      report_error($sformatf("%0d of %0d read beats returned within %0d cycles", beat_cycle.size(),
                             beats_expected, limit));
  endtask

  function automatic int rate_span(string figure);
    int span;
    if (beat_cycle.size() == 0) return 0;
    span = beat_cycle[beat_cycle.size() - 1] - beat_cycle[0] + 1;
    $display("FIGURE %s %0d", figure, span);
    if (span > rate_limit + 1)
      report_error($sformatf("%0d beats took %0d cycles from the first to the last, at most %0d",
                             beat_cycle.size(), span, rate_limit + 1));
    return span;
  endfunction

  // filtered one-beat reads whose filtered length runs past the beat
  task automatic test_one_beat();
    read_request_t batch [$];
    write_row();
    for (int i = 0; i < 32; i++) batch.push_back(make_read(4 * i + 1, 1, 255, 7, 1 + i % 3));
    offer_reads(batch);
    collect_beats(1000);
    void'(rate_span("rate_one_beat_cycles"));
  endtask

  // two-beat filtered reads, each followed by a two-beat unfiltered one
  task automatic test_pairs();
    read_request_t batch [$];
    write_row();
    for (int i = 0; i < 16; i++) begin
      batch.push_back(make_read(16 * (i % 8) + 1, 2, 255, 3, 1 + i % 3));
      batch.push_back(make_read(16 * (i % 8) + 130, 2, 255, 3, 0));
    end
    offer_reads(batch);
    collect_beats(1000);
    void'(rate_span("rate_pairs_cycles"));
  endtask

  task automatic finish_test();
    $display("SUMMARY test %s seed %0d: %0d read requests, %0d beats, %0d write beats, %0d cycles",
             test_name, seed, reads_accepted, beat_cycle.size(), writes_accepted, cycle);
    if (beat_cycle.size() == 0) report_error("the run checked nothing");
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

  initial begin : main
    int period_ps;
    real high;
    real low;
    $timeformat(-9, 3, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    drive_delay = core_period * 0.3;

    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(low);
        core_clk = 1'b1;
        #(high);
        core_clk = 1'b0;
      end
      begin
        #1.237;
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
      "one_beat": test_one_beat();
      "pairs": test_pairs();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule

`default_nettype wire
