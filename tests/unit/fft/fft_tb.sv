// Unit testbench of the FFT against vectors from its model.
`timescale 1ps / 1ps

module fft_tb;

  localparam int WINDOWS = 6;
  localparam int LATENCY = 275;  // clk_h cycles from in_first to bin_first_old

  // CLOCKS
  // clk_h and clk_q rise in the same time step, as they do after the divider.
  localparam int PERIOD_H = 1628;

  logic clk_h = 1'b0;
  logic clk_q = 1'b0;

  initial begin
    forever begin
      #(PERIOD_H / 2);
      clk_h = 1'b1;
      clk_q = ~clk_q;
      #(PERIOD_H / 2);
      clk_h = 1'b0;
    end
  end

  // Q PHASE, made as at the top
  logic q_toggle = 1'b0;
  logic q_seen_first = 1'b0;
  logic q_seen_second = 1'b0;
  logic q_phase;

  always_ff @(posedge clk_q) q_toggle <= ~q_toggle;
  always_ff @(posedge clk_h) begin
    q_seen_first <= q_toggle;
    q_seen_second <= q_seen_first;
  end
  assign q_phase = (q_seen_first == q_seen_second);

  // DUT
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic bin_valid_old;
  logic bin_valid_new;
  logic bin_first_old;
  logic [23:0] bin_i_old;
  logic [23:0] bin_q_old;
  logic [23:0] bin_i_new;
  logic [23:0] bin_q_new;

  fft_r22sdf dut (
    .clk(clk_h),
    .rst_n(rst_n),
    .q_phase(q_phase),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_i(in_i),
    .in_q(in_q),
    .bin_valid_old(bin_valid_old),
    .bin_valid_new(bin_valid_new),
    .bin_first_old(bin_first_old),
    .bin_i_old(bin_i_old),
    .bin_q_old(bin_q_old),
    .bin_i_new(bin_i_new),
    .bin_q_new(bin_q_new)
  );

  // VECTORS
  logic [31:0] samples [WINDOWS * 256];
  logic [47:0] expected_bins [WINDOWS * 256];
  string test_name;
  int errors = 0;

  // EXPECTED WINDOWS
  int expected_window [$];
  longint expected_time [$];

  task automatic fail(string message);
    $display("BENCH FAIL %s at %0t ps", message, $time);
    errors++;
  endtask

  // Every task drives from the current clk_h edge and returns at the edge after
  // its last cycle. A window that must not come out is spoiled by one invalid
  // sample, a first in the wrong phase, an off-grid start or a reset.
  task automatic drive_window(int window, bit expect_out, int invalid_at, int length = 256);
    for (int sample = 0; sample < length; sample++) begin
      in_valid <= (sample != invalid_at);
      in_first <= (sample == 0);
      in_i <= samples[window * 256 + sample][31:16];
      in_q <= samples[window * 256 + sample][15:0];
      if (sample == 0 && expect_out) begin
        expected_window.push_back(window);
        expected_time.push_back($time);
      end
      @(posedge clk_h);
      #1;
    end
  endtask

  task automatic idle(int cycles);
    for (int count = 0; count < cycles; count++) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_i <= 16'hdead;
      in_q <= 16'hbeef;
      @(posedge clk_h);
      #1;
    end
  endtask

  // Inputs change just after an edge, so q_phase then belongs to the new cycle
  task automatic to_phase();
    while (!q_phase) begin
      idle(1);
    end
  endtask

  // CHECKER
  // Captures the pair on clk_q as the extractor does and compares every bin.
  int out_window = -1;
  int out_position = 0;
  int windows_seen = 0;
  int latency;

  always @(posedge clk_q) begin
    if (rst_n && (bin_valid_old || bin_valid_new)) begin
      if (bin_valid_old != bin_valid_new) begin
        fail("a capture pair holds bins of two windows");
      end
      if (bin_first_old) begin
        if (out_window >= 0) begin
          fail("window cut short");
        end
        if (expected_window.size() == 0) begin
          fail("unexpected window");
        end else begin
          out_window = expected_window.pop_front();
          latency = int'(($time - expected_time.pop_front() + PERIOD_H / 2) / PERIOD_H) - 1;
          if (latency != LATENCY) begin
            fail($sformatf("latency %0d", latency));
          end
        end
        out_position = 0;
      end
      if (out_window < 0) begin
        fail("valid bin outside a window");
      end else begin
        if ({bin_i_old, bin_q_old} != expected_bins[out_window * 256 + out_position]) begin
          fail($sformatf("window %0d bin position %0d", out_window, out_position));
        end
        if ({bin_i_new, bin_q_new} != expected_bins[out_window * 256 + out_position + 1]) begin
          fail($sformatf("window %0d bin position %0d", out_window, out_position + 1));
        end
        out_position += 2;
        if (out_position == 256) begin
          out_window = -1;
          windows_seen++;
        end
      end
    end else if (rst_n && out_window >= 0) begin
      fail("window cut short");
      out_window = -1;
    end else if (!rst_n) begin
      // A reset cuts the window being sent; the receiver drops it
      out_window = -1;
    end
  end

  // The first flag must never sit in the new register
  always @(posedge clk_h) begin
    if (rst_n && dut.bin_first_new && !q_phase) begin
      fail("bin 0 outside the first clk_h cycle of a clk_q cycle");
    end
  end

  // SEQUENCES
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tone";
    end
    if (test_name == "flags") begin
      $readmemh("tests/cases/fft/random_in.hex", samples);
      $readmemh("tests/cases/fft/random_out.hex", expected_bins);
    end else begin
      $readmemh($sformatf("tests/cases/fft/%s_in.hex", test_name), samples);
      $readmemh($sformatf("tests/cases/fft/%s_out.hex", test_name), expected_bins);
    end

    repeat (5) @(posedge clk_h);
    #1;
    rst_n <= 1'b1;
    to_phase();

    if (test_name == "flags") begin
      // Back to back, then a window with one invalid sample
      drive_window(0, 1'b1, -1);
      drive_window(1, 1'b1, -1);
      drive_window(2, 1'b0, 77);
      drive_window(3, 1'b1, -1);
      idle(300);

      // First samples in the second clk_h cycle of a clk_q cycle
      to_phase();
      idle(1);
      drive_window(4, 1'b0, -1);
      drive_window(5, 1'b0, -1);

      // Back in phase but off the old grid
      idle(5);
      drive_window(1, 1'b1, -1);
      drive_window(2, 1'b1, -1);
      idle(400);

      // Reset in mid-traffic, then a window in the first cycle after release
      // Window 0 starts to come out before the reset and is cut by it
      to_phase();
      drive_window(0, 1'b1, -1);
      drive_window(3, 1'b0, -1, 100);
      rst_n <= 1'b0;
      idle(3);
      to_phase();
      rst_n <= 1'b1;
      drive_window(5, 1'b1, -1);
      drive_window(4, 1'b1, -1);
      idle(600);
    end else begin
      for (int window = 0; window < WINDOWS; window++) begin
        drive_window(window, 1'b1, -1);
      end
      idle(600);
    end

    if (expected_window.size() != 0) begin
      fail($sformatf("%0d windows never came out", expected_window.size()));
    end
    $display("windows checked %0d", windows_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
