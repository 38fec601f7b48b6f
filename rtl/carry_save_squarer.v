// ============================================================================
// carry_save_squarer.v
// Square of a signed 12-bit value as sum and carry
// ============================================================================

module carry_save_squarer (
    input  wire [11:0] value,
    output wire [23:0] sum,
    output wire [23:0] carry
);

    // With m the low bits of value ^ sign, value^2 = m^2 + 2ms + s. The rows
    // sum to it exactly, with no offset.
    wire        sign      = value[11];
    wire [10:0] magnitude = value[10:0] ^ {11{sign}};

    // ------------------------------------------------------------ square rows
    // Row i holds m_i at 2i and m_i m_j at i + j + 1 for j > i, so it spans
    // 2i to i + 11. Rows i and i + 6 do not overlap and share a line.
    wire [11*24-1:0] square_rows;

    genvar row;
    generate
        for (row = 0; row < 11; row = row + 1) begin : square
            wire [23:0] diagonal = {23'd0, magnitude[row]} << (2 * row);
            wire [23:0] pairs    = {13'd0, magnitude & {11{magnitude[row]}}} << (row + 1);
            wire [23:0] upper    = pairs & ({24{1'b1}} << (2 * row + 2));

            assign square_rows[row * 24 +: 24] = diagonal | upper;
        end
    endgenerate

    wire [7*24-1:0] rows;

    generate
        for (row = 0; row < 5; row = row + 1) begin : fold
            assign rows[row * 24 +: 24] = square_rows[row * 24 +: 24] | square_rows[(row + 6) * 24 +: 24];
        end
    endgenerate

    assign rows[5 * 24 +: 24] = square_rows[5 * 24 +: 24];
    assign rows[6 * 24 +: 24] = {12'd0, magnitude & {11{sign}}, sign};

    // ------------------------------------------------------------ reduction
    carry_save_tree #(
        .ROWS  (7),
        .WIDTH (24)
    ) tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
