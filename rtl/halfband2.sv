// Second halfband: decimates the clk_s pair stream by two on clk_h.
module halfband2 (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid_old,
    input  logic               in_valid_new,
    input  logic signed [15:0] in_i_old,
    input  logic signed [15:0] in_q_old,
    input  logic signed [15:0] in_i_new,
    input  logic signed [15:0] in_q_new,
    output logic               pair_valid_old,
    output logic               pair_valid_new,
    output logic signed [15:0] pair_i_old,
    output logic signed [15:0] pair_q_old,
    output logic signed [15:0] pair_i_new,
    output logic signed [15:0] pair_q_new
);

    localparam int TAPS = 15;
    localparam int PAIRS = (TAPS + 1) / 4;
    localparam logic signed [19:0] ROUNDING = 20'sd7;  // half an LSB less the truncation bias

    // CAPTURE AND HISTORY
    // Rail 0 is I, rail 1 is Q. New-phase samples feed the side taps, old-phase ones the centre tap.
    logic signed [15:0] new_history [2][2 * PAIRS];
    logic signed [15:0] old_history [2][PAIRS];
    logic [3:0] history_count;

    always_ff @(posedge clk) begin
        new_history[0][0] <= in_i_new;
        new_history[1][0] <= in_q_new;
        old_history[0][0] <= in_i_old;
        old_history[1][0] <= in_q_old;
        for (int rail = 0; rail < 2; rail++) begin
            for (int tap = 1; tap < 2 * PAIRS; tap++)
                new_history[rail][tap] <= new_history[rail][tap - 1];
            for (int tap = 1; tap < PAIRS; tap++)
                old_history[rail][tap] <= old_history[rail][tap - 1];
        end
    end

    // Counts the consecutive valid inputs that end at the newest one, up to the filter length.
    always_ff @(posedge clk) begin
        if (!rst_n)
            history_count <= '0;
        else if (!in_valid_new)
            history_count <= '0;
        else if (!in_valid_old)
            history_count <= 4'd1;
        else if (history_count >= 4'(TAPS - 2))
            history_count <= 4'(TAPS);
        else
            history_count <= history_count + 4'd2;
    end

    // CONSTANT PRODUCTS
    // Terms below a sixteenth of the output LSB are truncated, and ROUNDING takes back their mean.
    logic signed [19:0] inner_product [2];   // 2480 and -547
    logic signed [19:0] outer_product [2];   // 133 and -18
    logic signed [15:0] centre [2];

    for (genvar rail = 0; rail < 2; rail++) begin : g_rail
        logic signed [19:0] pre_sum [1:PAIRS];

        for (genvar tap = 1; tap <= PAIRS; tap++) begin : g_pre_sum
            assign pre_sum[tap] = 20'(new_history[rail][PAIRS - tap]) + 20'(new_history[rail][PAIRS - 1 + tap]);
        end

        always_ff @(posedge clk) begin
            centre[rail] <= old_history[rail][PAIRS - 1];
            inner_product[rail] <= (pre_sum[1] <<< 2) + pre_sum[1] - (pre_sum[1] >>> 3) - (pre_sum[1] >>> 5)
                                 - pre_sum[2] - (pre_sum[2] >>> 4) - (pre_sum[2] >>> 7) + (pre_sum[2] >>> 9);
            outer_product[rail] <= (pre_sum[3] >>> 2) + (pre_sum[3] >>> 7) + (pre_sum[3] >>> 9)
                                 - (pre_sum[4] >>> 5) - (pre_sum[4] >>> 8);
        end
    end

    // OUTPUT PAIR
    logic signed [19:0] centre_term [2];

    assign centre_term[0] = 20'(centre[0]) <<< 3;
    assign centre_term[1] = 20'(centre[1]) <<< 3;

    always_ff @(posedge clk) begin
        pair_i_new <= 16'((inner_product[0] + outer_product[0] + centre_term[0] + ROUNDING) >>> 4);
        pair_q_new <= 16'((inner_product[1] + outer_product[1] + centre_term[1] + ROUNDING) >>> 4);
        pair_i_old <= pair_i_new;
        pair_q_old <= pair_q_new;
    end

    // VALID FLAGS
    logic product_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            pair_valid_new <= 1'b0;
            pair_valid_old <= 1'b0;
        end else begin
            product_valid <= history_count == 4'(TAPS);
            pair_valid_new <= product_valid;
            pair_valid_old <= pair_valid_new;
        end
    end

endmodule
