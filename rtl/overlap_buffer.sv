// Overlap buffer that writes hops of 128 samples on clk_q and replays windows of 256 on clk_h.
module overlap_buffer (
  // Write side
  input  logic        clk_q,
  input  logic        rst_q_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        write_bank,  // macro of the hop being written, the hop's parity

  // Read side
  input  logic        clk_h,
  input  logic        rst_h_n,
  input  logic        q_phase,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int WORD_WIDTH = 33;  // valid, I, Q

  // INPUT REGISTER
  logic write_valid;
  logic [15:0] write_i;
  logic [15:0] write_q;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
    end
    write_i <= in_i;
    write_q <= in_q;
  end

  // WRITE POSITION
  // Hop 0 starts with the first valid sample after reset. From then on one
  // sample is written every cycle, valid or not, so the read side can follow a
  // fixed schedule and every word carries its own valid bit.
  logic writing;
  logic write_enable;
  logic [6:0] write_position;
  logic hop_valid;
  logic previous_hop_ok;
  logic window_toggle;
  logic window_ok;
  logic window_bank;

  assign write_enable = writing | write_valid;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      writing <= 1'b0;
      write_position <= '0;
      write_bank <= 1'b0;
      hop_valid <= 1'b0;
      previous_hop_ok <= 1'b0;
      window_toggle <= 1'b0;
      window_ok <= 1'b0;
      window_bank <= 1'b0;
    end else if (write_enable) begin
      writing <= 1'b1;
      write_position <= write_position + 1'b1;
      if (write_position == 7'd127) begin
        write_bank <= ~write_bank;
        previous_hop_ok <= hop_valid & write_valid;
      end

      // Valid samples of the hop so far, this one included
      if (write_position == 7'd0) begin
        hop_valid <= write_valid;
      end else begin
        hop_valid <= hop_valid & write_valid;
      end

      // Window k starts with the first write of hop k
      if (write_position == 7'd0) begin
        window_toggle <= ~window_toggle;
        window_ok <= previous_hop_ok;
        window_bank <= ~write_bank;
      end
    end
  end

  // MACROS
  // Hop k goes to macro k mod 2. Columns 33 to 63 are unused and tied off in
  // the wrapper.
  logic [1:0] read_enable;
  logic [6:0] read_address;
  logic [WORD_WIDTH-1:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_1r1w #(
      .DEPTH(128),
      .WIDTH(WORD_WIDTH)
    ) u_memory (
      .wclk(clk_q),
      .wen(write_enable && (write_bank == 1'(bank))),
      .waddr(write_position),
      .wdata({write_valid, write_i, write_q}),
      .rclk(clk_h),
      .ren(read_enable[bank]),
      .raddr(read_address),
      .rdata(read_data[bank])
    );
  end

  // WINDOW START CROSSING
  // The clk_q registers above are sampled by clk_h one clk_h period after they
  // change. A new toggle is seen in the second clk_h cycle of a clk_q cycle.
  logic toggle_seen;
  logic toggle_last;
  logic ok_seen;
  logic bank_seen;
  logic running_seen;
  logic window_start;

  always_ff @(posedge clk_h) begin
    toggle_seen <= window_toggle;
    toggle_last <= toggle_seen;
    ok_seen <= window_ok;
    bank_seen <= window_bank;
    running_seen <= writing;
  end

  assign window_start = (toggle_seen != toggle_last) & ~q_phase;

  // READ SCHEDULE
  // A window is read only if the read side saw the start of its older hop
  // after its own reset (armed) and the write side found that hop whole. It is
  // abandoned as soon as the write side stops, so no stale word is read.
  logic armed;
  logic reading;
  logic [7:0] read_index;
  logic first_bank;

  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      armed <= 1'b0;
      reading <= 1'b0;
      read_index <= '0;
      first_bank <= 1'b0;
    end else begin
      if (window_start) begin
        armed <= 1'b1;
      end

      if (window_start && armed && ok_seen && running_seen) begin
        reading <= 1'b1;
        read_index <= '0;
        first_bank <= bank_seen;
      end else if (!running_seen || read_index == 8'd255) begin
        reading <= 1'b0;
        read_index <= '0;
      end else if (reading) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  logic read_bank;

  assign read_bank = first_bank ^ read_index[7];
  assign read_address = read_index[6:0];
  assign read_enable[0] = reading & ~read_bank;
  assign read_enable[1] = reading & read_bank;

  // OUTPUT REGISTER
  logic data_ready;
  logic data_first;
  logic data_bank;
  logic [WORD_WIDTH-1:0] data_word;

  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      data_ready <= 1'b0;
      data_first <= 1'b0;
    end else begin
      data_ready <= reading & running_seen;
      data_first <= reading & running_seen & (read_index == 8'd0);
    end
    data_bank <= read_bank;
  end

  assign data_word = read_data[data_bank];

  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= data_ready & data_word[32];
      out_first <= data_first;
    end
    out_i <= data_word[31:16];
    out_q <= data_word[15:0];
  end

endmodule
