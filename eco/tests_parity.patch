--- a/tests/cases/extractor/generate.py
+++ b/tests/cases/extractor/generate.py
@@ -9,7 +9,9 @@
 import extractor  # noqa: E402
 
 HERE = pathlib.Path(__file__).resolve().parent
-FIRST_WINDOW = 20  # cycle of the first bin pair
+LEFTOVER_WINDOW = 20  # cycle of the first bin pair, a window left in the FFT by the reset
+FIRST_WINDOW = 212  # cycle of pair 0 of slot 0
+BANK_LEAD = 12  # the write side starts a hop this long before pair 0 of the window two hops older
 SLOTS = 16
 GAP_SLOTS = (6, 12)  # hops that carry no window
 INVALID_SLOT = 3
@@ -45,6 +47,25 @@
     return FIRST_WINDOW + HOP * slot + offset
 
 
+def pair_word(pairs_i, pairs_q, pair, valid_new=1):
+    word = (1 << 99) | (valid_new << 98) | ((pair == 0) << 97)
+    word |= (pairs_i[pair][0] & 0xFFFFFF) << 72
+    word |= (pairs_q[pair][0] & 0xFFFFFF) << 48
+    word |= (pairs_i[pair][1] & 0xFFFFFF) << 24
+    word |= pairs_q[pair][1] & 0xFFFFFF
+    return word
+
+
+def expected_lines(results, first_edge, ok):
+    lines = []
+    for index, (phase, magnitude, weight, position) in enumerate(results):
+        line = (first_edge if index == 0 else 0) << 64
+        line |= (index == 0) << 63 | (index == extractor.PILOTS - 1) << 62 | ok << 61 | ok << 60
+        line |= (weight & 0xFFFFF) << 40 | position << 32 | magnitude << 16 | (phase & 0xFFFF)
+        lines.append(line)
+    return lines
+
+
 def main():
     rng = random.Random(11)
 
@@ -83,6 +104,17 @@
     total = slot_cycle(SLOTS) + 60
     stream = [0] * total
     expected = []
