// History of frequency estimates in two macros and its readback for holdover.
module holdover (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // One entry per update
  input  logic               write_valid,
  input  logic [63:0]        write_data,

  // Readback
  input  logic               read_start,
  input  logic               read_abort,
  input  logic               drift_enable,
  output logic               result_valid,
  output logic signed [39:0] hold_frequency,
  output logic signed [31:0] hold_drift
);

  // WRITE POINTER AND FILL COUNT
  logic [8:0] write_pointer;
  logic [9:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      count <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 9'd1;
      if (count != 10'd512) begin
        count <= count + 10'd1;
      end
    end
  end

  // READ SEQUENCE
  // Entry i lives in macro i[0] at address i[8:1], so both macros are read together
  logic       reading;
  logic [8:0] read_step;
  logic [8:0] last_step;
  logic [3:0] order;
  logic [8:0] start_index;
  logic [7:0] address_even;
  logic [7:0] address_odd;
  logic [3:0] count_order;

  always_comb begin
    count_order = 4'd0;
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      if (count[bit_index]) begin
        count_order = 4'(bit_index);
      end
    end
  end

  logic [8:0] length_start;

  assign length_start = write_pointer - 9'(10'd1 << count_order);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= '0;
      last_step <= '0;
      order <= '0;
      start_index <= '0;
    end else if (read_abort | write_valid) begin
      reading <= 1'b0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_step <= '0;
      order <= count_order;
      start_index <= length_start;
      last_step <= (count_order == 4'd0) ? 9'd0 : 9'((10'd1 << count_order) >> 1) - 9'd1;
    end else if (reading) begin
      read_step <= read_step + 9'd1;
      if (read_step == last_step) begin
        reading <= 1'b0;
      end
    end
  end

  // Each macro starts at the first entry of its own parity
  assign address_even = 8'((start_index + 9'(start_index[0])) >> 1) + read_step[7:0];
  assign address_odd = 8'((start_index + 9'(!start_index[0])) >> 1) + read_step[7:0];

  // MACROS
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;
  logic [7:0]  write_address;

  assign write_address = write_pointer[8:1];

  sram_1rw #(.DEPTH(256), .WIDTH(64)) u_history_even (
    .clk(clk),
    .ce((write_valid & !write_pointer[0]) | reading),
    .we(write_valid & !write_pointer[0]),
    .addr(write_valid ? write_address : address_even),
    .wdata(write_data),
    .rdata(read_data_even)
  );

  sram_1rw #(.DEPTH(256), .WIDTH(64)) u_history_odd (
    .clk(clk),
    .ce((write_valid & write_pointer[0]) | reading),
    .we(write_valid & write_pointer[0]),
    .addr(write_valid ? write_address : address_odd),
    .wdata(write_data),
    .rdata(read_data_odd)
  );

  // ACCUMULATION
  // Offsets count from the oldest entry that is read
  logic       data_valid;
  logic       data_last;
  logic [9:0] offset_even;
  logic [9:0] offset_odd;
  logic [9:0] length;
  logic       summing_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
      summing_done <= 1'b0;
    end else begin
      data_valid <= reading & !(read_abort | write_valid);
      data_last <= reading & !(read_abort | write_valid) & (read_step == last_step);
      summing_done <= data_last;
    end
  end

  logic [8:0] data_step;

  always_ff @(posedge clk) begin
    data_step <= read_step;
  end

  assign length = 10'd1 << order;
  assign offset_even = {data_step, 1'b0} + 10'(start_index[0]);
  assign offset_odd = {data_step, 1'b0} + 10'(!start_index[0]);

  logic               gated_clk;
  logic signed [49:0] older_sum;
  logic signed [49:0] newer_sum;
  logic signed [49:0] add_older;
  logic signed [49:0] add_newer;
  logic signed [49:0] value_even;
  logic signed [49:0] value_odd;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(reading | data_valid | summing_done | !rst_n),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  assign value_even = (offset_even < length) ? 50'($signed(read_data_even[39:0])) : 50'sd0;
  assign value_odd = (offset_odd < length) ? 50'($signed(read_data_odd[39:0])) : 50'sd0;

  always_comb begin
    add_older = '0;
    add_newer = '0;
    if (offset_even < (length >> 1)) begin
      add_older = add_older + value_even;
    end else begin
      add_newer = add_newer + value_even;
    end
    if (offset_odd < (length >> 1)) begin
      add_older = add_older + value_odd;
    end else begin
      add_newer = add_newer + value_odd;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      older_sum <= '0;
      newer_sum <= '0;
    end else if (reading & (read_step == 9'd0)) begin
      older_sum <= '0;
      newer_sum <= '0;
    end else if (data_valid) begin
      older_sum <= older_sum + add_older;
      newer_sum <= newer_sum + add_newer;
    end
  end

  // EXTRAPOLATION
  logic signed [49:0] total;
  logic signed [49:0] mean;
  logic signed [49:0] difference;
  logic signed [50:0] frequency_sum;
  logic signed [57:0] drift_value;
  logic               use_drift;

  assign total = older_sum + newer_sum;
  assign mean = total >>> order;
  assign difference = newer_sum - older_sum;
  assign use_drift = drift_enable & (order != 4'd0);
  assign frequency_sum = 51'(mean) + (use_drift ? 51'(difference >>> (order - 4'd1)) : 51'sd0);
  assign drift_value = (58'(difference) <<< 8) >>> (5'(order) * 5'd2 - 5'd2);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hold_frequency <= '0;
      hold_drift <= '0;
    end else if (summing_done) begin
      hold_frequency <= saturate_40(frequency_sum);
      hold_drift <= use_drift ? saturate_32(drift_value) : 32'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (read_start | read_abort | write_valid) begin
      result_valid <= 1'b0;
    end else if (summing_done) begin
      result_valid <= 1'b1;
    end
  end

  function automatic logic signed [39:0] saturate_40(input logic signed [50:0] value);
    if (value > 51'sd549755813887) begin
      return 40'sd549755813887;
    end else if (value < -51'sd549755813888) begin
      return -40'sd549755813888;
    end
    return value[39:0];
  endfunction

  function automatic logic signed [31:0] saturate_32(input logic signed [57:0] value);
    if (value > 58'sd2147483647) begin
      return 32'sd2147483647;
    end else if (value < -58'sd2147483648) begin
      return -32'sd2147483648;
    end
    return value[31:0];
  endfunction

endmodule
