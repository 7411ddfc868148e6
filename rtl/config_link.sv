// Configuration link: turns packets into register writes, table writes and bank swaps.
module config_link #(
  parameter logic [511:0] REGISTER_RESET = '0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Packet port
  input  logic [31:0]  cfg_data,
  input  logic         cfg_valid,
  input  logic         cfg_first,
  input  logic         cfg_last,
  output logic         cfg_ready,

  // Registers and status
  output logic [511:0] registers,
  output logic         status_error,
  output logic         status_swap_pending,

  // Table port and swaps to the extractor
  output logic         table_write_valid,
  output logic [5:0]   table_write_address,
  output logic [27:0]  table_write_data,
  input  logic         table_write_ready,
  input  logic         idle_bank,
  output logic         swap_request,
  input  logic         swap_pending,
  input  logic         swap_done
);

  localparam logic [3:0] OPCODE_REGISTER = 4'd1;
  localparam logic [3:0] OPCODE_TABLE = 4'd2;
  localparam logic [3:0] OPCODE_SWAP = 4'd3;
  localparam logic [3:0] STATUS_CLEAR = 4'd15;

  // INPUT BUFFER
  // A spare word register lets cfg_ready come straight from a flip-flop.
  logic        accept;
  logic        word_valid;
  logic        word_taken;
  logic        word_free;
  logic [31:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        spare_valid;
  logic        spare_next;
  logic [31:0] spare_data;
  logic        spare_first;
  logic        spare_last;

  assign accept = cfg_valid && cfg_ready;
  assign word_free = !word_valid || word_taken;
  assign spare_next = !word_free && (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      spare_valid <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (word_free) begin
        word_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
      cfg_ready <= !spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_free && spare_valid) begin
      word_data <= spare_data;
      word_first <= spare_first;
      word_last <= spare_last;
    end else if (word_free) begin
      word_data <= cfg_data;
      word_first <= cfg_first;
      word_last <= cfg_last;
    end
    if (!word_free && accept) begin
      spare_data <= cfg_data;
      spare_first <= cfg_first;
      spare_last <= cfg_last;
    end
  end

  // HEADER CHECK
  logic [3:0]  opcode;
  logic [7:0]  length;
  logic [16:0] packet_end;
  logic        header_ok;
  logic        swap_header;

  assign opcode = word_data[31:28];
  assign length = word_data[23:16];
  assign packet_end = {1'b0, word_data[15:0]} + {9'd0, length};

  always_comb begin
    case (opcode)
      OPCODE_REGISTER: header_ok = (length != 8'd0) && (packet_end <= 17'd16) && !word_last;
      OPCODE_TABLE: header_ok = (length != 8'd0) && (packet_end <= 17'd32) && !word_last;
      OPCODE_SWAP: header_ok = (length == 8'd0) && word_last;
      default: header_ok = 1'b0;
    endcase
    if (word_data[27:24] != 4'd0) begin
      header_ok = 1'b0;
    end
  end

  assign swap_header = word_valid && word_first && header_ok && (opcode == OPCODE_SWAP);

  // DATA WORDS
  logic       in_packet;
  logic       packet_table;  // table write, else register write
  logic [4:0] packet_address;
  logic [7:0] packet_remaining;
  logic       data_word;
  logic       data_ok;
  logic       register_write;

  assign data_word = word_valid && !word_first && in_packet;
  assign data_ok = (word_last == (packet_remaining == 8'd1)) && (!packet_table || (word_data[31:28] == 4'd0));
  // Nothing is requested in a reset cycle, although the word register still holds a word
  assign table_write_valid = rst_n && data_word && data_ok && packet_table;
  assign table_write_address = {idle_bank, packet_address};
  assign table_write_data = word_data[27:0];
  assign register_write = data_word && data_ok && !packet_table && word_taken;

  assign swap_request = rst_n && swap_header && !swap_pending;
  assign word_taken = word_valid && !(swap_header && swap_pending) && !(table_write_valid && !table_write_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (word_taken) begin
      in_packet <= word_first ? (header_ok && (opcode != OPCODE_SWAP)) : (in_packet && data_ok && (packet_remaining != 8'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken && word_first) begin
      packet_table <= (opcode == OPCODE_TABLE);
      packet_address <= word_data[4:0];
      packet_remaining <= length;
    end else if (word_taken) begin
      packet_address <= packet_address + 5'd1;
      packet_remaining <= packet_remaining - 8'd1;
    end
  end

  // REGISTERS
  logic [31:0] register_file [15];

  for (genvar index = 0; index < 15; index++) begin : g_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        register_file[index] <= REGISTER_RESET[32*index +: 32];
      end else if (register_write && (packet_address[3:0] == index)) begin
        register_file[index] <= word_data;
      end
    end
    assign registers[32*index +: 32] = register_file[index];
  end

  // Register 15 is a command and holds nothing
  assign registers[511:480] = 32'd0;

  // STATUS
  logic error_event;
  logic error_clear;

  // A word with cfg_first ends any packet in progress as malformed. A word
  // without it outside a packet is discarded, which also covers the words
  // after a reset or a malformed packet.
  always_comb begin
    if (!word_taken) begin
      error_event = 1'b0;
    end else if (word_first) begin
      error_event = in_packet || !header_ok;
    end else begin
      error_event = !in_packet || !data_ok;
    end
  end

  assign error_clear = register_write && (packet_address[3:0] == STATUS_CLEAR) && word_data[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_error <= 1'b0;
      status_swap_pending <= 1'b0;
    end else begin
      if (error_event) begin
        status_error <= 1'b1;
      end else if (error_clear) begin
        status_error <= 1'b0;
      end
      status_swap_pending <= swap_header || (swap_pending && !swap_done);
    end
  end

endmodule
