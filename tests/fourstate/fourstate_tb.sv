// Four-state check that every control output is known once reset has acted.
`timescale 1ns/1ps
module fourstate_tb;

  logic        clk_s = 1'b0;
  logic        rst_s_n = 1'b1;
  logic        rst_h_n = 1'b1;
  logic        rst_q_n = 1'b1;
  logic [11:0] adc_sample0 = 12'h000;
  logic [11:0] adc_sample1 = 12'h000;
  logic [31:0] cfg_data = 32'h0;
  logic        cfg_valid = 1'b0;
  logic        cfg_first = 1'b0;
  logic        cfg_last = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [31:0] out_dco;
  wire  [31:0] out_lo0;
  wire  [31:0] out_lo1;
  wire  [31:0] out_lo2;
  wire  [31:0] out_lo3;
  wire         out_valid;
  wire  [3:0]  out_status;
  wire  [1:0]  phase_north;
  wire  [1:0]  phase_west;
  wire         cfg_ready;
  wire  [7:0]  scan_out;

  beacon_cru dut (.*);

  always #0.4069 clk_s = ~clk_s;

  integer cycle;
  integer unknown;

  // Control outputs only; data words are judged with out_valid
  task automatic check_known(input integer at_cycle);
    // A reduction XOR is unknown when any bit is; Icarus misreads $isunknown of a concatenation
    if ((^{out_valid, out_status, cfg_ready, phase_north, phase_west}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        $display("UNKNOWN at clk_s cycle %0d: out_valid=%b out_status=%b cfg_ready=%b phase_north=%b phase_west=%b",
                 at_cycle, out_valid, out_status, cfg_ready, phase_north, phase_west);
      end
    end
  endtask

  initial begin
    unknown = 0;

    // CLOCK RUNS BEFORE THE FIRST RESET
    repeat (16) @(posedge clk_s);

    // BLOCK RESET AT ITS MINIMUM LENGTH
    rst_s_n = 1'b0;
    #0.01;
    if (out_valid !== 1'b0 || cfg_ready !== 1'b0) begin
      unknown = unknown + 1;
      $display("HANDSHAKE not low in reset: out_valid=%b cfg_ready=%b", out_valid, cfg_ready);
    end
    repeat (8) @(posedge clk_s);
    rst_s_n = 1'b1;

    // OUTPUTS KNOWN FROM THE END OF THE RELEASE
    repeat (32) @(posedge clk_s);
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      @(negedge clk_s);
      check_known(cycle);
    end

    if (unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
