// Simulation model of the fakeregfile_128x64 macro.
module fakeregfile_128x64 (
  input  logic         wclk,
  input  logic         wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic         rclk,
  input  logic         ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  regfile_model #(.DEPTH(128), .WIDTH(64), .ADDR_WIDTH(7)) u_model (.*);

endmodule
