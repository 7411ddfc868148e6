--- a/rtl/beacon_cru.sv
+++ b/rtl/beacon_cru.sv
@@ -208,6 +208,7 @@
   logic        window_first;
   logic [15:0] window_i;
   logic [15:0] window_q;
+  logic        overlap_bank;
 
   overlap_buffer u_overlap_buffer (
     .clk_q(clk_q),
@@ -215,6 +216,7 @@
     .in_valid(decimated_valid),
     .in_i(decimated_i),
     .in_q(decimated_q),
+    .write_bank(overlap_bank),
     .clk_h(clk_h),
     .rst_h_n(rst_h_sync_n),
     .q_phase(q_phase),
@@ -279,6 +281,7 @@
     .bin_q_old(bin_q_old),
     .bin_i_new(bin_i_new),
     .bin_q_new(bin_q_new),
+    .overlap_bank(overlap_bank),
     .table_write_valid(table_write_valid),
     .table_write_address(table_write_address),
     .table_write_data(table_write_data),
--- a/rtl/overlap_buffer.sv
+++ b/rtl/overlap_buffer.sv
@@ -6,6 +6,7 @@
   input  logic        in_valid,
   input  logic [15:0] in_i,
   input  logic [15:0] in_q,
+  output logic        write_bank,  // macro of the hop being written, the hop's parity
 
   // Read side
   input  logic        clk_h,
@@ -41,7 +42,6 @@
   logic writing;
   logic write_enable;
   logic [6:0] write_position;
-  logic write_bank;
   logic hop_valid;
   logic previous_hop_ok;
   logic window_toggle;
--- a/rtl/pilot_extractor.sv
+++ b/rtl/pilot_extractor.sv
@@ -11,6 +11,7 @@
   input  logic [23:0] bin_q_old,
   input  logic [23:0] bin_i_new,
   input  logic [23:0] bin_q_new,
+  input  logic        overlap_bank,
 
   // Table port and swaps from the configuration link
   input  logic        table_write_valid,
@@ -137,37 +138,21 @@
   end
 
   // WINDOW STATUS
-  // Window parity counts hops of 128 cycles from the first window after reset,
-  // so a lost window still advances it.
+  // The window parity is taken from the overlap buffer's write bank at pair 0.
+  // The write side is then 13 cycles into the hop two after the window's older
+  // hop, so the parity counts from hop 0 of the write side and never from a
+  // window left in the FFT by a clk_q reset.
   logic       window_good;
   logic       window_bank;
   logic       window_table_ok;
   logic       window_parity;
-  logic       hop_started;
-  logic [7:0] hop_timer;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      hop_started <= 1'b0;
-    end else if (capture_window && capture_start) begin
-      hop_started <= 1'b1;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (!hop_started) begin
-      hop_timer <= 8'd1;
-    end else begin
-      hop_timer <= hop_timer + 8'd1;
-    end
-  end
 
   always_ff @(posedge clk) begin
     if (capture_window && capture_start) begin
       window_good <= capture_valid;
       window_bank <= active_bank;
       window_table_ok <= table_ready;
-      window_parity <= hop_started && hop_timer[7];
+      window_parity <= overlap_bank;
     end else if (capture_window) begin
       window_good <= window_good && capture_valid;
     end
