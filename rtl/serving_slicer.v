// ============================================================================
// serving_slicer.v
// Serving level of one residual component
// ============================================================================

module serving_slicer (
    input  wire [18:0] residual,
    input  wire [15:0] gss,
    input  wire [18:0] gss_six,
    input  wire [16:0] gss_less,
    input  wire [18:0] gss_three_less,
    input  wire [1:0]  mod_s,
    output wire [2:0]  level
);

    // r > T is tested as r + ~T >= 0, with ~T = -T - 1. For the negative
    // thresholds ~T is 2g - 1, 4g - 1 or 6g - 1, built from g - 1 and 3g - 1.
    wire [19:0] residual_wide = {residual[18], residual};

    wire [19:0] offset [0:6];

    assign offset[0] = {gss_three_less, 1'b1};
    assign offset[1] = {gss_less[16], gss_less, 2'b11};
    assign offset[2] = {{2{gss_less[16]}}, gss_less, 1'b1};
    assign offset[3] = {20{1'b1}};
    assign offset[4] = ~{3'd0, gss, 1'b0};
    assign offset[5] = ~{2'd0, gss, 2'd0};
    assign offset[6] = ~{1'd0, gss_six};

    // strict comparisons
    wire [6:0] above;

    genvar test;
    generate
        for (test = 0; test < 7; test = test + 1) begin : compare
            wire negative;

            sum_sign #(
                .WIDTH (20)
            ) sign (
                .augend   (residual_wide),
                .addend   (offset[test]),
                .negative (negative)
            );

            assign above[test] = ~negative;
        end
    endgenerate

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
