// Unit testbench of the overlap buffer against windows from its model.
`timescale 1ps / 1ps

module overlap_tb;

  localparam int LENGTH = 2600;
  localparam int PERIOD_H = 1628;
  localparam int PERIOD_Q = 2 * PERIOD_H;

  // CLOCKS
  // clk_h and clk_q rise in the same time step, as they do after the divider.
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
  logic rst_q_n = 1'b0;
  logic rst_h_n = 1'b0;
  logic q_toggle = 1'b0;
  logic q_seen_first = 1'b0;
  logic q_seen_second = 1'b0;
  logic q_phase;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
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

  // DUT
  logic in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic wrong_phase = 1'b0;
  logic out_valid;
  logic out_first;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic write_bank;

  overlap_buffer dut (
    .clk_q(clk_q),
    .rst_q_n(rst_q_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .write_bank(write_bank),
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .q_phase(q_phase ^ wrong_phase),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_i(out_i),
    .out_q(out_q)
  );

  // VECTORS
  logic [34:0] stream [LENGTH];
  logic [15:0] starts [64];
  longint write_time [LENGTH];
  longint read_time [LENGTH];
  int hop_origin [LENGTH];  // sample that started hop 0 of the count holding each sample
  int origin;
  string test_name;
  int errors = 0;
  int next_start = 0;
  int windows_seen = 0;

  task automatic fail(string message);
    $display("BENCH FAIL %s at %0t ps", message, $time);
    errors++;
  endtask

  // STIMULUS
  // Sample n is driven just after a clk_q edge, taken into the input register
  // at the next edge and written into its macro at the one after.

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "steady";
    end
    if (test_name == "phase") begin
      wrong_phase = 1'b1;
      $readmemh("tests/cases/overlap/steady_stream.hex", stream);
    end else begin
      $readmemh($sformatf("tests/cases/overlap/%s_stream.hex", test_name), stream);
      $readmemh($sformatf("tests/cases/overlap/%s_starts.hex", test_name), starts);
    end

    repeat (4) @(posedge clk_q);
    #1;
    rst_q_n = 1'b1;
    rst_h_n = 1'b1;
    origin = -1;
    for (int index = 0; index < LENGTH; index++) begin
      rst_q_n = ~stream[index][34];
      rst_h_n = ~stream[index][33];
      in_valid = stream[index][32];
      in_i = stream[index][31:16];
      in_q = stream[index][15:0];
      write_time[index] = $time - 1 + 2 * PERIOD_Q;
      if (!rst_q_n) begin
        origin = -1;
      end else if (origin < 0 && in_valid) begin
        origin = index;
      end
      hop_origin[index] = origin;
      @(posedge clk_q);
      #1;
    end
    in_valid = 1'b0;
    repeat (300) @(posedge clk_q);

    // Hop k+2 rewrites the words of hop k
    for (int sample = 0; sample + 256 < LENGTH; sample++) begin
      if (read_time[sample] != 0) begin
        if (write_time[sample + 256] <= read_time[sample]) begin
          fail($sformatf("sample %0d overwritten before its read", sample));
        end
        if ((write_time[sample + 256] - read_time[sample]) / PERIOD_H < min_before_overwrite) begin
          min_before_overwrite = int'((write_time[sample + 256] - read_time[sample]) / PERIOD_H);
        end
      end
    end

    if (!wrong_phase && starts[next_start] != 16'hffff) begin
      fail("expected windows never came out");
    end
    if (wrong_phase && windows_seen != 0) begin
      fail("windows read with the clk_q phase inverted");
    end
    $display("windows checked %0d", windows_seen);
    if (windows_seen > 0) begin
      $display("read after write by at least %0d clk_h cycles, overwritten at least %0d clk_h cycles after the last read",
               min_after_write, min_before_overwrite);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WRITE BANK
  // At sample 0 of a window the write side fills the window's newer hop, so the
  // bank is the parity of that hop, counted from hop 0 of the write side.
  task automatic check_bank(input int start);
    int hop;
    hop = (start - hop_origin[start]) / 128 + 1;
    if (hop_origin[start] < 0 || write_bank !== 1'(hop % 2)) begin
      fail($sformatf("write_bank %0b at the window from sample %0d, hop %0d of the count", write_bank, start, hop));
    end
  endtask

  // CHECKER
  // Every sample that leaves is compared with the stream, and the times of its
  // read, its write and the next write of its macro word are compared.
  int window_start = -1;
  int position = 0;
  bit tail_window = 1'b0;
  int min_after_write = 1 << 30;
  int min_before_overwrite = 1 << 30;
  int index;

  always @(posedge clk_h) begin
    if (!rst_h_n || !rst_q_n) begin
      // A reset of either side abandons the window being read
      window_start = -1;
    end else begin
      if (out_first) begin
        if (window_start >= 0) begin
          fail("window cut short");
        end
        if (!q_phase) begin
          fail("sample 0 outside the first clk_h cycle of a clk_q cycle");
        end
        if (wrong_phase) begin
          windows_seen++;
        end else if (starts[next_start] == 16'hffff && next_start > 0 && !tail_window) begin
          // After the stream ends the next window is still read, with holes
          window_start = int'(starts[next_start - 1]) + 128;
          tail_window = 1'b1;
          position = 0;
        end else if (starts[next_start] == 16'hffff) begin
          fail("unexpected window");
        end else begin
          window_start = int'(starts[next_start]);
          next_start++;
          position = 0;
          check_bank(window_start);
        end
      end
      if (window_start >= 0) begin
        index = window_start + position;
        if (out_valid && index >= LENGTH) begin
          fail("valid sample after the end of the stream");
        end else if (out_valid) begin
          if (!stream[index][32] || {out_i, out_q} != stream[index][31:0]) begin
            fail($sformatf("window at %0d sample %0d: %h, stream %h", window_start, position, {out_i, out_q}, stream[index]));
          end
          // The macro sampled the read address two clk_h edges before this one
          read_time[index] = $time - 2 * PERIOD_H;
          if ((read_time[index] - write_time[index]) / PERIOD_H < min_after_write) begin
            min_after_write = int'((read_time[index] - write_time[index]) / PERIOD_H);
          end
          if (read_time[index] <= write_time[index]) begin
            fail($sformatf("read of sample %0d overtook its write", index));
          end
        end else if (index < LENGTH && stream[index][32]) begin
          fail($sformatf("valid sample %0d left as invalid", index));
        end
        position++;
        if (position == 256) begin
          window_start = -1;
          windows_seen += int'(!tail_window);
        end
      end else if (out_valid) begin
        fail("valid sample outside a window");
      end
    end
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
