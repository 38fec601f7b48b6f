// ============================================================================
// min_tree.v
// Minimum metric over engines and cycles of a tone
// ============================================================================

module min_tree #(
    parameter ENGINES = 8
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [ENGINES-1:0]    cand_valid,
    input  wire [ENGINES-1:0]    cand_live,
    input  wire [40*ENGINES-1:0] cand_metric,
    input  wire [6*ENGINES-1:0]  cand_s,
    input  wire [4*ENGINES-1:0]  cand_n,
    input  wire [1:0]            cand_phase,
    input  wire [7:0]            cand_index,

    output wire                  dec_valid,
    output wire [7:0]            dec_addr,
    output wire [9:0]            dec_data,
    output wire                  busy
);

    localparam ENTRY       = 51;
    localparam HALF        = ENGINES / 2;
    localparam TREE_STAGES = (ENGINES == 16) ? 2 : 1;
    localparam LATENCY     = TREE_STAGES + 1;

    localparam [31:0] LAST_CYCLE = 16 / ENGINES - 1;
    localparam [1:0]  LAST_PHASE = LAST_CYCLE[1:0];

    // ========================================================================
    // Minimum of each half of the engines
    // ========================================================================

    // Entries are packed in engine order, so an earlier entry always holds
    // the lower candidate index.
    wire [ENGINES*ENTRY-1:0] leaves;
    wire [2*ENTRY-1:0]       halves;

    genvar engine;
    genvar half;
    genvar quarter;

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : leaf
            assign leaves[engine*ENTRY +: ENTRY] = {cand_live[engine], cand_metric[40*engine +: 40], cand_n[4*engine +: 4], cand_s[6*engine +: 6]};
        end

        // groups of four, then pairs
        if (ENGINES == 16) begin : sixteen
            wire [4*ENTRY-1:0] quarters;

            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : group
                wire [ENTRY-1:0] winner;
                reg  [ENTRY-1:0] held;

                min_select #(
                    .WAYS (4)
                ) select (
                    .entries (leaves[4*quarter*ENTRY +: 4*ENTRY]),
                    .winner  (winner)
                );

                always @(posedge clk) begin
                    held <= winner;
                end

                assign quarters[quarter*ENTRY +: ENTRY] = held;
            end

            for (half = 0; half < 2; half = half + 1) begin : pair
                wire [ENTRY-1:0] winner;
                reg  [ENTRY-1:0] held;

                min_select #(
                    .WAYS (2)
                ) select (
                    .entries (quarters[2*half*ENTRY +: 2*ENTRY]),
                    .winner  (winner)
                );

                always @(posedge clk) begin
                    held <= winner;
                end

                assign halves[half*ENTRY +: ENTRY] = held;
            end
        end else begin : direct
            for (half = 0; half < 2; half = half + 1) begin : group
                wire [ENTRY-1:0] winner;
                reg  [ENTRY-1:0] held;

                min_select #(
                    .WAYS (HALF)
                ) select (
                    .entries (leaves[half*HALF*ENTRY +: HALF*ENTRY]),
                    .winner  (winner)
                );

                always @(posedge clk) begin
                    held <= winner;
                end

                assign halves[half*ENTRY +: ENTRY] = held;
            end
        end
    endgenerate

    // ========================================================================
    // Control alongside the tree
    // ========================================================================

    wire [TREE_STAGES:0]     line_valid;
    wire [2*TREE_STAGES+1:0] line_phase;
    wire [8*TREE_STAGES+7:0] line_index;

    assign line_valid[0]   = &cand_valid;
    assign line_phase[1:0] = cand_phase;
    assign line_index[7:0] = cand_index;

    genvar stage;

    generate
        for (stage = 0; stage < TREE_STAGES; stage = stage + 1) begin : control
            reg       valid;
            reg [1:0] phase;
            reg [7:0] index;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 1'b0;
                end else begin
                    valid <= line_valid[stage];
                end
            end

            always @(posedge clk) begin
                phase <= line_phase[2*stage +: 2];
                index <= line_index[8*stage +: 8];
            end

            assign line_valid[stage+1]        = valid;
            assign line_phase[2*stage+2 +: 2] = phase;
            assign line_index[8*stage+8 +: 8] = index;
        end
    endgenerate

    // ========================================================================
    // Running minimum over the cycles of a tone
    // ========================================================================

    wire       fold_valid = line_valid[TREE_STAGES];
    wire [1:0] fold_phase = line_phase[2*TREE_STAGES +: 2];
    wire [7:0] fold_index = line_index[8*TREE_STAGES +: 8];

    reg [ENTRY-1:0] best;
    reg [7:0]       best_index;
    reg             done;

    // The running best holds earlier cycles, so it goes first and keeps
    // ties. It is taken as not live in the first cycle of a tone.
    wire             best_live = best[ENTRY-1] & (fold_phase != 2'd0);
    wire [ENTRY-1:0] improved;

    min_select #(
        .WAYS (3)
    ) fold (
        .entries ({halves, best_live, best[ENTRY-2:0]}),
        .winner  (improved)
    );

    always @(posedge clk) begin
        if (fold_valid) begin
            best       <= improved;
            best_index <= fold_index;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= fold_valid & (fold_phase == LAST_PHASE);
        end
    end

    // outputs
    assign dec_valid = done;
    assign dec_addr  = best_index;
    assign dec_data  = best[9:0];
    assign busy      = (|line_valid[TREE_STAGES:1]) | done;

endmodule
