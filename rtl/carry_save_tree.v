// ============================================================================
// carry_save_tree.v
// Wallace reduction of rows to a sum and carry
// ============================================================================

module carry_save_tree #(
    parameter ROWS  = 12,
    parameter WIDTH = 24
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // ------------------------------------------------------------ level sizes
    function integer height;
        input integer level;
        integer index;
        begin
            height = ROWS;
            for (index = 0; index < level; index = index + 1)
                height = height - height / 3;
        end
    endfunction

    function integer base;
        input integer level;
        integer index;
        begin
            base = 0;
            for (index = 0; index < level; index = index + 1)
                base = base + height(index);
        end
    endfunction

    function integer depth;
        input integer count;
        begin
            depth = 0;
            while (count > 2) begin
                count = count - count / 3;
                depth = depth + 1;
            end
        end
    endfunction

    localparam LEVELS = depth(ROWS);
    localparam NODES  = base(LEVELS) + 2;

    wire [NODES*WIDTH-1:0] node;

    assign node[ROWS*WIDTH-1:0] = rows;

    // ------------------------------------------------------------ 3:2 levels
    // Carries out of the top bit are dropped, so the result is exact modulo
    // 2^WIDTH.
    genvar level;
    genvar group;
    genvar spare;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : stage
            localparam COUNT = height(level);
            localparam FIRST = base(level);
            localparam NEXT  = base(level + 1);

            for (group = 0; group < COUNT / 3; group = group + 1) begin : adder
                wire [WIDTH-1:0] a = node[(FIRST + 3 * group) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = node[(FIRST + 3 * group + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = node[(FIRST + 3 * group + 2) * WIDTH +: WIDTH];

                assign node[(NEXT + 2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
                assign node[(NEXT + 2 * group + 1) * WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
            end

            for (spare = 0; spare < COUNT % 3; spare = spare + 1) begin : pass
                assign node[(NEXT + 2 * (COUNT / 3) + spare) * WIDTH +: WIDTH] = node[(FIRST + 3 * (COUNT / 3) + spare) * WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign sum = node[(NODES - 2) * WIDTH +: WIDTH];
    assign carry = node[(NODES - 1) * WIDTH +: WIDTH];

endmodule
