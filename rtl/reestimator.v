// =============================================================================
// reestimator.v
// Interferer channel re-estimation and cleaned output
// =============================================================================

module reestimator (
  input  wire         clk,
  input  wire         rst,
  input  wire [2:0]   blend,

  // A read may be issued with re_issue in any cycle in which re_credit is
  // high. Each one holds a word of the output buffer until that word leaves
  // at out_data, so the count is safe at any read latency. Up to a latency
  // of 4 cycles, reads at one per cycle are never held back while out_ready
  // stays high. The clock enable of the unit must include re_issue.
  input  wire         re_issue,
  output wire         re_credit,

  input  wire         re_valid,
  input  wire [191:0] re_word,
  input  wire [9:0]   re_dec,
  input  wire         re_first,
  input  wire         re_last,
  input  wire [7:0]   re_bundle,
  input  wire         re_out_en,
  input  wire [95:0]  re_hi,
  input  wire         re_mod_i,

  output reg          est_wr_valid,
  output reg  [7:0]   est_wr_bundle,
  output reg  [95:0]  est_wr_hi,

  output reg          sat_event,

  output wire         out_valid,
  input  wire         out_ready,
  output wire [95:0]  out_data,

  // done is low from the cycle after a re_valid until every estimate that
  // the tones so far can produce has been written.
  output wire         done,
  output wire         busy
);

  // Nine words cover a read latency of 4 cycles and the 5 cycles from a
  // tone's arrival until its credit returns.
  localparam BUFFER_DEPTH = 9;

  genvar port;
  genvar component;

  // ============================================================ input stage
  wire       mod_i;
  wire       x_negative_i;
  wire       x_three_i;
  wire       x_negative_q;
  wire       x_three_q;

  reg        tone_valid;
  reg        tone_first;
  reg        tone_last;
  reg        tone_out_en;
  reg [7:0]  tone_bundle;
  reg [95:0] tone_samples;
  reg [95:0] tone_serving;
  reg        tone_s_negative_i;
  reg [1:0]  tone_s_magnitude_i;
  reg        tone_s_negative_q;
  reg [1:0]  tone_s_magnitude_q;
  reg        tone_x_negative_i;
  reg        tone_x_three_i;
  reg        tone_x_negative_q;
  reg        tone_x_three_q;
  reg [95:0] current_hi;
  reg        current_mod_i;

  // interferer point decode
  assign mod_i = re_first ? re_mod_i : current_mod_i;
  assign x_negative_i = mod_i ? ~re_dec[9] : ~re_dec[7];
  assign x_three_i = mod_i & (re_dec[9] ~^ re_dec[8]);
  assign x_negative_q = mod_i ? ~re_dec[7] : ~re_dec[6];
  assign x_three_q = mod_i & (re_dec[7] ~^ re_dec[6]);

  always @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= re_valid;
    end
  end

  always @(posedge clk) begin
    tone_first <= re_first;
    tone_last <= re_last;
    tone_out_en <= re_out_en;
    tone_bundle <= re_bundle;
    tone_samples <= re_word[95:0];
    tone_serving <= re_word[191:96];
    tone_s_negative_i <= ~re_dec[2];
    tone_s_magnitude_i <= re_dec[2] ? re_dec[1:0] : ~re_dec[1:0];
    tone_s_negative_q <= ~re_dec[5];
    tone_s_magnitude_q <= re_dec[5] ? re_dec[4:3] : ~re_dec[4:3];
    tone_x_negative_i <= x_negative_i;
    tone_x_three_i <= x_three_i;
    tone_x_negative_q <= x_negative_q;
    tone_x_three_q <= x_three_q;
  end

  // bundle estimate
  always @(posedge clk) begin
    if (re_valid & re_first) begin
      current_hi <= re_hi;
      current_mod_i <= re_mod_i;
    end
  end

  // ============================================================ products
  // The stage multiplies h_s by s for the residual and h_i by x for the
  // cleaned output. Each term carries the sign of its final sum, and the
  // next stage completes the negated ones.
  reg          product_valid;
  reg          product_first;
  reg          product_last;
  reg          product_out_en;
  reg          product_s_negative_i;
  reg          product_s_negative_q;
  reg          product_x_negative_i;
  reg          product_x_three_i;
  reg          product_x_negative_q;
  reg          product_x_three_q;
  reg  [95:0]  product_samples;
  reg  [239:0] product_serving;
  reg  [223:0] product_output;

  wire [239:0] serving_terms;
  wire [223:0] output_terms;

  generate
    for (port = 0; port < 4; port = port + 1) begin : serving_product
      wire signed [14:0] minus_i_i;
      wire signed [14:0] plus_q_q;
      wire signed [14:0] minus_i_q;
      wire signed [14:0] minus_q_i;

      level_scale #(.WIDTH(12)) scale_i_i (
        .value     (tone_serving[24*port+11:24*port]),
        .magnitude (tone_s_magnitude_i),
        .negate    (~tone_s_negative_i),
        .product   (minus_i_i)
      );

      level_scale #(.WIDTH(12)) scale_q_q (
        .value     (tone_serving[24*port+23:24*port+12]),
        .magnitude (tone_s_magnitude_q),
        .negate    (tone_s_negative_q),
        .product   (plus_q_q)
      );

      level_scale #(.WIDTH(12)) scale_i_q (
        .value     (tone_serving[24*port+11:24*port]),
        .magnitude (tone_s_magnitude_q),
        .negate    (~tone_s_negative_q),
        .product   (minus_i_q)
      );

      level_scale #(.WIDTH(12)) scale_q_i (
        .value     (tone_serving[24*port+23:24*port+12]),
        .magnitude (tone_s_magnitude_i),
        .negate    (~tone_s_negative_i),
        .product   (minus_q_i)
      );

      assign serving_terms[60*port+14:60*port] = minus_i_i;
      assign serving_terms[60*port+29:60*port+15] = plus_q_q;
      assign serving_terms[60*port+44:60*port+30] = minus_i_q;
      assign serving_terms[60*port+59:60*port+45] = minus_q_i;
    end

    for (port = 0; port < 4; port = port + 1) begin : output_product
      wire signed [14:0] minus_i_i;
      wire signed [14:0] plus_q_q;
      wire signed [14:0] minus_i_q;
      wire signed [14:0] minus_q_i;

      level_scale #(.WIDTH(12)) scale_i_i (
        .value     (current_hi[24*port+11:24*port]),
        .magnitude ({1'b0, tone_x_three_i}),
        .negate    (~tone_x_negative_i),
        .product   (minus_i_i)
      );

      level_scale #(.WIDTH(12)) scale_q_q (
        .value     (current_hi[24*port+23:24*port+12]),
        .magnitude ({1'b0, tone_x_three_q}),
        .negate    (tone_x_negative_q),
        .product   (plus_q_q)
      );

      level_scale #(.WIDTH(12)) scale_i_q (
        .value     (current_hi[24*port+11:24*port]),
        .magnitude ({1'b0, tone_x_three_q}),
        .negate    (~tone_x_negative_q),
        .product   (minus_i_q)
      );

      level_scale #(.WIDTH(12)) scale_q_i (
        .value     (current_hi[24*port+23:24*port+12]),
        .magnitude ({1'b0, tone_x_three_i}),
        .negate    (~tone_x_negative_i),
        .product   (minus_q_i)
      );

      assign output_terms[56*port+13:56*port] = minus_i_i[13:0];
      assign output_terms[56*port+27:56*port+14] = plus_q_q[13:0];
      assign output_terms[56*port+41:56*port+28] = minus_i_q[13:0];
      assign output_terms[56*port+55:56*port+42] = minus_q_i[13:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= tone_valid;
    end
  end

  always @(posedge clk) begin
    product_first <= tone_first;
    product_last <= tone_last;
    product_out_en <= tone_out_en;
    product_s_negative_i <= tone_s_negative_i;
    product_s_negative_q <= tone_s_negative_q;
    product_x_negative_i <= tone_x_negative_i;
    product_x_three_i <= tone_x_three_i;
    product_x_negative_q <= tone_x_negative_q;
    product_x_three_q <= tone_x_three_q;
    product_samples <= tone_samples;
    product_serving <= serving_terms;
    product_output <= output_terms;
  end

  // ============================================================ residual
  reg          residual_valid;
  reg          residual_first;
  reg          residual_last;
  reg          residual_x_negative_i;
  reg          residual_x_three_i;
  reg          residual_x_negative_q;
  reg          residual_x_three_q;
  reg  [127:0] residual;

  wire [127:0] residual_next;
  wire [119:0] clean_next;

  generate
    for (port = 0; port < 4; port = port + 1) begin : residual_sum
      wire signed [11:0] sample_i;
      wire signed [11:0] sample_q;
      wire signed [14:0] serving_0;
      wire signed [14:0] serving_1;
      wire signed [14:0] serving_2;
      wire signed [14:0] serving_3;
      wire signed [13:0] output_0;
      wire signed [13:0] output_1;
      wire signed [13:0] output_2;
      wire signed [13:0] output_3;
      wire signed [1:0]  serving_carry_i;
      wire signed [1:0]  serving_carry_q;
      wire signed [1:0]  output_carry_i;
      wire signed [1:0]  output_carry_q;
      wire signed [15:0] error_i;
      wire signed [15:0] error_q;
      wire signed [14:0] clean_i;
      wire signed [14:0] clean_q;

      assign sample_i = product_samples[24*port+11:24*port];
      assign sample_q = product_samples[24*port+23:24*port+12];
      assign serving_0 = product_serving[60*port+14:60*port];
      assign serving_1 = product_serving[60*port+29:60*port+15];
      assign serving_2 = product_serving[60*port+44:60*port+30];
      assign serving_3 = product_serving[60*port+59:60*port+45];
      assign output_0 = product_output[56*port+13:56*port];
      assign output_1 = product_output[56*port+27:56*port+14];
      assign output_2 = product_output[56*port+41:56*port+28];
      assign output_3 = product_output[56*port+55:56*port+42];

      // e = y - h_s s
      assign serving_carry_i = {1'b0, ~product_s_negative_i};
      assign serving_carry_q = {1'b0, ~product_s_negative_q};
      assign error_i = sample_i + serving_0 + serving_1 + serving_carry_i + $signed({1'b0, product_s_negative_q});
      assign error_q = sample_q + serving_2 + serving_3 + serving_carry_q + serving_carry_i;
      assign residual_next[32*port+15:32*port] = error_i;
      assign residual_next[32*port+31:32*port+16] = error_q;

      // o = sat12(y - h_i x)
      assign output_carry_i = {1'b0, ~product_x_negative_i};
      assign output_carry_q = {1'b0, ~product_x_negative_q};
      assign clean_i = sample_i + output_0 + output_1 + output_carry_i + $signed({1'b0, product_x_negative_q});
      assign clean_q = sample_q + output_2 + output_3 + output_carry_q + output_carry_i;
      assign clean_next[30*port+14:30*port] = clean_i;
      assign clean_next[30*port+29:30*port+15] = clean_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= product_valid;
    end
  end

  always @(posedge clk) begin
    residual_first <= product_first;
    residual_last <= product_last;
    residual_x_negative_i <= product_x_negative_i;
    residual_x_three_i <= product_x_three_i;
    residual_x_negative_q <= product_x_negative_q;
    residual_x_three_q <= product_x_three_q;
    residual <= residual_next;
  end

  // cleaned word, saturated on its way into the buffer
  reg          clean_valid;
  reg  [119:0] clean_sum;
  wire [95:0]  clean_word;

  always @(posedge clk) begin
    if (rst) begin
      clean_valid <= 1'b0;
    end else begin
      clean_valid <= product_valid & product_out_en;
    end
  end

  always @(posedge clk) begin
    clean_sum <= clean_next;
  end

  generate
    for (port = 0; port < 4; port = port + 1) begin : clean_clamp
      saturate #(.WIDTH(15), .LIMIT(12)) clamp_i (
        .value  (clean_sum[30*port+14:30*port]),
        .result (clean_word[24*port+11:24*port])
      );

      saturate #(.WIDTH(15), .LIMIT(12)) clamp_q (
        .value  (clean_sum[30*port+29:30*port+15]),
        .result (clean_word[24*port+23:24*port+12])
      );
    end
  endgenerate

  // ============================================================ correlation
  // c = e conj(x) is formed in two stages, the scaled terms and their sum.
  reg          term_valid;
  reg          term_first;
  reg          term_last;
  reg          term_x_negative_i;
  reg          term_x_negative_q;
  reg  [7:0]   term_energy;
  reg  [287:0] term;

  wire [287:0] term_next;
  wire [7:0]   energy_term;

  // 8 |x|^2 is 16, 80 or 144
  assign energy_term = 8'd16 + {residual_x_three_i & residual_x_three_q, residual_x_three_i ^ residual_x_three_q, 6'd0};

  generate
    for (port = 0; port < 4; port = port + 1) begin : correlation_term
      wire signed [15:0] error_i;
      wire signed [15:0] error_q;
      wire signed [18:0] plus_i_i;
      wire signed [18:0] plus_q_q;
      wire signed [18:0] plus_q_i;
      wire signed [18:0] minus_i_q;

      assign error_i = residual[32*port+15:32*port];
      assign error_q = residual[32*port+31:32*port+16];

      level_scale #(.WIDTH(16)) scale_i_i (
        .value     (error_i),
        .magnitude ({1'b0, residual_x_three_i}),
        .negate    (residual_x_negative_i),
        .product   (plus_i_i)
      );

      level_scale #(.WIDTH(16)) scale_q_q (
        .value     (error_q),
        .magnitude ({1'b0, residual_x_three_q}),
        .negate    (residual_x_negative_q),
        .product   (plus_q_q)
      );

      level_scale #(.WIDTH(16)) scale_q_i (
        .value     (error_q),
        .magnitude ({1'b0, residual_x_three_i}),
        .negate    (residual_x_negative_i),
        .product   (plus_q_i)
      );

      level_scale #(.WIDTH(16)) scale_i_q (
        .value     (error_i),
        .magnitude ({1'b0, residual_x_three_q}),
        .negate    (~residual_x_negative_q),
        .product   (minus_i_q)
      );

      assign term_next[72*port+17:72*port] = plus_i_i[17:0];
      assign term_next[72*port+35:72*port+18] = plus_q_q[17:0];
      assign term_next[72*port+53:72*port+36] = plus_q_i[17:0];
      assign term_next[72*port+71:72*port+54] = minus_i_q[17:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= residual_valid;
    end
  end

  always @(posedge clk) begin
    term_first <= residual_first;
    term_last <= residual_last;
    term_x_negative_i <= residual_x_negative_i;
    term_x_negative_q <= residual_x_negative_q;
    term_energy <= energy_term;
    term <= term_next;
  end

  reg          correlation_valid;
  reg          correlation_first;
  reg          correlation_last;
  reg  [7:0]   correlation_energy;
  reg  [143:0] correlation;

  wire [143:0] correlation_next;

  generate
    for (port = 0; port < 4; port = port + 1) begin : correlation_sum
      wire signed [17:0] term_0;
      wire signed [17:0] term_1;
      wire signed [17:0] term_2;
      wire signed [17:0] term_3;
      wire signed [1:0]  carry_i;
      wire signed [1:0]  carry_q;
      wire signed [17:0] sum_i;
      wire signed [17:0] sum_q;

      assign term_0 = term[72*port+17:72*port];
      assign term_1 = term[72*port+35:72*port+18];
      assign term_2 = term[72*port+53:72*port+36];
      assign term_3 = term[72*port+71:72*port+54];
      assign carry_i = {1'b0, term_x_negative_i};
      assign carry_q = {1'b0, term_x_negative_q};
      assign sum_i = term_0 + term_1 + carry_i + carry_q;
      assign sum_q = term_2 + term_3 + carry_i + $signed({1'b0, ~term_x_negative_q});
      assign correlation_next[36*port+17:36*port] = sum_i;
      assign correlation_next[36*port+35:36*port+18] = sum_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      correlation_valid <= 1'b0;
    end else begin
      correlation_valid <= term_valid;
    end
  end

  // Between tones the stage holds zero, so the accumulators need no enable.
  always @(posedge clk) begin
    correlation_first <= term_valid & term_first;
    correlation_last <= term_last;
    correlation_energy <= term_valid ? term_energy : 8'd0;
    correlation <= term_valid ? correlation_next : 144'd0;
  end

  // ============================================================ accumulators
  // Keep this loop to the add, the clamp and the load, because its routed
  // paths must meet setup without exceptions. The clamp flags leave it
  // through a register.
  reg  [191:0] accumulator;
  reg  [11:0]  energy;
  reg  [7:0]   clamped;
  reg          divide_start;

  wire [191:0] accumulator_next;
  wire [7:0]   overflow;

  generate
    for (component = 0; component < 8; component = component + 1) begin : accumulate
      wire signed [23:0] current;
      wire signed [23:0] addend;
      wire signed [23:0] sum;
      wire signed [23:0] limit;

      assign current = accumulator[24*component+23:24*component];
      assign addend = {{3{correlation[18*component+17]}}, correlation[18*component+17:18*component], 3'b000};
      assign sum = current + addend;
      assign overflow[component] = (current[23] == addend[23]) & (sum[23] != current[23]);
      assign limit = {current[23], {23{~current[23]}}};
      assign accumulator_next[24*component+23:24*component] = correlation_first ? addend : overflow[component] ? limit : sum;
    end
  endgenerate

  always @(posedge clk) begin
    accumulator <= accumulator_next;
  end

  always @(posedge clk) begin
    energy <= correlation_first ? {4'd0, correlation_energy} : energy + correlation_energy;
  end

  always @(posedge clk) begin
    if (rst) begin
      clamped <= 8'd0;
      sat_event <= 1'b0;
      divide_start <= 1'b0;
    end else begin
      clamped <= {8{correlation_valid & ~correlation_first}} & overflow;
      sat_event <= clamped != 8'd0;
      divide_start <= correlation_valid & correlation_last;
    end
  end

  // ============================================================ bundle context
  // The estimate of a closing bundle moves on twice, because the next bundle
  // can replace it at the input while its division is still running.
  reg [95:0] closing_hi;
  reg [7:0]  closing_bundle;
  reg [95:0] divide_hi;
  reg [7:0]  divide_bundle;

  always @(posedge clk) begin
    if (tone_valid & tone_last) begin
      closing_hi <= current_hi;
      closing_bundle <= tone_bundle;
    end
  end

  always @(posedge clk) begin
    if (divide_start) begin
      divide_hi <= closing_hi;
      divide_bundle <= closing_bundle;
    end
  end

  // ============================================================ division
  wire [7:0]  quotient_valid;
  wire [95:0] quotient;
  wire [7:0]  divider_busy;

  generate
    for (component = 0; component < 8; component = component + 1) begin : divide
      divider divider (
        .clk            (clk),
        .rst            (rst),
        .start          (divide_start),
        .accumulator    (accumulator[24*component+23:24*component]),
        .energy         (energy),
        .quotient_valid (quotient_valid[component]),
        .quotient       (quotient[12*component+11:12*component]),
        .busy           (divider_busy[component])
      );
    end
  endgenerate

  // ============================================================ blend
  reg          blend_valid;
  reg  [95:0]  blend_offset;
  reg  [2:0]   shift;
  reg  [6:0]   rounding;

  wire [95:0]  offset_next;
  wire [95:0]  blended;

  // blend only changes between windows
  always @(posedge clk) begin
    shift <= blend;
    rounding <= (blend == 3'd0) ? 7'd0 : 7'd1 << (blend - 3'd1);
  end

  generate
    for (component = 0; component < 8; component = component + 1) begin : blend_step
      wire signed [11:0] estimate;
      wire signed [11:0] previous;
      wire signed [13:0] difference;
      wire signed [13:0] shifted;
      wire signed [11:0] updated;

      assign estimate = quotient[12*component+11:12*component];
      assign previous = divide_hi[12*component+11:12*component];
      assign difference = estimate - previous + $signed({1'b0, rounding});
      assign shifted = difference >>> shift;
      assign offset_next[12*component+11:12*component] = shifted[11:0];

      assign updated = previous + blend_offset[12*component+11:12*component];
      assign blended[12*component+11:12*component] = updated;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
      est_wr_valid <= 1'b0;
    end else begin
      blend_valid <= quotient_valid[0];
      est_wr_valid <= blend_valid;
    end
  end

  always @(posedge clk) begin
    blend_offset <= offset_next;
  end

  always @(posedge clk) begin
    est_wr_bundle <= divide_bundle;
    est_wr_hi <= blended;
  end

  // ============================================================ output buffer
  wire buffer_busy;

  out_buffer #(
    .WIDTH (96),
    .DEPTH (BUFFER_DEPTH)
  ) buffer (
    .clk       (clk),
    .rst       (rst),
    .reserve   (re_issue),
    .credit    (re_credit),
    .push      (clean_valid),
    .push_data (clean_word),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .busy      (buffer_busy)
  );

  // ============================================================ status
  wire in_flight;

  assign in_flight = tone_valid | product_valid | clean_valid | residual_valid | term_valid
                   | correlation_valid | divide_start | (divider_busy != 8'd0)
                   | quotient_valid[0] | blend_valid | est_wr_valid;
  assign done = ~in_flight;
  assign busy = in_flight | (clamped != 8'd0) | sat_event | buffer_busy;

endmodule
