// Simulation model of the fakeregfile_32x46 macro.
module fakeregfile_32x46 (
  input  logic         wclk,
  input  logic         wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic         rclk,
  input  logic         ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  regfile_model #(.DEPTH(32), .WIDTH(46), .ADDR_WIDTH(5)) u_model (.*);

endmodule
