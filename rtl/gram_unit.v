// ============================================================================
// gram_unit.v
// Interferer channel energy of the prefetched bundle
// ============================================================================

module gram_unit (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [95:0] channel,

    output wire [25:0] gram,
    output wire        busy
);

    // ------------------------------------------------------------ port sequence
    // channel must hold from the cycle after start for four cycles
    reg       active;
    reg [1:0] port;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            port <= 2'd0;
        end else if (start) begin
            active <= 1'b1;
            port <= 2'd0;
        end else if (active) begin
            active <= port != 2'd3;
            port <= port + 2'd1;
        end
    end

    // ------------------------------------------------------------ operand stage
    reg        operand_valid;
    reg        operand_first;
    reg [23:0] operand;

    always @(posedge clk) begin
        if (rst)
            operand_valid <= 1'b0;
        else
            operand_valid <= active;
    end

    always @(posedge clk) begin
        operand_first <= port == 2'd0;
        operand <= channel[port * 24 +: 24];
    end

    // ------------------------------------------------------------ product stage
    wire [23:0] square_i_sum;
    wire [23:0] square_i_carry;
    wire [23:0] square_q_sum;
    wire [23:0] square_q_carry;

    carry_save_squarer square_i (
        .value (operand[11:0]),
        .sum   (square_i_sum),
        .carry (square_i_carry)
    );

    carry_save_squarer square_q (
        .value (operand[23:12]),
        .sum   (square_q_sum),
        .carry (square_q_carry)
    );

    reg        product_valid;
    reg        product_first;
    reg [95:0] product_rows;

    always @(posedge clk) begin
        if (rst)
            product_valid <= 1'b0;
        else
            product_valid <= operand_valid;
    end

    always @(posedge clk) begin
        product_first <= operand_first;
        product_rows <= {square_q_carry, square_q_sum, square_i_carry, square_i_sum};
    end

    // ------------------------------------------------------------ accumulate stage
    reg         accumulate_valid;
    reg  [25:0] accumulate_sum;
    reg  [25:0] accumulate_carry;
    wire [25:0] tree_sum;
    wire [25:0] tree_carry;

    carry_save_tree #(
        .ROWS  (6),
        .WIDTH (26)
    ) tree (
        .rows  ({2'd0, product_rows[95:72], 2'd0, product_rows[71:48],
                 2'd0, product_rows[47:24], 2'd0, product_rows[23:0],
                 product_first ? 26'd0 : accumulate_sum,
                 product_first ? 26'd0 : accumulate_carry}),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    always @(posedge clk) begin
        if (rst)
            accumulate_valid <= 1'b0;
        else
            accumulate_valid <= product_valid;
    end

    always @(posedge clk) begin
        if (product_valid) begin
            accumulate_sum <= tree_sum;
            accumulate_carry <= tree_carry;
        end
    end

    // ------------------------------------------------------------ energy
    reg split_valid;

    always @(posedge clk) begin
        if (rst)
            split_valid <= 1'b0;
        else
            split_valid <= accumulate_valid;
    end

    pipelined_adder #(
        .WIDTH (26),
        .LOW   (13)
    ) adder (
        .clk (clk),
        .a   (accumulate_sum),
        .b   (accumulate_carry),
        .sum (gram)
    );

    assign busy = active | operand_valid | product_valid | accumulate_valid | split_valid;

endmodule
