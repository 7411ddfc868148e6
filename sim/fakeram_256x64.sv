// Simulation model of the fakeram_256x64 macro.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  ram_model #(.DEPTH(256), .WIDTH(64), .ADDR_WIDTH(8)) u_model (.*);

endmodule
