module sensor_interface (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sens_clk,
  input  logic        sens_rst_n,

  input  logic        measure_start,
  input  logic        alarm_clear,
  output logic [31:0] sensor_value,
  output logic [31:0] result_value,
  output logic        sens_alarm,

  output logic        sensor_start,
  input  logic [9:0]  sensor_temp,
  input  logic [9:0]  sensor_volt,
  input  logic        sensor_done,
  input  logic        sensor_alarm
);

  typedef enum logic [2:0] {
    SENSE_IDLE,
    SENSE_START,
    SENSE_CONVERT,
    SENSE_RAISE,
    SENSE_HOLD,
    SENSE_DISCARD
  } sense_state_t;

  logic         busy_q;
  logic         request_q;
  logic         captured_q;
  logic         valid_q;
  logic [9:0]   temp_q;
  logic [9:0]   volt_q;
  logic         alarm_q;
  logic         alarm_seen_q;
  logic         result_seen;
  logic         alarm_synced;
  logic         echo_seen;
  logic         handshake_idle;
  logic         idle_before_q;

  sense_state_t sense_state_q;
  logic         start_q;
  logic         result_q;
  logic [9:0]   temp_code_q;
  logic [9:0]   volt_code_q;
  logic         request_seen;

  // core side
  sync_2ff #(.WIDTH(1)) u_result_sync (
    .clk(core_clk),
    .d(result_q),
    .q(result_seen)
  );

  // the sensor side's copy of the request comes back, so a request dropped
  // by a core reset shorter than a sensor period is seen low over there
  // before a new one rises
  sync_2ff #(.WIDTH(1)) u_echo_sync (
    .clk(core_clk),
    .d(request_seen),
    .q(echo_seen)
  );

  // the sensor side can raise its result at the edge at which its copy of the
  // request falls, and the two synchronisers may take those changes an edge
  // apart, so idle must hold at two edges in a row
  always_ff @(posedge core_clk) begin
    idle_before_q <= !result_seen && !echo_seen;
  end

  assign handshake_idle = !result_seen && !echo_seen && idle_before_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
      captured_q <= 1'b0;
      valid_q <= 1'b0;
      temp_q <= '0;
      volt_q <= '0;
    end else begin
      if (!busy_q) begin
        if (measure_start) begin
          busy_q <= 1'b1;
          valid_q <= 1'b0;
          request_q <= handshake_idle;
        end
      end else if (captured_q) begin
        if (!result_seen) begin
          busy_q <= 1'b0;
          captured_q <= 1'b0;
        end
      end else if (request_q) begin
        if (result_seen) begin
          request_q <= 1'b0;
          captured_q <= 1'b1;
          valid_q <= 1'b1;
          temp_q <= temp_code_q;
          volt_q <= volt_code_q;
        end
      end else if (handshake_idle) begin
        request_q <= 1'b1;
      end
    end
  end

  // alarm
  sync_2ff #(.WIDTH(1)) u_alarm_sync (
    .clk(core_clk),
    .d(sensor_alarm),
    .q(alarm_synced)
  );

  // no reset, so the pin follows the sensor during a core reset
  always_ff @(posedge core_clk) begin
    alarm_q <= alarm_synced;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alarm_seen_q <= 1'b0;
    end else begin
      alarm_seen_q <= (alarm_seen_q && !alarm_clear) || alarm_q;
    end
  end

  assign sens_alarm = alarm_q;
  assign sensor_value = {28'b0, alarm_seen_q, alarm_q, valid_q, busy_q};
  assign result_value = {6'b0, volt_q, 6'b0, temp_q};

  // sensor side
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk(sens_clk),
    .d(request_q),
    .q(request_seen)
  );

  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
      sense_state_q <= SENSE_IDLE;
      start_q <= 1'b0;
      result_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      case (sense_state_q)
        SENSE_IDLE: begin
          if (request_seen) begin
            start_q <= 1'b1;
            sense_state_q <= SENSE_START;
          end
        end
        SENSE_START: begin
          sense_state_q <= request_seen ? SENSE_CONVERT : SENSE_DISCARD;
        end
        SENSE_CONVERT: begin
          if (sensor_done) begin
            sense_state_q <= request_seen ? SENSE_RAISE : SENSE_IDLE;
          end else if (!request_seen) begin
            sense_state_q <= SENSE_DISCARD;
          end
        end
        SENSE_RAISE: begin
          if (request_seen) begin
            result_q <= 1'b1;
            sense_state_q <= SENSE_HOLD;
          end else begin
            sense_state_q <= SENSE_IDLE;
          end
        end
        SENSE_HOLD: begin
          if (!request_seen) begin
            result_q <= 1'b0;
            sense_state_q <= SENSE_IDLE;
          end
        end
        SENSE_DISCARD: begin
          if (sensor_done) begin
            sense_state_q <= SENSE_IDLE;
          end
        end
        default: begin
          sense_state_q <= SENSE_IDLE;
        end
      endcase
    end
  end

  // codes are held from one edge before the result level rises until the
  // next conversion
  always_ff @(posedge sens_clk) begin
    if (sense_state_q == SENSE_CONVERT && sensor_done) begin
      temp_code_q <= sensor_temp;
      volt_code_q <= sensor_volt;
    end
  end

  // start changes just after the sensor's own clock edge and misses its
  // 0.5 ns hold by about 0.45 ns at every corner; the layout's hold repair
  // delays it
  assign sensor_start = start_q;

endmodule
