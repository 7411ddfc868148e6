// Simulation model of a one-read one-write register file macro.
module regfile_model #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = 7
) (
  input  logic                  wclk,
  input  logic                  wen_in,
  input  logic [ADDR_WIDTH-1:0] waddr_in,
  input  logic [WIDTH-1:0]      wdata_in,
  input  logic [WIDTH-1:0]      wmask_in,
  input  logic                  rclk,
  input  logic                  ren_in,
  input  logic [ADDR_WIDTH-1:0] raddr_in,
  output logic [WIDTH-1:0]      rdata_out
);

  logic [WIDTH-1:0] memory [DEPTH];

  // Masked write; a read of the same address in the same cycle sees old data
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
