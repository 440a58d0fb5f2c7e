`default_nettype none

module sensor_tb;

  // run settings
  int unsigned seed = 1;
  int unsigned late_sync = 0;
  int trials = 2000;
  real core_period = 0.8889;
  real sens_period = 20.0;
  int conversion_cycles = 4;

  // clocks and resets
  logic core_clk = 1'b0;
  logic sens_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic sens_rst_n = 1'b1;

  // register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic sens_alarm;

  localparam logic [7:0] CONTROL = 8'h08;
  localparam logic [7:0] SENSOR = 8'h0C;
  localparam logic [7:0] RESULT = 8'h10;

  // engine and filter ports stay idle
  trembler_lb dut (
    .eng0_rreq_valid('0), .eng0_rreq_start('0), .eng0_rreq_beats('0), .eng0_rreq_edge('0),
    .eng0_rreq_filter('0), .eng0_rreq_strength('0), .eng0_rreq_corner_filter('0),
    .eng0_rreq_left_luma('0), .eng0_rreq_left_cb('0), .eng0_rreq_left_cr('0), .eng0_wbeat_valid('0),
    .eng0_wbeat_addr('0), .eng0_wbeat_luma('0), .eng0_wbeat_chroma('0), .eng0_wbeat_ctx('0),
    .eng0_rbeat_ready(1'b1), .eng0_rreq_ready(), .eng0_rbeat_valid(), .eng0_rbeat_luma(),
    .eng0_rbeat_chroma(), .eng0_rbeat_ctx(), .eng0_rbeat_corner(), .eng0_rbeat_last(),
    .eng0_wbeat_ready(),
    .eng1_rreq_valid('0), .eng1_rreq_start('0), .eng1_rreq_beats('0), .eng1_rreq_edge('0),
    .eng1_rreq_filter('0), .eng1_rreq_strength('0), .eng1_rreq_corner_filter('0),
    .eng1_rreq_left_luma('0), .eng1_rreq_left_cb('0), .eng1_rreq_left_cr('0), .eng1_wbeat_valid('0),
    .eng1_wbeat_addr('0), .eng1_wbeat_luma('0), .eng1_wbeat_chroma('0), .eng1_wbeat_ctx('0),
    .eng1_rbeat_ready(1'b1), .eng1_rreq_ready(), .eng1_rbeat_valid(), .eng1_rbeat_luma(),
    .eng1_rbeat_chroma(), .eng1_rbeat_ctx(), .eng1_rbeat_corner(), .eng1_rbeat_last(),
    .eng1_wbeat_ready(),
    .eng2_rreq_valid('0), .eng2_rreq_start('0), .eng2_rreq_beats('0), .eng2_rreq_edge('0),
    .eng2_rreq_filter('0), .eng2_rreq_strength('0), .eng2_rreq_corner_filter('0),
    .eng2_rreq_left_luma('0), .eng2_rreq_left_cb('0), .eng2_rreq_left_cr('0), .eng2_wbeat_valid('0),
    .eng2_wbeat_addr('0), .eng2_wbeat_luma('0), .eng2_wbeat_chroma('0), .eng2_wbeat_ctx('0),
    .eng2_rbeat_ready(1'b1), .eng2_rreq_ready(), .eng2_rbeat_valid(), .eng2_rbeat_luma(),
    .eng2_rbeat_chroma(), .eng2_rbeat_ctx(), .eng2_rbeat_corner(), .eng2_rbeat_last(),
    .eng2_wbeat_ready(),
    .eng3_rreq_valid('0), .eng3_rreq_start('0), .eng3_rreq_beats('0), .eng3_rreq_edge('0),
    .eng3_rreq_filter('0), .eng3_rreq_strength('0), .eng3_rreq_corner_filter('0),
    .eng3_rreq_left_luma('0), .eng3_rreq_left_cb('0), .eng3_rreq_left_cr('0), .eng3_wbeat_valid('0),
    .eng3_wbeat_addr('0), .eng3_wbeat_luma('0), .eng3_wbeat_chroma('0), .eng3_wbeat_ctx('0),
    .eng3_rbeat_ready(1'b1), .eng3_rreq_ready(), .eng3_rbeat_valid(), .eng3_rbeat_luma(),
    .eng3_rbeat_chroma(), .eng3_rbeat_ctx(), .eng3_rbeat_corner(), .eng3_rbeat_last(),
    .eng3_wbeat_ready(),
    .flt_req_valid(1'b0), .flt_req_ready(), .flt_req_write(1'b0), .flt_req_plane(1'b0),
    .flt_req_column('0), .flt_req_data('0), .flt_rbeat_valid(), .flt_rbeat_ready(1'b1),
    .flt_rbeat_data(),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .sens_clk(sens_clk), .sens_rst_n(sens_rst_n),
    .sens_alarm(sens_alarm),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // bookkeeping
  int errors = 0;
  int trial = 0;
  string trial_text = "power-on";

  function automatic void report_error(string text);
    errors++;
    $display("ERROR %0t ns: %s: %s", $realtime, trial_text, text);
  endfunction

  int unsigned random_state = 1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32() % 100000) / 100000.0;
  endfunction

  function automatic int random_int(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // conversions as the sensor runs them
  real conversion_start [$];
  real conversion_end [$];
  logic [31:0] conversion_result [$];
  int conversion_of [logic [31:0]];
  int codes_given = 0;
  bit start_armed = 0;

  function automatic logic [31:0] result_code(int n);
    logic [9:0] temperature;
    logic [9:0] voltage;
    temperature = 10'(1 + n % 1023);
    voltage = 10'(1 + (n / 1023 + 7 * n) % 1023);
    return {6'b0, voltage, 6'b0, temperature};
  endfunction

  // the sensor takes its codes at the conversion's last edge, so the next
  // conversion's are loaded once the done pulse is seen
  function automatic void load_codes();
    logic [31:0] code;
    codes_given++;
    code = result_code(codes_given);
    sensor_stim_pkg::temperature = code[9:0];
    sensor_stim_pkg::voltage = code[25:16];
  endfunction

  function automatic logic [31:0] stimulus_code();
    return {6'b0, sensor_stim_pkg::voltage, 6'b0, sensor_stim_pkg::temperature};
  endfunction

  always @(posedge sens_clk)
    if (start_armed) begin
      conversion_start.push_back($realtime);
      conversion_end.push_back(0.0);
      conversion_result.push_back(stimulus_code());
      conversion_of[stimulus_code()] = conversion_start.size() - 1;
    end

  int race_edges = 0;
  logic result_level = 1'b0;
  logic request_level = 1'b0;

  // the sensor samples start and its own busy flag at the rising edge, so
  // both are read at the falling edge before it
  always @(negedge sens_clk) begin
    int last;
    logic [31:0] code;
    start_armed = dut.u_sensor.start === 1'b1 && dut.u_sensor.busy === 1'b0;
    if (dut.u_sensor.done === 1'b1) begin
      last = conversion_start.size() - 1;
      code = {6'b0, dut.u_sensor.volt, 6'b0, dut.u_sensor.temp};
      if (last < 0) begin
        report_error("done from the sensor with no conversion started");
      end else begin
        conversion_end[last] = $realtime - sens_period / 2.0;
        if (code != conversion_result[last])
          report_error($sformatf("conversion %0d returned codes 0x%08h, given 0x%08h", last, code,
                                 conversion_result[last]));
      end
      load_codes();
    end

    // edges of the race, where a cut conversion's result rises as the sensor
    // side's copy of the request falls
    if (dut.u_sensor_interface.result_q === 1'b1 && result_level === 1'b0 &&
        dut.u_sensor_interface.request_seen === 1'b0 && request_level === 1'b1)
      race_edges++;
    result_level = dut.u_sensor_interface.result_q;
    request_level = dut.u_sensor_interface.request_seen;
  end

  real busy_fell = 0.0;

  always @(negedge dut.u_sensor_interface.busy_q)
    busy_fell = $realtime;

  // the design's assertions hold from the first core reset on
  initial begin : assertions_from_reset
    $assertoff(0, dut);
    @(negedge core_rst_n);
    @(posedge core_clk);
    @(negedge core_clk);
    $asserton(0, dut);
  end

  // four-phase access, with read data loaded at the edge before reg_ack rises
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output real raised, output real taken);
    real edge_at;
    int edges;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : 32'h0;
    #(random_real(0.05, 0.3));
    reg_req = 1'b1;
    raised = $realtime;
    rdata = '0;
    taken = raised;
    edge_at = raised;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 16) begin
      taken = edge_at;
      @(posedge core_clk);
      edge_at = $realtime;
      #0.01;
      edges++;
    end
    if (reg_ack !== 1'b1)
      report_error($sformatf("reg_ack did not rise within 16 cycles of reg_req (address 0x%02h)",
                             addr));
    rdata = reg_rdata;

    #(random_real(0.05, 0.5));
    reg_req = 1'b0;
    edges = 0;
    while (reg_ack !== 1'b0 && edges < 16) begin
      @(posedge core_clk);
      #0.01;
      edges++;
    end
    if (reg_ack !== 1'b0)
      report_error($sformatf("reg_ack did not fall within 16 cycles of reg_req (address 0x%02h)",
                             addr));
  endtask

  task automatic start_measurement(output real raised);
    logic [31:0] ignored;
    real taken;
    reg_access(1'b1, CONTROL, 32'h2, ignored, raised, taken);
  endtask

  // figures
  int cut_trials = 0;
  int early_cuts = 0;
  int plain_trials = 0;
  int failed_trials = 0;
  real worst_plain = 0.0;
  real worst_after_cut = 0.0;
  logic [31:0] last_result = '0;

  function automatic real plain_bound();
    return real'(conversion_cycles + 12) * sens_period + 8.0 * core_period;
  endfunction

  // after a cut measurement the next may wait for the cut conversion
  function automatic real cut_bound();
    return plain_bound() + real'(conversion_cycles + 2) * sens_period;
  endfunction

  // one measurement, from its write until busy falls
  task automatic check_measurement(real written, real bound, logic [31:0] previous);
    logic [31:0] status;
    logic [31:0] result;
    real raised;
    real status_taken;
    real result_taken;
    real earliest;
    real took;
    int conversion;
    int errors_before;
    bit early_status;
    bit early_result;
    bit stale_result;
    bit unknown_result;

    errors_before = errors;
    earliest = written + real'(conversion_cycles) * sens_period;
    early_status = 0;
    early_result = 0;
    stale_result = 0;
    unknown_result = 0;
    do begin
      reg_access(1'b0, SENSOR, '0, status, raised, status_taken);
      reg_access(1'b0, RESULT, '0, result, raised, result_taken);

      if (status_taken < earliest && status[1:0] != 2'b01 && !early_status) begin
        early_status = 1;
        report_error($sformatf("SENSOR busy %b valid %b at %0t ns, before a conversion started after the write at %0t ns can end at %0t ns",
                               status[0], status[1], status_taken, written, earliest));
      end
      if (result_taken < earliest && result != previous && !early_result) begin
        early_result = 1;
        report_error($sformatf("RESULT 0x%08h at %0t ns, expected 0x%08h until a conversion started after the write at %0t ns can end at %0t ns",
                               result, result_taken, previous, written, earliest));
      end

      // anything new in RESULT, and every valid one, comes from a conversion
      // that began after the write
      if (result != previous || status[1]) begin
        if (!conversion_of.exists(result)) begin
          if (!unknown_result) begin
            unknown_result = 1;
            report_error($sformatf("RESULT 0x%08h at %0t ns, SENSOR valid %b, is the codes of no conversion",
                                   result, result_taken, status[1]));
          end
        end else begin
          conversion = conversion_of[result];
          if (conversion_start[conversion] <= written && !stale_result) begin
            stale_result = 1;
            report_error($sformatf("RESULT 0x%08h at %0t ns is the codes of conversion %0d, started at %0t ns and ended at %0t ns, before the write at %0t ns",
                                   result, result_taken, conversion, conversion_start[conversion],
                                   conversion_end[conversion], written));
          end
        end
      end
    end while (status[0] && $realtime < written + 2.0 * bound);

    if (status[0]) begin
      report_error($sformatf("SENSOR busy still high %0.1f ns after the write at %0t ns",
                             $realtime - written, written));
    end else begin
      if (!status[1])
        report_error($sformatf("the measurement written at %0t ns ended without result valid",
                               written));
      took = busy_fell - written;
      if (busy_fell <= written)
        report_error($sformatf("busy fell at %0t ns, not after the write at %0t ns", busy_fell,
                               written));
      else if (took > bound + 0.001)
        report_error($sformatf("busy fell %0.1f ns after the write at %0t ns, bound %0.1f ns", took,
                               written, bound));
      else if (busy_fell < earliest)
        report_error($sformatf("busy fell at %0t ns, before a conversion started after the write at %0t ns can end at %0t ns",
                               busy_fell, written, earliest));
      if (bound > plain_bound()) begin
        if (took > worst_after_cut) worst_after_cut = took;
      end else begin
        if (took > worst_plain) worst_plain = took;
      end
    end
    last_result = result;
    if (errors != errors_before) failed_trials++;
  endtask

  // a measurement cut by a minimum core reset around the end of its
  // conversion, or early (from its write until a sensor cycle before its
  // conversion can end, while the request may still be on its way to the
  // sensor side), and the next one written 0 to 15 cycles after the release
  task automatic cut_trial(bit early);
    real first_write;
    real second_write;
    real conversion_done;
    real reset_at;
    real limit;
    int first;
    int gap;
    bit cut;
    string where;

    cut_trials++;
    trial_text = $sformatf("trial %0d", trial);
    first = conversion_start.size();
    start_measurement(first_write);
    if (early) begin
      early_cuts++;
      reset_at = first_write + random_real(0.0, real'(conversion_cycles + 1) * sens_period);
      where = $sformatf("%0.1f ns after the write at %0t ns", reset_at - first_write, first_write);
    end else begin
      limit = first_write + 10.0 * sens_period;
      while (conversion_start.size() == first && $realtime < limit) #(sens_period / 4.0);
      if (conversion_start.size() == first) begin
        report_error($sformatf("no conversion started within 10 sensor cycles of the write at %0t ns",
                               first_write));
        failed_trials++;
        return;
      end
      conversion_done = conversion_start[first] + real'(conversion_cycles) * sens_period;
      reset_at = conversion_done + random_real(-2.0 * sens_period, 2.0 * sens_period);
      where = $sformatf("%0.1f ns from the end of conversion %0d", reset_at - conversion_done, first);
    end
    gap = random_int(0, 15);
    wait_until(reset_at);
    cut = dut.u_sensor_interface.busy_q === 1'b1;
    core_rst_n = 1'b0;
    #(8.0 * core_period);
    core_rst_n = 1'b1;
    repeat (gap) @(posedge core_clk);

    start_measurement(second_write);
    trial_text = $sformatf("trial %0d (core reset %s, write %0d cycles after the release)",
                           trial, where, gap);
    check_measurement(second_write, cut ? cut_bound() : plain_bound(), '0);
  endtask

  task automatic plain_trial();
    real written;
    plain_trials++;
    trial_text = $sformatf("trial %0d (no reset)", trial);
    start_measurement(written);
    check_measurement(written, plain_bound(), last_result);
  endtask

  task automatic power_on();
    sensor_stim_pkg::alarm = 1'b0;
    sensor_stim_pkg::conversion_cycles = conversion_cycles;
    load_codes();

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
    #(4.0 * sens_period);
  endtask

  task automatic finish_run();
    $display("SUMMARY seed %0d, late synchronizers %0d: %0d trials, %0d cut by a core reset (%0d early), %0d plain, %0d failed, %0d conversions",
             seed, late_sync, trial, cut_trials, early_cuts, plain_trials, failed_trials,
             conversion_start.size());
    $display("FIGURE sensor_trials %0d cut %0d early_cut %0d plain %0d race_edges %0d failed %0d", trial,
             cut_trials, early_cuts, plain_trials, race_edges, failed_trials);
    $display("FIGURE sensor_worst_ns plain %0.1f bound %0.1f after_cut %0.1f bound %0.1f",
             worst_plain, plain_bound(), worst_after_cut, cut_bound());
    if (race_edges == 0)
      report_error("no trial reached the edge at which a cut conversion's result rises as its request falls");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin : watchdog
    real limit;
    #1;
    void'($value$plusargs("trials=%d", trials));
    limit = real'(trials) * 2000.0 + 10000.0;
    #(limit);
    report_error($sformatf("watchdog: still running after %0.0f ns", limit));
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "BENCH FAIL");
  end

  initial begin : main
    int period_ps;
    real high;
    real low;
    $timeformat(-9, 3, "", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late_sync=%d", late_sync));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;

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

    // one trial in five has no reset, and one in five is cut early
    for (trial = 1; trial <= trials; trial++) begin
      #(random_real(0.0, 2.0 * sens_period));
      if (trial % 5 == 0) plain_trial();
      else cut_trial(trial % 5 == 3);
    end
    trial = trials;
    finish_run();
  end

endmodule

`default_nettype wire
