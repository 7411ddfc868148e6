`timescale 1ns/1ps

module beacon_cru_tb;

  // SPECIFICATION FIGURES
  localparam int RESET_MIN_S = 8;           // clk_s cycles of rst_s_n
  localparam int RESET_MIN_H = 2;           // clk_s cycles of rst_h_n
  localparam int RESET_MIN_Q = 8;           // clk_s cycles of rst_q_n
  localparam int HOP = 128;                 // clk_q cycles per window and per update
  localparam int UPDATE_LIMIT = 128;
  localparam int LATENCY_LIMIT = 400;
  localparam int FIRST_PAIR_LINE = 3;       // ADC line of decimator pair 0: three synchronizer edges after release
  localparam int SPAN_PAIRS = 112;          // pairs behind one decimated sample
  localparam int DECIMATOR_LATENCY = 18;    // clk_s edges from the newest pair to the clk_q edge presenting the sample
  localparam int WRITE_DELAY_S = 8;         // clk_s edges from a presented sample to its overlap write
  localparam int LATENCY_FLOOR = 150;       // fewest clk_q cycles from a window's last write to its update
  localparam int STATUS_DELAY = 6;          // clk_q cycles from a packet's last word to out_status
  localparam int REPHASE_EDGE = 4;          // clk_s edge that loads the divider to 00, edge 1 sees rst_s_n low
  localparam int STATE_IDLE = 0;
  localparam int STATE_ACQUIRING = 1;
  localparam int STATE_TRACKING = 2;
  localparam int STATE_HOLDOVER = 3;
  localparam int OP_REG_WRITE = 1;
  localparam int OP_TABLE_WRITE = 2;
  localparam int OP_SWAP = 3;
  localparam int STATUS_CLEAR = 15;
  localparam int CONTROL = 0;
  localparam int DCO_BASE = 7;
  localparam int DCO_GAIN = 8;
  localparam int LO_BASE = 9;
  localparam int LO_SCALE = 13;
  localparam int WINDOW_PERIODS = 512;      // sample periods T per window

  // HELD TIMING PHASE
  // A window's fit in the release_phase stimulus scatters by about 0.007 T rms, which the filter averages
  // further. A half turn common to every pilot, wrapped apart by the tracking fit, moves the timing phase by
  // up to half a T. The tolerance lies between the two.
  localparam real HOLD_TOLERANCE_T = 0.05;
  localparam int HOLD_UPDATES = 30;         // fewest tracking updates judged after each acquisition
  localparam real TIMING_LSB_PER_T = 4194304.0;  // y0[41:10] counts 2^-22 T
  localparam int RELEASES = 16;
  localparam int RELEASE_LENGTH = 16;       // clk_s cycles of the first release, one more for each next
  localparam int OUTAGES = 4;
  localparam int ALIAS_HOPS = 44;           // hops from one outage to the next, at most

  // BENCH SIZES
  localparam int ADC_DEPTH = 262144;
  localparam int CFG_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int EXPECT_FIELDS = 7;
  localparam int RESTART_DEPTH = 8192;
  localparam int RESTART_FIELDS = 9;
  localparam int RESTART_SPACING = 2048;    // restart lines in the vectors lie this far apart
  localparam int RESTART_UPDATES = 4;       // updates after each restart that the vectors give
  localparam int H_RESET_LINES [2] = '{5308, 8889};  // the restart run pulls rst_h_n low before these lines
  localparam int STAGGER_Q_LINE = 6292;     // staggered run: rst_q_n low before this line for RESET_MIN_Q lines
  localparam int STAGGER_H_FALL = 6356;     // and rst_h_n low from this line
  localparam int STAGGER_H_RISE = 6524;     // to this one, unless the vectors give resets.hex
  localparam int ERROR_LIMIT = 20;
  localparam int KIND_S = 1;
  localparam int KIND_H = 2;
  localparam int KIND_Q = 4;
  localparam int KIND_ALL = 7;

  // SYNTHESIZED COMB
  localparam int COSINE_POINTS = 65536;     // one turn
  localparam int COSINE_FRACTION_BITS = 4;  // table entries carry the ADC LSB times 16
  localparam real PI = 3.141592653589793;

  // SIGN RUN
  localparam int SIGN_FREQUENCY_UPDATE = 48;          // update, counted from the acquisition, that is judged
  localparam int SIGN_PHASE_UPDATES = 24;             // updates over which the phase term is followed
  localparam logic [31:0] PHASE_ONLY_GAIN = 32'h4000_0000;
  localparam real PHASE_LSB_PER_T = 8192.0;           // phase term per sample period, reset phase gain and shift

  // REGISTER SWEEP
  localparam int SWEEP_DEPTH = 8192;
  localparam int SWEEP_FIELDS = 18;         // window, state, out_dco for 4 DCO_GAIN by 4 CONTROL values
  localparam int SWEEP_FIRST_UPDATE = 8;    // counted from the acquisition, which is update 0
  localparam int SWEEP_OFFSETS = 25;        // gains and scales change 0 to 24 clk_q edges before out_valid rises
  localparam int BASE_OFFSETS = 9;          // bases 0 to 8 edges before
  localparam int SCALE_STEPS = 8 * SWEEP_OFFSETS;
  localparam int SWEEP_STEPS = SCALE_STEPS + 10 * BASE_OFFSETS;
  localparam int SWEEP_TAIL = 4;
  localparam int SWEEP_SLOTS = 9;
  localparam int SWEEP_REGISTERS [SWEEP_SLOTS] = '{DCO_GAIN, CONTROL, LO_SCALE, LO_SCALE + 1, LO_BASE, LO_BASE + 1,
                                                   LO_BASE + 2, LO_BASE + 3, DCO_BASE};
  // Fewest clk_q edges before out_valid rises at which a change reaches that update, from the register table
  localparam int READ_EDGES [SWEEP_SLOTS] = '{18, 18, 7, 7, 4, 3, 2, 1, 1};
  // reset value, new value, reset frequency part with new phase part, and the reverse
  localparam logic [31:0] SWEEP_GAINS [4] = '{32'h4000_4000, 32'h1000_C000, 32'h1000_4000, 32'h4000_C000};
  // CONTROL as {HOLD_DRIFT, PHASE_SHIFT, FREQUENCY_SHIFT, RETURN_WINDOWS, LOST_WINDOWS}, in the same order
  localparam logic [31:0] SWEEP_CONTROLS [4] = '{{6'd0, 5'd23, 5'd23, 8'd4, 8'd4}, {6'd0, 5'd17, 5'd20, 8'd4, 8'd4},
                                                 {6'd0, 5'd17, 5'd23, 8'd4, 8'd4}, {6'd0, 5'd23, 5'd20, 8'd4, 8'd4}};
  // New values in the order above. The bases differ from their reset values in every byte, so that a partial
  // write shows.
  localparam logic [31:0] SWEEP_NEW_VALUES [SWEEP_SLOTS] = '{SWEEP_GAINS[1], SWEEP_CONTROLS[1], 32'h3000_2000,
                                                             32'h3000_2000, 32'h3F12_3456, 32'h4123_4567,
                                                             32'h3E34_5678, 32'h4245_6789, 32'h7F56_789A};

  // PORTS
  logic        clk_s = 1'b0;
  logic        rst_s_n = 1'b1;
  logic        rst_h_n = 1'b1;
  logic        rst_q_n = 1'b1;
  logic [11:0] adc_sample0 = '0;
  logic [11:0] adc_sample1 = '0;
  logic [31:0] out_dco;
  logic [31:0] out_lo0;
  logic [31:0] out_lo1;
  logic [31:0] out_lo2;
  logic [31:0] out_lo3;
  logic        out_valid;
  logic [3:0]  out_status;
  logic [1:0]  phase_north;
  logic [1:0]  phase_west;
  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_first = 1'b0;
  logic        cfg_last = 1'b0;
  logic        cfg_ready;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  beacon_cru dut (
    .clk_s       (clk_s),
    .rst_s_n     (rst_s_n),
    .rst_h_n     (rst_h_n),
    .rst_q_n     (rst_q_n),
    .adc_sample0 (adc_sample0),
    .adc_sample1 (adc_sample1),
    .out_dco     (out_dco),
    .out_lo0     (out_lo0),
    .out_lo1     (out_lo1),
    .out_lo2     (out_lo2),
    .out_lo3     (out_lo3),
    .out_valid   (out_valid),
    .out_status  (out_status),
    .phase_north (phase_north),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_first   (cfg_first),
    .cfg_last    (cfg_last),
    .cfg_ready   (cfg_ready),
    .phase_west  (phase_west),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string vector_name;
  string vector_path;
  int    seed;
  real   period_ns;
  real   half_ns;
  real   lead_ns;
  int    errors = 0;
  bit    finished = 1'b0;
  bit    trace_words = 1'b0;

  // VECTORS
  logic [31:0] adc_memory [ADC_DEPTH];
  logic [31:0] cfg_memory [CFG_DEPTH];
  logic [31:0] expect_memory [EXPECT_DEPTH];
  logic [31:0] restart_memory [RESTART_DEPTH];
  logic [31:0] register_values [15];
  logic [31:0] register_resets [15];
  logic [31:0] table_a [32];
  logic [31:0] table_b [32];
  logic [31:0] table_poison [32];
  int          adc_lines;
  int          cfg_lines;
  int          expect_lines;
  int          restart_lines;
  bit          adc_loop;
  logic [31:0] sweep_memory [SWEEP_DEPTH];
  int          sweep_lines;
  string       parts [$];          // vector folders, one per part of the run

  typedef struct packed {
    longint      earliest;
    bit          first;
    bit          last;
    logic [31:0] data;
    logic [3:0]  check;
  } cfg_word_t;

  cfg_word_t cfg_queue [$];

  // PORT-SIDE STATE
  longint q_edges = 0;           // clk_q rising edges seen through phase_north
  int     position = 0;          // clk_s cycle within the clk_q cycle, 0 after a clk_q edge
  logic [1:0] last_phase;
  bit     phase_known = 1'b0;
  bit     block_low_sampled = 1'b0;  // rst_s_n low before the last clk_s edge
  int     block_edge = -1;       // clk_s edges since rst_s_n was first sampled low, -1 before any
  bit     phase_judged = 1'b0;   // the divider is judged from the first fall of rst_s_n
  longint block_falls = 0;
  longint rephase_checks = 0;
  longint rephases = 0;          // re-phases that broke the step sequence
  bit     q_reset_open = 1'b0;
  bit     q_edge_in_reset = 1'b0;
  bit     streaming = 1'b0;
  longint stream_index = 0;      // ADC line driven for the next clk_s edge
  longint stream_start_q = 0;    // clk_q edge that samples ADC line 0
  bit     judged = 1'b0;         // outputs are judged once a reset has acted
  longint s_releases = 0;
  longint aligned_releases = 0;
  longint release_watch = 0;     // clk_s cycles after a release still to be watched

  // SAMPLES BEFORE EACH CLK_S EDGE
  logic        pre_valid;
  logic        pre_ready;
  logic [31:0] pre_dco;
  logic [31:0] pre_lo [4];
  logic [3:0]  pre_status;
  logic [31:0] held_dco;
  logic [31:0] held_lo [4];
  logic        held_valid;
  logic [3:0]  held_status;
  bit          held_known = 1'b0;

  // LINK STATE
  longint cfg_accepted = 0;
  longint pending_check_q [$];
  bit     pending_check_value [$];
  bit     swap_seen_pending = 1'b0;
  bit     table_live = 1'b0;      // a swap has taken effect since the last q-domain reset
  longint swap_effects = 0;
  longint swap_effect_q = -1;
  logic [31:0] shadow [16];       // registers as the bench's own decoder of the link sees them
  bit     decode_in_packet = 1'b0;
  bit     decode_register = 1'b0;
  int     decode_address = 0;
  int     decode_remaining = 0;
  longint register_write_q = -1000;

  // UPDATE STATE
  longint updates = 0;
  longint updates_since_reset = 0;
  longint last_update_q = -1;
  bit     exact_cadence = 1'b0;
  bit     measure_latency = 1'b1;     // the window grid of the stream start holds until the next reset
  longint update_cycles_max = 0;
  longint update_cycles_min = 0;
  longint loop_latency_max = 0;
  longint loop_latency_min = 0;
  longint latency_measured = 0;
  longint expect_index = 0;
  longint expect_compared = 0;
  bit     expect_active = 1'b0;
  longint relation_checked = 0;
  int     state_now = 0;
  longint state_seen [4] = '{0, 0, 0, 0};

  // STAGGERED PLACEMENT
  longint placement_lines [$];      // four lines per placement from resets.hex
  longint stagger_q_fall = STAGGER_Q_LINE;
  longint stagger_q_rise = STAGGER_Q_LINE + RESET_MIN_Q;
  longint stagger_h_fall = STAGGER_H_FALL;
  longint stagger_h_rise = STAGGER_H_RISE;

  // ALIGNED RELEASES
  bit     release_wanted = 1'b0;     // release once the next clk_q edge meets a restart line
  bit     h_reset_planned = 1'b0;
  bit     stagger_planned = 1'b0;
  int     h_reset_index = 0;
  int     restart_kind;
  longint restart_line;
  int     restart_row = -1;
  int     restart_left = 0;
  longint restart_compared = 0;

  // SYNTHESIZED COMB
  bit     synthesized = 1'b0;        // the stream comes from comb.hex and the table, not from adc.hex
  int     comb_amplitude;
  longint clock_ppb;                 // sample clock offset, negative for a slow clock
  longint pilot_numbers [32];        // 512 + signed bin
  int     cosine [COSINE_POINTS];
  int     cosine_amplitude = 0;

  // LAST UPDATE
  logic [31:0] update_dco;
  logic [31:0] update_lo [4];

  // REGISTER SWEEP STATE
  bit          sweep_active = 1'b0;
  logic [31:0] sweep_values [15];    // registers that every update must use while no write is open
  int          sweep_slot = -1;      // entry of SWEEP_REGISTERS written before the next update, -1 for none
  logic [31:0] sweep_written;
  int          sweep_offset;
  longint      sweep_accept_q;       // planned clk_q edge of the data word's transfer
  longint      sweep_checked = 0;
  longint      sweep_writes = 0;
  longint      sweep_misplaced = 0;  // whole values on the wrong side of the register table's edge
  longint      sweep_mixed = 0;

  typedef logic [4:0][31:0] words_t; // out_dco in word 0, out_lo0 to out_lo3 in words 1 to 4

  // HELD PHASE STATE
  bit     hold_active = 1'b0;       // every acquisition opens a hold check
  bit     hold_open = 1'b0;
  real    hold_lsb_per_t;           // DCO LSB per sample period of timing phase
  longint hold_reference;           // correction of the acquisition, DCO LSB
  longint hold_worst;               // largest move from it
  longint hold_updates = 0;         // tracking updates judged since the acquisition
  longint hold_acquisitions = 0;    // in this part
  longint hold_judged = 0;
  longint hold_failures = 0;
  string  hold_label;               // what led to the next acquisition, set by the run
  string  hold_name;                // label of the open check

  // TRUE TIMING PHASE
  // timing.hex gives the alias of the comb and, for each stretch of pilots, its first stream line and the
  // timing phase that the signal holds there, both in 2^-22 T. Acquisition k belongs to stretch k.
  longint true_alias = 0;
  longint true_lines [$];
  longint true_phases [$];
  longint true_phase;               // of the open check
  bit     true_known = 1'b0;
  real    true_worst;               // largest distance from it, modulo the alias, T
  longint true_judged = 0;
  longint true_failures = 0;

  // RESETS
  bit     in_reset_q;
  int     reset_count = 0;

  // CLOCK
  realtime part_start_ns = 0.0;
  event before_edge;
  event cycle_done;                // the bench's own work of a clk_s cycle is done

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    half_ns = period_ns / 2.0;
    lead_ns = period_ns / 20.0;
    #(1.0);
    forever begin
      clk_s = 1'b1;
      #(half_ns);
      clk_s = 1'b0;
      #(half_ns - lead_ns);
      -> before_edge;
      #(lead_ns);
    end
  end

  // REPORTING
  task automatic fail(input string message);
    errors++;
    $display("ERROR q=%0d %s", q_edges, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test=%s vectors=%s seed=%0d", test_name, part_names(), seed);
    $display("SUMMARY clk_q cycles %0d, resets %0d, link words accepted %0d, swaps %0d", q_edges, reset_count,
             cfg_accepted, swap_effects);
    $display("SUMMARY updates %0d, compared with the model %0d and after releases %0d, output relation checked %0d",
             updates, expect_compared, restart_compared, relation_checked);
    $display("SUMMARY update interval %0d to %0d clk_q cycles", update_cycles_min, update_cycles_max);
    $display("SUMMARY loop latency %0d to %0d clk_q cycles over %0d updates", loop_latency_min,
             loop_latency_max, latency_measured);
    $display("SUMMARY states seen (clk_q cycles): idle %0d, acquiring %0d, tracking %0d, holdover %0d",
             state_seen[0], state_seen[1], state_seen[2], state_seen[3]);
    $display("SUMMARY block resets released %0d, divider aligned after %0d", s_releases, aligned_releases);
    $display("SUMMARY divider at 00 on clk_s edge %0d after %0d of %0d rst_s_n falls, the step irregular after %0d",
             REPHASE_EDGE, rephase_checks, block_falls, rephases);
    $display("SUMMARY held timing phase judged after %0d acquisitions, moved beyond %0.2f T after %0d", hold_judged,
             HOLD_TOLERANCE_T, hold_failures);
    $display("SUMMARY held timing phase judged against the signal's after %0d acquisitions, beyond %0.2f T after %0d",
             true_judged, HOLD_TOLERANCE_T, true_failures);
    $display("SUMMARY errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string part_names();
    string names;
    names = "";
    foreach (parts[i])
      names = i == 0 ? parts[i] : {names, ",", parts[i]};
    return names;
  endfunction

  // VECTOR LOADING
  task automatic load_words(input string name, output logic [31:0] words [32], input int count);
    logic [31:0] buffer [32];
    for (int i = 0; i < 32; i++)
      buffer[i] = 32'hFFFF_FFFF;
    $readmemh({vector_path, "/", name}, buffer);
    for (int i = 0; i < 32; i++)
      words[i] = buffer[i];
    if (count > 0 && buffer[count - 1] === 32'hFFFF_FFFF)
      fail({"short vector file ", name});
  endtask

  task automatic load_vectors();
    int expect_file;
    int table_file;
    logic [31:0] words [32];
    for (int i = 0; i < ADC_DEPTH; i++)
      adc_memory[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < CFG_DEPTH; i++)
      cfg_memory[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_memory[i] = 32'hFFFF_FFFF;
    vector_path = {"tests/cases/bench/", vector_name};
    synthesized = 1'b0;
    table_file = $fopen({vector_path, "/comb.hex"}, "r");
    if (table_file != 0) begin
      $fclose(table_file);
      load_words("comb.hex", words, 2);
      synthesized = 1'b1;
      comb_amplitude = int'(words[0]);
      clock_ppb = longint'(signed'(words[1]));
    end else begin
      $readmemh({vector_path, "/adc.hex"}, adc_memory);
    end
    $readmemh({vector_path, "/cfg.hex"}, cfg_memory);
    adc_lines = 0;
    while (adc_lines < ADC_DEPTH && adc_memory[adc_lines] != 32'hFFFF_FFFF)
      adc_lines++;
    cfg_lines = 0;
    while (4 * cfg_lines < CFG_DEPTH && cfg_memory[4 * cfg_lines] != 32'hFFFF_FFFF)
      cfg_lines++;

    load_words("registers.hex", words, 15);
    for (int i = 0; i < 15; i++)
      register_values[i] = words[i];
    load_words("reset_registers.hex", words, 15);
    for (int i = 0; i < 15; i++)
      register_resets[i] = words[i];
    load_words("table_a.hex", table_a, 32);
    if (synthesized) begin
      for (int i = 0; i < 32; i++)
        pilot_numbers[i] = 512 + longint'(signed'(table_a[i][7:0]));
      build_cosine(comb_amplitude);
    end
    table_file = $fopen({vector_path, "/table_b.hex"}, "r");
    if (table_file != 0) begin
      $fclose(table_file);
      load_words("table_b.hex", table_b, 32);
      load_words("poison.hex", table_poison, 32);
    end

    expect_lines = 0;
    expect_file = $fopen({vector_path, "/expect.hex"}, "r");
    if (expect_file != 0) begin
      $fclose(expect_file);
      $readmemh({vector_path, "/expect.hex"}, expect_memory);
      while (EXPECT_FIELDS * expect_lines < EXPECT_DEPTH
             && expect_memory[EXPECT_FIELDS * expect_lines] != 32'hFFFF_FFFF)
        expect_lines++;
    end
    restart_lines = 0;
    expect_file = $fopen({vector_path, "/expect_restart.hex"}, "r");
    if (expect_file != 0) begin
      $fclose(expect_file);
      for (int i = 0; i < RESTART_DEPTH; i++)
        restart_memory[i] = 32'hFFFF_FFFF;
      $readmemh({vector_path, "/expect_restart.hex"}, restart_memory);
      while (RESTART_FIELDS * restart_lines < RESTART_DEPTH
             && restart_memory[RESTART_FIELDS * restart_lines] != 32'hFFFF_FFFF)
        restart_lines++;
    end
    sweep_lines = 0;
    expect_file = $fopen({vector_path, "/dco.hex"}, "r");
    if (expect_file != 0) begin
      $fclose(expect_file);
      for (int i = 0; i < SWEEP_DEPTH; i++)
        sweep_memory[i] = 32'hFFFF_FFFF;
      $readmemh({vector_path, "/dco.hex"}, sweep_memory);
      while (SWEEP_FIELDS * sweep_lines < SWEEP_DEPTH && sweep_memory[SWEEP_FIELDS * sweep_lines] != 32'hFFFF_FFFF)
        sweep_lines++;
    end
    true_alias = 0;
    true_lines.delete();
    true_phases.delete();
    expect_file = $fopen({vector_path, "/timing.hex"}, "r");
    if (expect_file != 0) begin
      $fclose(expect_file);
      load_words("timing.hex", words, 3);
      true_alias = longint'(words[0]);
      for (int i = 1; i + 1 < 32 && words[i] !== 32'hFFFF_FFFF; i += 2) begin
        true_lines.push_back(longint'(words[i]));
        true_phases.push_back(longint'(signed'(words[i + 1])));
      end
      if (true_alias <= 0)
        fail("timing.hex gives no alias");
    end
    stagger_q_fall = STAGGER_Q_LINE;
    stagger_q_rise = STAGGER_Q_LINE + RESET_MIN_Q;
    stagger_h_fall = STAGGER_H_FALL;
    stagger_h_rise = STAGGER_H_RISE;
    placement_lines.delete();
    expect_file = $fopen({vector_path, "/resets.hex"}, "r");
    if (expect_file != 0) begin
      $fclose(expect_file);
      load_words("resets.hex", words, 4);
      for (int i = 0; i + 3 < 32 && words[i] !== 32'hFFFF_FFFF; i += 4) begin
        for (int j = 0; j < 4; j++)
          placement_lines.push_back(longint'(words[i + j]));
        if (words[i + 1] - words[i] < RESET_MIN_Q || words[i + 3] - words[i + 2] < RESET_MIN_H)
          fail("resets.hex holds a pulse below its minimum");
      end
    end
    if (synthesized)
      $display("VECTORS %s: comb of %0d LSB per pilot, clock %0d ppb, %0d link words, %0d sweep updates",
               vector_path, comb_amplitude, clock_ppb, cfg_lines, sweep_lines);
    else if (adc_lines == 0)
      fail({"no ADC vectors in ", vector_path});
    else
      $display("VECTORS %s: %0d ADC lines, %0d link words, %0d expected updates", vector_path, adc_lines,
               cfg_lines, expect_lines);
  endtask

  // The table rounds half away from zero, as model/gen_vectors.py does.
  task automatic build_cosine(input int amplitude);
    real value;
    if (amplitude == cosine_amplitude)
      return;
    cosine_amplitude = amplitude;
    for (int i = 0; i < COSINE_POINTS; i++) begin
      value = real'(amplitude * (1 << COSINE_FRACTION_BITS)) * $cos(2.0 * PI * i / COSINE_POINTS);
      if (value >= 0.0)
        cosine[i] = int'($floor(value + 0.5));
      else
        cosine[i] = -int'($floor(0.5 - value));
    end
  endtask

  // PACKETS
  task automatic queue_word(input logic [31:0] data, input bit first, input bit last, input longint earliest = 0,
                            input logic [3:0] check = 4'h0);
    cfg_word_t word;
    word.earliest = earliest;
    word.first = first;
    word.last = last;
    word.data = data;
    word.check = check;
    cfg_queue.push_back(word);
  endtask

  task automatic queue_file_words();
    for (int i = 0; i < cfg_lines; i++)
      queue_word(cfg_memory[4 * i + 2], cfg_memory[4 * i + 1][0], cfg_memory[4 * i + 1][1],
                 longint'(cfg_memory[4 * i]) + stream_start_q, cfg_memory[4 * i + 3][3:0]);
  endtask

  function automatic logic [31:0] header(input int opcode, input int length, input int address);
    return {opcode[3:0], 4'h0, length[7:0], address[15:0]};
  endfunction

  task automatic queue_registers();
    queue_word(header(OP_REG_WRITE, 15, 0), 1'b1, 1'b0);
    for (int i = 0; i < 15; i++)
      queue_word(register_values[i], 1'b0, i == 14);
  endtask

  task automatic queue_table(input int which);
    queue_word(header(OP_TABLE_WRITE, 32, 0), 1'b1, 1'b0);
    for (int i = 0; i < 32; i++)
      queue_word(which == 0 ? table_a[i] : which == 1 ? table_b[i] : table_poison[i], 1'b0, i == 31);
  endtask

  task automatic queue_swap();
    queue_word(header(OP_SWAP, 0, 0), 1'b1, 1'b1);
  endtask

  task automatic queue_status_clear();
    queue_word(header(OP_REG_WRITE, 1, STATUS_CLEAR), 1'b1, 1'b0);
    queue_word(32'h4, 1'b0, 1'b1);
  endtask

  task automatic queue_configuration();
    queue_registers();
    queue_table(0);
    queue_swap();
    queue_table(0);
    queue_swap();
  endtask

  // Drop the rest of the packet on the link, as a source does that starts afresh after a reset.
  task automatic abandon_packet();
    while (cfg_queue.size() > 0 && !cfg_queue[0].first)
      void'(cfg_queue.pop_front());
  endtask

  // LINK DECODER
  // The bench decodes every accepted word by the packet rules, to know which registers the output words use.
  function automatic bit header_ok(input logic [31:0] data, input bit last);
    int opcode;
    int length;
    int finish;
    opcode = int'(data[31:28]);
    length = int'(data[23:16]);
    finish = int'(data[15:0]) + length;
    if (data[27:24] != 4'h0)
      return 1'b0;
    if (opcode == OP_REG_WRITE)
      return length != 0 && finish <= 16 && !last;
    if (opcode == OP_TABLE_WRITE)
      return length != 0 && finish <= 32 && !last;
    if (opcode == OP_SWAP)
      return length == 0 && last;
    return 1'b0;
  endfunction

  task automatic decode_word(input cfg_word_t word);
    bit final_word;
    bit ok;
    if (word.first) begin
      ok = header_ok(word.data, word.last);
      decode_in_packet = ok && word.data[31:28] != OP_SWAP;
      decode_register = word.data[31:28] == OP_REG_WRITE;
      decode_address = int'(word.data[15:0]);
      decode_remaining = int'(word.data[23:16]);
    end else if (decode_in_packet) begin
      final_word = decode_remaining == 1;
      ok = word.last == final_word && (decode_register || word.data[31:28] == 4'h0);
      if (ok && decode_register) begin
        if (decode_address != STATUS_CLEAR)
          shadow[decode_address] = word.data;
        register_write_q = q_edges;
      end
      decode_in_packet = ok && !final_word;
      decode_address++;
      decode_remaining--;
    end
  endtask

  task automatic reset_shadow();
    for (int i = 0; i < 15; i++)
      shadow[i] = register_resets[i];
    decode_in_packet = 1'b0;
    register_write_q = q_edges;
  endtask

  // ADC DRIVE
  // Pilot k stands at (512 + bin) / 2048 of the ADC rate, and ADC sample m is taken after m (1 - clock_ppb 1e-9)
  // nominal periods. Phases count in 2^-16 turn, with the offset part rounded half away from zero, so that
  // model/gen_vectors.py makes the same stream.
  function automatic logic [11:0] comb_sample(input longint sample);
    longint steps;
    longint nominal;
    longint offset;
    longint total;
    steps = COSINE_POINTS / 2048;
    total = 0;
    for (int k = 0; k < 32; k++) begin
      nominal = (pilot_numbers[k] * sample % 2048) * steps;
      offset = (pilot_numbers[k] * sample * (clock_ppb < 0 ? -clock_ppb : clock_ppb) * steps + 500_000_000)
               / 1_000_000_000;
      if (clock_ppb > 0)
        offset = -offset;
      total += longint'(cosine[int'((nominal + offset) & (COSINE_POINTS - 1))]);
    end
    total = (total + (1 << (COSINE_FRACTION_BITS - 1))) >>> COSINE_FRACTION_BITS;
    return total[11:0];
  endfunction

  task automatic drive_adc();
    logic [31:0] line;
    if (!streaming)
      return;
    if (synthesized) begin
      adc_sample0 = comb_sample(2 * stream_index);
      adc_sample1 = comb_sample(2 * stream_index + 1);
      stream_index++;
      return;
    end
    if (stream_index >= adc_lines && !adc_loop) begin
      fail("ADC vectors ran out");
      finish_run();
    end
    line = adc_memory[adc_loop ? int'(stream_index % adc_lines) : int'(stream_index)];
    adc_sample0 = line[11:0];
    adc_sample1 = line[23:12];
    stream_index++;
  endtask

  // PRE-EDGE SAMPLING
  always @(before_edge) begin
    pre_valid = out_valid;
    pre_ready = cfg_ready;
    pre_dco = out_dco;
    pre_lo[0] = out_lo0;
    pre_lo[1] = out_lo1;
    pre_lo[2] = out_lo2;
    pre_lo[3] = out_lo3;
    pre_status = out_status;
    in_reset_q = !rst_s_n || !rst_q_n;
    if (!rst_s_n && !block_low_sampled) begin
      block_edge = 0;
      block_falls++;
      phase_judged = 1'b1;
    end
    block_low_sampled = !rst_s_n;

    if (judged) begin
      if (in_reset_q && (out_valid || cfg_ready))
        fail($sformatf("out_valid %0b and cfg_ready %0b while the clk_q domain is in reset", out_valid, cfg_ready));

      // clk_q outputs hold for the whole clk_q cycle
      if (position != 0 && !in_reset_q && held_known) begin
        if (out_valid !== held_valid || out_dco !== held_dco || out_status !== held_status
            || out_lo0 !== held_lo[0] || out_lo1 !== held_lo[1] || out_lo2 !== held_lo[2] || out_lo3 !== held_lo[3])
          fail($sformatf("clk_q outputs changed in clk_s cycle %0d of a clk_q cycle", position));
      end
    end
    held_known = position == 0 || (held_known && !in_reset_q);
    if (position == 0) begin
      held_valid = out_valid;
      held_dco = out_dco;
      held_lo = pre_lo;
      held_status = out_status;
    end
  end

  // RESET RESPONSE
  always @(negedge rst_s_n or negedge rst_q_n) begin
    #(0.001);
    if (judged && (out_valid || cfg_ready))
      fail($sformatf("out_valid %0b, cfg_ready %0b just after a reset asserted", out_valid, cfg_ready));
  end

  // Registers on clk_q take their reset on a clk_q edge inside the pulse. A shorter pulse leaves cfg_ready,
  // out_valid and out_status at their old values from the release to the next clk_q edge.
  always @(posedge rst_s_n or posedge rst_q_n) begin
    if (rst_s_n && rst_q_n && q_reset_open) begin
      q_reset_open = 1'b0;
      if (judged && !q_edge_in_reset)
        fail("clk_q reset released without a clk_q edge inside it, shorter than the specified minimum");
    end
  end

  always @(posedge rst_s_n) begin
    if (judged) begin
      s_releases++;
      release_watch = 16;
    end
  end

  // CLOCK PHASE FROM THE PORTS
  // phase_* shows {clk_q, clk_h} after each clk_s edge and steps 11, 10, 01, 00. Edge REPHASE_EDGE after
  // rst_s_n falls loads 00 from any state, and the release changes nothing.
  task automatic check_phase();
    logic [1:0] expected;
    bit h_rose;
    bit q_rose;
    if (phase_north !== phase_west && phase_judged)
      fail($sformatf("phase_north %b and phase_west %b differ", phase_north, phase_west));
    if (block_edge >= 0)
      block_edge++;
    if (phase_known) begin
      h_rose = !last_phase[0] && phase_north[0];
      q_rose = !last_phase[1] && phase_north[1];
      if (phase_judged && q_rose && !h_rose)
        fail($sformatf("clk_q rose without clk_h: phase %b -> %b", last_phase, phase_north));
      expected = last_phase - 2'd1;
      if (block_edge == REPHASE_EDGE) begin
        if (expected != 2'b00)
          rephases++;
        expected = 2'b00;
        rephase_checks++;
      end
      if (phase_judged && phase_north !== expected)
        fail($sformatf("divider phase %b -> %b on clk_s edge %0d after rst_s_n was sampled low, expected %b",
                       last_phase, phase_north, block_edge, expected));
      if (release_watch > 0) begin
        release_watch--;
        if (release_watch == 0)
          aligned_releases++;
      end
    end
    last_phase = phase_north;
    phase_known = 1'b1;
    position = 3 - int'(phase_north);
    if (position == 0 && in_reset_q)
      q_edge_in_reset = 1'b1;
  endtask

  // CLK_S CYCLE
  always @(negedge clk_s) begin
    check_phase();
    drive_adc();
    if (h_reset_planned && stream_index - 1 == H_RESET_LINES[h_reset_index]) begin
      rst_h_n = 1'b0;
      reset_count++;
    end
    if (h_reset_planned && stream_index - 1 == H_RESET_LINES[h_reset_index] + RESET_MIN_H) begin
      rst_h_n = 1'b1;
      h_reset_index++;
      h_reset_planned = h_reset_index < $size(H_RESET_LINES);
    end
    if (stagger_planned)
      stagger_resets();
    if (release_wanted && position == 3 && ((stream_index - 1) % adc_lines) % RESTART_SPACING < 4) begin
      release_wanted = 1'b0;
      restart_line = (stream_index - 1) % adc_lines;
      release_resets();
      find_restart_row();
    end
    if (position == 0) begin
      q_edges++;
      clk_q_cycle();
    end
    -> cycle_done;
  end

  // PER CLK_Q CYCLE WORK
  task automatic clk_q_cycle();
    cfg_word_t word;

    // handshake at the edge just taken
    if (cfg_valid && pre_ready) begin
      word = cfg_queue.pop_front();
      cfg_accepted++;
      if (trace_words) $display("WORD q=%0d %0b%0b %h", q_edges, word.first, word.last, word.data);
      decode_word(word);
      if (word.check[1]) begin
        pending_check_q.push_back(q_edges + STATUS_DELAY);
        pending_check_value.push_back(word.check[0]);
      end
    end

    observe_status();
    if (pre_valid && judged && !in_reset_q)
      observe_update();

    while (pending_check_q.size() > 0 && pending_check_q[0] <= q_edges) begin
      void'(pending_check_q.pop_front());
      expect_link_error(pending_check_value.pop_front(), "after a packet");
    end

    // next word
    if (cfg_queue.size() > 0 && cfg_queue[0].earliest <= q_edges) begin
      cfg_valid = 1'b1;
      cfg_first = cfg_queue[0].first;
      cfg_last = cfg_queue[0].last;
      cfg_data = cfg_queue[0].data;
    end else begin
      cfg_valid = 1'b0;
      cfg_first = 1'b0;
      cfg_last = 1'b0;
      cfg_data = '0;
    end
  endtask

  task automatic expect_link_error(input bit wanted, input string what);
    if (pre_status[2] !== wanted)
      fail($sformatf("link error bit %0b %s, expected %0b", pre_status[2], what, wanted));
  endtask

  task automatic observe_status();
    int state;
    if (!judged || in_reset_q)
      return;
    state = int'(pre_status[1:0]);
    if (state != state_now)
      $display("STATE q=%0d %0d -> %0d", q_edges, state_now, state);
    if (state == STATE_TRACKING && state_now == STATE_IDLE)
      fail("tracking without acquisition");
    state_now = state;
    state_seen[state]++;
    if (pre_status[3] && !swap_seen_pending)
      $display("SWAP q=%0d pending", q_edges);
    if (pre_status[3])
      swap_seen_pending = 1'b1;
    if (swap_seen_pending && !pre_status[3]) begin
      $display("SWAP q=%0d done", q_edges);
      swap_seen_pending = 1'b0;
      table_live = 1'b1;
      swap_effects++;
      swap_effect_q = q_edges;
    end
    if (!table_live && state != STATE_IDLE)
      fail($sformatf("tracker state %0d before a bank swap took effect", state));
  endtask

  task automatic observe_update();
    longint interval;
    longint window;
    longint latency;
    updates++;
    updates_since_reset++;
    if (!table_live)
      fail("out_valid before a bank swap took effect");
    if (updates_since_reset == 1 && pre_status[1:0] != STATE_ACQUIRING)
      fail($sformatf("first update after a reset has state %0d, not acquiring", pre_status[1:0]));
    if (last_update_q >= 0) begin
      interval = q_edges - last_update_q;
      if (interval <= 1)
        fail("out_valid high for more than one clk_q cycle");
      if (interval > update_cycles_max)
        update_cycles_max = interval;
      if (update_cycles_min == 0 || interval < update_cycles_min)
        update_cycles_min = interval;
      if (interval > UPDATE_LIMIT)
        fail($sformatf("%0d clk_q cycles between updates", interval));
      if (exact_cadence && interval != HOP)
        fail($sformatf("%0d clk_q cycles between updates, a window was not one hop", interval));
    end
    last_update_q = q_edges;
    update_dco = pre_dco;
    update_lo = pre_lo;

    check_output_relation();
    if (sweep_active)
      check_sweep_update();
    if (hold_active)
      observe_hold();

    // window of this update, and the overlap write of its last sample
    if (expect_active && expect_index < expect_lines)
      window = longint'(expect_memory[EXPECT_FIELDS * expect_index]);
    else
      window = window_before(q_edges - LATENCY_FLOOR);
    if (measure_latency && window > 0) begin
      latency = q_edges - 1 - window_write_q(window);
      if (latency > loop_latency_max)
        loop_latency_max = latency;
      if (loop_latency_min == 0 || latency < loop_latency_min)
        loop_latency_min = latency;
      latency_measured++;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("loop latency %0d clk_q cycles for window %0d", latency, window));
    end

    if (restart_left > 0) begin
      compare_restart(restart_row + RESTART_UPDATES - restart_left);
      restart_left--;
    end

    if (expect_active) begin
      if (expect_index >= expect_lines)
        fail("more updates than the model expects");
      else
        compare_update(expect_index);
      expect_index++;
    end
  endtask

  // Window w is hops w-1 and w, so its last sample is decimated sample 128 (w + 1) - 1. Line 0 meets a clk_q
  // edge, and the newest pair P of every sample has (FIRST_PAIR_LINE + P) mod 4 = 2.
  function automatic longint window_write_q(input longint window);
    longint newest_line;
    longint write_edge;
    newest_line = FIRST_PAIR_LINE + SPAN_PAIRS - 1;
    while (newest_line % 4 != 2)
      newest_line++;
    newest_line += 4 * (HOP * (window + 1) - 1);
    write_edge = newest_line + DECIMATOR_LATENCY + WRITE_DELAY_S;
    return stream_start_q + write_edge / 4;
  endfunction

  function automatic longint window_before(input longint write_q);
    longint window;
    if (window_write_q(1) > write_q)
      return 0;
    window = 1;
    while (window_write_q(window + 1) <= write_q)
      window++;
    return window;
  endfunction

  // The output unit adds the correction to DCO_BASE, and to each LO base scaled by its LO_SCALE field.
  function automatic logic [31:0] lo_word(input int index, input logic [31:0] correction, input logic [31:0] base,
                                          input logic [31:0] scales);
    logic signed [15:0] scale;
    logic signed [63:0] product;
    logic signed [63:0] scaled;
    scale = scales[16 * (index % 2) +: 16];
    product = 64'(signed'(correction)) * 64'(scale);
    scaled = product >>> 12;
    if (scaled > 64'sh7FFF_FFFF)
      scaled = 64'sh7FFF_FFFF;
    if (scaled < -64'sh8000_0000)
      scaled = -64'sh8000_0000;
    return base + scaled[31:0];
  endfunction

  task automatic check_output_relation();
    logic [31:0] expected;
    if (q_edges - register_write_q < 40)
      return;
    for (int i = 0; i < 4; i++) begin
      expected = lo_word(i, pre_dco - shadow[DCO_BASE], shadow[LO_BASE + i], shadow[LO_SCALE + i / 2]);
      if (pre_lo[i] !== expected)
        fail($sformatf("out_lo%0d %h, expected %h from out_dco %h and the registers", i, pre_lo[i], expected,
                       pre_dco));
    end
    relation_checked++;
  endtask

  // REGISTER SWEEP CHECKS
  // The DCO word of a row of dco.hex for one DCO_GAIN and one CONTROL value, each one of the four listed.
  // The rows hold the reset DCO_BASE.
  function automatic logic [31:0] sweep_dco(input int row, input logic [31:0] gain, input logic [31:0] control);
    int gain_code;
    int control_code;
    gain_code = 0;
    control_code = 0;
    for (int code = 0; code < 4; code++) begin
      if (SWEEP_GAINS[code] == gain)
        gain_code = code;
      if (SWEEP_CONTROLS[code] == control)
        control_code = code;
    end
    return sweep_memory[SWEEP_FIELDS * row + 2 + 4 * gain_code + control_code];
  endfunction

  // All five words of a row with the given registers, by the output unit's rule
  function automatic words_t sweep_words(input int row, input logic [31:0] values [15]);
    words_t words;
    logic [31:0] correction;
    correction = sweep_dco(row, values[DCO_GAIN], values[CONTROL]) - register_resets[DCO_BASE];
    words[0] = values[DCO_BASE] + correction;
    for (int i = 0; i < 4; i++)
      words[1 + i] = lo_word(i, correction, values[LO_BASE + i], values[LO_SCALE + i / 2]);
    return words;
  endfunction

  function automatic words_t port_words();
    return {pre_lo[3], pre_lo[2], pre_lo[1], pre_lo[0], pre_dco};
  endfunction

  function automatic string words_text(input words_t words);
    return $sformatf("dco %h lo %h %h %h %h", words[0], words[1], words[2], words[3], words[4]);
  endfunction

  function automatic string side(input bit from_before);
    return from_before ? "from before the write" : "from after it";
  endfunction

  function automatic string value_side(input bit reaches);
    return reaches ? "new" : "old";
  endfunction

  // Which parts of the register the words were formed with, where a known mixture explains them.
  function automatic string sweep_diagnosis(input int row, input logic [31:0] held [15], input words_t old_words,
                                            input words_t new_words);
    logic [31:0] values [15];
    logic [31:0] mixed;
    words_t port;
    string text;
    port = port_words();
    text = "no known mixture";
    if (sweep_slot < 2) begin
      for (int code = 2; code < 4; code++) begin
        values = held;
        mixed = sweep_slot == 0 ? SWEEP_GAINS[code] : SWEEP_CONTROLS[code];
        values[SWEEP_REGISTERS[sweep_slot]] = mixed;
        if (pre_dco !== sweep_dco(row, values[DCO_GAIN], values[CONTROL]) - register_resets[DCO_BASE]
                        + values[DCO_BASE])
          continue;
        if (sweep_slot == 0)
          text = $sformatf("frequency gain %h %s, phase gain %h %s", mixed[15:0],
                           side(mixed[15:0] == held[DCO_GAIN][15:0]), mixed[31:16],
                           side(mixed[31:16] == held[DCO_GAIN][31:16]));
        else
          text = $sformatf("frequency shift %0d %s, phase shift %0d %s", mixed[20:16],
                           side(mixed[20:16] == held[CONTROL][20:16]), mixed[25:21],
                           side(mixed[25:21] == held[CONTROL][25:21]));
      end
    end else begin
      text = "";
      for (int i = 0; i < 5; i++) begin
        if (old_words[i] === new_words[i])
          continue;
        if (text != "")
          text = {text, ", "};
        text = {text, i == 0 ? "out_dco" : $sformatf("out_lo%0d", i - 1), " ",
                port[i] === old_words[i] ? side(1'b1) : port[i] === new_words[i] ? side(1'b0) : "from neither"};
      end
    end
    return text;
  endfunction

  // A write reaches the update exactly when the register changes at least READ_EDGES clk_q edges before
  // out_valid rises. The update then uses the whole new value, and otherwise the whole old one, with the new
  // value from the next update on.
  task automatic check_sweep_update();
    int row;
    int address;
    int edges_before;
    logic [31:0] held [15];
    logic [31:0] written [15];
    words_t port;
    words_t old_words;
    words_t new_words;
    words_t expected;
    bit reaches;
    row = int'(updates_since_reset) - 1;
    if (row >= sweep_lines) begin
      fail($sformatf("update %0d is past the %0d rows of dco.hex", row, sweep_lines));
      return;
    end
    if (pre_status[1:0] !== sweep_memory[SWEEP_FIELDS * row + 1][1:0])
      fail($sformatf("update %0d has state %0d, the model %0d", row, pre_status[1:0],
                     sweep_memory[SWEEP_FIELDS * row + 1][1:0]));
    held = sweep_values;
    written = sweep_values;
    port = port_words();
    old_words = sweep_words(row, held);
    if (sweep_slot < 0) begin
      if (port !== old_words)
        fail($sformatf("update %0d with no write open gives %s; %s expected", row, words_text(port),
                       words_text(old_words)));
    end else begin
      address = SWEEP_REGISTERS[sweep_slot];
      written[address] = sweep_written;
      new_words = sweep_words(row, written);
      sweep_writes++;
      edges_before = int'(q_edges - register_write_q) - 2;
      if (register_write_q != sweep_accept_q || edges_before != sweep_offset)
        fail($sformatf("register %0d written on clk_q edge %0d, %0d edges before out_valid, planned for edge %0d, %0d before",
                       address, register_write_q, edges_before, sweep_accept_q, sweep_offset));
      reaches = edges_before >= READ_EDGES[sweep_slot];
      expected = reaches ? new_words : old_words;
      if (port === (reaches ? old_words : new_words)) begin
        sweep_misplaced++;
        fail($sformatf("update %0d: register %0d %h -> %h changing %0d clk_q edges before out_valid gives the %s value where the register table's edge (%0d) gives the %s one; %s, expected %s",
                       row, address, held[address], sweep_written, edges_before, value_side(!reaches),
                       READ_EDGES[sweep_slot], value_side(reaches), words_text(port), words_text(expected)));
      end else if (port !== expected) begin
        sweep_mixed++;
        fail($sformatf("update %0d: register %0d %h -> %h changing %0d clk_q edges before out_valid gives %s; %s before the write, %s after it; %s",
                       row, address, held[address], sweep_written, edges_before, words_text(port),
                       words_text(old_words), words_text(new_words), sweep_diagnosis(row, held, old_words, new_words)));
      end
    end
    sweep_values = written;
    sweep_slot = -1;
    sweep_checked++;
  endtask

  task automatic compare_update(input longint index);
    logic [31:0] fields [EXPECT_FIELDS];
    for (int i = 0; i < EXPECT_FIELDS; i++)
      fields[i] = expect_memory[EXPECT_FIELDS * index + i];
    if (pre_dco !== fields[1] || pre_lo[0] !== fields[2] || pre_lo[1] !== fields[3] || pre_lo[2] !== fields[4]
        || pre_lo[3] !== fields[5] || pre_status[1:0] !== fields[6][1:0])
      fail($sformatf("update %0d (window %0d): dco %h lo %h %h %h %h state %0d; model dco %h lo %h %h %h %h state %0d",
                     index, fields[0], pre_dco, pre_lo[0], pre_lo[1], pre_lo[2], pre_lo[3], pre_status[1:0], fields[1],
                     fields[2], fields[3], fields[4], fields[5], fields[6][1:0]));
    expect_compared++;
  endtask

  task automatic find_restart_row();
    restart_row = -1;
    for (int i = 0; i < restart_lines; i++)
      if (restart_memory[RESTART_FIELDS * i] == restart_kind && restart_memory[RESTART_FIELDS * i + 1] == restart_line
          && restart_row < 0)
        restart_row = i;
    if (restart_row < 0)
      fail($sformatf("no model updates for a release of kind %0d on line %0d", restart_kind, restart_line));
    else
      restart_left = RESTART_UPDATES;
  endtask

  task automatic compare_restart(input int row);
    logic [31:0] fields [RESTART_FIELDS];
    for (int i = 0; i < RESTART_FIELDS; i++)
      fields[i] = restart_memory[RESTART_FIELDS * row + i];
    if (pre_dco !== fields[3] || pre_lo[0] !== fields[4] || pre_lo[1] !== fields[5] || pre_lo[2] !== fields[6]
        || pre_lo[3] !== fields[7] || pre_status[1:0] !== fields[8][1:0])
      fail($sformatf("update %0d after the release on line %0d: dco %h lo %h %h %h %h state %0d; model dco %h lo %h %h %h %h state %0d",
                     row % RESTART_UPDATES, fields[1], pre_dco, pre_lo[0], pre_lo[1], pre_lo[2], pre_lo[3],
                     pre_status[1:0], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8][1:0]));
    restart_compared++;
  endtask

  // HELD TIMING PHASE
  // With the frequency gain at 0 the correction is the timing phase y0[41:10] times the phase gain, shifted.
  // Every acquisition sets a reference, and each tracking update after it must stay within HOLD_TOLERANCE_T
  // of it. The phase wraps every 1024 T, as does the 32-bit correction at a phase gain of 1. Where the
  // vectors give the signal's own timing phase, the acquisition and every tracking update must also lie
  // within HOLD_TOLERANCE_T of it, modulo the comb's alias.
  function automatic real true_distance(input logic [31:0] correction);
    real alias_t;
    real distance;
    alias_t = real'(true_alias) / TIMING_LSB_PER_T;
    distance = real'(longint'(signed'(correction))) / hold_lsb_per_t - real'(true_phase) / TIMING_LSB_PER_T;
    return distance - alias_t * $floor(distance / alias_t + 0.5);
  endfunction

  task automatic judge_true(input logic [31:0] correction);
    real distance;
    if (!true_known)
      return;
    distance = true_distance(correction);
    if ((distance < 0.0 ? -distance : distance) > (true_worst < 0.0 ? -true_worst : true_worst))
      true_worst = distance;
  endtask

  // Acquisition k belongs to stretch k, and its update must come while that stretch plays.
  task automatic open_true_check(input logic [31:0] correction);
    int     index;
    longint line;
    true_known = 1'b0;
    if (true_phases.size() == 0)
      return;
    index = int'(hold_acquisitions) - 1;
    line = (stream_index - 1) % adc_lines;
    if (index >= true_phases.size()) begin
      fail($sformatf("%s: acquisition %0d, but timing.hex gives %0d stretches", hold_name, hold_acquisitions,
                     true_phases.size()));
      return;
    end
    if (line < true_lines[index] || (index + 1 < true_phases.size() && line >= true_lines[index + 1]))
      fail($sformatf("%s: acquisition %0d on stream line %0d, outside stretch %0d from line %0d", hold_name,
                     hold_acquisitions, line, index, true_lines[index]));
    true_phase = true_phases[index];
    true_known = 1'b1;
    true_worst = 0.0;
    judge_true(correction);
    $display("HOLD %s: acquisition %0d against the signal's %0.4f T, %0.4f T from it modulo %0.0f T", hold_name,
             hold_acquisitions, real'(true_phase) / TIMING_LSB_PER_T, true_worst,
             real'(true_alias) / TIMING_LSB_PER_T);
  endtask

  task automatic observe_hold();
    logic [31:0] correction;
    longint move;
    correction = pre_dco - shadow[DCO_BASE];
    if (pre_status[1:0] == STATE_ACQUIRING) begin
      close_hold();
      if (shadow[DCO_GAIN][15:0] != 16'h0 || shadow[DCO_GAIN][31:16] == 16'h0)
        fail($sformatf("DCO_GAIN %h: the held phase needs the phase term alone", shadow[DCO_GAIN]));
      hold_lsb_per_t = TIMING_LSB_PER_T * real'(signed'(shadow[DCO_GAIN][31:16]))
                       / real'(longint'(1) << shadow[CONTROL][25:21]);
      hold_reference = longint'(signed'(correction));
      hold_worst = 0;
      hold_updates = 0;
      hold_acquisitions++;
      hold_open = 1'b1;
      hold_name = hold_label;
      $display("HOLD %s: acquisition %0d at %0.4f T", hold_name, hold_acquisitions,
               real'(hold_reference) / hold_lsb_per_t);
      open_true_check(correction);
    end else if (hold_open && pre_status[1:0] == STATE_TRACKING) begin
      move = longint'(signed'(correction - hold_reference[31:0]));
      if ((move < 0 ? -move : move) > (hold_worst < 0 ? -hold_worst : hold_worst))
        hold_worst = move;
      judge_true(correction);
      hold_updates++;
    end else begin
      close_hold();
    end
  endtask

  task automatic close_hold();
    real worst;
    if (!hold_open)
      return;
    hold_open = 1'b0;
    hold_judged++;
    worst = real'(hold_worst) / hold_lsb_per_t;
    $display("HOLD %s: acquisition %0d held over %0d tracking updates, largest move %0.4f T", hold_name,
             hold_acquisitions, hold_updates, worst);
    if (worst > HOLD_TOLERANCE_T || worst < -HOLD_TOLERANCE_T) begin
      hold_failures++;
      fail($sformatf("%s: timing phase moved %0.4f T from acquisition %0d within %0d tracking updates, limit %0.2f T",
                     hold_name, worst, hold_acquisitions, hold_updates, HOLD_TOLERANCE_T));
    end
    if (hold_updates < HOLD_UPDATES)
      fail($sformatf("%s: %0d tracking updates after acquisition %0d, expected at least %0d", hold_name,
                     hold_updates, hold_acquisitions, HOLD_UPDATES));
    if (!true_known)
      return;
    true_known = 1'b0;
    true_judged++;
    $display("HOLD %s: acquisition %0d and its tracking updates lie up to %0.4f T from the signal's %0.4f T", hold_name,
             hold_acquisitions, true_worst, real'(true_phase) / TIMING_LSB_PER_T);
    if (true_worst > HOLD_TOLERANCE_T || true_worst < -HOLD_TOLERANCE_T) begin
      true_failures++;
      fail($sformatf("%s: timing phase %0.4f T from the signal's %0.4f T modulo %0.0f T after acquisition %0d, limit %0.2f T",
                     hold_name, true_worst, real'(true_phase) / TIMING_LSB_PER_T, real'(true_alias) / TIMING_LSB_PER_T,
                     hold_acquisitions, HOLD_TOLERANCE_T));
    end
  endtask

  task automatic wait_acquisitions(input longint count, input longint limit_q, input string what);
    longint target;
    target = q_edges + limit_q;
    while (hold_acquisitions < count && q_edges < target)
      @(cycle_done);
    if (hold_acquisitions < count)
      fail($sformatf("%s: no acquisition within %0d clk_q cycles", what, limit_q));
  endtask

  task automatic wait_hold_updates(input longint limit_q);
    longint target;
    target = q_edges + limit_q;
    while (hold_open && hold_updates < HOLD_UPDATES && q_edges < target)
      @(cycle_done);
  endtask

  // WAITING
  task automatic wait_q(input longint cycles);
    longint target;
    target = q_edges + cycles;
    while (q_edges < target)
      @(cycle_done);
  endtask

  task automatic wait_s(input int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic wait_position(input int wanted);
    do
      @(cycle_done);
    while (position != wanted);
  endtask

  task automatic wait_queue_empty(input longint limit_q);
    longint target;
    target = q_edges + limit_q;
    while (cfg_queue.size() > 0 && q_edges < target)
      @(cycle_done);
    if (cfg_queue.size() > 0)
      fail($sformatf("%0d link words still waiting after %0d clk_q cycles", cfg_queue.size(), limit_q));
  endtask

  task automatic wait_accepted(input longint count, input longint limit_q);
    longint target;
    target = q_edges + limit_q;
    while (cfg_accepted < count && q_edges < target)
      @(cycle_done);
  endtask

  task automatic wait_state(input int wanted, input longint limit_q, input string what);
    longint target;
    target = q_edges + limit_q;
    while (state_now != wanted && q_edges < target)
      @(cycle_done);
    if (state_now != wanted)
      fail($sformatf("%s: state %0d after %0d clk_q cycles, expected %0d", what, state_now, limit_q, wanted));
  endtask

  task automatic wait_updates_since_reset(input longint count, input longint limit_q);
    longint target;
    target = q_edges + limit_q;
    while (updates_since_reset < count && q_edges < target)
      @(cycle_done);
    if (updates_since_reset < count)
      fail($sformatf("%0d updates since the reset after %0d clk_q cycles, expected %0d", updates_since_reset,
                     limit_q, count));
  endtask

  task automatic wait_updates(input longint count, input longint limit_q);
    longint target;
    longint wanted;
    target = q_edges + limit_q;
    wanted = updates + count;
    while (updates < wanted && q_edges < target)
      @(cycle_done);
    if (updates < wanted)
      fail($sformatf("%0d updates missing after %0d clk_q cycles", wanted - updates, limit_q));
  endtask

  // RESETS
  task automatic note_q_reset();
    table_live = 1'b0;
    swap_seen_pending = 1'b0;
    last_update_q = -1;
    updates_since_reset = 0;
    state_now = STATE_IDLE;
    pending_check_q.delete();
    pending_check_value.delete();
    reset_shadow();
  endtask

  function automatic int reset_length(input int kind);
    int length;
    length = 0;
    if ((kind & KIND_S) != 0 && RESET_MIN_S > length)
      length = RESET_MIN_S;
    if ((kind & KIND_H) != 0 && RESET_MIN_H > length)
      length = RESET_MIN_H;
    if ((kind & KIND_Q) != 0 && RESET_MIN_Q > length)
      length = RESET_MIN_Q;
    return length;
  endfunction

  task automatic assert_resets(input int kind);
    reset_count++;
    if ((kind & KIND_S) != 0)
      rst_s_n = 1'b0;
    if ((kind & KIND_H) != 0)
      rst_h_n = 1'b0;
    if ((kind & KIND_Q) != 0)
      rst_q_n = 1'b0;
    if ((kind & (KIND_S | KIND_Q)) != 0) begin
      note_q_reset();
      q_reset_open = 1'b1;
      q_edge_in_reset = 1'b0;
    end
    last_update_q = -1;
    measure_latency = 1'b0;
  endtask

  task automatic release_resets();
    rst_s_n = 1'b1;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;
  endtask

  // Assert in clk_s cycle `cycle` of a clk_q cycle, hold for `length` clk_s cycles, release mid-cycle.
  task automatic pulse_reset(input int kind, input int cycle, input int length);
    if (position != cycle)
      wait_position(cycle);
    #(lead_ns);
    assert_resets(kind);
    @(cycle_done);
    wait_s(length - 1);
    release_resets();
  endtask

  // Every part of a run starts with a reset of all domains, and the first one is the power-up. The start
  // state is not judged until that reset has asserted. Line 0 of the part's stream meets the first clk_q
  // edge after the release.
  task automatic start_part();
    expect_active = 1'b0;
    exact_cadence = 1'b0;
    sweep_active = 1'b0;
    hold_active = 1'b0;
    hold_open = 1'b0;
    hold_acquisitions = 0;
    part_start_ns = $realtime;
    wait_s(8 + $urandom_range(0, 7));
    assert_resets(KIND_ALL);
    streaming = 1'b0;
    cfg_queue.delete();
    load_vectors();
    reset_shadow();
    expect_index = 0;
    $display("PART %s", vector_name);
    wait_s(4);
    judged = 1'b1;
    wait_s(RESET_MIN_S + RESET_MIN_Q + 4);
    wait_position(3);
    release_resets();
    measure_latency = 1'b1;
    streaming = 1'b1;
    stream_index = 0;
    drive_adc();
    stream_start_q = q_edges + 1;
  endtask

  function automatic string source_action(input bit restart);
    if (restart)
      return "restarts";
    return "goes on";
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_S: return "rst_s_n";
      KIND_H: return "rst_h_n";
      KIND_Q: return "rst_q_n";
      default: return "all resets";
    endcase
  endfunction

  // SCENARIOS
  task automatic run_workload();
    longint limit_q;
    queue_file_words();
    expect_active = expect_lines > 0;
    limit_q = stream_start_q + (longint'(adc_lines) - 4 * HOP) / 4;
    wait_queue_empty(8 * HOP);
    wait_state(STATE_TRACKING, 16 * HOP, "acquisition");
    exact_cadence = 1'b1;
    while (q_edges < limit_q)
      @(cycle_done);
    if (updates < 40)
      fail($sformatf("only %0d updates in the workload", updates));
    if (state_now != STATE_TRACKING)
      fail("tracking lost in the workload");
    if (expect_active && expect_index < 40)
      fail($sformatf("only %0d updates compared with the model", expect_index));
    $display("FIGURE update_cycles %0d", update_cycles_max);
    $display("FIGURE loop_latency_cycles %0d", loop_latency_max);
  endtask

  task automatic run_acquire();
    queue_file_words();
    expect_active = expect_lines > 0;
    wait_queue_empty(8 * HOP);
    wait_state(STATE_TRACKING, 16 * HOP, "acquisition");
    exact_cadence = 1'b1;
    wait_q(28 * HOP);
    if (state_now != STATE_TRACKING)
      fail("tracking lost after acquisition");
    if (expect_active && expect_index < 28)
      fail($sformatf("only %0d updates compared with the model", expect_index));
  endtask

  task automatic run_holdover();
    longint limit_q;
    queue_file_words();
    expect_active = expect_lines > 0;
    limit_q = stream_start_q + (longint'(adc_lines) - 4 * HOP) / 4;
    wait_queue_empty(8 * HOP);
    wait_state(STATE_TRACKING, 16 * HOP, "acquisition");
    exact_cadence = 1'b1;
    wait_state(STATE_HOLDOVER, 26 * HOP, "pilots lost");
    wait_state(STATE_ACQUIRING, 26 * HOP, "pilots back");
    wait_state(STATE_TRACKING, 4 * HOP, "pilots back");
    while (q_edges < limit_q)
      @(cycle_done);
    if (state_now != STATE_TRACKING)
      fail("tracking lost after holdover");
    if (expect_active && expect_index < 50)
      fail($sformatf("only %0d updates compared with the model", expect_index));
  endtask

  // Configure and wait for tracking, with the words queued from the current cycle.
  task automatic configure_and_track(input string what);
    queue_configuration();
    wait_queue_empty(8 * HOP);
    wait_state(STATE_TRACKING, 16 * HOP, what);
  endtask

  // One malformed packet, then a check of the sticky error and a clear.
  task automatic malformed(input string what);
    wait_queue_empty(2 * HOP);
    wait_q(STATUS_DELAY + 2);
    expect_link_error(1'b1, what);
    queue_status_clear();
    wait_queue_empty(2 * HOP);
    wait_q(STATUS_DELAY + 2);
    expect_link_error(1'b0, {"clear after ", what});
  endtask

  task automatic run_config();
    longint accepted;
    longint swap_q;

    // BANK SWAPS UNDER TRAFFIC
    // The vectors move a pilot by a swap, send a poison table right after the swap request, restore the
    // retired bank and swap three times. Tracking must hold throughout.
    queue_file_words();
    expect_active = expect_lines > 0;
    wait_state(STATE_TRACKING, 16 * HOP, "first configuration");
    while (cfg_queue.size() > 0 && !finished) begin
      @(cycle_done);
      if (state_now != STATE_TRACKING)
        fail($sformatf("state %0d during the swaps; a poison table reached the active bank", state_now));
      if (state_now != STATE_TRACKING)
        wait_state(STATE_TRACKING, 16 * HOP, "return after the swaps");
    end
    wait_updates(8, 10 * HOP);
    if (state_now != STATE_TRACKING)
      fail("tracking lost after the swaps");
    if (expect_active && expect_index < 30)
      fail($sformatf("only %0d updates compared with the model", expect_index));
    expect_active = 1'b0;
    expect_link_error(1'b0, "after the swaps");

    // MALFORMED PACKETS
    queue_word(header(0, 1, 0), 1, 0);
    queue_word(32'h0, 0, 1);
    malformed("opcode 0");
    queue_word(header(4, 1, 0), 1, 0);
    queue_word(32'h0, 0, 1);
    malformed("opcode 4");
    queue_word(header(15, 0, 0), 1, 1);
    malformed("opcode 15");
    queue_word(header(OP_REG_WRITE, 1, DCO_BASE) | 32'h0500_0000, 1, 0);
    queue_word(32'h0, 0, 1);
    malformed("reserved header bits");
    queue_word(header(OP_REG_WRITE, 3, 14), 1, 0);
    for (int i = 0; i < 3; i++)
      queue_word(32'h0, 0, i == 2);
    malformed("register range");
    queue_word(header(OP_REG_WRITE, 0, 3), 1, 1);
    malformed("register write of length 0");
    queue_word(header(OP_TABLE_WRITE, 3, 30), 1, 0);
    for (int i = 0; i < 3; i++)
      queue_word(table_a[i], 0, i == 2);
    malformed("table range");
    queue_word(header(OP_TABLE_WRITE, 0, 0), 1, 1);
    malformed("table write of length 0");
    queue_word(header(OP_TABLE_WRITE, 1, 0), 1, 0);
    queue_word(table_a[0] | 32'hF000_0000, 0, 1);
    malformed("table word with high bits");
    queue_word(header(OP_SWAP, 1, 0), 1, 0);
    queue_word(32'h0, 0, 1);
    malformed("swap with a data word");
    queue_word(header(OP_SWAP, 0, 0), 1, 0);
    queue_word(32'h0, 0, 1);
    malformed("swap without cfg_last");
    queue_word(32'h0, 0, 1);
    malformed("data word outside a packet");

    // Words before the fault stay applied: the output words show the new LO0 base.
    queue_word(header(OP_REG_WRITE, 3, LO_BASE), 1, 0);
    queue_word(register_values[LO_BASE] + 32'h0000_8000, 0, 0);
    queue_word(register_values[LO_BASE + 1], 0, 1);
    queue_word(register_values[LO_BASE + 2], 0, 1);
    malformed("cfg_last early");
    queue_word(header(OP_REG_WRITE, 2, DCO_BASE), 1, 0);
    queue_word(register_values[DCO_BASE] + 32'h0001_0000, 0, 0);
    queue_word(register_values[DCO_BASE + 1], 0, 0);
    queue_word(32'h0, 0, 1);
    malformed("cfg_last missing");
    wait_updates(3, 4 * HOP);
    if (shadow[LO_BASE] != register_values[LO_BASE] + 32'h0000_8000
        || shadow[DCO_BASE] != register_values[DCO_BASE] + 32'h0001_0000)
      fail("bench decoder did not apply the words before the fault");

    // A header inside a packet ends it as malformed and starts a swap that is taken whole.
    queue_word(header(OP_REG_WRITE, 4, LO_BASE), 1, 0);
    queue_word(register_values[LO_BASE], 0, 0);
    queue_word(register_values[LO_BASE + 1], 0, 0);
    queue_swap();
    swap_q = swap_effect_q;
    accepted = q_edges;
    while (swap_effect_q == swap_q && q_edges < accepted + 4 * HOP)
      @(cycle_done);
    if (swap_effect_q == swap_q)
      fail("swap after a cut packet did not take effect");
    malformed("cfg_first inside a packet");

    // RESET IN EACH WORD OF A PACKET
    // The source goes on with the cut packet; the link drops its rest and reports it.
    for (int word = 0; word < 6; word++) begin
      accepted = cfg_accepted;
      queue_word(header(OP_REG_WRITE, 5, LO_BASE), 1, 0);
      for (int i = 0; i < 5; i++)
        queue_word(register_values[LO_BASE + i], 0, i == 4);
      wait_accepted(accepted + word, 2 * HOP);
      pulse_reset(KIND_Q, $urandom_range(0, 3), RESET_MIN_Q);
      wait_queue_empty(2 * HOP);
      wait_q(STATUS_DELAY + 2);
      expect_link_error(word > 0 ? 1'b1 : 1'b0, $sformatf("after rst_q_n at word %0d", word));
    end

    // The first packet after a reset is taken whole.
    pulse_reset(KIND_Q, $urandom_range(0, 3), RESET_MIN_Q);
    configure_and_track("configuration right after rst_q_n");
    expect_link_error(1'b0, "after the configuration right after rst_q_n");
  endtask

  // Each reset alone and all together, in mid-packet, asserted in each clk_s cycle of a clk_q cycle.
  task automatic run_reset();
    int kinds [4];
    int kind;
    int cycle;
    bit restart;
    bit dropped;
    longint accepted;
    longint taken;
    kinds = '{KIND_S, KIND_H, KIND_Q, KIND_ALL};
    configure_and_track("first configuration");

    for (int index = 0; index < 16; index++) begin
      kind = kinds[index / 4];
      cycle = index % 4;
      restart = (index % 2) == 1;
      wait_updates(2, 4 * HOP);

      // a table packet in flight
      accepted = cfg_accepted;
      queue_table(0);
      wait_accepted(accepted + longint'($urandom_range(1, 30)), 2 * HOP);
      taken = cfg_accepted;
      $display("RESET %s in clk_s cycle %0d of clk_q, after word %0d of a packet, source %s", kind_name(kind), cycle,
               taken - accepted, source_action(restart));
      pulse_reset(kind, cycle, reset_length(kind));

      // access in the first cycle after the release
      if ((kind & (KIND_S | KIND_Q)) != 0) begin
        if (restart)
          abandon_packet();
        dropped = cfg_queue.size() > 0 && !cfg_queue[0].first;
        queue_configuration();
        wait_queue_empty(8 * HOP);
        wait_q(STATUS_DELAY + 2);
        expect_link_error(dropped, $sformatf("after %s", kind_name(kind)));
        wait_state(STATE_TRACKING, 16 * HOP, {"acquisition after ", kind_name(kind)});
        if (dropped) begin
          queue_status_clear();
          wait_queue_empty(2 * HOP);
        end
      end else begin
        queue_registers();
        wait_queue_empty(4 * HOP);
        wait_state(STATE_TRACKING, 16 * HOP, {"tracking after ", kind_name(kind)});
        expect_link_error(1'b0, "after rst_h_n");
      end
    end
  endtask

  // STAGGERED RESETS
  // Pins change with the line that the next clk_s edge samples, as the vectors' generator places them.
  task automatic stagger_resets();
    longint line;
    line = stream_index - 1;
    if (line == stagger_q_fall)
      assert_resets(KIND_Q);
    if (line == stagger_q_rise) begin
      rst_q_n = 1'b1;
      queue_swap();
      expect_active = expect_lines > 0;
    end
    if (line == stagger_h_fall) begin
      rst_h_n = 1'b0;
      reset_count++;
    end
    if (line == stagger_h_rise)
      rst_h_n = 1'b1;
    if (line >= stagger_q_rise && line >= stagger_h_rise)
      stagger_planned = 1'b0;
  endtask

  // A short rst_q_n just after a window has been read leaves that window in the FFT, and the extractor,
  // already out of reset, captures it. rst_h_n then holds back hop 0 of the new count, so the new windows
  // reach the extractor about 350 clk_q cycles after it, or later with the placements of resets.hex. Pilots
  // on odd bins must still take their half turn on odd windows of the new count, which the model's words show.
  task automatic run_staggered();
    longint limit_q;
    longint wanted;
    int     placements;
    configure_and_track("first configuration");
    if (placement_lines.size() == 0)
      placement_lines = '{stagger_q_fall, stagger_q_rise, stagger_h_fall, stagger_h_rise};
    placements = placement_lines.size() / 4;
    if (expect_lines % placements != 0)
      fail($sformatf("%0d expected updates do not split over %0d placements", expect_lines, placements));

    // PLACEMENTS IN TURN
    for (int index = 0; index < placements && !finished; index++) begin
      stagger_q_fall = placement_lines[4 * index];
      stagger_q_rise = placement_lines[4 * index + 1];
      stagger_h_fall = placement_lines[4 * index + 2];
      stagger_h_rise = placement_lines[4 * index + 3];
      if (stream_index - 1 >= stagger_q_fall || stream_index - 1 >= stagger_h_fall)
        fail($sformatf("placement %0d: tracking came after the line of a staggered reset", index));
      if (state_now != STATE_TRACKING)
        fail($sformatf("placement %0d: no tracking before the staggered resets", index));
      stagger_planned = 1'b1;
      while (stagger_planned && !finished)
        @(cycle_done);
      $display("STAGGER rst_q_n low before lines %0d to %0d, rst_h_n low before lines %0d to %0d", stagger_q_fall,
               stagger_q_rise - 1, stagger_h_fall, stagger_h_rise - 1);
      wanted = expect_lines / placements * (index + 1);
      limit_q = q_edges + (expect_lines / placements + 6) * HOP;
      while (expect_index < wanted && q_edges < limit_q)
        @(cycle_done);
      expect_active = 1'b0;
      if (expect_lines == 0 || expect_index < wanted)
        fail($sformatf("placement %0d: %0d of %0d updates after the staggered resets compared", index, expect_index,
                       wanted));
    end
    if (state_now != STATE_TRACKING)
      fail("no tracking after the staggered resets");
  endtask

  // SIGN OF THE CORRECTION
  // A slow sample clock must raise the DCO word and a fast one lower it. With the frequency term alone at its
  // reset gain and shift the correction tends to the clock offset in 2^-32 of the sample frequency. The phase
  // term alone then follows the timing error, which moves by the offset times WINDOW_PERIODS T per update.
  // Half of each figure is required, with the sign of a slow clock's correction positive.
  task automatic run_sign();
    real direction;
    real expected;
    real minimum;
    logic signed [31:0] correction;
    logic signed [31:0] start_correction;
    logic signed [31:0] lo_change;
    logic signed [15:0] scale;

    direction = clock_ppb < 0 ? 1.0 : -1.0;
    queue_file_words();
    wait_queue_empty(8 * HOP);
    wait_state(STATE_TRACKING, 16 * HOP, "acquisition");
    exact_cadence = 1'b1;

    // frequency term alone
    wait_updates_since_reset(SIGN_FREQUENCY_UPDATE + 1, (SIGN_FREQUENCY_UPDATE + 2) * HOP);
    expected = -real'(clock_ppb) * 1.0e-9 * 2.0 ** 32;
    minimum = 0.5 * direction * expected;
    correction = update_dco - shadow[DCO_BASE];
    $display("SIGN clock %0d ppb, frequency term alone: DCO correction %0d LSB at update %0d, %0.0f expected",
             clock_ppb, correction, SIGN_FREQUENCY_UPDATE, expected);
    if (direction * real'(correction) < minimum)
      fail($sformatf("clock %0d ppb: DCO correction %0d LSB at update %0d, expected %s%0.0f or beyond", clock_ppb,
                     correction, SIGN_FREQUENCY_UPDATE, direction > 0.0 ? "+" : "-", minimum));
    for (int i = 0; i < 4; i++) begin
      lo_change = update_lo[i] - shadow[LO_BASE + i];
      scale = shadow[LO_SCALE + i / 2][16 * (i % 2) +: 16];
      if (direction * real'(lo_change) < minimum * real'(scale) / 4096.0)
        fail($sformatf("clock %0d ppb: out_lo%0d moved %0d LSB at update %0d with scale %h, expected %s%0.0f or beyond",
                       clock_ppb, i, lo_change, SIGN_FREQUENCY_UPDATE, scale, direction > 0.0 ? "+" : "-",
                       minimum * real'(scale) / 4096.0));
    end

    // phase term alone, from the update after the write takes effect
    queue_word(header(OP_REG_WRITE, 1, DCO_GAIN), 1'b1, 1'b0);
    queue_word(PHASE_ONLY_GAIN, 1'b0, 1'b1);
    wait_queue_empty(2 * HOP);
    wait_updates(2, 3 * HOP);
    start_correction = update_dco - shadow[DCO_BASE];
    wait_updates(SIGN_PHASE_UPDATES, (SIGN_PHASE_UPDATES + 1) * HOP);
    correction = update_dco - shadow[DCO_BASE];
    expected = -real'(clock_ppb) * 1.0e-9 * WINDOW_PERIODS * PHASE_LSB_PER_T * SIGN_PHASE_UPDATES;
    minimum = 0.5 * direction * expected;
    $display("SIGN clock %0d ppb, phase term alone: DCO correction moved %0d LSB over %0d updates, %0.0f expected",
             clock_ppb, correction - start_correction, SIGN_PHASE_UPDATES, expected);
    if (direction * real'(correction - start_correction) < minimum)
      fail($sformatf("clock %0d ppb: phase term moved %0d LSB over %0d updates, expected %s%0.0f or beyond", clock_ppb,
                     correction - start_correction, SIGN_PHASE_UPDATES, direction > 0.0 ? "+" : "-", minimum));
  endtask

  // REGISTER WRITES AROUND AN UPDATE
  // Before each update from SWEEP_FIRST_UPDATE on, one of DCO_GAIN, CONTROL, LO_SCALE_01 and LO_SCALE_23 is
  // written in turn, so that the register changes 0 to SWEEP_OFFSETS - 1 clk_q edges before out_valid rises.
  // The four LO bases and DCO_BASE follow in the same way at 0 to BASE_OFFSETS - 1 edges. Each register goes
  // to its new value and back at every one of those edges. The words of every update are checked against
  // dco.hex and the output unit's rule.
  task automatic run_register_sweep();
    int slot;
    int write;
    if (sweep_lines < SWEEP_FIRST_UPDATE + SWEEP_STEPS + SWEEP_TAIL)
      fail($sformatf("dco.hex holds %0d updates, too few for the sweep", sweep_lines));
    for (int i = 0; i < 15; i++)
      sweep_values[i] = register_resets[i];
    sweep_slot = -1;
    sweep_active = 1'b1;
    queue_file_words();
    wait_queue_empty(8 * HOP);
    wait_state(STATE_TRACKING, 16 * HOP, "acquisition");
    exact_cadence = 1'b1;

    // The data word is taken on edge A and the register changes on A + 1, with the link otherwise idle.
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      wait_updates_since_reset(SWEEP_FIRST_UPDATE + step, (SWEEP_FIRST_UPDATE + 1) * HOP);
      if (step < SCALE_STEPS) begin
        slot = step % 4;
        write = step / 4;
      end else begin
        slot = 4 + (step - SCALE_STEPS) % 5;
        write = (step - SCALE_STEPS) / 5;
      end
      sweep_offset = write / 2;
      if (write % 2 == 1)
        sweep_written = register_resets[SWEEP_REGISTERS[slot]];
      else
        sweep_written = SWEEP_NEW_VALUES[slot];
      sweep_accept_q = q_edges + HOP - 2 - sweep_offset;
      queue_word(header(OP_REG_WRITE, 1, SWEEP_REGISTERS[slot]), 1'b1, 1'b0, sweep_accept_q - 2);
      queue_word(sweep_written, 1'b0, 1'b1, sweep_accept_q - 1);
      sweep_slot = slot;
    end
    wait_updates_since_reset(SWEEP_FIRST_UPDATE + SWEEP_STEPS + SWEEP_TAIL, (SWEEP_TAIL + 2) * HOP);
    sweep_active = 1'b0;
    $display("SWEEP %0d updates checked, %0d around a register write, %0d of them on the wrong side of the register table's edge, %0d with a mixed register",
             sweep_checked, sweep_writes, sweep_misplaced, sweep_mixed);
    if (sweep_writes != SWEEP_STEPS)
      fail($sformatf("%0d of %0d sweep writes checked", sweep_writes, SWEEP_STEPS));
  endtask

  // RELEASES ON EVERY EDGE
  // All resets are asserted in the same clk_s cycle of a clk_q cycle and held one cycle longer each time, so
  // that the release, and with it pair 0, meets each clk_s edge of the clk_q cycle in turn. The comb plays on
  // at a constant timing. Every release must give an acquisition that tracking then holds.
  task automatic run_release_phase();
    int length;
    int edge_of_pair;
    bit edges_seen [4];
    hold_active = 1'b1;
    edges_seen = '{1'b0, 1'b0, 1'b0, 1'b0};
    for (int index = 0; index < RELEASES && !finished; index++) begin
      close_hold();
      length = RELEASE_LENGTH + index % 4;
      pulse_reset(KIND_ALL, 0, length);
      edge_of_pair = position;
      edges_seen[edge_of_pair] = 1'b1;
      hold_label = $sformatf("release %0d (%0d clk_s cycles, pair 0 on clk_s edge %0d of the clk_q cycle)", index,
                             length, edge_of_pair);
      $display("RELEASE %0d after %0d clk_s cycles, pair 0 on clk_s edge %0d of the clk_q cycle", index, length,
               edge_of_pair);
      queue_file_words();
      wait_acquisitions(index + 1, 16 * HOP, hold_label);
      exact_cadence = 1'b1;
      wait_hold_updates((HOLD_UPDATES + 2) * HOP);
    end
    close_hold();
    foreach (edges_seen[i])
      if (!edges_seen[i])
        fail($sformatf("no release put pair 0 on clk_s edge %0d of the clk_q cycle", i));
  endtask

  // TIMING MOVED OVER AN OUTAGE
  // In comb_alias the eight-bin comb is taken away for four hops and comes back with its timing moved by
  // 128 T, which turns every pilot by half a turn. In comb_edge it comes back at each timing phase of
  // timing.hex in turn, all at the edge of the acquisition range. Each outage must give holdover and then an
  // acquisition that tracking holds until the next outage.
  task automatic run_outages(input int outages);
    hold_active = 1'b1;
    hold_label = "first configuration";
    queue_file_words();
    wait_acquisitions(1, 16 * HOP, hold_label);
    exact_cadence = 1'b1;
    for (int outage = 1; outage <= outages && !finished; outage++) begin
      wait_state(STATE_HOLDOVER, (ALIAS_HOPS + 4) * HOP, $sformatf("outage %0d", outage));
      hold_label = $sformatf("outage %0d", outage);
      wait_acquisitions(outage + 1, 8 * HOP, hold_label);
    end
    wait_hold_updates((HOLD_UPDATES + 2) * HOP);
    close_hold();
  endtask

  task automatic run_comb_edge();
    longint judged_before;
    judged_before = true_judged;
    if (true_phases.size() < 2)
      fail($sformatf("timing.hex gives %0d stretches, too few for outages", true_phases.size()));
    run_outages(true_phases.size() - 1);
    if (true_judged - judged_before != true_phases.size())
      fail($sformatf("%0d of %0d stretches judged against the signal's timing phase", true_judged - judged_before,
                     true_phases.size()));
  endtask

  // Releases on known stream lines, so that the first updates after each are compared word for word. The comb
  // drifts, so the tracker holds a frequency that every reset must clear, and the registers are left at their
  // reset values after each release.
  task automatic run_restart();
    int kinds [6];
    longint accepted;
    kinds = '{KIND_Q, KIND_Q, KIND_S, KIND_ALL, KIND_S, KIND_ALL};

    // rst_h_n alone on two known lines: the windows it costs are coasted and the words stay exact
    queue_file_words();
    expect_active = expect_lines > 0;
    h_reset_planned = 1'b1;
    wait_state(STATE_TRACKING, 16 * HOP, "first configuration");
    while (expect_index < expect_lines && q_edges < stream_start_q + (expect_lines + 6) * HOP)
      @(cycle_done);
    if (expect_index < expect_lines)
      fail($sformatf("%0d of %0d updates around rst_h_n compared", expect_index, expect_lines));
    expect_active = 1'b0;
    for (int index = 0; index < 6; index++) begin
      wait_updates(6, 8 * HOP);
      accepted = cfg_accepted;
      queue_table(0);
      wait_accepted(accepted + longint'($urandom_range(1, 30)), 2 * HOP);
      restart_kind = (kinds[index] & KIND_S) != 0 ? KIND_S : KIND_Q;
      if (position != 0)
        wait_position($urandom_range(0, 3));
      #(lead_ns);
      assert_resets(kinds[index]);
      wait_s(reset_length(kinds[index]));
      release_wanted = 1'b1;
      while (release_wanted)
        @(cycle_done);
      $display("RESTART %s released on line %0d", kind_name(kinds[index]), restart_line);
      abandon_packet();
      queue_table(0);
      queue_swap();
      queue_table(0);
      queue_swap();
      wait_updates(RESTART_UPDATES, 16 * HOP);
    end
    if (restart_compared != 6 * RESTART_UPDATES)
      fail($sformatf("%0d updates after releases compared, expected %0d", restart_compared, 6 * RESTART_UPDATES));
  endtask

  // Repeated resets of every kind at random lengths and times; the phase monitor checks every cycle.
  // Pins change in odd sixteenths of the period after the falling edge, never on a rising edge or in the
  // sampling lead before it, where a zero-delay simulation would leave open which edge takes the change.
  task automatic run_alignment();
    int kinds [4];
    int kind;
    kinds = '{KIND_S, KIND_H, KIND_Q, KIND_ALL};
    for (int index = 0; index < 300; index++) begin
      kind = $urandom_range(0, 9) < 6 ? KIND_S : kinds[$urandom_range(0, 3)];
      wait_s($urandom_range(16, 40));
      #(period_ns * (2 * $urandom_range(0, 7) + 1) / 16.0);
      assert_resets(kind);
      wait_s(reset_length(kind) + $urandom_range(1, 12));
      #(period_ns * (2 * $urandom_range(0, 7) + 1) / 16.0);
      release_resets();
    end
    wait_s(32);
    if (aligned_releases != s_releases)
      fail($sformatf("%0d block resets released, %0d watched through", s_releases, aligned_releases));
    if (rephase_checks != block_falls || block_falls < 150)
      fail($sformatf("divider state checked on edge %0d after %0d of %0d rst_s_n falls", REPHASE_EDGE,
                     rephase_checks, block_falls));
  endtask

  // No output from an undefined table: idle after every clk_q reset until a swap has taken effect.
  task automatic run_idle();
    queue_registers();
    queue_table(0);
    wait_queue_empty(4 * HOP);
    wait_q(6 * HOP);
    if (updates != 0 || state_now != STATE_IDLE)
      fail("tracker left idle with a table written but not swapped in");
    queue_swap();
    wait_queue_empty(4 * HOP);
    wait_state(STATE_TRACKING, 8 * HOP, "acquisition after the first swap");
    queue_table(0);
    wait_queue_empty(4 * HOP);

    for (int index = 0; index < 2; index++) begin
      pulse_reset(index == 0 ? KIND_Q : KIND_S, $urandom_range(0, 3), index == 0 ? RESET_MIN_Q : RESET_MIN_S);
      before_idle_check();
      queue_swap();
      wait_queue_empty(4 * HOP);
      wait_state(STATE_TRACKING, 8 * HOP, "acquisition after a swap alone");
    end
  endtask

  task automatic before_idle_check();
    longint count;
    count = updates;
    wait_q(6 * HOP);
    if (updates != count || state_now != STATE_IDLE)
      fail("tracker left idle after a reset before any swap");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("vectors=%s", vector_name))
      parts.push_back(vector_name);
    else
      case (test_name)
        "reset", "alignment", "idle": parts = '{"periodic"};
        "acquire": parts = '{"acquire_700ps", "acquire_1000ps", "acquire_5000ps", "release_phase", "comb_alias",
                              "comb_edge"};
        "sign": parts = '{"sign_slow", "sign_fast"};
        default: parts = '{test_name};
      endcase
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace_words = $test$plusargs("trace");
    adc_loop = test_name != "workload" && test_name != "holdover";

    for (int part = 0; part < parts.size() && !finished; part++) begin
      vector_name = parts[part];
      start_part();
      case (test_name)
        "workload": run_workload();
        "acquire":
          case (vector_name)
            "release_phase": run_release_phase();
            "comb_alias": run_outages(OUTAGES);
            "comb_edge": run_comb_edge();
            default: run_acquire();
          endcase
        "holdover": run_holdover();
        "config": run_config();
        "reset": run_reset();
        "alignment": run_alignment();
        "idle": run_idle();
        "restart": run_restart();
        "staggered": run_staggered();
        "sign": run_sign();
        "register_sweep": run_register_sweep();
        default: fail({"unknown test ", test_name});
      endcase
    end
    finish_run();
  end

  // WATCHDOG
  // The limit counts from the start of each part.
  initial begin
    longint limit_q;
    if (!$value$plusargs("watchdog_q=%d", limit_q))
      limit_q = 80000;
    #(1.0);
    forever begin
      #(4.0 * period_ns * HOP);
      if ($realtime - part_start_ns > 4.0 * period_ns * limit_q) begin
        fail($sformatf("watchdog after %0d clk_q cycles of time in part %s, %0d clk_q edges seen", limit_q,
                       vector_name, q_edges));
        finish_run();
      end
    end
  end

endmodule
