// ============================================================================
// prefix_adder.v
// Kogge-Stone adder, modulo 2^WIDTH
// ============================================================================

module prefix_adder #(
    parameter WIDTH = 27
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry,
    output wire [WIDTH-1:0] sum
);

    function integer depth;
        input integer span;
        begin
            depth = 0;
            while ((1 << depth) < span)
                depth = depth + 1;
        end
    endfunction

    localparam LEVELS = depth(WIDTH);

    wire [(LEVELS+1)*WIDTH-1:0] generate_bits;
    wire [(LEVELS+1)*WIDTH-1:0] propagate_bits;

    wire [WIDTH-1:0] half = a ^ b;

    // the carry in joins the generate term of bit 0
    assign generate_bits[WIDTH-1:0] = (a & b) | {{(WIDTH-1){1'b0}}, half[0] & carry};
    assign propagate_bits[WIDTH-1:0] = half;

    // ------------------------------------------------------------ prefix levels
    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : stage
            localparam DISTANCE = 1 << level;

            for (position = 0; position < WIDTH; position = position + 1) begin : node
                wire generate_in  = generate_bits[level * WIDTH + position];
                wire propagate_in = propagate_bits[level * WIDTH + position];

                if (position >= DISTANCE) begin : merge
                    assign generate_bits[(level + 1) * WIDTH + position] = generate_in | (propagate_in & generate_bits[level * WIDTH + position - DISTANCE]);
                    assign propagate_bits[(level + 1) * WIDTH + position] = propagate_in & propagate_bits[level * WIDTH + position - DISTANCE];
                end else begin : hold
                    assign generate_bits[(level + 1) * WIDTH + position] = generate_in;
                    assign propagate_bits[(level + 1) * WIDTH + position] = propagate_in;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------ sum bits
    wire [WIDTH-2:0] carries = generate_bits[LEVELS * WIDTH +: WIDTH - 1];

    assign sum = half ^ {carries, carry};

endmodule
