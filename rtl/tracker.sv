// Pilot tracker: acquisition, Kalman tracking and holdover, one correction per window.
module tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Phases from the extractor
  input  logic         ph_valid,
  input  logic         ph_first,
  input  logic         ph_last,
  input  logic [15:0]  ph_phase,
  input  logic [15:0]  ph_mag,
  input  logic [19:0]  ph_weight,
  input  logic [7:0]   ph_bin,
  input  logic         ph_window_ok,

  input  logic [511:0] registers,

  // Correction to the output unit
  output logic         correction_valid,
  output logic [31:0]  correction,
  output logic [1:0]   status
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACQUIRING = 2'd1;
  localparam logic [1:0] TRACKING = 2'd2;
  localparam logic [1:0] HOLDOVER = 2'd3;

  localparam logic [1:0] COAST = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] ACQUIRE = 2'd2;
  localparam logic [1:0] HOLD = 2'd3;

  // The window closes this many cycles after its first phase leaves the input register
  localparam logic [6:0] CLOSE_CYCLE = 7'd37;
  localparam logic [1:0] APPLY_EVENTS = 2'd3;

  // REGISTER FIELDS
  logic [7:0]  lost_windows;
  logic [7:0]  return_windows;
  logic        drift_enable;
  logic [20:0] threshold;

  assign lost_windows = registers[7:0];
  assign return_windows = registers[15:8];
  assign drift_enable = registers[26];
  assign threshold = registers[52:32];

  // COMB FIT
  logic               state_tracking;
  logic               window_start;
  logic               fit_done;
  logic               fit_good;
  logic               fit_tracking;
  logic signed [47:0] fit_value;
  logic signed [41:0] phase;
  logic signed [39:0] frequency;
  logic               prediction_ready;
  logic               kalman_busy;
  logic [1:0]         state;

  assign state_tracking = state == TRACKING;

  comb_fit u_comb_fit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ph_valid(ph_valid),
    .ph_first(ph_first),
    .ph_last(ph_last),
    .ph_phase(ph_phase),
    .ph_mag(ph_mag),
    .ph_weight(ph_weight),
    .ph_bin(ph_bin),
    .ph_window_ok(ph_window_ok),
    .tracking(state_tracking),
    .prediction(phase),
    .prediction_ready(prediction_ready),
    .threshold(threshold),
    .window_start(window_start),
    .fit_done(fit_done),
    .fit_good(fit_good),
    .fit_tracking(fit_tracking),
    .fit_value(fit_value)
  );

  // WINDOW TIMER
  // Runs on when phases stop, so an absent window still gives its update
  logic [6:0] window_cycle;
  logic       window_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_cycle <= '0;
    end else if (window_start) begin
      window_cycle <= '0;
    end else begin
      window_cycle <= window_cycle + 7'd1;
    end
  end

  assign window_event = window_cycle == CLOSE_CYCLE;

  // WINDOW DECISION
  logic       window_good;
  logic [7:0] bad_count;
  logic [7:0] good_count;
  logic [1:0] holdover_events;
  logic       holdover_applied;
  logic       history_valid;
  logic       request;
  logic [1:0] request_operation;
  logic [1:0] request_status;
  logic [1:0] next_operation;
  logic [1:0] next_status;
  logic [1:0] next_state;
  logic       next_request;
  logic       read_start;
  logic       read_abort;

  // A window that closes while the filter is still busy is taken as lost
  assign window_good = fit_done & fit_good & (fit_tracking == state_tracking) & !kalman_busy;

  always_comb begin
    next_request = 1'b1;
    next_operation = COAST;
    next_status = state;
    next_state = state;
    read_start = 1'b0;
    read_abort = 1'b0;
    case (state)
      IDLE: begin
        next_request = window_good;
        next_operation = ACQUIRE;
        next_status = ACQUIRING;
        if (window_good) begin
          next_state = TRACKING;
        end
      end
      TRACKING: begin
        if (window_good) begin
          next_operation = UPDATE;
        end else if (bad_count + 8'd1 >= lost_windows) begin
          next_state = HOLDOVER;
          next_status = HOLDOVER;
          read_start = 1'b1;
        end
      end
      default: begin
        if (window_good & (good_count + 8'd1 >= return_windows)) begin
          next_operation = ACQUIRE;
          next_status = ACQUIRING;
          next_state = TRACKING;
          read_abort = 1'b1;
        end else if ((holdover_events >= APPLY_EVENTS - 2'd1) & history_valid & !holdover_applied) begin
          next_operation = HOLD;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bad_count <= '0;
      good_count <= '0;
      holdover_events <= '0;
      holdover_applied <= 1'b0;
      request <= 1'b0;
      request_operation <= COAST;
      request_status <= IDLE;
    end else begin
      if (window_event) begin
        state <= next_state;
        if (next_request) begin
          request <= 1'b1;
          request_operation <= next_operation;
          request_status <= next_status;
        end
        bad_count <= (state == TRACKING && !window_good) ? bad_count + 8'd1 : 8'd0;
        good_count <= (state == HOLDOVER && window_good) ? good_count + 8'd1 : 8'd0;
        if (state != HOLDOVER) begin
          holdover_events <= '0;
          holdover_applied <= 1'b0;
        end else begin
          if (holdover_events != APPLY_EVENTS) begin
            holdover_events <= holdover_events + 2'd1;
          end
          if (next_operation == HOLD) begin
            holdover_applied <= 1'b1;
          end
        end
      end else if (request & !kalman_busy) begin
        request <= 1'b0;
      end
    end
  end

  // CORRECTION SETTINGS
  // DCO_GAIN and the two shifts are taken whole at the window event, so a write
  // during an update reaches all of its terms or none of them
  logic signed [15:0] frequency_gain;
  logic signed [15:0] phase_gain;
  logic [4:0]         frequency_shift;
  logic [4:0]         phase_shift;

  always_ff @(posedge clk) begin
    if (window_event) begin
      frequency_gain <= registers[271:256];
      phase_gain <= registers[287:272];
      frequency_shift <= registers[20:16];
      phase_shift <= registers[25:21];
    end
  end

  // KALMAN FILTER
  logic       kalman_start;
  logic       kalman_estimate;
  logic [1:0] running_operation;
  logic [1:0] running_status;
  logic signed [39:0] hold_frequency;
  logic signed [31:0] hold_drift;

  assign kalman_start = request & !kalman_busy & !window_event;

  kalman_filter u_kalman_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(kalman_start),
    .operation(request_operation),
    .measurement(fit_value),
    .hold_frequency(hold_frequency),
    .hold_drift(hold_drift),
    .measurement_noise(registers[94:64]),
    .process_noise_phase(registers[126:96]),
    .process_noise_frequency(registers[158:128]),
    .process_noise_drift(registers[190:160]),
    .initial_covariance(registers[222:192]),
    .frequency_gain(frequency_gain),
    .phase_gain(phase_gain),
    .frequency_shift(frequency_shift),
    .phase_shift(phase_shift),
    .busy(kalman_busy),
    .prediction_ready(prediction_ready),
    .estimate_valid(kalman_estimate),
    .phase(phase),
    .frequency(frequency),
    .correction_valid(correction_valid),
    .correction(correction)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_operation <= COAST;
      running_status <= IDLE;
    end else if (kalman_start) begin
      running_operation <= request_operation;
      running_status <= request_status;
    end
  end

  // HISTORY
  logic history_write;

  assign history_write = kalman_estimate & (running_operation == UPDATE || running_operation == ACQUIRE);

  holdover u_holdover (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(history_write),
    .write_data({phase[41:18], frequency}),
    .read_start(window_event & read_start),
    .read_abort(window_event & read_abort),
    .drift_enable(drift_enable),
    .result_valid(history_valid),
    .hold_frequency(hold_frequency),
    .hold_drift(hold_drift)
  );

  assign status = running_status;

endmodule
