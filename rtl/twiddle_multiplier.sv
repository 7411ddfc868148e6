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
  localparam int SUM_WIDTH = FRACTION + WIDTH_OUT;  // sums wrap, only the output bits must be right

  // POSITION IN THE STREAM
  logic [POSITION_WIDTH-1:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (realign) begin
      position <= POSITION_WIDTH'(START);
    end else begin
      position <= position + 1'b1;
    end
  end

  // FLAGS
  logic valid_1;
  logic first_1;
  logic valid_2;
  logic first_2;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    first_1 <= in_first;
    valid_2 <= valid_1;
    first_2 <= first_1;
  end

  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-1:0] half;

  assign half = SUM_WIDTH'(1) <<< (FRACTION - 1);

  if (SIZE == 16) begin : g_constant
    // The W16 factors take only the powers 0, 1, 2, 3, 4, 6 and 9, so this
    // multiplier uses shift-add products of three constants instead of a ROM.
    // W16^1 is 60547 - j25080 and W16^2 is 46340 - j46341, which the model's
    // ROM generator checks against its twiddle table.
    localparam logic [2:0] POWER_0 = 3'd0;
    localparam logic [2:0] POWER_1 = 3'd1;
    localparam logic [2:0] POWER_2 = 3'd2;
    localparam logic [2:0] POWER_3 = 3'd3;
    localparam logic [2:0] POWER_4 = 3'd4;
    localparam logic [2:0] POWER_6 = 3'd5;
    localparam logic [2:0] POWER_9 = 3'd6;

    // STAGE 1: OPERANDS
    logic [2:0] power;
    logic signed [WIDTH_IN-1:0] data_i;
    logic signed [WIDTH_IN-1:0] data_q;

    always_ff @(posedge clk) begin
      case (position)
        4'd5, 4'd10: power <= POWER_2;
        4'd6: power <= POWER_4;
        4'd7, 4'd14: power <= POWER_6;
        4'd9: power <= POWER_1;
        4'd11, 4'd13: power <= POWER_3;
        4'd15: power <= POWER_9;
        default: power <= POWER_0;
      endcase
      data_i <= in_i;
      data_q <= in_q;
    end

    // STAGE 2: CONSTANT PRODUCTS
    // Three and five times the input are shared by the three constants.
    logic signed [SUM_WIDTH-1:0] unit_i;
    logic signed [SUM_WIDTH-1:0] triple_i;
    logic signed [SUM_WIDTH-1:0] quintuple_i;
    logic signed [SUM_WIDTH-1:0] cosine_i;
    logic signed [SUM_WIDTH-1:0] sine_i;
    logic signed [SUM_WIDTH-1:0] diagonal_i;
    logic signed [SUM_WIDTH-1:0] diagonal_long_i;
    logic signed [SUM_WIDTH-1:0] unit_q;
    logic signed [SUM_WIDTH-1:0] triple_q;
    logic signed [SUM_WIDTH-1:0] quintuple_q;
    logic signed [SUM_WIDTH-1:0] cosine_q;
    logic signed [SUM_WIDTH-1:0] sine_q;
    logic signed [SUM_WIDTH-1:0] diagonal_q;
    logic signed [SUM_WIDTH-1:0] diagonal_long_q;

    always_comb begin
      unit_i = SUM_WIDTH'(data_i);
      triple_i = unit_i + (unit_i <<< 1);
      quintuple_i = unit_i + (unit_i <<< 2);
      cosine_i = (unit_i <<< 16) - (quintuple_i <<< 10) + (unit_i <<< 7) + triple_i;     // 60547
      sine_i = (triple_i <<< 13) + (unit_i <<< 9) - (unit_i <<< 3);                       // 25080
      diagonal_i = (triple_i <<< 14) - (triple_i <<< 10) + (unit_i <<< 8) + (unit_i <<< 2);  // 46340
      diagonal_long_i = diagonal_i + unit_i;                                               // 46341

      unit_q = SUM_WIDTH'(data_q);
      triple_q = unit_q + (unit_q <<< 1);
      quintuple_q = unit_q + (unit_q <<< 2);
      cosine_q = (unit_q <<< 16) - (quintuple_q <<< 10) + (unit_q <<< 7) + triple_q;
      sine_q = (triple_q <<< 13) + (unit_q <<< 9) - (unit_q <<< 3);
      diagonal_q = (triple_q <<< 14) - (triple_q <<< 10) + (unit_q <<< 8) + (unit_q <<< 2);
      diagonal_long_q = diagonal_q + unit_q;
    end

    // STAGE 2: TERMS
    // A negative term is inverted here and its +1 counted in the carry of
    // its output, which the last stage adds with the rounding constant.
    logic signed [SUM_WIDTH-1:0] real_from_i;
    logic signed [SUM_WIDTH-1:0] real_from_q;
    logic signed [SUM_WIDTH-1:0] imaginary_from_i;
    logic signed [SUM_WIDTH-1:0] imaginary_from_q;
    logic [1:0] real_carry;
    logic [1:0] imaginary_carry;

    always_ff @(posedge clk) begin
      case (power)
        POWER_1: begin
          real_from_i <= cosine_i;
          real_from_q <= sine_q;
          imaginary_from_i <= ~sine_i;
          imaginary_from_q <= cosine_q;
          real_carry <= 2'd0;
          imaginary_carry <= 2'd1;
        end
        POWER_2: begin
          real_from_i <= diagonal_i;
          real_from_q <= diagonal_long_q;
          imaginary_from_i <= ~diagonal_long_i;
          imaginary_from_q <= diagonal_q;
          real_carry <= 2'd0;
          imaginary_carry <= 2'd1;
        end
        POWER_3: begin
          real_from_i <= sine_i;
          real_from_q <= cosine_q;
          imaginary_from_i <= ~cosine_i;
          imaginary_from_q <= sine_q;
          real_carry <= 2'd0;
          imaginary_carry <= 2'd1;
        end
        POWER_4: begin
          real_from_i <= '0;
          real_from_q <= unit_q <<< FRACTION;
          imaginary_from_i <= ~(unit_i <<< FRACTION);
          imaginary_from_q <= '0;
          real_carry <= 2'd0;
          imaginary_carry <= 2'd1;
        end
        POWER_6: begin
          real_from_i <= ~diagonal_i;
          real_from_q <= diagonal_long_q;
          imaginary_from_i <= ~diagonal_long_i;
          imaginary_from_q <= ~diagonal_q;
          real_carry <= 2'd1;
          imaginary_carry <= 2'd2;
        end
        POWER_9: begin
          real_from_i <= ~cosine_i;
          real_from_q <= ~sine_q;
          imaginary_from_i <= sine_i;
          imaginary_from_q <= ~cosine_q;
          real_carry <= 2'd2;
          imaginary_carry <= 2'd1;
        end
        default: begin
          real_from_i <= unit_i <<< FRACTION;
          real_from_q <= '0;
          imaginary_from_i <= '0;
          imaginary_from_q <= unit_q <<< FRACTION;
          real_carry <= 2'd0;
          imaginary_carry <= 2'd0;
        end
      endcase
    end

    // STAGE 3: SUMS AND ROUNDING
    always_comb begin
      sum_i = real_from_i + real_from_q + (half | SUM_WIDTH'(real_carry));
      sum_q = imaginary_from_i + imaginary_from_q + (half | SUM_WIDTH'(imaginary_carry));
    end

  end else begin : g_table
    // Three real products instead of four: with the input a + jb and the
    // twiddle c + jd, the real part is c(a + b) - b(c + d) and the imaginary
    // part c(a + b) + a(d - c). The ROM holds c, d - c and c + d.
    localparam int SPLIT = 9;                          // low part of each twiddle, unsigned
    localparam int HIGH_WIDTH = TWIDDLE_WIDTH - SPLIT;
    localparam int PRODUCT_WIDTH = WIDTH_IN + SPLIT + 2;

    // TWIDDLE LOOKUP
    logic [TWIDDLE_WIDTH-1:0] lookup_real;
    logic [TWIDDLE_WIDTH-1:0] lookup_difference;
    logic [TWIDDLE_WIDTH-1:0] lookup_sum;

    twiddle_rom #(
      .SIZE(SIZE)
    ) u_rom (
      .position(position),
      .twiddle_real(lookup_real),
      .twiddle_difference(lookup_difference),
      .twiddle_sum(lookup_sum)
    );

    // STAGE 1: OPERANDS
    logic signed [WIDTH_IN-1:0] data_i;
    logic signed [WIDTH_IN-1:0] data_q;
    logic signed [WIDTH_IN:0] data_sum;
    logic signed [HIGH_WIDTH-1:0] real_high;
    logic signed [HIGH_WIDTH-1:0] difference_high;
    logic signed [HIGH_WIDTH-1:0] sum_high;
    logic signed [SPLIT:0] real_low;
    logic signed [SPLIT:0] difference_low;
    logic signed [SPLIT:0] sum_low;

    always_ff @(posedge clk) begin
      data_i <= in_i;
      data_q <= in_q;
      data_sum <= {in_i[WIDTH_IN-1], in_i} + {in_q[WIDTH_IN-1], in_q};
      real_high <= lookup_real[TWIDDLE_WIDTH-1:SPLIT];
      difference_high <= lookup_difference[TWIDDLE_WIDTH-1:SPLIT];
      sum_high <= lookup_sum[TWIDDLE_WIDTH-1:SPLIT];
      real_low <= {1'b0, lookup_real[SPLIT-1:0]};
      difference_low <= {1'b0, lookup_difference[SPLIT-1:0]};
      sum_low <= {1'b0, lookup_sum[SPLIT-1:0]};
    end

    // STAGE 2: PARTIAL PRODUCTS
    // Each real product is split at bit SPLIT of the twiddle so that one stage
    // holds only a short multiplier.
    logic signed [PRODUCT_WIDTH-1:0] shared_high;
    logic signed [PRODUCT_WIDTH-1:0] shared_low;
    logic signed [PRODUCT_WIDTH-1:0] real_high_product;
    logic signed [PRODUCT_WIDTH-1:0] real_low_product;
    logic signed [PRODUCT_WIDTH-1:0] imaginary_high_product;
    logic signed [PRODUCT_WIDTH-1:0] imaginary_low_product;

    always_ff @(posedge clk) begin
      shared_high <= PRODUCT_WIDTH'(data_sum * real_high);
      shared_low <= PRODUCT_WIDTH'(data_sum * real_low);
      real_high_product <= PRODUCT_WIDTH'(data_q * sum_high);
      real_low_product <= PRODUCT_WIDTH'(data_q * sum_low);
      imaginary_high_product <= PRODUCT_WIDTH'(data_i * difference_high);
      imaginary_low_product <= PRODUCT_WIDTH'(data_i * difference_low);
    end

    // STAGE 3: SUMS AND ROUNDING
    always_comb begin
      sum_i = ((SUM_WIDTH'(shared_high) - SUM_WIDTH'(real_high_product)) <<< SPLIT)
        + SUM_WIDTH'(shared_low) - SUM_WIDTH'(real_low_product) + half;
      sum_q = ((SUM_WIDTH'(shared_high) + SUM_WIDTH'(imaginary_high_product)) <<< SPLIT)
        + SUM_WIDTH'(shared_low) + SUM_WIDTH'(imaginary_low_product) + half;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_i <= sum_i[SUM_WIDTH-1:FRACTION];
    out_q <= sum_q[SUM_WIDTH-1:FRACTION];
    out_valid <= valid_2;
    out_first <= first_2;
  end

endmodule
