// Radix-2^2 single-path delay-feedback FFT of 256 points, one sample per clock.
module fft_r22sdf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_phase,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        bin_valid_old,
  output logic        bin_valid_new,
  output logic        bin_first_old,
  output logic [23:0] bin_i_old,
  output logic [23:0] bin_q_old,
  output logic [23:0] bin_i_new,
  output logic [23:0] bin_q_new
);

  // Cycles from the input register to the input of each unit, for sample 0
  localparam int AT_STAGE_1 = 0;
  localparam int AT_STAGE_2 = AT_STAGE_1 + 129;
  localparam int AT_TWIDDLE_1 = AT_STAGE_2 + 65;
  localparam int AT_STAGE_3 = AT_TWIDDLE_1 + 3;
  localparam int AT_STAGE_4 = AT_STAGE_3 + 33;
  localparam int AT_TWIDDLE_2 = AT_STAGE_4 + 17;
  localparam int AT_STAGE_5 = AT_TWIDDLE_2 + 3;
  localparam int AT_STAGE_6 = AT_STAGE_5 + 9;
  localparam int AT_TWIDDLE_3 = AT_STAGE_6 + 5;
  localparam int AT_STAGE_7 = AT_TWIDDLE_3 + 3;
  localparam int AT_STAGE_8 = AT_STAGE_7 + 3;
  localparam int AT_OUTPUT = AT_STAGE_8 + 2;

  // Cycles from realign until bin 0 of the new window is computed for the pair
  localparam int FLUSH = AT_OUTPUT;

  // INPUT REGISTER
  // The first sample of a window counts only if it arrives in the first clk_h
  // cycle of a clk_q cycle. A window that breaks this rule leaves no valid bin.
  logic input_valid;
  logic input_first;
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic realign;

  assign realign = in_first;

  always_ff @(posedge clk) begin
    input_valid <= in_valid & (~in_first | q_phase);
    input_first <= in_first;
    input_i <= in_i;
    input_q <= in_q;
  end

  // WINDOW GRID
  // A first sample off the grid of the last window moves every stage's
  // position, so bins already in the pipe are dropped until the new window
  // reaches the output.
  logic [7:0] input_position;
  logic aligned;
  logic [8:0] flush_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_position <= '0;
      aligned <= 1'b0;
      flush_count <= '0;
    end else begin
      if (in_first) begin
        input_position <= 8'd1;
        aligned <= 1'b1;
      end else begin
        input_position <= input_position + 1'b1;
      end

      if (in_first && (!aligned || input_position != 8'd0)) begin
        flush_count <= 9'(FLUSH);
      end else if (flush_count != 9'd0) begin
        flush_count <= flush_count - 1'b1;
      end
    end
  end

  // PAIR 1: BLOCK 256
  logic stage_1_valid;
  logic stage_1_first;
  logic [16:0] stage_1_i;
  logic [16:0] stage_1_q;
  logic stage_2_valid;
  logic stage_2_first;
  logic [17:0] stage_2_i;
  logic [17:0] stage_2_q;
  logic twiddle_1_valid;
  logic twiddle_1_first;
  logic [18:0] twiddle_1_i;
  logic [18:0] twiddle_1_q;

  fft_stage #(
    .DELAY(128),
    .WIDTH(16),
    .ROTATE(1'b0),
    .MACRO(1'b1),
    .START(-AT_STAGE_1)
  ) u_stage_1 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(input_valid),
    .in_first(input_first),
    .in_i(input_i),
    .in_q(input_q),
    .out_valid(stage_1_valid),
    .out_first(stage_1_first),
    .out_i(stage_1_i),
    .out_q(stage_1_q)
  );

  fft_stage #(
    .DELAY(64),
    .WIDTH(17),
    .ROTATE(1'b1),
    .MACRO(1'b1),
    .START(-AT_STAGE_2)
  ) u_stage_2 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(stage_1_valid),
    .in_first(stage_1_first),
    .in_i(stage_1_i),
    .in_q(stage_1_q),
    .out_valid(stage_2_valid),
    .out_first(stage_2_first),
    .out_i(stage_2_i),
    .out_q(stage_2_q)
  );

  twiddle_multiplier #(
    .SIZE(256),
    .WIDTH_IN(18),
    .WIDTH_OUT(19),
    .START(-AT_TWIDDLE_1)
  ) u_twiddle_1 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(stage_2_valid),
    .in_first(stage_2_first),
    .in_i(stage_2_i),
    .in_q(stage_2_q),
    .out_valid(twiddle_1_valid),
    .out_first(twiddle_1_first),
    .out_i(twiddle_1_i),
    .out_q(twiddle_1_q)
  );

  // PAIR 2: BLOCK 64
  logic stage_3_valid;
  logic stage_3_first;
  logic [19:0] stage_3_i;
  logic [19:0] stage_3_q;
  logic stage_4_valid;
  logic stage_4_first;
  logic [20:0] stage_4_i;
  logic [20:0] stage_4_q;
  logic twiddle_2_valid;
  logic twiddle_2_first;
  logic [20:0] twiddle_2_i;
  logic [20:0] twiddle_2_q;

  fft_stage #(
    .DELAY(32),
    .WIDTH(19),
    .ROTATE(1'b0),
    .MACRO(1'b1),
    .START(-AT_STAGE_3)
  ) u_stage_3 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(twiddle_1_valid),
    .in_first(twiddle_1_first),
    .in_i(twiddle_1_i),
    .in_q(twiddle_1_q),
    .out_valid(stage_3_valid),
    .out_first(stage_3_first),
    .out_i(stage_3_i),
    .out_q(stage_3_q)
  );

  fft_stage #(
    .DELAY(16),
    .WIDTH(20),
    .ROTATE(1'b1),
    .MACRO(1'b0),
    .START(-AT_STAGE_4)
  ) u_stage_4 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(stage_3_valid),
    .in_first(stage_3_first),
    .in_i(stage_3_i),
    .in_q(stage_3_q),
    .out_valid(stage_4_valid),
    .out_first(stage_4_first),
    .out_i(stage_4_i),
    .out_q(stage_4_q)
  );

  twiddle_multiplier #(
    .SIZE(64),
    .WIDTH_IN(21),
    .WIDTH_OUT(21),
    .START(-AT_TWIDDLE_2)
  ) u_twiddle_2 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(stage_4_valid),
    .in_first(stage_4_first),
    .in_i(stage_4_i),
    .in_q(stage_4_q),
    .out_valid(twiddle_2_valid),
    .out_first(twiddle_2_first),
    .out_i(twiddle_2_i),
    .out_q(twiddle_2_q)
  );

  // PAIR 3: BLOCK 16
  logic stage_5_valid;
  logic stage_5_first;
  logic [21:0] stage_5_i;
  logic [21:0] stage_5_q;
  logic stage_6_valid;
  logic stage_6_first;
  logic [22:0] stage_6_i;
  logic [22:0] stage_6_q;
  logic twiddle_3_valid;
  logic twiddle_3_first;
  logic [22:0] twiddle_3_i;
  logic [22:0] twiddle_3_q;

  fft_stage #(
    .DELAY(8),
    .WIDTH(21),
    .ROTATE(1'b0),
    .MACRO(1'b0),
    .START(-AT_STAGE_5)
  ) u_stage_5 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(twiddle_2_valid),
    .in_first(twiddle_2_first),
    .in_i(twiddle_2_i),
    .in_q(twiddle_2_q),
    .out_valid(stage_5_valid),
    .out_first(stage_5_first),
    .out_i(stage_5_i),
    .out_q(stage_5_q)
  );

  fft_stage #(
    .DELAY(4),
    .WIDTH(22),
    .ROTATE(1'b1),
    .MACRO(1'b0),
    .START(-AT_STAGE_6)
  ) u_stage_6 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(stage_5_valid),
    .in_first(stage_5_first),
    .in_i(stage_5_i),
    .in_q(stage_5_q),
    .out_valid(stage_6_valid),
    .out_first(stage_6_first),
    .out_i(stage_6_i),
    .out_q(stage_6_q)
  );

  twiddle_multiplier #(
    .SIZE(16),
    .WIDTH_IN(23),
    .WIDTH_OUT(23),
    .START(-AT_TWIDDLE_3)
  ) u_twiddle_3 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(stage_6_valid),
    .in_first(stage_6_first),
    .in_i(stage_6_i),
    .in_q(stage_6_q),
    .out_valid(twiddle_3_valid),
    .out_first(twiddle_3_first),
    .out_i(twiddle_3_i),
    .out_q(twiddle_3_q)
  );

  // PAIR 4: BLOCK 4
  logic stage_7_valid;
  logic stage_7_first;
  logic [23:0] stage_7_i;
  logic [23:0] stage_7_q;
  logic stage_8_valid;
  logic stage_8_first;
  logic [24:0] stage_8_i;
  logic [24:0] stage_8_q;

  fft_stage #(
    .DELAY(2),
    .WIDTH(23),
    .ROTATE(1'b0),
    .MACRO(1'b0),
    .START(-AT_STAGE_7)
  ) u_stage_7 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(twiddle_3_valid),
    .in_first(twiddle_3_first),
    .in_i(twiddle_3_i),
    .in_q(twiddle_3_q),
    .out_valid(stage_7_valid),
    .out_first(stage_7_first),
    .out_i(stage_7_i),
    .out_q(stage_7_q)
  );

  fft_stage #(
    .DELAY(1),
    .WIDTH(24),
    .ROTATE(1'b1),
    .MACRO(1'b0),
    .START(-AT_STAGE_8)
  ) u_stage_8 (
    .clk(clk),
    .rst_n(rst_n),
    .realign(realign),
    .in_valid(stage_7_valid),
    .in_first(stage_7_first),
    .in_i(stage_7_i),
    .in_q(stage_7_q),
    .out_valid(stage_8_valid),
    .out_first(stage_8_first),
    .out_i(stage_8_i),
    .out_q(stage_8_q)
  );

  // SATURATION TO 24 BITS
  logic [23:0] bin_i;
  logic [23:0] bin_q;
  logic bin_valid;
  logic bin_first_new;

  always_comb begin
    if (stage_8_i[24] != stage_8_i[23]) begin
      bin_i = {stage_8_i[24], {23{~stage_8_i[24]}}};
    end else begin
      bin_i = stage_8_i[23:0];
    end
    if (stage_8_q[24] != stage_8_q[23]) begin
      bin_q = {stage_8_q[24], {23{~stage_8_q[24]}}};
    end else begin
      bin_q = stage_8_q[23:0];
    end
  end

  assign bin_valid = stage_8_valid & aligned & (flush_count == 9'd0);

  // OUTPUT PAIR FOR CLK_Q CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid_new <= 1'b0;
      bin_valid_old <= 1'b0;
      bin_first_new <= 1'b0;
      bin_first_old <= 1'b0;
    end else begin
      bin_valid_new <= bin_valid;
      bin_valid_old <= bin_valid_new;
      bin_first_new <= bin_valid & stage_8_first;
      bin_first_old <= bin_first_new;
    end
  end

  always_ff @(posedge clk) begin
    bin_i_new <= bin_i;
    bin_q_new <= bin_q;
    bin_i_old <= bin_i_new;
    bin_q_old <= bin_q_new;
  end

endmodule
