// DCO and LO frequency words from the tracker correction.
module output_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] registers,

  // Correction from the tracker
  input  logic         correction_valid,
  input  logic [31:0]  correction,
  input  logic [1:0]   status,

  output logic [31:0]  out_dco,
  output logic [31:0]  out_lo0,
  output logic [31:0]  out_lo1,
  output logic [31:0]  out_lo2,
  output logic [31:0]  out_lo3,
  output logic         out_valid,
  output logic [1:0]   out_status
);

  // REGISTER FIELDS
  logic [31:0]        dco_base;
  logic [31:0]        lo_base [4];
  logic signed [15:0] lo_scale [4];

  assign dco_base = registers[7*32 +: 32];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      lo_base[index] = registers[(9+index)*32 +: 32];
      lo_scale[index] = registers[13*32 + 16*index +: 16];
    end
  end

  // SEQUENCE
  logic [2:0] step;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (correction_valid) begin
      running <= 1'b1;
      step <= 3'd1;
    end else if (running) begin
      step <= step + 3'd1;
      if (step == 3'd6) begin
        running <= 1'b0;
      end
    end
  end

  // CORRECTION CAPTURE
  // The four scales are taken in one cycle, although the multiplier uses them
  // on four, so a write reaches all LO words of an update or none
  logic signed [31:0] held_correction;
  logic [1:0]         held_status;
  logic signed [15:0] held_scale [1:3];

  always_ff @(posedge clk) begin
    if (correction_valid) begin
      held_correction <= correction;
      held_status <= status;
      for (int index = 1; index < 4; index++) begin
        held_scale[index] <= lo_scale[index];
      end
    end
  end

  // SCALED CORRECTION
  // One multiplier takes the four LO scales on consecutive cycles
  logic signed [31:0] operand_correction;
  logic signed [15:0] operand_scale;
  logic signed [47:0] product;
  logic signed [31:0] scaled;
  logic [31:0]        lo_word [3];

  assign operand_correction = correction_valid ? correction : held_correction;

  always_comb begin
    case (step[1:0])
      2'd1: operand_scale = held_scale[1];
      2'd2: operand_scale = held_scale[2];
      default: operand_scale = held_scale[3];
    endcase
    if (correction_valid) begin
      operand_scale = lo_scale[0];
    end
  end

  multiplier #(.A_WIDTH(32), .B_WIDTH(16)) u_multiplier (
    .clk(clk),
    .a(operand_correction),
    .b(operand_scale),
    .product(product)
  );

  assign scaled = saturate_32(49'(product >>> 12));

  logic [1:0] word_index;

  assign word_index = 2'(step - 3'd3);

  always_ff @(posedge clk) begin
    if (running & (step >= 3'd3) & (step <= 3'd5)) begin
      lo_word[word_index] <= lo_base[word_index] + scaled;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_status <= '0;
      out_dco <= '0;
      out_lo0 <= '0;
      out_lo1 <= '0;
      out_lo2 <= '0;
      out_lo3 <= '0;
    end else begin
      out_valid <= running & (step == 3'd6);
      if (running & (step == 3'd6)) begin
        out_status <= held_status;
        out_dco <= dco_base + held_correction;
        out_lo0 <= lo_word[0];
        out_lo1 <= lo_word[1];
        out_lo2 <= lo_word[2];
        out_lo3 <= lo_base[3] + scaled;
      end
    end
  end

  function automatic logic signed [31:0] saturate_32(input logic signed [48:0] value);
    if (value > 49'sd2147483647) begin
      return 32'sd2147483647;
    end else if (value < -49'sd2147483648) begin
      return -32'sd2147483648;
    end
    return value[31:0];
  endfunction

endmodule
