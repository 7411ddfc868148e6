// Pipelined vectoring CORDIC giving the phase and magnitude of a pilot sum.
module cordic #(
  parameter int TAG_WIDTH = 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [25:0]          in_x,
  input  logic [25:0]          in_y,
  input  logic                 in_half_turn,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_phase,
  output logic [15:0]          out_magnitude,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int ITERATIONS = 16;
  localparam int ITERATIONS_PER_STAGE = 2;
  localparam int STAGES = ITERATIONS / ITERATIONS_PER_STAGE;
  localparam logic [15:0] MAGNITUDE_SCALE = 16'd39797;  // 2^16 over the CORDIC gain

  // Arctangent of 2^-i, 2^20 per turn
  function automatic logic [19:0] arctangent(input int index);
    case (index)
      0: arctangent = 20'd131072;
      1: arctangent = 20'd77376;
      2: arctangent = 20'd40884;
      3: arctangent = 20'd20753;
      4: arctangent = 20'd10417;
      5: arctangent = 20'd5213;
      6: arctangent = 20'd2607;
      7: arctangent = 20'd1304;
      8: arctangent = 20'd652;
      9: arctangent = 20'd326;
      10: arctangent = 20'd163;
      11: arctangent = 20'd81;
      12: arctangent = 20'd41;
      13: arctangent = 20'd20;
      14: arctangent = 20'd10;
      default: arctangent = 20'd5;
    endcase
  endfunction

  logic                 stage_valid [STAGES+1];
  logic signed [27:0]   stage_x [STAGES+1];
  logic signed [27:0]   stage_y [STAGES+1];
  logic [19:0]          stage_angle [STAGES+1];
  logic [TAG_WIDTH-1:0] stage_tag [STAGES+1];

  // FOLD INTO THE RIGHT HALF PLANE
  logic signed [27:0] input_x;
  logic signed [27:0] input_y;
  logic               input_negative;

  assign input_x = {{2{in_x[25]}}, in_x};
  assign input_y = {{2{in_y[25]}}, in_y};
  assign input_negative = in_x[25];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_negative) begin
      stage_x[0] <= -input_x;
      stage_y[0] <= -input_y;
    end else begin
      stage_x[0] <= input_x;
      stage_y[0] <= input_y;
    end
    stage_angle[0] <= {input_negative ^ in_half_turn, 19'd0};
    stage_tag[0] <= in_tag;
  end

  // ROTATION STAGES
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [27:0] x_work;
    logic signed [27:0] y_work;
    logic [19:0]        angle_work;

    always_comb begin
      x_work = stage_x[stage];
      y_work = stage_y[stage];
      angle_work = stage_angle[stage];
      for (int step = 0; step < ITERATIONS_PER_STAGE; step++) begin
        logic signed [27:0] x_shifted;
        logic signed [27:0] y_shifted;
        x_shifted = x_work >>> (stage * ITERATIONS_PER_STAGE + step);
        y_shifted = y_work >>> (stage * ITERATIONS_PER_STAGE + step);
        if (y_work[27]) begin
          x_work = x_work - y_shifted;
          y_work = y_work + x_shifted;
          angle_work = angle_work - arctangent(stage * ITERATIONS_PER_STAGE + step);
        end else begin
          x_work = x_work + y_shifted;
          y_work = y_work - x_shifted;
          angle_work = angle_work + arctangent(stage * ITERATIONS_PER_STAGE + step);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage+1] <= 1'b0;
      end else begin
        stage_valid[stage+1] <= stage_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      stage_x[stage+1] <= x_work;
      stage_y[stage+1] <= y_work;
      stage_angle[stage+1] <= angle_work;
      stage_tag[stage+1] <= stage_tag[stage];
    end
  end

  // GAIN AND ROUNDING
  // x is positive after the rotations, so its sign bit is dropped.
  logic [42:0] scaled_x;
  logic [19:0] rounded_angle;

  assign scaled_x = stage_x[STAGES][26:0] * MAGNITUDE_SCALE;
  assign rounded_angle = stage_angle[STAGES] + 20'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    out_phase <= rounded_angle[19:4];
    out_magnitude <= scaled_x[41:26];
    out_tag <= stage_tag[STAGES];
  end

endmodule
