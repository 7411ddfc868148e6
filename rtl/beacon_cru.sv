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

  // REGISTER RESET VALUES
  // Register 15 is the status clear and holds nothing.
  localparam logic [511:0] REGISTER_RESET =
    512'h00000000_10001000_10001000_40000000_40000000_40000000_40000000_40004000_80000000_10000000_00000400_00000000_00000000_01000000_00001000_02f70404;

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


  // DECIMATOR
  logic        hb1_valid_old;
  logic        hb1_valid_new;
  logic [15:0] hb1_i_old;
  logic [15:0] hb1_q_old;
  logic [15:0] hb1_i_new;
  logic [15:0] hb1_q_new;
  logic        hb2_valid_old;
  logic        hb2_valid_new;
  logic [15:0] hb2_i_old;
  logic [15:0] hb2_q_old;
  logic [15:0] hb2_i_new;
  logic [15:0] hb2_q_new;
  logic        decimated_valid;
  logic [15:0] decimated_i;
  logic [15:0] decimated_q;
  logic        clk_h_level;

  always_ff @(posedge clk_s_core) clk_h_level <= next_phase[0];

  mixer_halfband1 u_mixer_halfband1 (
    .clk(clk_s_core),
    .rst_n(rst_s_sync_n),
    .h_high(clk_h_level),
    .adc_sample0(adc_sample0),
    .adc_sample1(adc_sample1),
    .pair_valid_old(hb1_valid_old),
    .pair_valid_new(hb1_valid_new),
    .pair_i_old(hb1_i_old),
    .pair_q_old(hb1_q_old),
    .pair_i_new(hb1_i_new),
    .pair_q_new(hb1_q_new)
  );

  halfband2 u_halfband2 (
    .clk(clk_h),
    .rst_n(rst_h_sync_n),
    .in_valid_old(hb1_valid_old),
    .in_valid_new(hb1_valid_new),
    .in_i_old(hb1_i_old),
    .in_q_old(hb1_q_old),
    .in_i_new(hb1_i_new),
    .in_q_new(hb1_q_new),
    .pair_valid_old(hb2_valid_old),
    .pair_valid_new(hb2_valid_new),
    .pair_i_old(hb2_i_old),
    .pair_q_old(hb2_q_old),
    .pair_i_new(hb2_i_new),
    .pair_q_new(hb2_q_new)
  );

  halfband3 u_halfband3 (
    .clk(clk_q),
    .rst_n(rst_q_sync_n),
    .in_valid_old(hb2_valid_old),
    .in_valid_new(hb2_valid_new),
    .in_i_old(hb2_i_old),
    .in_q_old(hb2_q_old),
    .in_i_new(hb2_i_new),
    .in_q_new(hb2_q_new),
    .out_valid(decimated_valid),
    .out_i(decimated_i),
    .out_q(decimated_q)
  );

  // OVERLAP BUFFER
  logic        window_valid;
  logic        window_first;
  logic [15:0] window_i;
  logic [15:0] window_q;
  logic        overlap_bank;

  overlap_buffer u_overlap_buffer (
    .clk_q(clk_q),
    .rst_q_n(rst_q_sync_n),
    .in_valid(decimated_valid),
    .in_i(decimated_i),
    .in_q(decimated_q),
    .write_bank(overlap_bank),
    .clk_h(clk_h),
    .rst_h_n(rst_h_sync_n),
    .q_phase(q_phase),
    .out_valid(window_valid),
    .out_first(window_first),
    .out_i(window_i),
    .out_q(window_q)
  );

  // FFT
  logic        bin_valid_old;
  logic        bin_valid_new;
  logic        bin_first_old;
  logic [23:0] bin_i_old;
  logic [23:0] bin_q_old;
  logic [23:0] bin_i_new;
  logic [23:0] bin_q_new;

  fft_r22sdf u_fft (
    .clk(clk_h),
    .rst_n(rst_h_sync_n),
    .q_phase(q_phase),
    .in_valid(window_valid),
    .in_first(window_first),
    .in_i(window_i),
    .in_q(window_q),
    .bin_valid_old(bin_valid_old),
    .bin_valid_new(bin_valid_new),
    .bin_first_old(bin_first_old),
    .bin_i_old(bin_i_old),
    .bin_q_old(bin_q_old),
    .bin_i_new(bin_i_new),
    .bin_q_new(bin_q_new)
  );

  // PILOT EXTRACTOR
  logic        table_write_valid;
  logic [5:0]  table_write_address;
  logic [27:0] table_write_data;
  logic        table_write_ready;
  logic        swap_request;
  logic        idle_bank;
  logic        swap_pending;
  logic        swap_done;
  logic        table_ready;
  logic        ph_valid;
  logic        ph_first;
  logic        ph_last;
  logic [15:0] ph_phase;
  logic [15:0] ph_mag;
  logic [19:0] ph_weight;
  logic [7:0]  ph_bin;
  logic        ph_window_ok;

  pilot_extractor u_pilot_extractor (
    .clk(clk_q),
    .rst_n(rst_q_sync_n),
    .bin_valid_old(bin_valid_old),
    .bin_valid_new(bin_valid_new),
    .bin_first_old(bin_first_old),
    .bin_i_old(bin_i_old),
    .bin_q_old(bin_q_old),
    .bin_i_new(bin_i_new),
    .bin_q_new(bin_q_new),
    .overlap_bank(overlap_bank),
    .table_write_valid(table_write_valid),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .table_write_ready(table_write_ready),
    .swap_request(swap_request),
    .idle_bank(idle_bank),
    .swap_pending(swap_pending),
    .swap_done(swap_done),
    .table_ready(table_ready),
    .ph_valid(ph_valid),
    .ph_first(ph_first),
    .ph_last(ph_last),
    .ph_phase(ph_phase),
    .ph_mag(ph_mag),
    .ph_weight(ph_weight),
    .ph_bin(ph_bin),
    .ph_window_ok(ph_window_ok)
  );

  // CONFIGURATION LINK
  logic [511:0] registers;
  logic         link_ready;
  logic         status_error;
  logic         status_swap_pending;

  config_link #(
    .REGISTER_RESET(REGISTER_RESET)
  ) u_config_link (
    .clk(clk_q),
    .rst_n(rst_q_sync_n),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_first(cfg_first),
    .cfg_last(cfg_last),
    .cfg_ready(link_ready),
    .registers(registers),
    .status_error(status_error),
    .status_swap_pending(status_swap_pending),
    .table_write_valid(table_write_valid),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .table_write_ready(table_write_ready),
    .idle_bank(idle_bank),
    .swap_pending(swap_pending),
    .swap_done(swap_done),
    .swap_request(swap_request)
  );

  // TRACKER
  logic        correction_valid;
  logic [31:0] correction;
  logic [1:0]  tracker_state;

  tracker u_tracker (
    .clk(clk_q),
    .rst_n(rst_q_sync_n),
    .scan_en(scan_en),
    .ph_valid(ph_valid),
    .ph_first(ph_first),
    .ph_last(ph_last),
    .ph_phase(ph_phase),
    .ph_mag(ph_mag),
    .ph_weight(ph_weight),
    .ph_bin(ph_bin),
    .ph_window_ok(ph_window_ok),
    .registers(registers),
    .correction_valid(correction_valid),
    .correction(correction),
    .status(tracker_state)
  );

  // OUTPUT UNIT
  logic       words_valid;
  logic [1:0] words_state;

  output_unit u_output_unit (
    .clk(clk_q),
    .rst_n(rst_q_sync_n),
    .registers(registers),
    .correction_valid(correction_valid),
    .correction(correction),
    .status(tracker_state),
    .out_dco(out_dco),
    .out_lo0(out_lo0),
    .out_lo1(out_lo1),
    .out_lo2(out_lo2),
    .out_lo3(out_lo3),
    .out_valid(words_valid),
    .out_status(words_state)
  );

  // PORT HANDSHAKES
  // Gated by the asynchronous reset, so no transfer is offered from the
  // moment a reset asserts.
  assign out_valid = words_valid & arst_q_n;
  assign cfg_ready = link_ready & arst_q_n;
  assign out_status = {status_swap_pending, status_error, words_state};

  // SCAN
  // Chains are stitched in the layout database.
  assign scan_out = 8'h00;

endmodule
