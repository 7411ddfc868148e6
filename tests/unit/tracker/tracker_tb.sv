// Unit bench for the tracker and output unit against the model's vectors.
`timescale 1ns/1ps

module tracker_tb;

  localparam int MAX_WINDOWS = 1024;
  localparam int FIRST_WINDOW_CYCLE = 24;
  localparam int LATENCY = 26;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ph_valid = 1'b0;
  logic         ph_first = 1'b0;
  logic         ph_last = 1'b0;
  logic [15:0]  ph_phase = '0;
  logic [15:0]  ph_mag = '0;
  logic [19:0]  ph_weight = '0;
  logic [7:0]   ph_bin = '0;
  logic         ph_window_ok = 1'b0;
  logic [511:0] registers = '0;

  logic         correction_valid;
  logic [31:0]  correction;
  logic [1:0]   status;
  logic [31:0]  out_dco;
  logic [31:0]  out_lo0;
  logic [31:0]  out_lo1;
  logic [31:0]  out_lo2;
  logic [31:0]  out_lo3;
  logic         out_valid;
  logic [1:0]   out_status;

  always #1.6276 clk = !clk;

  tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ph_valid(ph_valid),
    .ph_first(ph_first),
    .ph_last(ph_last),
    .ph_phase(ph_phase),
    .ph_mag(ph_mag),
    .ph_weight(ph_weight),
    .ph_bin(ph_bin),
    .ph_window_ok(ph_window_ok),
    .registers(registers),
    .correction_valid(correction_valid),
    .correction(correction),
    .status(status)
  );

  output_unit u_output_unit (
    .clk(clk),
    .rst_n(rst_n),
    .registers(registers),
    .correction_valid(correction_valid),
    .correction(correction),
    .status(status),
    .out_dco(out_dco),
    .out_lo0(out_lo0),
    .out_lo1(out_lo1),
    .out_lo2(out_lo2),
    .out_lo3(out_lo3),
    .out_valid(out_valid),
    .out_status(out_status)
  );

  // VECTORS
  int          window_count;
  bit          present [MAX_WINDOWS];
  bit          window_ok [MAX_WINDOWS];
  logic [15:0] phase [MAX_WINDOWS][32];
  logic [15:0] magnitude [MAX_WINDOWS][32];
  logic [19:0] weight [MAX_WINDOWS][32];
  logic [7:0]  position [MAX_WINDOWS][32];

  int          expected_count;
  int          expected_window [MAX_WINDOWS];
  logic [31:0] expected_word [MAX_WINDOWS][5];
  int          expected_status [MAX_WINDOWS];

  int          reset_count;
  int          reset_cycle [8];
  int          reset_length [8];

  string case_name;

  task automatic read_vectors();
    int    file;
    string tag;
    string line;
    int    flag_present;
    int    flag_ok;
    int    unused;
    logic [31:0] value;

    file = $fopen({"tests/cases/tracker/", case_name, ".windows"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s.windows", case_name);
      $finish;
    end
    unused = $fgets(line, file);
    unused = $fscanf(file, "%s", tag);
    for (int index = 0; index < 15; index++) begin
      unused = $fscanf(file, "%h", value);
      registers[32*index +: 32] = value;
    end
    window_count = 0;
    reset_count = 0;
    forever begin
      unused = $fscanf(file, "%s", tag);
      if (tag == "X") begin
        int reset_window;
        int reset_phase;
        unused = $fscanf(file, "%d %d %d", reset_window, reset_phase, reset_length[reset_count]);
        reset_cycle[reset_count] = FIRST_WINDOW_CYCLE + 128 * reset_window + reset_phase;
        reset_count++;
        continue;
      end
      if (tag != "W") begin
        break;
      end
      unused = $fscanf(file, "%d %d", flag_present, flag_ok);
      present[window_count] = flag_present != 0;
      window_ok[window_count] = flag_ok != 0;
      if (flag_present != 0) begin
        for (int pilot = 0; pilot < 32; pilot++) begin
          unused = $fscanf(file, "%h %h %h %h", phase[window_count][pilot], magnitude[window_count][pilot],
                           weight[window_count][pilot], position[window_count][pilot]);
        end
      end
      window_count++;
    end
    $fclose(file);

    file = $fopen({"tests/cases/tracker/", case_name, ".expected"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s.expected", case_name);
      $finish;
    end
    unused = $fgets(line, file);
    expected_count = 0;
    forever begin
      unused = $fscanf(file, "%s", tag);
      if (tag != "E") begin
        break;
      end
      unused = $fscanf(file, "%d %h %h %h %h %h %d", expected_window[expected_count],
                       expected_word[expected_count][0], expected_word[expected_count][1],
                       expected_word[expected_count][2], expected_word[expected_count][3],
                       expected_word[expected_count][4], expected_status[expected_count]);
      expected_count++;
    end
    $fclose(file);
  endtask

  // STIMULUS
  int cycle = 0;
  int stimulus_window;
  int stimulus_pilot;

  // Resets in mid-traffic, held for their stated number of cycles
  always @(posedge clk) begin
    for (int index = 0; index < reset_count; index++) begin
      if (cycle == reset_cycle[index]) begin
        rst_n <= 1'b0;
      end
      if (cycle == reset_cycle[index] + reset_length[index]) begin
        rst_n <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    stimulus_window = (cycle - FIRST_WINDOW_CYCLE) / 128;
    stimulus_pilot = (cycle - FIRST_WINDOW_CYCLE) % 128;
    if (cycle >= FIRST_WINDOW_CYCLE && stimulus_window < window_count && stimulus_pilot < 32
        && present[stimulus_window]) begin
      ph_valid <= 1'b1;
      ph_first <= stimulus_pilot == 0;
      ph_last <= stimulus_pilot == 31;
      ph_phase <= phase[stimulus_window][stimulus_pilot];
      ph_mag <= magnitude[stimulus_window][stimulus_pilot];
      ph_weight <= weight[stimulus_window][stimulus_pilot];
      ph_bin <= position[stimulus_window][stimulus_pilot];
      ph_window_ok <= window_ok[stimulus_window];
    end else begin
      ph_valid <= 1'b0;
      ph_first <= 1'b0;
      ph_last <= 1'b0;
      ph_phase <= 16'hxxxx;
      ph_window_ok <= 1'b0;
    end
  end

  // CHECKS
  int errors = 0;
  int received = 0;
  int previous_output_cycle = -1;
  int prediction_checks = 0;
  int intervals_checked = 0;

  always @(posedge clk) begin
    if (rst_n && ph_valid && ph_first && u_tracker.state >= 2'd2) begin
      prediction_checks++;
      assert (u_tracker.u_kalman_filter.prediction_ready)
      else begin
        $error("prediction not ready at the first phase of window %0d", (cycle - 1 - FIRST_WINDOW_CYCLE) / 128);
        errors++;
      end
    end

    if (!rst_n && out_valid) begin
      $display("BENCH FAIL out_valid during reset at cycle %0d", cycle);
      errors++;
    end

    if (rst_n && out_valid) begin
      if (received >= expected_count) begin
        $display("BENCH FAIL unexpected update at cycle %0d", cycle);
        errors++;
      end else begin
        int window_index;
        int last_phase_cycle;
        window_index = expected_window[received];
        last_phase_cycle = FIRST_WINDOW_CYCLE + 128 * window_index + 31;
        if (cycle - 1 - last_phase_cycle != LATENCY) begin
          $display("BENCH FAIL update %0d for window %0d after %0d cycles, expected %0d", received, window_index,
                   cycle - 1 - last_phase_cycle, LATENCY);
          errors++;
        end
        if (out_dco !== expected_word[received][0] || out_lo0 !== expected_word[received][1]
            || out_lo1 !== expected_word[received][2] || out_lo2 !== expected_word[received][3]
            || out_lo3 !== expected_word[received][4] || out_status !== 2'(expected_status[received])) begin
          $display("BENCH FAIL window %0d got %08x %08x %08x %08x %08x %0d expected %08x %08x %08x %08x %08x %0d",
                   window_index, out_dco, out_lo0, out_lo1, out_lo2, out_lo3, out_status,
                   expected_word[received][0], expected_word[received][1], expected_word[received][2],
                   expected_word[received][3], expected_word[received][4], expected_status[received]);
          errors++;
        end
        if (received > 0 && window_index == expected_window[received-1] + 1) begin
          intervals_checked++;
          if (cycle - previous_output_cycle != 128) begin
            $display("BENCH FAIL update interval %0d cycles", cycle - previous_output_cycle);
            errors++;
          end
        end
      end
      previous_output_cycle = cycle;
      received++;
    end

    if (errors > 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "clean";
    end
    read_vectors();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (cycle >= FIRST_WINDOW_CYCLE + 128 * window_count + 20);
    if (received != expected_count) begin
      $display("BENCH FAIL %0d updates, expected %0d", received, expected_count);
      errors++;
    end
    $display("case %s: %0d windows, %0d updates, %0d intervals of 128, %0d prediction checks, latency %0d",
             case_name, window_count, received, intervals_checked, prediction_checks, LATENCY);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
