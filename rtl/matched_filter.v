// ============================================================================
// matched_filter.v
// Matched filter and Gram terms of each tone
// ============================================================================

module matched_filter #(
    parameter ENGINES = 8
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         tone_valid,
    input  wire [1:0]   tone_phase,
    input  wire [191:0] tone_word,
    input  wire [7:0]   tone_index,
    input  wire         bundle_first,

    input  wire         next_load,
    input  wire [95:0]  next_hi,
    input  wire [1:0]   next_mod_s,
    input  wire         next_mod_i,

    output reg          terms_valid,
    output reg  [1:0]   terms_phase,
    output reg  [7:0]   terms_index,
    output reg  [138:0] terms,
    output wire         busy
);

    localparam CYCLES_PER_TONE = 16 / ENGINES;
    localparam PORTS_PER_CYCLE = ENGINES / 4;
    localparam LATENCY         = CYCLES_PER_TONE + 8;

    localparam [31:0] LAST_CYCLE = CYCLES_PER_TONE - 1;
    localparam [1:0]  LAST_PHASE = LAST_CYCLE[1:0];

    localparam PRODUCTS = 14;
    localparam TERMS    = 7;
    localparam ROWS     = 4 * PORTS_PER_CYCLE;

    // Within a port, term t (zs_I, zs_Q, g_ss, gsi_I, gsi_Q, zi_I and zi_Q in
    // order) adds products 2t and 2t + 1. The second product of zs_Q, gsi_Q
    // and zi_Q is negated, and g_ss adds two squares.
    localparam [PRODUCTS-1:0] NEGATED_PRODUCTS = 14'b10001000001000;
    localparam [TERMS-1:0]    NEGATED_TERMS    = 7'b1010010;
    localparam [TERMS-1:0]    SQUARED_TERMS    = 7'b0000100;

    // Every multiplier product carries an offset of 2^23 - 2^12, plus 2^11
    // when negated, and squares carry none. A tone sums four ports, and its
    // first cycle starts the sum from minus these offsets.
    localparam [26:0] OFFSET             = 27'd8384512;
    localparam [26:0] CORRECTION         = 27'd0 - 8 * OFFSET;
    localparam [26:0] NEGATED_CORRECTION = 27'd0 - 8 * OFFSET - 4 * 2048;

    // ------------------------------------------------------------ bundle parameters
    reg  [95:0] prefetch_hi;
    reg  [1:0]  prefetch_mod_s;
    reg         prefetch_mod_i;
    wire [25:0] prefetch_gram;
    wire        gram_busy;

    always @(posedge clk) begin
        if (next_load) begin
            prefetch_hi <= next_hi;
            prefetch_mod_s <= next_mod_s;
            prefetch_mod_i <= next_mod_i;
        end
    end

    gram_unit energy (
        .clk     (clk),
        .rst     (rst),
        .start   (next_load),
        .channel (prefetch_hi),
        .gram    (prefetch_gram),
        .busy    (gram_busy)
    );

    reg [95:0] bundle_hi;
    reg [25:0] bundle_gram;
    reg [1:0]  bundle_mod_s;
    reg        bundle_mod_i;

    // serving modulation 3 is taken as 64QAM
    always @(posedge clk) begin
        if (tone_valid & bundle_first) begin
            bundle_hi <= prefetch_hi;
            bundle_gram <= prefetch_gram;
            bundle_mod_s <= prefetch_mod_s[1] ? 2'd2 : prefetch_mod_s;
            bundle_mod_i <= prefetch_mod_i;
        end
    end

    // ------------------------------------------------------------ operand control
    // A bundle's first tone reads the prefetch register directly, because the
    // bundle register takes its copy only at the end of that cycle.
    wire [1:0]  group           = tone_phase & LAST_PHASE;
    wire [95:0] interferer_word = bundle_first ? prefetch_hi : bundle_hi;

    reg       operand_valid;
    reg       operand_first;
    reg       operand_last;
    reg       operand_bundle;
    reg [7:0] operand_index;

    always @(posedge clk) begin
        if (rst)
            operand_valid <= 1'b0;
        else
            operand_valid <= tone_valid;
    end

    always @(posedge clk) begin
        operand_first <= group == 2'd0;
        operand_last <= group == LAST_PHASE;
        operand_bundle <= bundle_first;
        operand_index <= tone_index;
    end

    // ------------------------------------------------------------ product control
    reg       product_valid;
    reg       product_first;
    reg       product_last;
    reg       product_bundle;
    reg [7:0] product_index;

    always @(posedge clk) begin
        if (rst)
            product_valid <= 1'b0;
        else
            product_valid <= operand_valid;
    end

    always @(posedge clk) begin
        product_first <= operand_first;
        product_last <= operand_last;
        product_bundle <= operand_bundle;
        product_index <= operand_index;
    end

    // ------------------------------------------------------------ port slots
    // product rows, by term and then slot
    wire [TERMS*ROWS*27-1:0] product_rows;

    genvar slot;
    genvar product;
    genvar term;
    generate
        for (slot = 0; slot < PORTS_PER_CYCLE; slot = slot + 1) begin : port_slot
            wire [31:0] port = group * PORTS_PER_CYCLE + slot;

            // operand stage
            reg [23:0] sample;
            reg [23:0] serving;
            reg [23:0] interferer;

            always @(posedge clk) begin
                sample <= tone_word[port * 24 +: 24];
                serving <= tone_word[96 + port * 24 +: 24];
                interferer <= interferer_word[port * 24 +: 24];
            end

            wire [11:0] sample_i     = sample[11:0];
            wire [11:0] sample_q     = sample[23:12];
            wire [11:0] serving_i    = serving[11:0];
            wire [11:0] serving_q    = serving[23:12];
            wire [11:0] interferer_i = interferer[11:0];
            wire [11:0] interferer_q = interferer[23:12];

            // operand pairs of the multipliers
            wire [12*12-1:0] left;
            wire [12*12-1:0] right;

            assign left[0 * 12 +: 12] = serving_i;
            assign right[0 * 12 +: 12] = sample_i;
            assign left[1 * 12 +: 12] = serving_q;
            assign right[1 * 12 +: 12] = sample_q;
            assign left[2 * 12 +: 12] = serving_i;
            assign right[2 * 12 +: 12] = sample_q;
            assign left[3 * 12 +: 12] = serving_q;
            assign right[3 * 12 +: 12] = sample_i;

            assign left[4 * 12 +: 12] = serving_i;
            assign right[4 * 12 +: 12] = interferer_i;
            assign left[5 * 12 +: 12] = serving_q;
            assign right[5 * 12 +: 12] = interferer_q;
            assign left[6 * 12 +: 12] = serving_i;
            assign right[6 * 12 +: 12] = interferer_q;
            assign left[7 * 12 +: 12] = serving_q;
            assign right[7 * 12 +: 12] = interferer_i;

            assign left[8 * 12 +: 12] = interferer_i;
            assign right[8 * 12 +: 12] = sample_i;
            assign left[9 * 12 +: 12] = interferer_q;
            assign right[9 * 12 +: 12] = sample_q;
            assign left[10 * 12 +: 12] = interferer_i;
            assign right[10 * 12 +: 12] = sample_q;
            assign left[11 * 12 +: 12] = interferer_q;
            assign right[11 * 12 +: 12] = sample_i;

            // product stage
            wire [PRODUCTS*24-1:0] multiplier_sum;
            wire [PRODUCTS*24-1:0] multiplier_carry;

            carry_save_squarer square_i (
                .value (serving_i),
                .sum   (multiplier_sum[4 * 24 +: 24]),
                .carry (multiplier_carry[4 * 24 +: 24])
            );

            carry_save_squarer square_q (
                .value (serving_q),
                .sum   (multiplier_sum[5 * 24 +: 24]),
                .carry (multiplier_carry[5 * 24 +: 24])
            );

            for (product = 0; product < 12; product = product + 1) begin : multiplier
                localparam POSITION = product < 4 ? product : product + 2;

                carry_save_multiplier #(
                    .NEGATE (NEGATED_PRODUCTS[POSITION])
                ) unit (
                    .left  (left[product * 12 +: 12]),
                    .right (right[product * 12 +: 12]),
                    .sum   (multiplier_sum[POSITION * 24 +: 24]),
                    .carry (multiplier_carry[POSITION * 24 +: 24])
                );
            end

            reg [PRODUCTS*24-1:0] product_sum;
            reg [PRODUCTS*24-1:0] product_carry;

            always @(posedge clk) begin
                product_sum <= multiplier_sum;
                product_carry <= multiplier_carry;
            end

            for (term = 0; term < TERMS; term = term + 1) begin : rows
                localparam FIRST = (term * PORTS_PER_CYCLE + slot) * 4;

                assign product_rows[FIRST * 27 +: 27] = {3'd0, product_sum[2 * term * 24 +: 24]};
                assign product_rows[(FIRST + 1) * 27 +: 27] = {3'd0, product_carry[2 * term * 24 +: 24]};
                assign product_rows[(FIRST + 2) * 27 +: 27] = {3'd0, product_sum[(2 * term + 1) * 24 +: 24]};
                assign product_rows[(FIRST + 3) * 27 +: 27] = {3'd0, product_carry[(2 * term + 1) * 24 +: 24]};
            end
        end
    endgenerate

    // ------------------------------------------------------------ partial control
    reg       partial_valid;
    reg       partial_first;
    reg       partial_last;
    reg       partial_bundle;
    reg [7:0] partial_index;

    always @(posedge clk) begin
        if (rst)
            partial_valid <= 1'b0;
        else
            partial_valid <= product_valid;
    end

    always @(posedge clk) begin
        partial_first <= product_first;
        partial_last <= product_last;
        partial_bundle <= product_bundle;
        partial_index <= product_index;
    end

    // ------------------------------------------------------------ accumulate control
    reg        accumulate_valid;
    reg        accumulate_last;
    reg [7:0]  accumulate_index;
    reg [25:0] accumulate_gram;
    reg [1:0]  accumulate_mod_s;
    reg        accumulate_mod_i;

    always @(posedge clk) begin
        if (rst)
            accumulate_valid <= 1'b0;
        else
            accumulate_valid <= partial_valid;
    end

    always @(posedge clk) begin
        accumulate_last <= partial_last;
        accumulate_index <= partial_index;
    end

    // The bundle registers change at most once in 12 cycles, and a bundle's
    // first tone reaches this stage three cycles after they load.
    always @(posedge clk) begin
        if (partial_valid & partial_first & partial_bundle) begin
            accumulate_gram <= bundle_gram;
            accumulate_mod_s <= bundle_mod_s;
            accumulate_mod_i <= bundle_mod_i;
        end
    end

    // ------------------------------------------------------------ term sums
    // A tone's sum stays as sum and carry rows over its cycles, so the loop
    // holds only the row select and two 3:2 levels.
    wire [TERMS*27-1:0] sum_term;

    generate
        for (term = 0; term < TERMS; term = term + 1) begin : term_sum
            // partial stage
            wire [26:0] tree_sum;
            wire [26:0] tree_carry;
            reg  [26:0] partial_sum;
            reg  [26:0] partial_carry;

            carry_save_tree #(
                .ROWS  (ROWS),
                .WIDTH (27)
            ) tree (
                .rows  (product_rows[term * ROWS * 27 +: ROWS * 27]),
                .sum   (tree_sum),
                .carry (tree_carry)
            );

            always @(posedge clk) begin
                partial_sum <= tree_sum;
                partial_carry <= tree_carry;
            end

            // accumulate stage
            wire [26:0] start = SQUARED_TERMS[term] ? 27'd0 : NEGATED_TERMS[term] ? NEGATED_CORRECTION : CORRECTION;
            wire [26:0] merge_sum;
            wire [26:0] merge_carry;
            reg  [26:0] accumulate_sum;
            reg  [26:0] accumulate_carry;

            carry_save_tree #(
                .ROWS  (4),
                .WIDTH (27)
            ) merge (
                .rows  ({partial_sum,
                         partial_carry,
                         partial_first ? start : accumulate_sum,
                         partial_first ? 27'd0 : accumulate_carry}),
                .sum   (merge_sum),
                .carry (merge_carry)
            );

            always @(posedge clk) begin
                accumulate_sum <= merge_sum;
                accumulate_carry <= merge_carry;
            end

            // split and sum stages
            pipelined_adder #(
                .WIDTH (27),
                .LOW   (14)
            ) adder (
                .clk (clk),
                .a   (accumulate_sum),
                .b   (accumulate_carry),
                .sum (sum_term[term * 27 +: 27])
            );
        end
    endgenerate

    // ------------------------------------------------------------ split control
    reg        split_valid;
    reg [7:0]  split_index;
    reg [25:0] split_gram;
    reg [1:0]  split_mod_s;
    reg        split_mod_i;

    always @(posedge clk) begin
        if (rst)
            split_valid <= 1'b0;
        else
            split_valid <= accumulate_valid & accumulate_last;
    end

    always @(posedge clk) begin
        split_index <= accumulate_index;
        split_gram <= accumulate_gram;
        split_mod_s <= accumulate_mod_s;
        split_mod_i <= accumulate_mod_i;
    end

    // ------------------------------------------------------------ sum control
    reg        sum_valid;
    reg [7:0]  sum_index;
    reg [25:0] sum_gram;
    reg [1:0]  sum_mod_s;
    reg        sum_mod_i;

    always @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= split_valid;
    end

    always @(posedge clk) begin
        sum_index <= split_index;
        sum_gram <= split_gram;
        sum_mod_s <= split_mod_s;
        sum_mod_i <= split_mod_i;
    end

    // ------------------------------------------------------------ group shifts
    function [3:0] group_shift;
        input [25:0] mask;
        integer position;
        begin
            group_shift = 4'd0;
            for (position = 15; position < 26; position = position + 1)
                if (mask[position])
                    group_shift = position[3:0] - 4'd14;
        end
    endfunction

    // bit lengths of each group, merged
    reg [26:0] serving_mask;
    reg [26:0] interferer_mask;

    integer index;

    always @(*) begin
        serving_mask = 27'd0;
        interferer_mask = {1'b0, sum_gram};
        for (index = 0; index < TERMS; index = index + 1) begin
            if (index < 5)
                serving_mask = serving_mask | (sum_term[index * 27 +: 27] ^ {27{sum_term[index * 27 + 26]}});
            else
                interferer_mask = interferer_mask | (sum_term[index * 27 +: 27] ^ {27{sum_term[index * 27 + 26]}});
        end
    end

    // ------------------------------------------------------------ exact stage
    reg            exact_valid;
    reg [8*27-1:0] exact_value;
    reg [3:0]      exact_serving_shift;
    reg [3:0]      exact_interferer_shift;
    reg [1:0]      exact_mod_s;
    reg            exact_mod_i;
    reg [7:0]      exact_index;

    always @(posedge clk) begin
        if (rst)
            exact_valid <= 1'b0;
        else
            exact_valid <= sum_valid;
    end

    always @(posedge clk) begin
        exact_value <= {1'b0, sum_gram, sum_term};
        exact_serving_shift <= group_shift(serving_mask[25:0]);
        exact_interferer_shift <= group_shift(interferer_mask[25:0]);
        exact_mod_s <= sum_mod_s;
        exact_mod_i <= sum_mod_i;
        exact_index <= sum_index;
    end

    // ------------------------------------------------------------ shift stage
    // The shift comes from the group's largest bit length, so every value of
    // the group, doubled and shifted, fits 17 bits. The doubling lets a shift
    // of 0 take the same rounding path.
    reg            shifted_valid;
    reg [8*17-1:0] shifted_value;
    reg [3:0]      shifted_serving_shift;
    reg [3:0]      shifted_interferer_shift;
    reg [1:0]      shifted_mod_s;
    reg            shifted_mod_i;
    reg [7:0]      shifted_index;

    always @(posedge clk) begin
        if (rst)
            shifted_valid <= 1'b0;
        else
            shifted_valid <= exact_valid;
    end

    generate
        for (term = 0; term < 8; term = term + 1) begin : shift
            wire [27:0] doubled = {exact_value[term * 27 +: 27], 1'b0};
            wire [3:0]  amount  = term < 5 ? exact_serving_shift : exact_interferer_shift;

            always @(posedge clk) begin
                shifted_value[term * 17 +: 17] <= doubled[{1'b0, amount} +: 17];
            end
        end
    endgenerate

    always @(posedge clk) begin
        shifted_serving_shift <= exact_serving_shift;
        shifted_interferer_shift <= exact_interferer_shift;
        shifted_mod_s <= exact_mod_s;
        shifted_mod_i <= exact_mod_i;
        shifted_index <= exact_index;
    end

    // ------------------------------------------------------------ rounding
    // Half up is the last bit shifted out, and only 7FFF plus a half clamps.
    wire [8*16-1:0] rounded;

    generate
        for (term = 0; term < 8; term = term + 1) begin : rounding
            wire [15:0] halved   = shifted_value[term * 17 + 1 +: 16];
            wire        half     = shifted_value[term * 17];
            wire        overflow = halved == 16'h7fff;

            assign rounded[term * 16 +: 16] = halved + {15'd0, half & ~overflow};
        end
    endgenerate

    // ------------------------------------------------------------ terms output
    always @(posedge clk) begin
        if (rst) begin
            terms_valid <= 1'b0;
            terms_phase <= 2'd0;
        end else if (shifted_valid) begin
            terms_valid <= 1'b1;
            terms_phase <= 2'd0;
        end else if (terms_phase != LAST_PHASE) begin
            terms_phase <= terms_phase + 2'd1;
        end else begin
            terms_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (shifted_valid) begin
            terms_index <= shifted_index;
            terms <= {shifted_mod_i, shifted_mod_s, shifted_interferer_shift, shifted_serving_shift, rounded};
        end
    end

    assign busy = operand_valid | product_valid | partial_valid | accumulate_valid | split_valid | sum_valid | exact_valid | shifted_valid | terms_valid | gram_busy;

endmodule
