// ============================================================================
// serving_slicer.v
// Serving level of one residual component
// ============================================================================

module serving_slicer (
    input  wire [19:0] residual_sum,
    input  wire [19:0] residual_carry,
    input  wire [15:0] gss,
    input  wire [1:0]  mod_s,
    output wire [2:0]  level
);

    // The residual arrives in carry-save form. Every test below is the sign
    // of one short sum of rows, taken modulo 2^20, where r - 6 g_ss fits.
    wire [19:0] two  = {3'd0, gss, 1'b0};
    wire [19:0] four = {2'd0, gss, 2'd0};

    // r > -t as r + t - 1 >= 0, r > t as t - r < 0
    wire [19:0] over_minus_six  = residual_sum + residual_carry + two + four - 20'd1;
    wire [19:0] over_minus_four = residual_sum + residual_carry + four - 20'd1;
    wire [19:0] over_minus_two  = residual_sum + residual_carry + two - 20'd1;
    wire [19:0] over_zero       = residual_sum + residual_carry - 20'd1;
    wire [19:0] under_two       = two - residual_sum - residual_carry;
    wire [19:0] under_four      = four - residual_sum - residual_carry;
    wire [19:0] under_six       = two + four - residual_sum - residual_carry;

    // strict comparisons
    wire [6:0] above;
    assign above[0] = ~over_minus_six[19];
    assign above[1] = ~over_minus_four[19];
    assign above[2] = ~over_minus_two[19];
    assign above[3] = ~over_zero[19];
    assign above[4] = under_two[19];
    assign above[5] = under_four[19];
    assign above[6] = under_six[19];

    // Thresholds outside the modulation are forced, which keeps a thermometer
    // code whose count is the level index u of every modulation.
    wire qpsk  = mod_s == 2'd0;
    wire qam64 = mod_s[1];
    wire [6:0] step;
    assign step[0] = above[0] | ~qam64;
    assign step[1] = above[1] | ~qam64;
    assign step[2] = above[2] | qpsk;
    assign step[3] = above[3];
    assign step[4] = above[4] & ~qpsk;
    assign step[5] = above[5] & qam64;
    assign step[6] = above[6] & qam64;

    // thermometer to binary
    assign level[2] = step[3];
    assign level[1] = (step[1] & ~step[3]) | step[5];
    assign level[0] = (step[0] & ~step[1]) | (step[2] & ~step[3]) | (step[4] & ~step[5]) | step[6];

endmodule
