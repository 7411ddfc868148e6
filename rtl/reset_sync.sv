// Reset synchronizer with asynchronous assertion and a three-stage release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // Scan bypass, so that the pin controls the reset in test
  assign rst_n = test_mode ? arst_n : stages[2];

endmodule