+
+    # The leftover window starts 192 cycles before slot 0, so a parity counted
+    # from it would put the half turn on even slots.
+    bins_i, bins_q = random_bins(rng, False)
+    pairs_i = extractor.capture_order(bins_i)
+    pairs_q = extractor.capture_order(bins_q)
+    for pair in range(extractor.FFT_LENGTH // 2):
+        stream[LEFTOVER_WINDOW + pair] = pair_word(pairs_i, pairs_q, pair)
+    results = extractor.extract_window(bins_i, bins_q, [0] * extractor.PILOTS, 0)
+    expected += expected_lines(results, LEFTOVER_WINDOW + 127 + extractor.LATENCY, False)
+
     for slot in range(SLOTS):
         if slot in GAP_SLOTS:
             continue
@@ -91,21 +123,15 @@
         pairs_q = extractor.capture_order(bins_q)
         for pair in range(extractor.FFT_LENGTH // 2):
             valid_new = 0 if (slot == INVALID_SLOT and pair == 77) else 1
-            word = (1 << 99) | (valid_new << 98) | ((pair == 0) << 97)
-            word |= (pairs_i[pair][0] & 0xFFFFFF) << 72
-            word |= (pairs_q[pair][0] & 0xFFFFFF) << 48
-            word |= (pairs_i[pair][1] & 0xFFFFFF) << 24
-            word |= pairs_q[pair][1] & 0xFFFFFF
-            stream[slot_cycle(slot, pair)] = word
+            stream[slot_cycle(slot, pair)] = pair_word(pairs_i, pairs_q, pair, valid_new)
         bank = bank_of(slot)
         ok = bank is not None and slot != INVALID_SLOT
         results = extractor.extract_window(bins_i, bins_q, bank or [0] * extractor.PILOTS, slot)
-        first_edge = slot_cycle(slot, 127) + extractor.LATENCY
-        for index, (phase, magnitude, weight, position) in enumerate(results):
-            line = (first_edge if index == 0 else 0) << 64
-            line |= (index == 0) << 63 | (index == extractor.PILOTS - 1) << 62 | ok << 61 | ok << 60
-            line |= (weight & 0xFFFFF) << 40 | position << 32 | magnitude << 16 | (phase & 0xFFFF)
-            expected.append(line)
+        expected += expected_lines(results, slot_cycle(slot, 127) + extractor.LATENCY, ok)
+
+    # Overlap write bank in bit 96, the parity of slot s from BANK_LEAD cycles before its pair 0
+    for cycle in range(total):
+        stream[cycle] |= (((cycle - FIRST_WINDOW + BANK_LEAD) // HOP) & 1) << 96
 
     header = "// written by tests/cases/extractor/generate.py\n"
     (HERE / "stream.hex").write_text(header + "".join(f"{word:025x}\n" for word in stream))
--- a/tests/unit/extractor/extractor_tb.sv
+++ b/tests/unit/extractor/extractor_tb.sv
@@ -16,6 +16,7 @@
   logic [23:0] bin_q_old = '0;
   logic [23:0] bin_i_new = '0;
   logic [23:0] bin_q_new = '0;
+  logic        overlap_bank = 1'b0;
   logic        table_write_valid = 1'b0;
   logic [5:0]  table_write_address = '0;
   logic [27:0] table_write_data = '0;
@@ -85,6 +86,7 @@
       cycle = step;
       rst_n = (cycle >= int'(counts[3]));
       {bin_valid_old, bin_valid_new, bin_first_old} = stream[cycle][99:97];
+      overlap_bank = stream[cycle][96];
       {bin_i_old, bin_q_old, bin_i_new, bin_q_new} = stream[cycle][95:0];
 
       if (swap_done && table_write_ready) begin
@@ -170,6 +172,7 @@
       end
       if (step < 128) begin
         {bin_valid_old, bin_valid_new, bin_first_old} = stream[start + step][99:97];
+        overlap_bank = stream[start + step][96];
         {bin_i_old, bin_q_old, bin_i_new, bin_q_new} = stream[start + step][95:0];
       end else begin
         {bin_valid_old, bin_valid_new, bin_first_old} = 3'b000;
--- a/tests/unit/overlap/overlap_tb.sv
+++ b/tests/unit/overlap/overlap_tb.sv
@@ -52,6 +52,7 @@
   logic out_first;
   logic [15:0] out_i;
   logic [15:0] out_q;
+  logic write_bank;
 
   overlap_buffer dut (
     .clk_q(clk_q),
@@ -59,6 +60,7 @@
     .in_valid(in_valid),
     .in_i(in_i),
     .in_q(in_q),
+    .write_bank(write_bank),
     .clk_h(clk_h),
     .rst_h_n(rst_h_n),
     .q_phase(q_phase ^ wrong_phase),
@@ -73,6 +75,8 @@
   logic [15:0] starts [64];
   longint write_time [LENGTH];
   longint read_time [LENGTH];
+  int hop_origin [LENGTH];  // sample that started hop 0 of the count holding each sample
+  int origin;
   string test_name;
   int errors = 0;
   int next_start = 0;
@@ -103,6 +107,7 @@
     #1;
     rst_q_n = 1'b1;
     rst_h_n = 1'b1;
+    origin = -1;
     for (int index = 0; index < LENGTH; index++) begin
       rst_q_n = ~stream[index][34];
       rst_h_n = ~stream[index][33];
@@ -110,6 +115,12 @@
       in_i = stream[index][31:16];
       in_q = stream[index][15:0];
       write_time[index] = $time - 1 + 2 * PERIOD_Q;
+      if (!rst_q_n) begin
+        origin = -1;
+      end else if (origin < 0 && in_valid) begin
+        origin = index;
+      end
+      hop_origin[index] = origin;
       @(posedge clk_q);
       #1;
     end
@@ -145,6 +156,17 @@
     $finish;
   end
 
+  // WRITE BANK
+  // At sample 0 of a window the write side fills the window's newer hop, so the
+  // bank is the parity of that hop, counted from hop 0 of the write side.
+  task automatic check_bank(input int start);
+    int hop;
+    hop = (start - hop_origin[start]) / 128 + 1;
+    if (hop_origin[start] < 0 || write_bank !== 1'(hop % 2)) begin
+      fail($sformatf("write_bank %0b at the window from sample %0d, hop %0d of the count", write_bank, start, hop));
+    end
+  endtask
+
   // CHECKER
   // Every sample that leaves is compared with the stream, and the times of its
   // read, its write and the next write of its macro word are compared.
@@ -180,6 +202,7 @@
           window_start = int'(starts[next_start]);
           next_start++;
           position = 0;
+          check_bank(window_start);
         end
       end
       if (window_start >= 0) begin
