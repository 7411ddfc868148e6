module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 1 << 16;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic [7:0] patterns [MAX_CYCLES];
  string      pattern_file;
  string      response_file;
  int         cycles;
  int         response;

  beacon_cru dut (
    .clk_s(1'b0),
    .rst_s_n(1'b1),
    .rst_h_n(1'b1),
    .rst_q_n(1'b1),
    .adc_sample0(12'h000),
    .adc_sample1(12'h000),
    .out_dco(),
    .out_lo0(),
    .out_lo1(),
    .out_lo2(),
    .out_lo3(),
    .out_valid(),
    .out_status(),
    .phase_north(),
    .phase_west(),
    .cfg_data(32'h0000_0000),
    .cfg_valid(1'b0),
    .cfg_first(1'b0),
    .cfg_last(1'b0),
    .cfg_ready(),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Each 10 ns cycle drives scan_in, samples scan_out just ahead of the
  // rising edge, then clocks. Sample n therefore holds what a chain of
  // length L was given at cycle n - L.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: missing or bad plusargs");
      $fatal(1);
    end
    $readmemh(pattern_file, patterns, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan_shift_tb: cannot open %s", response_file);
      $fatal(1);
    end
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1 scan_in = patterns[cycle];
      #3 $fwrite(response, "%h\n", scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $fclose(response);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
