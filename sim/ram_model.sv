// Simulation model of a single-port SRAM macro.
module ram_model #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  ce_in,
  input  logic                  we_in,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic [WIDTH-1:0]      wd_in,
  output logic [WIDTH-1:0]      rd_out
);

  logic [WIDTH-1:0] memory [DEPTH];

  // A write also reads the old word, as the macro does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
