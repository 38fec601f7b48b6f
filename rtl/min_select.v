// ============================================================================
// min_select.v
// Smaller of two candidates, first wins ties
// ============================================================================

module min_select (
    input  wire [50:0] first,
    input  wire [50:0] second,
    output wire [50:0] winner
);

    // entry layout {live, metric[39:0], n[3:0], s[5:0]}
    wire               first_live    = first[50];
    wire               second_live   = second[50];
    wire signed [39:0] first_metric  = first[49:10];
    wire signed [39:0] second_metric = second[49:10];

    wire second_wins = second_live & (~first_live | (second_metric < first_metric));

    assign winner = second_wins ? second : first;

endmodule
