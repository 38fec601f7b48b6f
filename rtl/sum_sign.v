// ============================================================================
// sum_sign.v
// Sign of a sum of two words
// ============================================================================

module sum_sign #(
    parameter WIDTH = 20
) (
    input  wire [WIDTH-1:0] augend,
    input  wire [WIDTH-1:0] addend,
    output wire             negative
);

    // The carry into the top bit is set exactly when the lower bits of one
    // word exceed the inverted lower bits of the other. Written this way the
    // test maps to a comparator and not to an adder.
    wire top_carry = augend[WIDTH-2:0] > ~addend[WIDTH-2:0];

    assign negative = augend[WIDTH-1] ^ addend[WIDTH-1] ^ top_carry;

endmodule
