// Pilot-comb reference-clock recoverer that steers the sample PLL and four LO synthesizers.
module beacon_cru (
  input  logic        clk_s,
  input  logic        rst_s_n,
  input  logic        rst_h_n,
  input  logic        rst_q_n,

  // ADC, south edge
  input  logic [11:0] adc_sample0,
  input  logic [11:0] adc_sample1,

  // DCO and LO words, north edge
  output logic [31:0] out_dco,
  output logic [31:0] out_lo0,
  output logic [31:0] out_lo1,
  output logic [31:0] out_lo2,
  output logic [31:0] out_lo3,
  output logic        out_valid,
  output logic [3:0]  out_status,
  output logic [1:0]  phase_north,

  // Configuration link, west edge
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  input  logic        cfg_first,
  input  logic        cfg_last,
  output logic        cfg_ready,
  output logic [1:0]  phase_west,

  // Test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS
  logic div_h;
  logic div_q;
  logic [1:0] next_phase;
  logic clk_s_core;
  logic clk_h;
  logic clk_q;

  clock_divider u_divider (
    .clk(clk_s),
    .block_rst_n(rst_s_n),
    .div_h(div_h),
    .div_q(div_q),
    .next_phase(next_phase)
  );

  clock_mux u_mux_s (
    .clk_func(clk_s),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(clk_s_core)
  );

  clock_mux u_mux_h (
    .clk_func(div_h),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(clk_h)
  );

  clock_mux u_mux_q (
    .clk_func(div_q),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(clk_q)
  );

  // RESETS
  logic arst_h_n;
  logic arst_q_n;
  logic rst_s_sync_n;
  logic rst_h_sync_n;
  logic rst_q_sync_n;

  assign arst_h_n = rst_s_n & rst_h_n;
  assign arst_q_n = rst_s_n & rst_q_n;

  reset_sync u_reset_s (
    .clk(clk_s_core),
    .arst_n(rst_s_n),
    .test_mode(test_mode),
    .rst_n(rst_s_sync_n)
  );

  reset_sync u_reset_h (
    .clk(clk_h),
    .arst_n(arst_h_n),
    .test_mode(test_mode),
    .rst_n(rst_h_sync_n)
  );

  reset_sync u_reset_q (
    .clk(clk_q),
    .arst_n(arst_q_n),
    .test_mode(test_mode),
    .rst_n(rst_q_sync_n)
  );

  // PHASE OUTPUTS
  // Copies of the divider state, so clk_s neighbours see where clk_q starts
  always_ff @(posedge clk_s_core) begin
    phase_north <= next_phase;
    phase_west <= next_phase;
  end

  // CLK_Q PHASE IN THE CLK_H DOMAIN
  // q_phase is high in the clk_h cycle that begins on a clk_q edge.
  logic q_toggle;
  logic q_seen_first;
  logic q_seen_second;
  logic q_phase;

  always_ff @(posedge clk_q) begin
    if (!rst_q_sync_n) begin
      q_toggle <= 1'b0;
    end else begin
      q_toggle <= ~q_toggle;
    end
  end

  always_ff @(posedge clk_h) begin
    q_seen_first <= q_toggle;
    q_seen_second <= q_seen_first;
  end

  assign q_phase = (q_seen_first == q_seen_second);

  // SCAN
  // Chains are stitched in the layout database.
  assign scan_out = 8'h00;

endmodule
