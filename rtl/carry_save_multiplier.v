// ============================================================================
// carry_save_multiplier.v
// Signed 12x12 product left as sum and carry
// ============================================================================

module carry_save_multiplier #(
    parameter NEGATE = 0
) (
    input  wire [11:0] left,
    input  wire [11:0] right,
    output wire [23:0] sum,
    output wire [23:0] carry
);

    // The rows are Baugh-Wooley partial products without their constant, so
    // sum + carry = left * right + 2^23 - 2^12, or -left * right + 2^23 - 2^12
    // + 2^11 with NEGATE. Both lie in 0 to 2^24 - 1, so the rows can be
    // zero-extended and the caller removes the offset once per sum.
    localparam ROWS = NEGATE ? 13 : 12;

    wire [11:0]        multiplicand = NEGATE ? ~left : left;
    wire [ROWS*24-1:0] rows;

    // ------------------------------------------------------------ partial products
    genvar index;
    generate
        for (index = 0; index < 11; index = index + 1) begin : partial
            wire [11:0] bits = {~(multiplicand[11] & right[index]), multiplicand[10:0] & {11{right[index]}}};

            assign rows[index * 24 +: 24] = {12'd0, bits} << index;
        end
    endgenerate

    assign rows[11 * 24 +: 24] = {1'b0, multiplicand[11] & right[11], ~(multiplicand[10:0] & {11{right[11]}}), 11'd0};

    // -a * b is (~a) * b + b, and b enters offset by 2^11 to stay positive
    generate
        if (NEGATE) begin : negation
            assign rows[12 * 24 +: 24] = {12'd0, ~right[11], right[10:0]};
        end
    endgenerate

    // ------------------------------------------------------------ reduction
    carry_save_tree #(
        .ROWS  (ROWS),
        .WIDTH (24)
    ) tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
