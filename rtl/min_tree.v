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

    localparam ENTRY      = 51;
    localparam LAST_PHASE = 16 / ENGINES - 1;
    localparam TREE_STAGES = (ENGINES == 16) ? 2 : 1;
    localparam LATENCY    = TREE_STAGES + 1;

    // ========================================================================
    // Comparator tree
    // ========================================================================

    // Node i has children 2i and 2i+1, and engine e is leaf ENGINES+e, so the
    // first child always holds the lower candidate index.
    wire [2*ENGINES*ENTRY-1:0] node;

    assign node[ENTRY-1:0] = {ENTRY{1'b0}};

    genvar e;
    genvar i;
    genvar stage;

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : leaf
            assign node[(ENGINES+e)*ENTRY +: ENTRY] = {cand_live[e], cand_metric[40*e +: 40], cand_n[4*e +: 4], cand_s[6*e +: 6]};
        end

        // Nodes at odd depth are registered. With the fold at the root this
        // gives two comparator levels per stage and a single level first.
        for (i = 1; i < ENGINES; i = i + 1) begin : inner
            wire [ENTRY-1:0] winner;

            min_select select (
                .first  (node[2*i*ENTRY +: ENTRY]),
                .second (node[(2*i+1)*ENTRY +: ENTRY]),
                .winner (winner)
            );

            if ((i >= 2 && i < 4) || (i >= 8 && i < 16)) begin : staged
                reg [ENTRY-1:0] held;

                always @(posedge clk) begin
                    held <= winner;
                end

                assign node[i*ENTRY +: ENTRY] = held;
            end else begin : direct
                assign node[i*ENTRY +: ENTRY] = winner;
            end
        end
    endgenerate

    // ========================================================================
    // Control alongside the tree
    // ========================================================================

    wire [TREE_STAGES:0]     line_valid;
    wire [2*TREE_STAGES+1:0] line_phase;
    wire [8*TREE_STAGES+7:0] line_index;

    assign line_valid[0]   = cand_valid[0];
    assign line_phase[1:0] = cand_phase;
    assign line_index[7:0] = cand_index;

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

            assign line_valid[stage+1]         = valid;
            assign line_phase[2*stage+2 +: 2]  = phase;
            assign line_index[8*stage+8 +: 8]  = index;
        end
    endgenerate

    // ========================================================================
    // Running minimum over the cycles of a tone
    // ========================================================================

    wire             fold_valid = line_valid[TREE_STAGES];
    wire [1:0]       fold_phase = line_phase[2*TREE_STAGES +: 2];
    wire [7:0]       fold_index = line_index[8*TREE_STAGES +: 8];
    wire [ENTRY-1:0] root       = node[ENTRY +: ENTRY];
    wire [ENTRY-1:0] improved;

    reg [ENTRY-1:0] best;
    reg [7:0]       best_index;
    reg             done;

    // Earlier cycles hold lower candidate indices, so the running best
    // goes first and keeps ties.
    min_select fold (
        .first  (best),
        .second (root),
        .winner (improved)
    );

    always @(posedge clk) begin
        if (fold_valid) begin
            best       <= (fold_phase == 2'd0) ? root : improved;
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
