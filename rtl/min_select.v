// ============================================================================
// min_select.v
// Smallest of several candidates, earlier wins ties
// ============================================================================

module min_select #(
    parameter WAYS = 2
) (
    input  wire [51*WAYS-1:0] entries,
    output reg  [50:0]        winner
);

    // Entries are {live, metric[39:0], n[3:0], s[5:0]}, with entry 0 the
    // earliest. Every pair is compared at once, so the depth is one
    // comparator and a one-hot select for any number of ways.
    wire [WAYS*WAYS-1:0] later_wins;

    genvar first;
    genvar second;
    generate
        for (first = 0; first < WAYS; first = first + 1) begin : row
            for (second = 0; second < WAYS; second = second + 1) begin : column
                if (second > first) begin : pair
                    wire               first_live    = entries[51*first+50];
                    wire               second_live   = entries[51*second+50];
                    wire signed [39:0] first_metric  = entries[51*first+10 +: 40];
                    wire signed [39:0] second_metric = entries[51*second+10 +: 40];

                    assign later_wins[WAYS*first+second] = second_live & (~first_live | (second_metric < first_metric));
                end else begin : unused
                    assign later_wins[WAYS*first+second] = 1'b0;
                end
            end
        end
    endgenerate

    // one-hot winner
    reg [WAYS-1:0] wins;

    integer way;
    integer other;

    always @(*) begin
        for (way = 0; way < WAYS; way = way + 1) begin
            wins[way] = 1'b1;
            for (other = 0; other < WAYS; other = other + 1) begin
                if (other < way) begin
                    wins[way] = wins[way] & later_wins[WAYS*other+way];
                end
                if (other > way) begin
                    wins[way] = wins[way] & ~later_wins[WAYS*way+other];
                end
            end
        end
    end

    always @(*) begin
        winner = 51'd0;
        for (way = 0; way < WAYS; way = way + 1) begin
            winner = winner | ({51{wins[way]}} & entries[51*way +: 51]);
        end
    end

endmodule
