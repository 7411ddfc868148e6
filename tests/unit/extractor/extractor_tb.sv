// Unit testbench for pilot_extractor: model bin streams, table writes and swaps.
`timescale 1ns / 1ps

module extractor_tb;

  localparam int MAX_CYCLES = 4096;
  localparam int MAX_OPERATIONS = 512;
  localparam int MAX_PHASES = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bin_valid_old = 1'b0;
  logic        bin_valid_new = 1'b0;
  logic        bin_first_old = 1'b0;
  logic [23:0] bin_i_old = '0;
  logic [23:0] bin_q_old = '0;
  logic [23:0] bin_i_new = '0;
  logic [23:0] bin_q_new = '0;
  logic        overlap_bank = 1'b0;
  logic        table_write_valid = 1'b0;
  logic [5:0]  table_write_address = '0;
  logic [27:0] table_write_data = '0;
  logic        table_write_ready;
  logic        swap_request = 1'b0;
  logic        idle_bank;
  logic        swap_pending;
  logic        swap_done;
  logic        table_ready;
  logic        ph_valid;
  logic        ph_first;
  logic        ph_last;
  logic [15:0] ph_phase;
  logic [15:0] ph_mag;
  logic [19:0] ph_weight;
  logic [7:0]  ph_bin;
  logic        ph_window_ok;

  pilot_extractor dut (
    .*
  );

  always #1.6276 clk = ~clk;

  logic [99:0] stream [MAX_CYCLES];
  logic [55:0] operations [MAX_OPERATIONS];
  logic [79:0] expected [MAX_PHASES];
  logic [15:0] counts [4];

  int    cycle = 0;
  int    failures = 0;
  int    checks = 0;
  int    phases = 0;
  int    swaps = 0;
  bit    operations_done = 1'b0;
  string cases;

  task automatic check(input string name, input int value, input int wanted);
    checks++;
    if (value != wanted) begin
      failures++;
      if (failures <= 10) begin
        $display("edge %0d, phase %0d: %s is %0d, expected %0d", cycle - 1, phases, name, value, wanted);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/extractor";
    end
    $readmemh({cases, "/stream.hex"}, stream);
    $readmemh({cases, "/operations.hex"}, operations);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/count.hex"}, counts);
  end

  // BIN STREAM AND CHECKS
  // Inputs change at the falling edge, outputs of the last rising edge are read there too.
  initial begin
    logic [79:0] line;
    logic        in_window = 1'b0;

    #0.1;
    for (int step = 0; step < int'(counts[0]); step++) begin
      @(negedge clk);
      cycle = step;
      rst_n = (cycle >= int'(counts[3]));
      {bin_valid_old, bin_valid_new, bin_first_old} = stream[cycle][99:97];
      overlap_bank = stream[cycle][96];
      {bin_i_old, bin_q_old, bin_i_new, bin_q_new} = stream[cycle][95:0];

      if (swap_done && table_write_ready) begin
        failures++;
        $display("edge %0d: write allowed in the cycle of a swap", cycle);
      end
      if (swap_pending && table_write_ready) begin
        failures++;
        $display("edge %0d: write allowed while a swap is pending", cycle);
      end

      if (ph_valid) begin
        line = expected[phases];
        check("ph_first", int'(ph_first), int'(line[63]));
        check("ph_last", int'(ph_last), int'(line[62]));
        check("ph_window_ok", int'(ph_window_ok), int'(line[61]));
        if (line[63]) begin
          check("first phase edge", cycle - 1, int'(line[79:64]));
        end
        if (line[60]) begin
          check("ph_weight", int'(ph_weight), int'(line[59:40]));
          check("ph_bin", int'(ph_bin), int'(line[39:32]));
          check("ph_mag", int'(ph_mag), int'(line[31:16]));
          check("ph_phase", int'(ph_phase), int'(line[15:0]));
        end
        if (in_window == ph_first) begin
          failures++;
          $display("edge %0d: phases of a window not consecutive", cycle - 1);
        end
        in_window = !ph_last;
        phases++;
      end else if (in_window) begin
        failures++;
        $display("edge %0d: gap inside a window's phases", cycle - 1);
      end
    end

    if (phases != int'(counts[2])) begin
      failures++;
      $display("%0d phases seen, %0d expected", phases, counts[2]);
    end
    if (!operations_done) begin
      failures++;
      $display("table operations did not finish");
    end
    if (swaps != 4 || !table_ready) begin
      failures++;
      $display("%0d swaps done, table_ready %0d", swaps, table_ready);
    end
    reset_in_cordic();
    $display("extractor: %0d phases, %0d swaps, %0d checks", phases, swaps, checks);
    $display("extractor: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "extractor unit test failed");
    end
    $finish;
  end

  // RESET WHILE PHASES LEAVE THE CORDIC
  // The last whole window of the stream is sent again, and rst_n falls for one
  // cycle after its eighth phase. No phase may follow the release.
  task automatic reset_in_cordic();
    int start;
    int leading;
    int trailing;
    bit pulsed;
    start = -1;
    for (int line = 0; line + 128 <= int'(counts[0]); line++) begin
      if (stream[line][99] && stream[line][97]) begin
        start = line;
      end
    end
    leading = 0;
    trailing = 0;
    pulsed = 1'b0;
    for (int step = 0; step < 256; step++) begin
      @(negedge clk);
      if (ph_valid && !pulsed) begin
        leading++;
      end
      if (ph_valid && pulsed) begin
        trailing++;
      end
      if (step < 128) begin
        {bin_valid_old, bin_valid_new, bin_first_old} = stream[start + step][99:97];
        overlap_bank = stream[start + step][96];
        {bin_i_old, bin_q_old, bin_i_new, bin_q_new} = stream[start + step][95:0];
      end else begin
        {bin_valid_old, bin_valid_new, bin_first_old} = 3'b000;
      end
      if (!rst_n) begin
        rst_n = 1'b1;
      end else if (leading == 8 && !pulsed) begin
        rst_n = 1'b0;
        pulsed = 1'b1;
      end
    end
    checks++;
    if (leading != 8 || trailing != 0) begin
      failures++;
      $display("reset in the CORDIC: %0d phases before it, %0d after it", leading, trailing);
    end
  endtask

  always @(posedge clk) begin
    if (swap_done) begin
      swaps++;
    end
  end

  // TABLE WRITES AND SWAPS
  // Acts as the link: one operation at a time, each not before its cycle. It
  // acts just after the falling edge, once the stream has set the cycle number.
  task automatic next_cycle();
    @(negedge clk);
    #0.05;
  endtask

  initial begin
    @(posedge rst_n);
    #0.05;
    for (int index = 0; index < int'(counts[1]); index++) begin
      while (cycle < int'(operations[index][51:36])) begin
        next_cycle();
      end
      if (operations[index][55:52] == 4'd0) begin
        table_write_valid = 1'b1;
        table_write_data = operations[index][27:0];
        forever begin
          table_write_address = {idle_bank, operations[index][32:28]};
          #0.01;
          if (table_write_ready) begin
            break;
          end
          next_cycle();
        end
        next_cycle();
        table_write_valid = 1'b0;
      end else begin
        while (swap_pending) begin
          next_cycle();
        end
        swap_request = 1'b1;
        next_cycle();
        swap_request = 1'b0;
      end
    end
    operations_done = 1'b1;
  end

  initial begin
    #100000;
    $fatal(1, "extractor unit test timed out");
  end

endmodule
