// One-read one-write register file macro, chosen by depth and width.
module sram_1r1w #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64
) (
  input  logic                     wclk,
  input  logic                     wen,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     rclk,
  input  logic                     ren,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // MACRO WIDTH
  localparam int MACRO_WIDTH = (DEPTH == 32) ? 46 : 64;

  logic [MACRO_WIDTH-1:0] macro_wdata;
  logic [MACRO_WIDTH-1:0] macro_wmask;
  logic [MACRO_WIDTH-1:0] macro_rdata;

  // Spare columns are written with zero under a zero mask
  assign macro_wdata = MACRO_WIDTH'(wdata);
  assign macro_wmask = MACRO_WIDTH'({WIDTH{1'b1}});
  assign rdata = macro_rdata[WIDTH-1:0];

  // MACRO
  if (DEPTH == 128) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .wclk(wclk),
      .wen_in(wen),
      .waddr_in(waddr),
      .wdata_in(macro_wdata),
      .wmask_in(macro_wmask),
      .rclk(rclk),
      .ren_in(ren),
      .raddr_in(raddr),
      .rdata_out(macro_rdata)
    );
  end else if (DEPTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .wclk(wclk),
      .wen_in(wen),
      .waddr_in(waddr),
      .wdata_in(macro_wdata),
      .wmask_in(macro_wmask),
      .rclk(rclk),
      .ren_in(ren),
      .raddr_in(raddr),
      .rdata_out(macro_rdata)
    );
  end else begin : g_32x46
    fakeregfile_32x46 u_macro (
      .wclk(wclk),
      .wen_in(wen),
      .waddr_in(waddr),
      .wdata_in(macro_wdata),
      .wmask_in(macro_wmask),
      .rclk(rclk),
      .ren_in(ren),
      .raddr_in(raddr),
      .rdata_out(macro_rdata)
    );
  end

endmodule
