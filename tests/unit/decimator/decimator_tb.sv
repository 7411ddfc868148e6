// Unit testbench for the three decimator stages against the model's cycle vectors.

module decimator_tb;

    localparam realtime HALF_PERIOD = 406.9;
    localparam int MAX_EDGES = 100000;

    // CLOCKS
    // All three clocks change in one step of one process, so every domain samples the old values.
    // h_high takes the clk_h level after each edge. It changes on the falling clk_s edge so that
    // the rising one always samples the level left by the edge before.
    logic clk_s = 1'b0;
    logic clk_h = 1'b0;
    logic clk_q = 1'b0;
    logic h_high = 1'b0;
    int edge_index = 0;

    initial begin
        forever begin
            #(HALF_PERIOD);
            clk_s = 1'b1;
            clk_h = (edge_index % 2) == 0;
            clk_q = (edge_index % 4) < 2;
            #(HALF_PERIOD);
            clk_s = 1'b0;
            h_high = clk_h;
            edge_index++;
        end
    end

    // DUT
    logic rst_s_n = 1'b0;
    logic rst_h_n = 1'b0;
    logic rst_q_n = 1'b0;
    logic signed [11:0] adc_sample0 = '0;
    logic signed [11:0] adc_sample1 = '0;
    logic s_valid_old;
    logic s_valid_new;
    logic signed [15:0] s_i_old;
    logic signed [15:0] s_q_old;
    logic signed [15:0] s_i_new;
    logic signed [15:0] s_q_new;
    logic h_valid_old;
    logic h_valid_new;
    logic signed [15:0] h_i_old;
    logic signed [15:0] h_q_old;
    logic signed [15:0] h_i_new;
    logic signed [15:0] h_q_new;
    logic out_valid;
    logic signed [15:0] out_i;
    logic signed [15:0] out_q;

    mixer_halfband1 u_mixer_halfband1 (
        .clk            (clk_s),
        .rst_n          (rst_s_n),
        .h_high         (h_high),
        .adc_sample0    (adc_sample0),
        .adc_sample1    (adc_sample1),
        .pair_valid_old (s_valid_old),
        .pair_valid_new (s_valid_new),
        .pair_i_old     (s_i_old),
        .pair_q_old     (s_q_old),
        .pair_i_new     (s_i_new),
        .pair_q_new     (s_q_new)
    );

    halfband2 u_halfband2 (
        .clk            (clk_h),
        .rst_n          (rst_h_n),
        .in_valid_old   (s_valid_old),
        .in_valid_new   (s_valid_new),
        .in_i_old       (s_i_old),
        .in_q_old       (s_q_old),
        .in_i_new       (s_i_new),
        .in_q_new       (s_q_new),
        .pair_valid_old (h_valid_old),
        .pair_valid_new (h_valid_new),
        .pair_i_old     (h_i_old),
        .pair_q_old     (h_q_old),
        .pair_i_new     (h_i_new),
        .pair_q_new     (h_q_new)
    );

    halfband3 u_halfband3 (
        .clk          (clk_q),
        .rst_n        (rst_q_n),
        .in_valid_old (h_valid_old),
        .in_valid_new (h_valid_new),
        .in_i_old     (h_i_old),
        .in_q_old     (h_q_old),
        .in_i_new     (h_i_new),
        .in_q_new     (h_q_new),
        .out_valid    (out_valid),
        .out_i        (out_i),
        .out_q        (out_q)
    );

    // CHECKING
    int errors;
    int compared;
    int outputs;

    task automatic expect_word(input string name, input int number, input logic [15:0] got, input logic [15:0] want);
        compared++;
        if (got !== want) begin
            errors++;
            if (errors <= 10)
                $display("MISMATCH line %0d %s: got %04h, expected %04h", number, name, got, want);
        end
    endtask

    task automatic expect_flag(input string name, input int number, input logic got, input logic want);
        if (got !== want) begin
            errors++;
            if (errors <= 10)
                $display("MISMATCH line %0d %s: got %0b, expected %0b", number, name, got, want);
        end
    endtask

    // VECTORS
    // One line per clk_s edge: the inputs sampled at that edge, then the registered outputs after it.
    string case_path;
    string header;
    int file;
    int line_number;
    int fields;
    logic reset_s;
    logic reset_h;
    logic reset_q;
    logic [11:0] sample0;
    logic [11:0] sample1;
    logic want_s_valid_old;
    logic want_s_valid_new;
    logic [15:0] want_s [4];
    logic want_h_valid_old;
    logic want_h_valid_new;
    logic [15:0] want_h [4];
    logic want_out_valid;
    logic [15:0] want_out_i;
    logic [15:0] want_out_q;

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("BENCH FAIL: no +case=FILE given");
            $finish;
        end
        file = $fopen(case_path, "r");
        if (file == 0) begin
            $display("BENCH FAIL: cannot open %s", case_path);
            $finish;
        end
        void'($fgets(header, file));
        errors = 0;
        compared = 0;
        outputs = 0;
        line_number = 1;
        fields = 20;
        while (fields == 20) begin
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             reset_s, reset_h, reset_q, sample0, sample1,
                             want_s_valid_old, want_s_valid_new, want_s[0], want_s[1], want_s[2], want_s[3],
                             want_h_valid_old, want_h_valid_new, want_h[0], want_h[1], want_h[2], want_h[3],
                             want_out_valid, want_out_i, want_out_q);
            if (fields == 20) begin
                line_number++;
                rst_s_n = reset_s;
                rst_h_n = reset_h;
                rst_q_n = reset_q;
                adc_sample0 = sample0;
                adc_sample1 = sample1;
                @(posedge clk_s);
                #1;
                expect_flag("s_valid_old", line_number, s_valid_old, want_s_valid_old);
                expect_flag("s_valid_new", line_number, s_valid_new, want_s_valid_new);
                if (want_s_valid_old) begin
                    expect_word("s_i_old", line_number, s_i_old, want_s[0]);
                    expect_word("s_q_old", line_number, s_q_old, want_s[1]);
                end
                if (want_s_valid_new) begin
                    expect_word("s_i_new", line_number, s_i_new, want_s[2]);
                    expect_word("s_q_new", line_number, s_q_new, want_s[3]);
                end
                expect_flag("h_valid_old", line_number, h_valid_old, want_h_valid_old);
                expect_flag("h_valid_new", line_number, h_valid_new, want_h_valid_new);
                if (want_h_valid_old) begin
                    expect_word("h_i_old", line_number, h_i_old, want_h[0]);
                    expect_word("h_q_old", line_number, h_q_old, want_h[1]);
                end
                if (want_h_valid_new) begin
                    expect_word("h_i_new", line_number, h_i_new, want_h[2]);
                    expect_word("h_q_new", line_number, h_q_new, want_h[3]);
                end
                expect_flag("out_valid", line_number, out_valid, want_out_valid);
                if (want_out_valid) begin
                    expect_word("out_i", line_number, out_i, want_out_i);
                    expect_word("out_q", line_number, out_q, want_out_q);
                    if (edge_index % 4 == 0)
                        outputs++;
                end
            end
        end
        $fclose(file);
        $display("%0d edges, %0d words compared, %0d outputs from %s", line_number - 1, compared, outputs, case_path);
        if (errors == 0 && outputs > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d mismatches", errors);
        $finish;
    end

    // VALID TIMING
    // After a reset released in all three domains on one clk_q edge, out_valid must rise exactly
    // FIRST_OUTPUT_EDGES clk_s edges later, checked independently of the vectors.
    localparam int FIRST_OUTPUT_EDGES = 132;
    int release_edge;
    logic [2:0] resets_now;
    logic [2:0] resets_before;
    logic out_valid_before;

    initial begin
        release_edge = -1;
        resets_before = 3'b000;
        out_valid_before = 1'b0;
        forever begin
            @(posedge clk_s);
            resets_now = {rst_s_n, rst_h_n, rst_q_n};
            #2;
            if (resets_now != 3'b111)
                release_edge = -1;
            else if (resets_before == 3'b000 && edge_index % 4 == 0)
                release_edge = edge_index;
            if (out_valid && !out_valid_before && release_edge >= 0) begin
                $display("out_valid rose %0d clk_s edges after the release", edge_index - release_edge);
                if (edge_index - release_edge != FIRST_OUTPUT_EDGES) begin
                    errors++;
                    $display("MISMATCH out_valid rose after %0d edges", edge_index - release_edge);
                end
            end
            resets_before = resets_now;
            out_valid_before = out_valid;
        end
    end

    // WATCHDOG
    initial begin
        #(2 * HALF_PERIOD * MAX_EDGES);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
