// Complex multiply of the stream by its twiddle factor, rounded half up, in three stages.
module twiddle_multiplier #(
  parameter int SIZE = 256,        // block length of the radix-2^2 pair before it
  parameter int WIDTH_IN = 18,
  parameter int WIDTH_OUT = 19,
  parameter int START = 0          // stream position of the input sample one cycle after realign
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 realign,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [WIDTH_IN-1:0]  in_i,
  input  logic [WIDTH_IN-1:0]  in_q,
  output logic                 out_valid,
  output logic                 out_first,
  output logic [WIDTH_OUT-1:0] out_i,
  output logic [WIDTH_OUT-1:0] out_q
);

  localparam int POSITION_WIDTH = $clog2(SIZE);
  localparam int TWIDDLE_WIDTH = 18;
  localparam int FRACTION = TWIDDLE_WIDTH - 2;
  localparam int SPLIT = 9;                          // low part of each twiddle, unsigned
  localparam int HIGH_WIDTH = TWIDDLE_WIDTH - SPLIT;
  localparam int PRODUCT_WIDTH = WIDTH_IN + SPLIT + 1;
  localparam int SUM_WIDTH = WIDTH_IN + TWIDDLE_WIDTH + 2;

  // POSITION AND TWIDDLE LOOKUP
  logic [POSITION_WIDTH-1:0] position;
  logic [TWIDDLE_WIDTH-1:0] lookup_i;
  logic [TWIDDLE_WIDTH-1:0] lookup_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (realign) begin
      position <= POSITION_WIDTH'(START);
    end else begin
      position <= position + 1'b1;
    end
  end

  twiddle_rom #(
    .SIZE(SIZE)
  ) u_rom (
    .position(position),
    .twiddle_i(lookup_i),
    .twiddle_q(lookup_q)
  );

  // STAGE 1: OPERANDS
  logic signed [WIDTH_IN-1:0] data_i;
  logic signed [WIDTH_IN-1:0] data_q;
  logic signed [HIGH_WIDTH-1:0] twiddle_i_high;
  logic signed [HIGH_WIDTH-1:0] twiddle_q_high;
  logic signed [SPLIT:0] twiddle_i_low;
  logic signed [SPLIT:0] twiddle_q_low;
  logic valid_1;
  logic first_1;

  always_ff @(posedge clk) begin
    data_i <= in_i;
    data_q <= in_q;
    twiddle_i_high <= lookup_i[TWIDDLE_WIDTH-1:SPLIT];
    twiddle_q_high <= lookup_q[TWIDDLE_WIDTH-1:SPLIT];
    twiddle_i_low <= {1'b0, lookup_i[SPLIT-1:0]};
    twiddle_q_low <= {1'b0, lookup_q[SPLIT-1:0]};
    valid_1 <= in_valid;
    first_1 <= in_first;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each real product is split at bit SPLIT of the twiddle so that one stage
  // holds only a short multiplier.
  logic signed [PRODUCT_WIDTH-1:0] ii_high;
  logic signed [PRODUCT_WIDTH-1:0] ii_low;
  logic signed [PRODUCT_WIDTH-1:0] qq_high;
  logic signed [PRODUCT_WIDTH-1:0] qq_low;
  logic signed [PRODUCT_WIDTH-1:0] iq_high;
  logic signed [PRODUCT_WIDTH-1:0] iq_low;
  logic signed [PRODUCT_WIDTH-1:0] qi_high;
  logic signed [PRODUCT_WIDTH-1:0] qi_low;
  logic valid_2;
  logic first_2;

  always_ff @(posedge clk) begin
    ii_high <= PRODUCT_WIDTH'(data_i * twiddle_i_high);
    ii_low <= PRODUCT_WIDTH'(data_i * twiddle_i_low);
    qq_high <= PRODUCT_WIDTH'(data_q * twiddle_q_high);
    qq_low <= PRODUCT_WIDTH'(data_q * twiddle_q_low);
    iq_high <= PRODUCT_WIDTH'(data_i * twiddle_q_high);
    iq_low <= PRODUCT_WIDTH'(data_i * twiddle_q_low);
    qi_high <= PRODUCT_WIDTH'(data_q * twiddle_i_high);
    qi_low <= PRODUCT_WIDTH'(data_q * twiddle_i_low);
    valid_2 <= valid_1;
    first_2 <= first_1;
  end

  // STAGE 3: SUMS AND ROUNDING
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] half;

  assign half = SUM_WIDTH'(1) <<< (FRACTION - 1);

  always_comb begin
    sum_i = ((SUM_WIDTH'(ii_high) - SUM_WIDTH'(qq_high)) <<< SPLIT) + SUM_WIDTH'(ii_low) - SUM_WIDTH'(qq_low) + half;
    sum_q = ((SUM_WIDTH'(iq_high) + SUM_WIDTH'(qi_high)) <<< SPLIT) + SUM_WIDTH'(iq_low) + SUM_WIDTH'(qi_low) + half;
  end

  always_ff @(posedge clk) begin
    out_i <= sum_i[FRACTION+WIDTH_OUT-1:FRACTION];
    out_q <= sum_q[FRACTION+WIDTH_OUT-1:FRACTION];
    out_valid <= valid_2;
    out_first <= first_2;
  end

endmodule
