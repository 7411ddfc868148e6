// Simulation model of the fakeram7_64x28 macro.
module fakeram7_64x28 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  ram_model #(.DEPTH(64), .WIDTH(28), .ADDR_WIDTH(6)) u_model (.*);

endmodule
