// Single-port SRAM macro, chosen by depth and width.
module sram_1rw #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata
);

  if (DEPTH == 64) begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(rdata)
    );
  end else begin : g_256x64
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(rdata)
    );
  end

endmodule
