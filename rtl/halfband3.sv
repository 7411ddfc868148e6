// Third halfband: decimates the clk_h pair stream by two to 307.2 MS/s on clk_q.
module halfband3 (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid_old,
    input  logic               in_valid_new,
    input  logic signed [15:0] in_i_old,
    input  logic signed [15:0] in_q_old,
    input  logic signed [15:0] in_i_new,
    input  logic signed [15:0] in_q_new,
    output logic               out_valid,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q
);

    localparam int TAPS = 47;
    localparam int PAIRS = (TAPS + 1) / 4;
    localparam logic signed [19:0] ROUNDING = 20'sd8;  // the truncation bias is below half a guard LSB

    // CAPTURE AND HISTORY
    // Rail 0 is I, rail 1 is Q. New-phase samples feed the side taps, old-phase ones the centre tap.
    logic signed [15:0] new_history [2][2 * PAIRS];
    logic signed [15:0] old_history [2][PAIRS];
    logic [5:0] history_count;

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
            history_count <= 6'd1;
        else if (history_count >= 6'(TAPS - 2))
            history_count <= 6'(TAPS);
        else
            history_count <= history_count + 6'd2;
    end

    // CONSTANT PRODUCTS
    // Terms below a sixteenth of the output LSB are truncated.
    logic signed [19:0] near_product [2];    // taps 1 to 4
    logic signed [19:0] middle_product [2];  // taps 5 to 8
    logic signed [19:0] far_product [2];     // taps 9 to 12
    logic signed [15:0] centre [2];

    for (genvar rail = 0; rail < 2; rail++) begin : g_rail
        logic signed [19:0] pre_sum [1:PAIRS];
        logic signed [19:0] tap_product [1:PAIRS];

        for (genvar tap = 1; tap <= PAIRS; tap++) begin : g_pre_sum
            assign pre_sum[tap] = 20'(new_history[rail][PAIRS - tap]) + 20'(new_history[rail][PAIRS - 1 + tap]);
        end

        // Coefficients over 2^16
        assign tap_product[1] = (pre_sum[1] <<< 2) + pre_sum[1] + (pre_sum[1] >>> 4) + (pre_sum[1] >>> 10);             // 20740
        assign tap_product[2] = (pre_sum[2] >>> 1) - (pre_sum[2] <<< 1) - (pre_sum[2] >>> 3) + (pre_sum[2] >>> 6)
                              - (pre_sum[2] >>> 10);                                                                   // -6596
        assign tap_product[3] = pre_sum[3] - (pre_sum[3] >>> 3) + (pre_sum[3] >>> 8) + (pre_sum[3] >>> 11);            // 3602
        assign tap_product[4] = (pre_sum[4] >>> 6) - (pre_sum[4] >>> 1) - (pre_sum[4] >>> 4) + (pre_sum[4] >>> 8)
                              - (pre_sum[4] >>> 10);                                                                   // -2228
        assign tap_product[5] = (pre_sum[5] >>> 1) - (pre_sum[5] >>> 3) - (pre_sum[5] >>> 5) + (pre_sum[5] >>> 8);     // 1424
        assign tap_product[6] = (pre_sum[6] >>> 5) - (pre_sum[6] >>> 2) - (pre_sum[6] >>> 9);                           // -904
        assign tap_product[7] = (pre_sum[7] >>> 3) + (pre_sum[7] >>> 6) - (pre_sum[7] >>> 8) - (pre_sum[7] >>> 11);    // 558
        assign tap_product[8] = -(pre_sum[8] >>> 4) - (pre_sum[8] >>> 6) - (pre_sum[8] >>> 9);                          // -328
        assign tap_product[9] = (pre_sum[9] >>> 4) - (pre_sum[9] >>> 6) - (pre_sum[9] >>> 8) + (pre_sum[9] >>> 10);    // 180
        assign tap_product[10] = (pre_sum[10] >>> 7) + (pre_sum[10] >>> 9) - (pre_sum[10] >>> 5);                       // -88
        assign tap_product[11] = (pre_sum[11] >>> 7) + (pre_sum[11] >>> 9) - (pre_sum[11] >>> 11);                      // 38
        assign tap_product[12] = (pre_sum[12] >>> 10) - (pre_sum[12] >>> 8);                                            // -12

        always_ff @(posedge clk) begin
            centre[rail] <= old_history[rail][PAIRS - 1];
            near_product[rail] <= tap_product[1] + tap_product[2] + tap_product[3] + tap_product[4];
            middle_product[rail] <= tap_product[5] + tap_product[6] + tap_product[7] + tap_product[8];
            far_product[rail] <= tap_product[9] + tap_product[10] + tap_product[11] + tap_product[12];
        end
    end

    // OUTPUT
    logic signed [19:0] centre_term [2];

    assign centre_term[0] = 20'(centre[0]) <<< 3;
    assign centre_term[1] = 20'(centre[1]) <<< 3;

    always_ff @(posedge clk) begin
        out_i <= 16'((near_product[0] + middle_product[0] + far_product[0] + centre_term[0] + ROUNDING) >>> 4);
        out_q <= 16'((near_product[1] + middle_product[1] + far_product[1] + centre_term[1] + ROUNDING) >>> 4);
    end

    // VALID FLAGS
    logic product_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            product_valid <= history_count == 6'(TAPS);
            out_valid <= product_valid;
        end
    end

endmodule
