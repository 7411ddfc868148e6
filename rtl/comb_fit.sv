// Weighted fit of the timing error across the pilot comb, one phase per cycle.
module comb_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Phases from the extractor
  input  logic               ph_valid,
  input  logic               ph_first,
  input  logic               ph_last,
  input  logic [15:0]        ph_phase,
  input  logic [15:0]        ph_mag,
  input  logic [19:0]        ph_weight,
  input  logic [7:0]         ph_bin,
  input  logic               ph_window_ok,

  // Mode and prediction, sampled with the first phase
  input  logic               tracking,
  input  logic [41:0]        prediction,
  input  logic               prediction_ready,
  input  logic [20:0]        threshold,

  output logic               window_start,
  output logic               fit_done,
  output logic               fit_good,
  output logic               fit_tracking,
  output logic signed [47:0] fit_value
);

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_ok;
  logic [15:0] in_phase;
  logic [15:0] in_mag;
  logic [19:0] in_weight;
  logic [7:0]  in_bin;
  logic [25:0] window_prediction;  // timing phase, 2^-16 sample period, mod 1024
  logic        window_tracking;
  logic        window_prediction_ready;

  // Stage registers and accumulators sit behind one clock gate
  logic gated_clk;
  logic fit_active;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(fit_active | !rst_n),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= ph_valid;
      in_first <= ph_valid & ph_first;
      in_last <= ph_valid & ph_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ph_valid) begin
      in_ok <= ph_window_ok;
      // A late sample advances every pilot's CORDIC angle, so the fit takes the
      // angle negated to make the timing error grow while our clock is slow
      in_phase <= 16'd0 - ph_phase;
      in_mag <= ph_mag;
      in_weight <= ph_weight;
      in_bin <= ph_bin;
    end
    if (ph_valid & ph_first) begin
      window_prediction <= prediction[41:16];
      window_tracking <= tracking;
      window_prediction_ready <= prediction_ready;
    end
  end

  assign window_start = in_valid & in_first;

  // WINDOW CHECKS
  logic [5:0]  element_count;
  logic        counting;
  logic        all_ok;
  logic        window_complete;
  logic [20:0] magnitude_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_count <= '0;
      counting <= 1'b0;
      all_ok <= 1'b0;
      window_complete <= 1'b0;
    end else if (in_valid & in_first) begin
      element_count <= 6'd1;
      counting <= !in_last;
      all_ok <= in_ok;
      window_complete <= 1'b0;
    end else if (in_valid & counting) begin
      element_count <= element_count + 6'd1;
      all_ok <= all_ok & in_ok;
      if (in_last) begin
        counting <= 1'b0;
        window_complete <= element_count == 6'd31;
      end
    end else begin
      counting <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      magnitude_sum <= '0;
    end else if (in_valid) begin
      magnitude_sum <= (in_first ? 21'd0 : magnitude_sum) + 21'(in_mag);
    end
  end

  // STAGE 1: PREDICTED PHASE AND PHASE STEP
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_negative;
  logic        s1_segment_start;
  logic [15:0] s1_phase;
  logic [15:0] s1_step;
  logic [15:0] s1_predicted;
  logic [19:0] s1_weight;
  logic [15:0] previous_phase;
  logic        negative_seen;
  logic [9:0]  pilot_number;
  logic [25:0] predicted_product;

  // Only the low 26 bits matter because the phase wraps every 1024 sample periods
  assign pilot_number = 10'd512 + {{2{in_bin[7]}}, in_bin};
  assign predicted_product = 26'(pilot_number * window_prediction) + 26'd512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_first <= in_first;
      s1_last <= in_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      s1_negative <= in_bin[7];
      s1_segment_start <= in_first | (in_bin[7] & !negative_seen);
      s1_phase <= in_phase;
      s1_step <= in_phase - previous_phase;
      s1_predicted <= predicted_product[25:10];
      s1_weight <= in_weight;
      previous_phase <= in_phase;
      negative_seen <= in_first ? in_bin[7] : negative_seen | in_bin[7];
    end
  end

  // STAGE 2: RESIDUAL OR UNWRAPPED PHASE
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic signed [23:0] s2_value;
  logic signed [19:0] s2_weight;
  logic signed [23:0] chain_sum;
  logic signed [23:0] stage_value;
  logic signed [23:0] positive_weight;
  logic signed [24:0] positive_weight_sum;
  logic               positive_seen;
  logic               negative_any;
  logic [15:0]        positive_first;
  logic [15:0]        last_phase;
  logic [15:0]        residual;
  logic [15:0]        reference_residual;  // pilot 0's residual
  logic [15:0]        reference_step;      // the window's first phase step
  logic               reference_step_seen;
  logic [15:0]        step_reference;
  logic [15:0]        step_offset;
  logic signed [16:0] chain_step;

  // Every phase step is wrapped against the window's first step, not alone. The
  // gaps between frequency neighbours are equal, so all steps agree up to noise
  // and a step near half a turn cannot bend the chain.
  assign step_reference = reference_step_seen ? reference_step : s1_step;
  assign step_offset = s1_step - step_reference;
  assign chain_step = 17'($signed(step_reference)) + 17'($signed(step_offset));
  assign chain_sum = saturate_24(26'(s2_value) + 26'(chain_step));
  assign positive_weight_sum = 25'(positive_weight) + 25'($signed(s1_weight));

  assign residual = s1_phase + s1_predicted;

  // Every residual is taken against pilot 0's before it is wrapped, so a phase
  // common to all pilots never reaches the wrap. The weights sum to zero, so the
  // fit itself is unchanged.
  always_comb begin
    if (window_tracking) begin
      stage_value = s1_first ? 24'sd0 : 24'($signed(residual - reference_residual));
    end else if (s1_segment_start) begin
      stage_value = 24'($signed(s1_phase));
    end else begin
      stage_value = chain_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last <= s1_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s1_valid) begin
      s2_value <= stage_value;
      s2_weight <= s1_weight;
      last_phase <= s1_phase;
      if (!s1_segment_start & !reference_step_seen) begin
        reference_step <= s1_step;
      end
      if (s1_first) begin
        reference_residual <= residual;
        positive_weight <= s1_negative ? 24'sd0 : 24'($signed(s1_weight));
        positive_seen <= !s1_negative;
        positive_first <= s1_phase;
        negative_any <= s1_negative;
      end else begin
        negative_any <= negative_any | s1_negative;
        if (!s1_negative) begin
          positive_weight <= saturate_24(26'(positive_weight_sum));
          if (!positive_seen) begin
            positive_seen <= 1'b1;
            positive_first <= s1_phase;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reference_step_seen <= 1'b0;
    end else if (s1_valid) begin
      reference_step_seen <= !s1_first & (reference_step_seen | !s1_segment_start);
    end
  end

  // LINK OF THE TWO FREQUENCY SEGMENTS
  // The positive bins arrive first but follow the negative ones in frequency, so
  // their chain is moved by whole turns once the last negative phase is known.
  logic               link_issue;
  logic signed [23:0] link_value;
  logic signed [25:0] link_sum;
  logic [15:0]        link_step;
  logic [15:0]        link_reference;
  logic [15:0]        link_offset;

  // The step across zero is wrapped against the window's first step too
  assign link_step = positive_first - last_phase;
  assign link_reference = reference_step_seen ? reference_step : link_step;
  assign link_offset = link_step - link_reference;
  assign link_sum = 26'(s2_value) + 26'($signed(link_reference)) + 26'($signed(link_offset)) - 26'($signed(positive_first));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_issue <= 1'b0;
    end else begin
      link_issue <= s2_valid & s2_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s2_valid & s2_last) begin
      if (!window_tracking & negative_any & positive_seen) begin
        link_value <= saturate_24(link_sum);
      end else begin
        link_value <= '0;
      end
    end
  end

  // MULTIPLY AND ACCUMULATE
  logic signed [23:0] operand_weight;
  logic signed [23:0] operand_value;
  logic signed [47:0] product;
  logic [2:0]         mac_valid;
  logic [2:0]         mac_first;
  logic [2:0]         mac_link;

  assign operand_weight = link_issue ? positive_weight : 24'(s2_weight);
  assign operand_value = link_issue ? link_value : s2_value;

  multiplier #(.A_WIDTH(24), .B_WIDTH(24)) u_multiplier (
    .clk(gated_clk),
    .a(operand_weight),
    .b(operand_value),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= '0;
      mac_first <= '0;
      mac_link <= '0;
    end else begin
      mac_valid <= {mac_valid[1:0], s2_valid | link_issue};
      mac_first <= {mac_first[1:0], s2_valid & s2_first};
      mac_link <= {mac_link[1:0], link_issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fit_value <= '0;
    end else if (mac_valid[2]) begin
      fit_value <= (mac_first[2] ? 48'sd0 : fit_value) + product;
    end
  end

  assign fit_active = ph_valid | in_valid | s1_valid | s2_valid | link_issue | (|mac_valid);

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_done <= 1'b0;
      fit_good <= 1'b0;
      fit_tracking <= 1'b0;
    end else begin
      fit_done <= mac_link[2];
      fit_good <= window_complete & all_ok & (magnitude_sum >= threshold) & (window_prediction_ready | !window_tracking);
      fit_tracking <= window_tracking;
    end
  end

  function automatic logic signed [23:0] saturate_24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -26'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

endmodule
