// Unit testbench for config_link, replaying the cycle-level model's vectors.
`timescale 1ns / 1ps

module config_link_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_CHANGES = 1024;

  function automatic logic [511:0] reset_values();
    for (int index = 0; index < 16; index++) begin
      reset_values[32*index +: 32] = 32'h5A000000 + index;
    end
  endfunction

  logic         clk = 1'b0;
  logic         rst_n;
  logic [31:0]  cfg_data;
  logic         cfg_valid;
  logic         cfg_first;
  logic         cfg_last;
  logic         cfg_ready;
  logic [511:0] registers;
  logic         status_error;
  logic         status_swap_pending;
  logic         table_write_valid;
  logic [5:0]   table_write_address;
  logic [27:0]  table_write_data;
  logic         table_write_ready;
  logic         idle_bank;
  logic         swap_request;
  logic         swap_pending;
  logic         swap_done;

  config_link #(
    .REGISTER_RESET(reset_values())
  ) dut (
    .*
  );

  always #1.6276 clk = ~clk;

  logic [39:0]  stimulus [MAX_CYCLES];
  logic [39:0]  expected [MAX_CYCLES];
  logic [527:0] changes [MAX_CHANGES];
  logic [15:0]  counts [2];

  int           failures = 0;
  int           checks = 0;
  int           next_change = 0;
  logic         registers_known = 1'b0;
  logic [511:0] expected_registers;
  string        cases;

  task automatic check(input string name, input int cycle, input logic [511:0] actual, input logic [511:0] wanted);
    checks++;
    if (actual !== wanted) begin
      failures++;
      if (failures <= 10) begin
        $display("cycle %0d: %s is %0h, expected %0h", cycle, name, actual, wanted);
      end
    end
  endtask

  initial begin
    logic [39:0] inputs;
    logic [39:0] outputs;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/config_link";
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/registers.hex"}, changes);
    $readmemh({cases, "/count.hex"}, counts);

    for (int cycle = 0; cycle < int'(counts[0]); cycle++) begin
      @(negedge clk);
      inputs = stimulus[cycle];
      rst_n = inputs[39];
      cfg_valid = inputs[38];
      cfg_first = inputs[37];
      cfg_last = inputs[36];
      cfg_data = inputs[35:4];
      table_write_ready = inputs[3];
      idle_bank = inputs[2];
      swap_pending = inputs[1];
      swap_done = inputs[0];
      #0.1;

      // Outputs are unknown until the first reset edge
      if (cycle == 0) begin
        continue;
      end

      outputs = expected[cycle];
      check("cfg_ready", cycle, 512'(cfg_ready), 512'(outputs[39]));
      check("table_write_valid", cycle, 512'(table_write_valid), 512'(outputs[38]));
      check("swap_request", cycle, 512'(swap_request), 512'(outputs[37]));
      check("status_error", cycle, 512'(status_error), 512'(outputs[36]));
      check("status_swap_pending", cycle, 512'(status_swap_pending), 512'(outputs[35]));
      if (outputs[38]) begin
        check("table_write_address", cycle, 512'(table_write_address), 512'(outputs[33:28]));
        check("table_write_data", cycle, 512'(table_write_data), 512'(outputs[27:0]));
      end

      if (next_change < int'(counts[1]) && int'(changes[next_change][527:512]) == cycle) begin
        expected_registers = changes[next_change][511:0];
        registers_known = 1'b1;
        next_change++;
      end
      if (registers_known) begin
        check("registers", cycle, registers, expected_registers);
      end
    end

    if (next_change != int'(counts[1])) begin
      failures++;
      $display("only %0d of %0d register changes reached", next_change, counts[1]);
    end
    $display("config_link: %0d cycles, %0d checks", counts[0], checks);
    $display("config_link: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "config_link unit test failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "config_link unit test timed out");
  end

endmodule
