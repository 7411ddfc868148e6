// Pilot extractor: windows each pilot over three FFT bins and takes its phase.
module pilot_extractor (
  input  logic        clk,
  input  logic        rst_n,

  // FFT bin pairs
  input  logic        bin_valid_old,
  input  logic        bin_valid_new,
  input  logic        bin_first_old,
  input  logic [23:0] bin_i_old,
  input  logic [23:0] bin_q_old,
  input  logic [23:0] bin_i_new,
  input  logic [23:0] bin_q_new,
  input  logic        overlap_bank,

  // Table port and swaps from the configuration link
  input  logic        table_write_valid,
  input  logic [5:0]  table_write_address,
  input  logic [27:0] table_write_data,
  output logic        table_write_ready,
  input  logic        swap_request,
  output logic        idle_bank,
  output logic        swap_pending,
  output logic        swap_done,
  output logic        table_ready,

  // Phases to the tracker
  output logic        ph_valid,
  output logic        ph_first,
  output logic        ph_last,
  output logic [15:0] ph_phase,
  output logic [15:0] ph_mag,
  output logic [19:0] ph_weight,
  output logic [7:0]  ph_bin,
  output logic        ph_window_ok
);

  localparam int PILOTS = 32;

  // BIN CAPTURE
  logic        capture_window;  // the capture register holds a pair of a window
  logic        capture_start;
  logic [6:0]  capture_pair;
  logic        capture_valid;
  logic [23:0] capture_i_old;
  logic [23:0] capture_q_old;
  logic [23:0] capture_i_new;
  logic [23:0] capture_q_new;
  logic        capture_last;
  logic [7:0]  capture_bin;  // bin of the old sample, the new one is 128 above

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_window <= 1'b0;
    end else if (bin_valid_old && bin_first_old) begin
      capture_window <= 1'b1;
    end else if (capture_pair == 7'd127) begin
      capture_window <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid_old && bin_first_old) begin
      capture_pair <= 7'd0;
      capture_start <= 1'b1;
    end else begin
      capture_pair <= capture_pair + 7'd1;
      capture_start <= 1'b0;
    end
    capture_valid <= bin_valid_old && bin_valid_new;
    capture_i_old <= bin_i_old;
    capture_q_old <= bin_q_old;
    capture_i_new <= bin_i_new;
    capture_q_new <= bin_q_new;
  end

  assign capture_last = capture_window && (capture_pair == 7'd127);

  always_comb begin
    capture_bin[7] = 1'b0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      capture_bin[6-bit_index] = capture_pair[bit_index];
    end
  end

  // BANK STATE
  logic       active_bank;
  logic       swap_now;
  logic [7:0] position [PILOTS];
  logic [7:0] shadow [PILOTS];

  assign idle_bank = ~active_bank;

  // PILOT ACCUMULATORS
  // The accumulators hold four times the windowed sum, 2 X[k] - X[k-1] - X[k+1],
  // so the Hann taps are exact and need no rounding.
  logic [25:0] accumulator_i [PILOTS];
  logic [25:0] accumulator_q [PILOTS];

  for (genvar pilot = 0; pilot < PILOTS; pilot++) begin : g_pilot
    logic [7:0]  offset;
    logic        near;
    logic        centre;
    logic        take_new;
    logic [23:0] selected_i;
    logic [23:0] selected_q;
    logic [25:0] operand_i;
    logic [25:0] operand_q;
    logic [25:0] addend_i;
    logic [25:0] addend_q;
    logic        carry;
    logic [25:0] base_i;
    logic [25:0] base_q;

    // Offsets FF, 00, 01 match the old bin, 7F, 80, 81 the new one
    assign offset = capture_bin - position[pilot];
    assign near = (offset[6:0] == 7'h7F) || (offset[6:0] == 7'h00) || (offset[6:0] == 7'h01);
    assign centre = (offset[6:0] == 7'h00);
    assign take_new = (offset[6:0] == 7'h7F) ? !offset[7] : offset[7];

    assign selected_i = take_new ? capture_i_new : capture_i_old;
    assign selected_q = take_new ? capture_q_new : capture_q_old;
    assign operand_i = centre ? {selected_i[23], selected_i, 1'b0} : {{2{selected_i[23]}}, selected_i};
    assign operand_q = centre ? {selected_q[23], selected_q, 1'b0} : {{2{selected_q[23]}}, selected_q};

    // Side taps subtract: invert here, carry in below
    assign addend_i = !near ? 26'd0 : centre ? operand_i : ~operand_i;
    assign addend_q = !near ? 26'd0 : centre ? operand_q : ~operand_q;
    assign carry = near && !centre;
    assign base_i = capture_start ? 26'd0 : accumulator_i[pilot];
    assign base_q = capture_start ? 26'd0 : accumulator_q[pilot];

    // Runs on every edge, since the first pair of a window reloads it
    always_ff @(posedge clk) begin
      accumulator_i[pilot] <= base_i + addend_i + {25'd0, carry};
      accumulator_q[pilot] <= base_q + addend_q + {25'd0, carry};
    end
  end

  // WINDOW STATUS
  // The window parity is taken from the overlap buffer's write bank at pair 0.
  // The write side is then 13 cycles into the hop two after the window's older
  // hop, so the parity counts from hop 0 of the write side and never from a
  // window left in the FFT by a clk_q reset.
  logic       window_good;
  logic       window_bank;
  logic       window_table_ok;
  logic       window_parity;

  always_ff @(posedge clk) begin
    if (capture_window && capture_start) begin
      window_good <= capture_valid;
      window_bank <= active_bank;
      window_table_ok <= table_ready;
      window_parity <= overlap_bank;
    end else if (capture_window) begin
      window_good <= window_good && capture_valid;
    end
  end

  // DRAIN TO THE CORDIC
  // Entry e of the capturing bank is read in drain cycle e, and its sum leaves
  // the holding bank one cycle later, when the read data arrives. The holding
  // bank shifts on every edge after its load to avoid a hold multiplexer; the
  // last entry keeps its value, so the bank stops toggling after the drain.
  logic       drain_active;
  logic [4:0] drain_entry;
  logic       drain_bank;
  logic       drain_ok;
  logic       drain_parity;
  logic       feed_valid;
  logic [4:0] feed_entry;

  logic [25:0] holding_i [PILOTS];
  logic [25:0] holding_q [PILOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      if (capture_last) begin
        drain_active <= 1'b1;
      end else if (drain_entry == 5'd31) begin
        drain_active <= 1'b0;
      end
      feed_valid <= drain_active;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_last) begin
      drain_entry <= 5'd0;
      drain_bank <= window_bank;
      drain_ok <= window_good && capture_valid && window_table_ok;
      drain_parity <= window_parity;
    end else begin
      drain_entry <= drain_entry + 5'd1;
    end
    feed_entry <= drain_entry;
  end

  always_ff @(posedge clk) begin
    if (drain_active && (drain_entry == 5'd0)) begin
      for (int entry = 0; entry < PILOTS; entry++) begin
        holding_i[entry] <= accumulator_i[entry];
        holding_q[entry] <= accumulator_q[entry];
      end
    end else begin
      for (int entry = 0; entry < PILOTS - 1; entry++) begin
        holding_i[entry] <= holding_i[entry+1];
        holding_q[entry] <= holding_q[entry+1];
      end
    end
  end

  // TABLE PORT
  // Drain reads come first and shadow loads take the free cycles. A link write
  // waits for a cycle with neither and for no swap pending. The drain reads the
  // retired bank's last window in the 32 cycles after the swap, so that bank is
  // never written before its weights have left for the CORDIC.
  logic        shadow_read;
  logic        shadow_capture;
  logic [5:0]  shadow_issued;
  logic [5:0]  shadow_filled;
  logic        table_write;
  logic        table_enable;
  logic [5:0]  table_address;
  logic [27:0] table_rdata;

  assign shadow_read = swap_pending && !drain_active && !shadow_issued[5];
  assign table_write_ready = rst_n && !drain_active && !swap_pending;
  assign table_write = table_write_valid && table_write_ready;
  assign table_enable = drain_active || shadow_read || table_write;

  always_comb begin
    if (drain_active) begin
      table_address = {drain_bank, drain_entry};
    end else if (shadow_read) begin
      table_address = {idle_bank, shadow_issued[4:0]};
    end else begin
      table_address = table_write_address;
    end
  end

  sram_1rw #(
    .DEPTH(64),
    .WIDTH(28)
  ) u_table (
    .clk(clk),
    .ce(table_enable),
    .we(table_write),
    .addr(table_address),
    .wdata(table_write_data),
    .rdata(table_rdata)
  );

  // SHADOW LOAD AND SWAP
  // The swap waits for all 32 shadow positions and for a cycle in which no
  // window is half captured.
  assign swap_now = swap_pending && shadow_filled[5] && !(capture_window && !capture_last);
  assign swap_done = swap_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      table_ready <= 1'b0;
      active_bank <= 1'b0;
      shadow_issued <= 6'd0;
      shadow_filled <= 6'd0;
      shadow_capture <= 1'b0;
    end else begin
      shadow_capture <= shadow_read;
      if (swap_now) begin
        swap_pending <= 1'b0;
        table_ready <= 1'b1;
        active_bank <= ~active_bank;
        shadow_issued <= 6'd0;
        shadow_filled <= 6'd0;
      end else begin
        if (swap_request) begin
          swap_pending <= 1'b1;
        end
        if (shadow_read) begin
          shadow_issued <= shadow_issued + 6'd1;
        end
        if (shadow_capture) begin
          shadow_filled <= shadow_filled + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_capture) begin
      shadow[PILOTS-1] <= table_rdata[7:0];
      for (int entry = 0; entry < PILOTS - 1; entry++) begin
        shadow[entry] <= shadow[entry+1];
      end
    end
    if (swap_now) begin
      for (int entry = 0; entry < PILOTS; entry++) begin
        position[entry] <= shadow[entry];
      end
    end
  end

  // CORDIC
  logic [30:0] cordic_tag;
  logic [30:0] phase_tag;

  assign cordic_tag = {feed_entry == 5'd0, feed_entry == 5'd31, drain_ok, table_rdata};

  cordic #(
    .TAG_WIDTH(31)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(feed_valid),
    .in_x(holding_i[0]),
    .in_y(holding_q[0]),
    .in_half_turn(drain_parity && table_rdata[0]),
    .in_tag(cordic_tag),
    .out_valid(ph_valid),
    .out_phase(ph_phase),
    .out_magnitude(ph_mag),
    .out_tag(phase_tag)
  );

  assign ph_first = phase_tag[30];
  assign ph_last = phase_tag[29];
  assign ph_window_ok = phase_tag[28];
  assign ph_weight = phase_tag[27:8];
  assign ph_bin = phase_tag[7:0];

endmodule
