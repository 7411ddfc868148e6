// Fixed delay of a word by DELAY clock cycles, in registers or in a register file macro.
module delay_line #(
  parameter int DELAY = 4,
  parameter int WIDTH = 8,
  parameter bit MACRO = 1'b0,
  parameter int DEPTH = 128  // macro rows, used when MACRO is set
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (MACRO) begin : g_macro
    // The macro write counts as the first register and its read and output
    // register as the last two, so a word waits READ_AFTER cycles in the array.
    localparam int ADDRESS_WIDTH = $clog2(DEPTH);
    localparam int READ_AFTER = DELAY - 2;

    logic [ADDRESS_WIDTH-1:0] write_address;
    logic [ADDRESS_WIDTH-1:0] read_address;
    logic [WIDTH-1:0] read_data;

    // ADDRESS COUNTERS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_address <= '0;
        read_address <= ADDRESS_WIDTH'(DEPTH - READ_AFTER);
      end else begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
      end
    end

    // ARRAY
    sram_1r1w #(
      .DEPTH(DEPTH),
      .WIDTH(WIDTH)
    ) u_memory (
      .wclk(clk),
      .wen(1'b1),
      .waddr(write_address),
      .wdata(in_data),
      .rclk(clk),
      .ren(1'b1),
      .raddr(read_address),
      .rdata(read_data)
    );

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      out_data <= read_data;
    end

  end else if (DELAY == 0) begin : g_wire
    assign out_data = in_data;

  end else begin : g_registers
    logic [WIDTH-1:0] stages [DELAY];

    always_ff @(posedge clk) begin
      stages[0] <= in_data;
      for (int index = 1; index < DELAY; index++) begin
        stages[index] <= stages[index - 1];
      end
    end

    assign out_data = stages[DELAY-1];
  end

endmodule
