// Signed multiplier in three stages, split on the second operand.
module multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 32
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH-1:0]            a_register;
  logic signed [B_WIDTH-1:0]            b_register;
  logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

  // OPERANDS
  always_ff @(posedge clk) begin
    a_register <= a;
    b_register <= b;
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_product <= a_register * $signed({1'b0, b_register[LOW_WIDTH-1:0]});
    high_product <= a_register * $signed(b_register[B_WIDTH-1:LOW_WIDTH]);
  end

  // SUM
  logic signed [A_WIDTH+B_WIDTH-1:0] high_shifted;
  logic signed [A_WIDTH+B_WIDTH-1:0] low_extended;

  assign high_shifted = {high_product, {LOW_WIDTH{1'b0}}};
  assign low_extended = {{(B_WIDTH-LOW_WIDTH-1){low_product[A_WIDTH+LOW_WIDTH]}}, low_product};

  always_ff @(posedge clk) begin
    product <= high_shifted + low_extended;
  end

endmodule
