// ============================================================================
// pipelined_adder.v
// Two-cycle adder, low half then high half
// ============================================================================

module pipelined_adder #(
    parameter WIDTH = 27,
    parameter LOW   = 14
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output reg  [WIDTH-1:0] sum
);

    localparam HIGH = WIDTH - LOW;

    // ------------------------------------------------------------ low half
    wire [LOW:0] low_total;

    prefix_adder #(
        .WIDTH (LOW + 1)
    ) low_adder (
        .a     ({1'b0, a[LOW-1:0]}),
        .b     ({1'b0, b[LOW-1:0]}),
        .carry (1'b0),
        .sum   (low_total)
    );

    reg [LOW-1:0]  low_sum;
    reg            low_carry;
    reg [HIGH-1:0] high_a;
    reg [HIGH-1:0] high_b;

    always @(posedge clk) begin
        low_sum <= low_total[LOW-1:0];
        low_carry <= low_total[LOW];
        high_a <= a[WIDTH-1:LOW];
        high_b <= b[WIDTH-1:LOW];
    end

    // ------------------------------------------------------------ high half
    wire [HIGH-1:0] high_total;

    prefix_adder #(
        .WIDTH (HIGH)
    ) high_adder (
        .a     (high_a),
        .b     (high_b),
        .carry (low_carry),
        .sum   (high_total)
    );

    always @(posedge clk) begin
        sum <= {high_total, low_sum};
    end

endmodule
