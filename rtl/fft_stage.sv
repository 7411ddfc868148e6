// Radix-2 single-path delay-feedback butterfly with valid and first flags.
module fft_stage #(
  parameter int DELAY = 128,
  parameter int WIDTH = 16,     // input component width, the output is one bit wider
  parameter bit ROTATE = 1'b0,  // second butterfly of a radix-2^2 pair, takes the -j factor
  parameter bit MACRO = 1'b0,
  parameter int START = 0       // stream position of the input sample one cycle after realign
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             realign,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [WIDTH-1:0] in_i,
  input  logic [WIDTH-1:0] in_q,
  output logic             out_valid,
  output logic             out_first,
  output logic [WIDTH:0]   out_i,
  output logic [WIDTH:0]   out_q
);

  localparam int POSITION_WIDTH = $clog2(DELAY) + (ROTATE ? 2 : 1);
  localparam int WORD_WIDTH = 2 * (WIDTH + 1) + 2;

  // POSITION IN THE STREAM
  logic [POSITION_WIDTH-1:0] position;
  logic second_half;
  logic rotate_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (realign) begin
      position <= POSITION_WIDTH'(START);
    end else begin
      position <= position + 1'b1;
    end
  end

  assign second_half = position[POSITION_WIDTH-(ROTATE ? 2 : 1)];
  assign rotate_now = ROTATE && position[POSITION_WIDTH-1];

  // FEEDBACK PATH
  logic [WIDTH:0] feedback_i;
  logic [WIDTH:0] feedback_q;
  logic feedback_valid;
  logic feedback_first;
  logic [WIDTH:0] stored_i;
  logic [WIDTH:0] stored_q;
  logic stored_valid;
  logic stored_first;

  delay_line #(
    .DELAY(DELAY - 1),
    .WIDTH(WORD_WIDTH),
    .MACRO(MACRO),
    .DEPTH(DELAY)
  ) u_delay (
    .clk(clk),
    .rst_n(rst_n),
    .in_data({feedback_valid, feedback_first, feedback_i, feedback_q}),
    .out_data({stored_valid, stored_first, stored_i, stored_q})
  );

  // -J ROTATION
  // The factor -j swaps the components and negates the new real part, which is
  // folded into the choice of add or subtract below.
  logic [WIDTH:0] sample_i;
  logic [WIDTH:0] sample_q;
  logic [WIDTH:0] sum_i;
  logic [WIDTH:0] sum_q;
  logic [WIDTH:0] difference_i;
  logic [WIDTH:0] difference_q;

  assign sample_i = {in_i[WIDTH-1], in_i};
  assign sample_q = {in_q[WIDTH-1], in_q};

  always_comb begin
    if (rotate_now) begin
      sum_i = stored_i + sample_q;
      sum_q = stored_q - sample_i;
      difference_i = stored_i - sample_q;
      difference_q = stored_q + sample_i;
    end else begin
      sum_i = stored_i + sample_i;
      sum_q = stored_q + sample_q;
      difference_i = stored_i - sample_i;
      difference_q = stored_q - sample_q;
    end
  end

  // BUTTERFLY REGISTERS
  // In the first half of a block the input is stored and the stored differences
  // leave. In the second half the sums leave and the differences are stored.
  always_ff @(posedge clk) begin
    if (second_half) begin
      out_i <= sum_i;
      out_q <= sum_q;
      out_valid <= stored_valid & in_valid;
      out_first <= stored_first;
      feedback_i <= difference_i;
      feedback_q <= difference_q;
      feedback_valid <= stored_valid & in_valid;
      feedback_first <= 1'b0;
    end else begin
      out_i <= stored_i;
      out_q <= stored_q;
      out_valid <= stored_valid;
      out_first <= stored_first;
      feedback_i <= sample_i;
      feedback_q <= sample_q;
      feedback_valid <= in_valid;
      feedback_first <= in_first;
    end
  end

endmodule
