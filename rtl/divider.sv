// Restoring divider for the Kalman gain, one quotient bit per cycle.
module divider (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [31:0] divisor,
  output logic [22:0] quotient
);

  logic [31:0] divisor_register;
  logic [32:0] remainder;
  logic [33:0] shifted;
  logic [33:0] difference;

  assign shifted = {remainder, 1'b0};
  assign difference = shifted - {2'b00, divisor_register};

  // The first 21 quotient bits of 2^44 / divisor are zero because the divisor exceeds 2^21
  always_ff @(posedge clk) begin
    if (load) begin
      divisor_register <= divisor;
      remainder <= 33'd2097152;
      quotient <= '0;
    end else if (iterate) begin
      if (!difference[33]) begin
        remainder <= difference[32:0];
        quotient <= {quotient[21:0], 1'b1};
      end else begin
        remainder <= shifted[32:0];
        quotient <= {quotient[21:0], 1'b0};
      end
    end
  end

endmodule
