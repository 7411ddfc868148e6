// Divide-by-2 and divide-by-4 of clk_s, re-phased when the block reset asserts.
module clock_divider (
  input  logic       clk,          // clk_s from the root buffer
  input  logic       block_rst_n,  // rst_s_n pin, asynchronous
  output logic       div_h,
  output logic       div_q,
  output logic [1:0] next_phase    // {div_q, div_h} after the coming edge
);

  // RESET EDGE DETECT
  // Plain flip-flops on purpose: an asynchronous clear here would put the
  // reset pin straight onto the divider's D input.
  logic sync_first;
  logic sync_second;
  logic sync_third;
  logic rephase;

  always_ff @(posedge clk) begin
    sync_first <= block_rst_n;
    sync_second <= sync_first;
    sync_third <= sync_second;
    rephase <= sync_third & ~sync_second;
  end

  // DIVIDER
  // clk_q toggles only where clk_h rises, so both rise on one clk_s edge.
  logic next_h;
  logic next_q;

  assign next_h = rephase ? 1'b0 : ~div_h;
  assign next_q = rephase ? 1'b0 : (div_h ? div_q : ~div_q);
  assign next_phase = {next_q, next_h};

  always_ff @(posedge clk) begin
    div_h <= next_h;
    div_q <= next_q;
  end

endmodule
