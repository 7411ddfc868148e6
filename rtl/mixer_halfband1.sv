// Mixes the ADC stream by fs/4 and decimates it by two with the first halfband.
module mixer_halfband1 (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               h_high,       // clk_h level after the last edge
    input  logic signed [11:0] adc_sample0,
    input  logic signed [11:0] adc_sample1,
    output logic               pair_valid_old,
    output logic               pair_valid_new,
    output logic signed [15:0] pair_i_old,
    output logic signed [15:0] pair_q_old,
    output logic signed [15:0] pair_i_new,
    output logic signed [15:0] pair_q_new
);

    localparam int HISTORY_PAIRS = 6;
    localparam logic signed [19:0] ROUNDING = 20'sd7;  // half an LSB less the truncation bias

    // INPUT REGISTERS AND HISTORY
    logic signed [11:0] sample0_history [3];
    logic signed [11:0] sample1_history [HISTORY_PAIRS - 1];  // the operand registers take the oldest a cycle early
    logic [2:0] fill_count;
    logic pair_odd;  // parity of the pair in sample*_history[0]

    always_ff @(posedge clk) begin
        sample0_history[0] <= adc_sample0;
        sample1_history[0] <= adc_sample1;
        for (int tap = 1; tap < 3; tap++)
            sample0_history[tap] <= sample0_history[tap - 1];
        for (int tap = 1; tap < HISTORY_PAIRS - 1; tap++)
            sample1_history[tap] <= sample1_history[tap - 1];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_count <= '0;
            pair_odd <= 1'b1;
        end else begin
            if (fill_count != 3'(HISTORY_PAIRS))
                fill_count <= fill_count + 3'd1;
            pair_odd <= !pair_odd;
        end
    end

    // MIXER SIGN AND DIFFERENCES
    // The mixer turns every other pair's sign, so on odd pairs the differences take their
    // operands swapped and the I sample is negated.
    logic difference_valid;
    logic signed [12:0] in_phase;
    logic signed [12:0] inner_difference;
    logic signed [12:0] middle_difference;
    logic signed [12:0] outer_difference;

    // Operands are chosen one edge early from the history as it will stand, so the
    // difference registers see one subtractor and no multiplexer.
    logic next_pair_odd;
    logic signed [11:0] inner_minuend;
    logic signed [11:0] inner_subtrahend;
    logic signed [11:0] middle_minuend;
    logic signed [11:0] middle_subtrahend;
    logic signed [11:0] outer_minuend;
    logic signed [11:0] outer_subtrahend;

    assign next_pair_odd = !rst_n | !pair_odd;

    always_ff @(posedge clk) begin
        inner_minuend <= next_pair_odd ? sample1_history[1] : sample1_history[2];
        inner_subtrahend <= next_pair_odd ? sample1_history[2] : sample1_history[1];
        middle_minuend <= next_pair_odd ? sample1_history[0] : sample1_history[3];
        middle_subtrahend <= next_pair_odd ? sample1_history[3] : sample1_history[0];
        outer_minuend <= next_pair_odd ? adc_sample1 : sample1_history[4];
        outer_subtrahend <= next_pair_odd ? sample1_history[4] : adc_sample1;
    end

    always_ff @(posedge clk) begin
        in_phase <= pair_odd ? -13'(sample0_history[2]) : 13'(sample0_history[2]);
        inner_difference <= 13'(inner_minuend) - 13'(inner_subtrahend);
        middle_difference <= 13'(middle_minuend) - 13'(middle_subtrahend);
        outer_difference <= 13'(outer_minuend) - 13'(outer_subtrahend);
    end

    // CONSTANT PRODUCTS
    // Terms below a sixteenth of the output LSB are truncated, and ROUNDING takes back their mean.
    logic signed [19:0] inner_wide;
    logic signed [19:0] middle_wide;
    logic signed [19:0] outer_wide;
    logic product_valid;
    logic signed [12:0] in_phase_delayed;
    logic signed [19:0] inner_product;   // 607, with ROUNDING added
    logic signed [19:0] outer_product;   // 111 and 16

    assign inner_wide = 20'(inner_difference);
    assign middle_wide = 20'(middle_difference);
    assign outer_wide = 20'(outer_difference);

    always_ff @(posedge clk) begin
        in_phase_delayed <= in_phase;
        // ROUNDING goes in here, so the output sum has two operands
        inner_product <= (inner_wide <<< 6) + (inner_wide <<< 4) - (inner_wide <<< 2) - (inner_wide >>> 3) + ROUNDING;
        outer_product <= (middle_wide <<< 4) - (middle_wide <<< 1) - (middle_wide >>> 3) + (outer_wide <<< 1);
    end

    // OUTPUT SAMPLE
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;
    logic signed [15:0] result_i;
    logic signed [15:0] result_q;
    logic result_valid;

    assign sum_i = {in_phase_delayed, 3'b000};
    assign sum_q = 16'((inner_product + outer_product) >>> 4);

    always_ff @(posedge clk) begin
        result_i <= sum_i;
        result_q <= sum_q;
    end

    // OUTPUT PAIR
    // The pair loads only on edges where clk_h falls and then holds for two cycles, so a clk_h
    // capture never meets data launched on its own edge. Zero-delay simulation then pairs the
    // samples exactly as the silicon does.
    always_ff @(posedge clk) begin
        if (h_high) begin
            pair_i_new <= sum_i;
            pair_q_new <= sum_q;
            pair_i_old <= result_i;
            pair_q_old <= result_q;
        end
    end

    // VALID FLAGS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            product_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            difference_valid <= fill_count == 3'(HISTORY_PAIRS);
            product_valid <= difference_valid;
            result_valid <= product_valid;
        end
    end

    // The pair flags also wait for a load edge in reset. The flags they load from are cleared
    // by the reset, so the pair is invalid before the next clk_h capture either way.
    always_ff @(posedge clk) begin
        if (h_high) begin
            if (!rst_n) begin
                pair_valid_new <= 1'b0;
                pair_valid_old <= 1'b0;
            end else begin
                pair_valid_new <= product_valid;
                pair_valid_old <= result_valid;
            end
        end
    end

endmodule
