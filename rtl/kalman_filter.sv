// Three-state Kalman filter for timing phase, frequency and drift, one update per window.
module kalman_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Operation request
  input  logic               start,
  input  logic [1:0]         operation,
  input  logic signed [47:0] measurement,
  input  logic signed [39:0] hold_frequency,
  input  logic signed [31:0] hold_drift,

  // Noise settings
  input  logic [30:0]        measurement_noise,
  input  logic [30:0]        process_noise_phase,
  input  logic [30:0]        process_noise_frequency,
  input  logic [30:0]        process_noise_drift,
  input  logic [30:0]        initial_covariance,

  // Output correction settings
  input  logic signed [15:0] frequency_gain,
  input  logic signed [15:0] phase_gain,
  input  logic [4:0]         frequency_shift,
  input  logic [4:0]         phase_shift,

  output logic               busy,
  output logic               prediction_ready,
  output logic               estimate_valid,
  output logic signed [41:0] phase,
  output logic signed [39:0] frequency,
  output logic               correction_valid,
  output logic signed [31:0] correction
);

  localparam logic [1:0] COAST = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] ACQUIRE = 2'd2;
  localparam logic [1:0] HOLD = 2'd3;

  localparam int LAST_STEP = 38;

  // SEQUENCER
  logic [5:0] step;
  logic [1:0] active_operation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      active_operation <= COAST;
      prediction_ready <= 1'b0;
    end else if (start & !busy) begin
      busy <= 1'b1;
      step <= '0;
      active_operation <= operation;
      prediction_ready <= 1'b0;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == 6'(LAST_STEP)) begin
        busy <= 1'b0;
      end
      if (step == 6'd5) begin
        prediction_ready <= 1'b1;
      end
    end
  end

  assign estimate_valid = busy & (step == 6'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= busy & (step == 6'd8);
    end
  end

  // The state, covariance, gain, multipliers and divider only clock during a sequence
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | !rst_n),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // STATE AND COVARIANCE
  logic signed [31:0] drift;
  logic signed [31:0] p00;
  logic signed [31:0] p01;
  logic signed [31:0] p02;
  logic signed [31:0] p11;
  logic signed [31:0] p12;
  logic signed [31:0] p22;
  logic signed [31:0] gain0;
  logic signed [31:0] gain1;
  logic signed [31:0] gain2;
  logic signed [33:0] m00;
  logic signed [33:0] m01;
  logic signed [33:0] m02;
  logic signed [33:0] m11;
  logic signed [33:0] m12;

  // MULTIPLIERS
  // The second operand is 24 bits wide, so the innovation and the gains enter it
  // without their lowest bits
  logic signed [31:0] innovation;
  logic signed [23:0] innovation_high;
  logic signed [23:0] gain0_high;
  logic signed [23:0] gain1_high;
  logic signed [23:0] gain2_high;
  logic signed [23:0] inverse_high;
  logic signed [31:0] operand_a1;
  logic signed [23:0] operand_a2;
  logic signed [31:0] operand_b1;
  logic signed [23:0] operand_b2;
  logic signed [55:0] product_a;
  logic signed [55:0] product_b;
  logic [22:0]        quotient;

  assign innovation = saturate_32(49'(measurement));
  assign innovation_high = innovation[31:8];
  assign gain0_high = gain0[31:8];
  assign gain1_high = gain1[31:8];
  assign gain2_high = gain2[31:8];
  assign inverse_high = {1'b0, quotient};

  always_comb begin
    operand_a1 = gain0;
    operand_a2 = innovation_high;
    operand_b1 = gain1;
    operand_b2 = innovation_high;
    case (step)
      6'd1: begin
        operand_a1 = gain2;
        operand_b1 = p00;
        operand_b2 = gain0_high;
      end
      6'd2: begin
        operand_a1 = p01;
        operand_a2 = gain0_high;
        operand_b1 = p02;
        operand_b2 = gain0_high;
      end
      6'd3: begin
        operand_a1 = p01;
        operand_a2 = gain1_high;
        operand_b1 = p02;
        operand_b2 = gain1_high;
      end
      6'd4: begin
        operand_a1 = p02;
        operand_a2 = gain2_high;
        operand_b1 = frequency[39:8];
        operand_b2 = 24'(frequency_gain);
      end
      6'd5: begin
        operand_a1 = phase[41:10];
        operand_a2 = 24'(phase_gain);
      end
      6'd34: begin
        operand_a1 = p00;
        operand_a2 = inverse_high;
        operand_b1 = p01;
        operand_b2 = inverse_high;
      end
      6'd35: begin
        operand_a1 = p02;
        operand_a2 = inverse_high;
      end
      default: begin
      end
    endcase
  end

  multiplier #(.A_WIDTH(32), .B_WIDTH(24)) u_multiplier_a (
    .clk(gated_clk),
    .a(operand_a1),
    .b(operand_a2),
    .product(product_a)
  );

  multiplier #(.A_WIDTH(32), .B_WIDTH(24)) u_multiplier_b (
    .clk(gated_clk),
    .a(operand_b1),
    .b(operand_b2),
    .product(product_b)
  );

  // DIVIDER
  logic signed [33:0] divisor_sum;
  logic [31:0]        divisor;

  assign divisor_sum = 34'(p00) + 34'(measurement_noise);
  assign divisor = (divisor_sum < 34'sd2097153) ? 32'd2097153 : divisor_sum[31:0];

  divider u_divider (
    .clk(gated_clk),
    .load(step == 6'd10),
    .iterate(step >= 6'd11 && step <= 6'd33),
    .divisor(divisor),
    .quotient(quotient)
  );

  // UPDATE TERMS
  logic signed [35:0] term_a;
  logic signed [35:0] term_b;
  logic signed [38:0] gain_a;
  logic signed [38:0] gain_b;
  logic               updating;

  assign term_a = 36'(product_a >>> 20);
  assign term_b = 36'(product_b >>> 20);
  assign gain_a = 39'(product_a >>> 16);
  assign gain_b = 39'(product_b >>> 16);
  assign updating = active_operation == UPDATE;

  // PREDICTION TERMS
  logic signed [40:0] frequency_next;
  logic signed [41:0] phase_next;

  assign phase_next = phase + 42'(frequency >>> 8) + 42'(drift >>> 17);
  assign frequency_next = 41'(frequency) + 41'(drift >>> 8);

  // COVARIANCE UPDATE TERMS
  // Two subtractors serve the six entries in the order the products arrive
  logic signed [31:0] entry_a;
  logic signed [31:0] entry_b;
  logic signed [36:0] reduced_a;
  logic signed [36:0] reduced_b;
  logic signed [36:0] drift_updated;
  logic signed [40:0] frequency_updated;

  always_comb begin
    case (step)
      6'd5: begin
        entry_a = p01;
        entry_b = p02;
      end
      6'd6: begin
        entry_a = p11;
        entry_b = p12;
      end
      6'd7: begin
        entry_a = p22;
        entry_b = p00;
      end
      default: begin
        entry_a = p22;
        entry_b = p00;
      end
    endcase
  end

  assign reduced_a = 37'(entry_a) - 37'(term_a);
  assign reduced_b = 37'(entry_b) - 37'(term_b);
  assign drift_updated = 37'(drift) + 37'(term_a);
  assign frequency_updated = 41'(frequency) + 41'(term_b);

  // COVARIANCE PREDICTION TERMS
  logic signed [35:0] p00_predicted;
  logic signed [35:0] p01_predicted;
  logic signed [35:0] p11_predicted;
  logic signed [35:0] p22_predicted;

  assign p00_predicted = 36'(m00) + 36'(m01 >>> 8) + 36'(m02 >>> 17) + 36'($signed({1'b0, process_noise_phase}));
  assign p01_predicted = 36'(m01) + 36'(m02 >>> 8);
  assign p11_predicted = 36'(m11) + 36'(m12 >>> 8) + 36'($signed({1'b0, process_noise_frequency}));
  assign p22_predicted = 36'(p22) + 36'($signed({1'b0, process_noise_drift}));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
      drift <= '0;
      p00 <= '0;
      p01 <= '0;
      p02 <= '0;
      p11 <= '0;
      p12 <= '0;
      p22 <= '0;
      gain0 <= '0;
      gain1 <= '0;
      gain2 <= '0;
    end else begin
      case (step)
        6'd3: begin
          if (updating) begin
            phase <= phase + 42'(term_a);
            frequency <= saturate_40(frequency_updated);
          end else if (active_operation == ACQUIRE) begin
            phase <= measurement[41:0];
            drift <= '0;
            p00 <= {1'b0, initial_covariance};
            p01 <= '0;
            p02 <= '0;
            p11 <= {1'b0, initial_covariance};
            p12 <= '0;
            p22 <= {1'b0, initial_covariance};
          end else if (active_operation == HOLD) begin
            frequency <= hold_frequency;
            drift <= hold_drift;
          end
        end
        6'd4: begin
          if (updating) begin
            drift <= saturate_32(49'(drift_updated));
            p00 <= saturate_32(49'(reduced_b));
          end
        end
        6'd5: begin
          phase <= phase_next;
          frequency <= saturate_40(frequency_next);
          if (updating) begin
            p01 <= saturate_32(49'(reduced_a));
            p02 <= saturate_32(49'(reduced_b));
          end
        end
        6'd6: begin
          if (updating) begin
            p11 <= saturate_32(49'(reduced_a));
            p12 <= saturate_32(49'(reduced_b));
          end
        end
        6'd7: begin
          if (updating) begin
            p22 <= saturate_32(49'(reduced_a));
          end
        end
        6'd9: begin
          p00 <= saturate_32(49'(p00_predicted));
          p01 <= saturate_32(49'(p01_predicted));
          p02 <= saturate_32(49'(m02));
          p11 <= saturate_32(49'(p11_predicted));
          p12 <= saturate_32(49'(m12));
          p22 <= saturate_32(49'(p22_predicted));
        end
        6'd37: begin
          gain0 <= saturate_32(49'(gain_a));
          gain1 <= saturate_32(49'(gain_b));
        end
        6'd38: begin
          gain2 <= saturate_32(49'(gain_a));
        end
        default: begin
        end
      endcase
    end
  end

  // OUTPUT CORRECTION
  // The frequency and phase terms use the multiplier slots left free before the divide
  logic signed [48:0] frequency_term;
  logic signed [48:0] correction_sum;

  assign correction_sum = frequency_term + 49'(product_a >>> phase_shift);

  always_ff @(posedge gated_clk) begin
    if (step == 6'd7) begin
      frequency_term <= 49'(product_b >>> frequency_shift);
    end
    if (step == 6'd8) begin
      correction <= saturate_32(correction_sum);
    end
  end

  // Covariance prediction, first half
  always_ff @(posedge gated_clk) begin
    if (step == 6'd8) begin
      m00 <= 34'(p00) + 34'(p01 >>> 8) + 34'(p02 >>> 17);
      m01 <= 34'(p01) + 34'(p11 >>> 8) + 34'(p12 >>> 17);
      m02 <= 34'(p02) + 34'(p12 >>> 8) + 34'(p22 >>> 17);
      m11 <= 34'(p11) + 34'(p12 >>> 8);
      m12 <= 34'(p12) + 34'(p22 >>> 8);
    end
  end

  function automatic logic signed [31:0] saturate_32(input logic signed [48:0] value);
    if (value > 49'sd2147483647) begin
      return 32'sd2147483647;
    end else if (value < -49'sd2147483648) begin
      return -32'sd2147483648;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [39:0] saturate_40(input logic signed [40:0] value);
    if (value[40] != value[39]) begin
      return value[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end
    return value[39:0];
  endfunction

endmodule
