// ============================================================================
// candidate_engine.v
// One interferer candidate per cycle, sliced serving point, metric
// ============================================================================

module candidate_engine #(
    parameter ENGINES = 8,
    parameter INDEX   = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         terms_valid,
    input  wire [1:0]   terms_phase,
    input  wire [7:0]   terms_index,
    input  wire [138:0] terms,

    output wire         cand_valid,
    output wire         cand_live,
    output wire [39:0]  cand_metric,
    output wire [5:0]   cand_s,
    output wire [3:0]   cand_n,
    output wire [1:0]   cand_phase,
    output wire [7:0]   cand_index,
    output wire         busy
);

    localparam LATENCY = 6;

    // Only the low four bits of n exist, and the phase is always 0 at 16
    // engines, so the engine count is taken modulo 16.
    localparam [31:0] STRIDE_VALUE = ENGINES % 16;
    localparam [31:0] OFFSET_VALUE = INDEX;
    localparam [3:0]  STRIDE       = STRIDE_VALUE[3:0];
    localparam [3:0]  OFFSET       = OFFSET_VALUE[3:0];

    // terms fields
    wire [15:0] zs_i  = terms[15:0];
    wire [15:0] zs_q  = terms[31:16];
    wire [15:0] gss   = terms[47:32];
    wire [15:0] gsi_i = terms[63:48];
    wire [15:0] gsi_q = terms[79:64];
    wire [15:0] zi_i  = terms[95:80];
    wire [15:0] zi_q  = terms[111:96];
    wire [15:0] gii   = terms[127:112];
    wire [3:0]  k_s   = terms[131:128];
    wire [3:0]  k_i   = terms[135:132];
    wire [1:0]  mod_s = terms[137:136];
    wire        mod_i = terms[138];

    // ========================================================================
    // Stage 1: candidate point, residual and interferer term as carry-save
    // ========================================================================

    // candidate point
    wire [3:0] candidate    = terms_phase * STRIDE + OFFSET;
    wire       live         = mod_i | (candidate[3:2] == 2'd0);
    wire       x_i_positive = mod_i ? candidate[3] : candidate[1];
    wire       x_q_positive = mod_i ? candidate[1] : candidate[0];
    wire       x_i_triple   = mod_i & (candidate[3] == candidate[2]);
    wire       x_q_triple   = mod_i & (candidate[1] == candidate[0]);

    // A product g x with x = +-1 or +-3 is the row g plus the row 2g when
    // |x| = 3. A negated row is inverted and its carry is added separately.
    wire [20:0] invert_i = {21{x_i_positive}};
    wire [20:0] invert_q = {21{x_q_positive}};
    wire [20:0] triple_i = {21{x_i_triple}};
    wire [20:0] triple_q = {21{x_q_triple}};

    // sign extension
    wire [18:0] zs_i_wide  = {{3{zs_i[15]}}, zs_i};
    wire [18:0] zs_q_wide  = {{3{zs_q[15]}}, zs_q};
    wire [18:0] gsi_i_wide = {{3{gsi_i[15]}}, gsi_i};
    wire [18:0] gsi_q_wide = {{3{gsi_q[15]}}, gsi_q};
    wire [19:0] zi_i_wide  = {{4{zi_i[15]}}, zi_i};
    wire [19:0] zi_q_wide  = {{4{zi_q[15]}}, zi_q};

    // r_I = z_s,I - x_I g_si,I + x_Q g_si,Q
    wire [113:0] residual_i_rows;

    assign residual_i_rows[18:0]   = zs_i_wide;
    assign residual_i_rows[37:19]  = invert_i[18:0] ^ gsi_i_wide;
    assign residual_i_rows[56:38]  = invert_i[18:0] ^ (triple_i[18:0] & {gsi_i_wide[17:0], 1'b0});
    assign residual_i_rows[75:57]  = ~invert_q[18:0] ^ gsi_q_wide;
    assign residual_i_rows[94:76]  = ~invert_q[18:0] ^ (triple_q[18:0] & {gsi_q_wide[17:0], 1'b0});
    assign residual_i_rows[113:95] = {16'd0, x_i_positive & ~x_q_positive, x_i_positive ^ ~x_q_positive, 1'b0};

    // r_Q = z_s,Q - x_Q g_si,I - x_I g_si,Q
    wire [113:0] residual_q_rows;

    assign residual_q_rows[18:0]   = zs_q_wide;
    assign residual_q_rows[37:19]  = invert_q[18:0] ^ gsi_i_wide;
    assign residual_q_rows[56:38]  = invert_q[18:0] ^ (triple_q[18:0] & {gsi_i_wide[17:0], 1'b0});
    assign residual_q_rows[75:57]  = invert_i[18:0] ^ gsi_q_wide;
    assign residual_q_rows[94:76]  = invert_i[18:0] ^ (triple_i[18:0] & {gsi_q_wide[17:0], 1'b0});
    assign residual_q_rows[113:95] = {16'd0, x_q_positive & x_i_positive, x_q_positive ^ x_i_positive, 1'b0};

    // B = |x|^2 g_ii - 2 x.z_i, with the carries of the inverted z_i rows in
    // the free bits 2:1 of row 1.
    wire [17:0] gii_extra = (x_i_triple & x_q_triple) ? {1'd0, gii, 1'd0} : (x_i_triple | x_q_triple) ? {2'd0, gii} : 18'd0;

    wire [125:0] interferer_rows;

    assign interferer_rows[20:0]    = {4'd0, gii, 1'b0};
    assign interferer_rows[41:21]   = {gii_extra, x_i_positive & x_q_positive, x_i_positive ^ x_q_positive, 1'b0};
    assign interferer_rows[62:42]   = invert_i ^ {zi_i_wide[19:0], 1'b0};
    assign interferer_rows[83:63]   = invert_i ^ (triple_i & {zi_i_wide[18:0], 2'd0});
    assign interferer_rows[104:84]  = invert_q ^ {zi_q_wide[19:0], 1'b0};
    assign interferer_rows[125:105] = invert_q ^ (triple_q & {zi_q_wide[18:0], 2'd0});

    wire [18:0] residual_i_sum;
    wire [18:0] residual_i_carry;
    wire [18:0] residual_q_sum;
    wire [18:0] residual_q_carry;
    wire [20:0] interferer_sum;
    wire [20:0] interferer_carry;

    carry_save_tree #(
        .ROWS  (6),
        .WIDTH (19)
    ) residual_i_tree (
        .rows  (residual_i_rows),
        .sum   (residual_i_sum),
        .carry (residual_i_carry)
    );

    carry_save_tree #(
        .ROWS  (6),
        .WIDTH (19)
    ) residual_q_tree (
        .rows  (residual_q_rows),
        .sum   (residual_q_sum),
        .carry (residual_q_carry)
    );

    carry_save_tree #(
        .ROWS  (6),
        .WIDTH (21)
    ) interferer_tree (
        .rows  (interferer_rows),
        .sum   (interferer_sum),
        .carry (interferer_carry)
    );

    // exponent alignment
    wire       serving_ahead = k_s >= k_i;
    wire [3:0] shift         = serving_ahead ? k_s - k_i : k_i - k_s;

    reg        s1_valid;
    reg        s1_live;
    reg [3:0]  s1_candidate;
    reg [1:0]  s1_phase;
    reg [7:0]  s1_index;
    reg [1:0]  s1_mod_s;
    reg [15:0] s1_gss;
    reg [18:0] s1_residual_i_sum;
    reg [18:0] s1_residual_i_carry;
    reg [18:0] s1_residual_q_sum;
    reg [18:0] s1_residual_q_carry;
    reg [20:0] s1_interferer_sum;
    reg [20:0] s1_interferer_carry;
    reg        s1_serving_ahead;
    reg [3:0]  s1_shift;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= terms_valid;
        end
    end

    always @(posedge clk) begin
        s1_live             <= live;
        s1_candidate        <= candidate;
        s1_phase            <= terms_phase;
        s1_index            <= terms_index;
        s1_mod_s            <= mod_s;
        s1_gss              <= gss;
        s1_residual_i_sum   <= residual_i_sum;
        s1_residual_i_carry <= residual_i_carry;
        s1_residual_q_sum   <= residual_q_sum;
        s1_residual_q_carry <= residual_q_carry;
        s1_interferer_sum   <= interferer_sum;
        s1_interferer_carry <= interferer_carry;
        s1_serving_ahead    <= serving_ahead;
        s1_shift            <= shift;
    end

    // ========================================================================
    // Stage 2: carry propagation, slicing thresholds
    // ========================================================================

    wire [18:0] residual_i = s1_residual_i_sum + s1_residual_i_carry;
    wire [18:0] residual_q = s1_residual_q_sum + s1_residual_q_carry;
    wire [20:0] interferer = s1_interferer_sum + s1_interferer_carry;

    // 6g, g - 1 and 3g - 1
    wire [18:0] gss_six        = {2'd0, s1_gss, 1'b0} + {1'd0, s1_gss, 2'd0};
    wire [16:0] gss_less       = {1'b0, s1_gss} - 17'd1;
    wire [18:0] gss_three_less = {2'd0, s1_gss, 1'b0} + {3'd0, s1_gss} - 19'd1;

    reg        s2_valid;
    reg        s2_live;
    reg [3:0]  s2_candidate;
    reg [1:0]  s2_phase;
    reg [7:0]  s2_index;
    reg [1:0]  s2_mod_s;
    reg [15:0] s2_gss;
    reg [18:0] s2_gss_six;
    reg [16:0] s2_gss_less;
    reg [18:0] s2_gss_three_less;
    reg [18:0] s2_residual_i;
    reg [18:0] s2_residual_q;
    reg [20:0] s2_interferer;
    reg        s2_serving_ahead;
    reg [3:0]  s2_shift;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        s2_live           <= s1_live;
        s2_candidate      <= s1_candidate;
        s2_phase          <= s1_phase;
        s2_index          <= s1_index;
        s2_mod_s          <= s1_mod_s;
        s2_gss            <= s1_gss;
        s2_gss_six        <= gss_six;
        s2_gss_less       <= gss_less;
        s2_gss_three_less <= gss_three_less;
        s2_residual_i     <= residual_i;
        s2_residual_q     <= residual_q;
        s2_interferer     <= interferer;
        s2_serving_ahead  <= s1_serving_ahead;
        s2_shift          <= s1_shift;
    end

    // ========================================================================
    // Stage 3: serving levels, interferer alignment
    // ========================================================================

    wire [2:0] level_i;
    wire [2:0] level_q;

    serving_slicer slicer_i (
        .residual       (s2_residual_i),
        .gss            (s2_gss),
        .gss_six        (s2_gss_six),
        .gss_less       (s2_gss_less),
        .gss_three_less (s2_gss_three_less),
        .mod_s          (s2_mod_s),
        .level          (level_i)
    );

    serving_slicer slicer_q (
        .residual       (s2_residual_q),
        .gss            (s2_gss),
        .gss_six        (s2_gss_six),
        .gss_less       (s2_gss_less),
        .gss_three_less (s2_gss_three_less),
        .mod_s          (s2_mod_s),
        .level          (level_q)
    );

    // |s| = 2c + 1 and |s|^2 = 1 + 8 c(c+1)/2
    wire [1:0] code_i     = level_i[2] ? level_i[1:0] : ~level_i[1:0];
    wire [1:0] code_q     = level_q[2] ? level_q[1:0] : ~level_q[1:0];
    wire [2:0] triangle_i = (code_i == 2'd3) ? 3'd6 : (code_i == 2'd2) ? 3'd3 : {2'd0, code_i[0]};
    wire [2:0] triangle_q = (code_q == 2'd3) ? 3'd6 : (code_q == 2'd2) ? 3'd3 : {2'd0, code_q[0]};
    wire [3:0] triangles  = triangle_i + triangle_q;

    // With k_s >= k_i and d = k_s - k_i, m = ((A + (B >> d)) << d) + (B mod 2^d).
    // Otherwise m = A + (B << d), whose bits above 24 are those of B << d
    // plus the carry and sign of A + (B << d)[24:0].
    wire signed [26:0] interferer_wide  = {{6{s2_interferer[20]}}, s2_interferer};
    wire        [34:0] interferer_up    = {{14{s2_interferer[20]}}, s2_interferer} << s2_shift;
    wire        [26:0] interferer_down  = interferer_wide >>> s2_shift;
    wire        [10:0] remainder_mask   = ~(11'h7ff << s2_shift);
    wire        [26:0] interferer_align = s2_serving_ahead ? interferer_down : {2'd0, interferer_up[24:0]};
    wire        [10:0] interferer_rest  = s2_serving_ahead ? (s2_interferer[10:0] & remainder_mask) : {1'b0, interferer_up[34:25]};

    reg        s3_valid;
    reg        s3_live;
    reg [3:0]  s3_candidate;
    reg [1:0]  s3_phase;
    reg [7:0]  s3_index;
    reg [15:0] s3_gss;
    reg [2:0]  s3_level_i;
    reg [2:0]  s3_level_q;
    reg [1:0]  s3_code_i;
    reg [1:0]  s3_code_q;
    reg [3:0]  s3_triangles;
    reg [18:0] s3_residual_i;
    reg [18:0] s3_residual_q;
    reg [26:0] s3_interferer_align;
    reg [10:0] s3_interferer_rest;
    reg        s3_serving_ahead;
    reg [3:0]  s3_shift;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        s3_live             <= s2_live;
        s3_candidate        <= s2_candidate;
        s3_phase            <= s2_phase;
        s3_index            <= s2_index;
        s3_gss              <= s2_gss;
        s3_level_i          <= level_i;
        s3_level_q          <= level_q;
        s3_code_i           <= code_i;
        s3_code_q           <= code_q;
        s3_triangles        <= triangles;
        s3_residual_i       <= s2_residual_i;
        s3_residual_q       <= s2_residual_q;
        s3_interferer_align <= interferer_align;
        s3_interferer_rest  <= interferer_rest;
        s3_serving_ahead    <= s2_serving_ahead;
        s3_shift            <= s2_shift;
    end

    // ========================================================================
    // Stage 4: A = |s|^2 g_ss - 2 s.r plus aligned B as carry-save
    // ========================================================================

    // |s| r = P + Q, with P = 0, 4r, 4r, 8r and Q = r, -r, r, -r for |s| = 1,
    // 3, 5, 7. The rows of -2 s r are inverted when negative.
    wire positive_i = s3_level_i[2];
    wire positive_q = s3_level_q[2];
    wire invert_p_i = positive_i;
    wire invert_p_q = positive_q;
    wire invert_r_i = positive_i ^ s3_code_i[0];
    wire invert_r_q = positive_q ^ s3_code_q[0];

    wire [25:0] gss_wide        = {10'd0, s3_gss};
    wire [25:0] residual_i_wide = {{7{s3_residual_i[18]}}, s3_residual_i};
    wire [25:0] residual_q_wide = {{7{s3_residual_q[18]}}, s3_residual_q};
    wire [26:0] part_i          = (s3_code_i == 2'd3) ? {residual_i_wide[22:0], 4'd0} : (s3_code_i != 2'd0) ? {residual_i_wide[23:0], 3'd0} : 27'd0;
    wire [26:0] part_q          = (s3_code_q == 2'd3) ? {residual_q_wide[22:0], 4'd0} : (s3_code_q != 2'd0) ? {residual_q_wide[23:0], 3'd0} : 27'd0;

    // Rows 0 to 4 give (|s_I|^2 + |s_Q|^2) g_ss and carry the four carries of
    // the inverted rows in their free bit 0.
    wire [269:0] rows;

    assign rows[26:0]    = {gss_wide[25:0], invert_p_i};
    assign rows[53:27]   = {{27{s3_triangles[0]}} & {gss_wide[23:0], 3'd0}} | {26'd0, invert_p_q};
    assign rows[80:54]   = {{27{s3_triangles[1]}} & {gss_wide[22:0], 4'd0}} | {26'd0, invert_r_i};
    assign rows[107:81]  = {{27{s3_triangles[2]}} & {gss_wide[21:0], 5'd0}} | {26'd0, invert_r_q};
    assign rows[134:108] = {27{s3_triangles[3]}} & {gss_wide[20:0], 6'd0};
    assign rows[161:135] = {27{invert_p_i}} ^ part_i;
    assign rows[188:162] = {27{invert_p_q}} ^ part_q;
    assign rows[215:189] = {27{invert_r_i}} ^ {residual_i_wide[25:0], 1'b0};
    assign rows[242:216] = {27{invert_r_q}} ^ {residual_q_wide[25:0], 1'b0};
    assign rows[269:243] = s3_interferer_align;

    wire [26:0] tree_sum;
    wire [26:0] tree_carry;

    carry_save_tree #(
        .ROWS  (10),
        .WIDTH (27)
    ) metric_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    reg        s4_valid;
    reg        s4_live;
    reg [3:0]  s4_candidate;
    reg [1:0]  s4_phase;
    reg [7:0]  s4_index;
    reg [5:0]  s4_level;
    reg [26:0] s4_sum;
    reg [26:0] s4_carry;
    reg [10:0] s4_interferer_rest;
    reg        s4_serving_ahead;
    reg [3:0]  s4_shift;

    always @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        s4_live            <= s3_live;
        s4_candidate       <= s3_candidate;
        s4_phase           <= s3_phase;
        s4_index           <= s3_index;
        s4_level           <= {s3_level_q, s3_level_i};
        s4_sum             <= tree_sum;
        s4_carry           <= tree_carry;
        s4_interferer_rest <= s3_interferer_rest;
        s4_serving_ahead   <= s3_serving_ahead;
        s4_shift           <= s3_shift;
    end

    // ========================================================================
    // Stage 5: carry propagation
    // ========================================================================

    // carry select on the upper half
    wire [13:0] total_low       = {1'b0, s4_sum[12:0]} + {1'b0, s4_carry[12:0]};
    wire [13:0] total_high      = s4_sum[26:13] + s4_carry[26:13];
    wire [13:0] total_high_next = s4_sum[26:13] + s4_carry[26:13] + 14'd1;
    wire [26:0] total           = {total_low[13] ? total_high_next : total_high, total_low[12:0]};

    reg        s5_valid;
    reg        s5_live;
    reg [3:0]  s5_candidate;
    reg [1:0]  s5_phase;
    reg [7:0]  s5_index;
    reg [5:0]  s5_level;
    reg [26:0] s5_total;
    reg [10:0] s5_interferer_rest;
    reg        s5_serving_ahead;
    reg [3:0]  s5_shift;

    always @(posedge clk) begin
        if (rst) begin
            s5_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
        end
    end

    always @(posedge clk) begin
        s5_live            <= s4_live;
        s5_candidate       <= s4_candidate;
        s5_phase           <= s4_phase;
        s5_index           <= s4_index;
        s5_level           <= s4_level;
        s5_total           <= total;
        s5_interferer_rest <= s4_interferer_rest;
        s5_serving_ahead   <= s4_serving_ahead;
        s5_shift           <= s4_shift;
    end

    // ========================================================================
    // Stage 6: metric m = A 2^(k_s-k0) + B 2^(k_i-k0)
    // ========================================================================

    // Shifts stay below 12 and |m| stays below 2^34, so 35 bits hold m exactly.
    wire [34:0] total_wide = {{8{s5_total[26]}}, s5_total};
    wire [9:0]  top        = s5_interferer_rest[9:0];
    wire [9:0]  top_up     = top + 10'd1;
    wire [9:0]  top_down   = top - 10'd1;

    reg [9:0] top_behind;

    always @(*) begin
        case (s5_total[26:25])
            2'b01:   top_behind = top_up;
            2'b11:   top_behind = top_down;
            default: top_behind = top;
        endcase
    end

    wire [34:0] metric_ahead  = (total_wide << s5_shift) | {24'd0, s5_interferer_rest};
    wire [34:0] metric_behind = {top_behind, s5_total[24:0]};
    wire [34:0] metric        = s5_serving_ahead ? metric_ahead : metric_behind;

    reg        s6_valid;
    reg        s6_live;
    reg [3:0]  s6_candidate;
    reg [1:0]  s6_phase;
    reg [7:0]  s6_index;
    reg [5:0]  s6_level;
    reg [34:0] s6_metric;

    always @(posedge clk) begin
        if (rst) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= s5_valid;
        end
    end

    always @(posedge clk) begin
        s6_live      <= s5_live;
        s6_candidate <= s5_candidate;
        s6_phase     <= s5_phase;
        s6_index     <= s5_index;
        s6_level     <= s5_level;
        s6_metric    <= metric;
    end

    // outputs
    assign cand_valid  = s6_valid;
    assign cand_live   = s6_live;
    assign cand_metric = {{5{s6_metric[34]}}, s6_metric};
    assign cand_s      = s6_level;
    assign cand_n      = s6_candidate;
    assign cand_phase  = s6_phase;
    assign cand_index  = s6_index;
    assign busy        = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid;

endmodule
