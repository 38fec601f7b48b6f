// =============================================================================
// divider.v
// Rounded, saturated least-squares quotient, radix 4
// =============================================================================

module divider (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [23:0] accumulator,
  input  wire [11:0] energy,
  output reg         quotient_valid,
  output wire [11:0] quotient,
  output wire        busy
);

  // ------------------------------------------------------------ state
  // The remainder and digits hold 2 acc at the start and the running
  // remainder and quotient digits afterwards.
  reg        [12:0] divisor;
  reg        [14:0] triple;
  reg        [13:0] remainder;
  reg        [11:0] digits;
  reg        [2:0]  remaining;
  reg               biasing;
  reg               first_step;
  reg               below;
  reg               above;

  assign busy = remaining != 3'd0;

  // ------------------------------------------------------------ bias
  // Adding 2048 divisors to 2 acc + W maps the quotient range -2048 to 2047
  // onto 0 to 4095, so floor rounding needs no sign correction.
  wire       [11:0] weight;
  wire       [25:0] bias;
  wire       [25:0] biased;

  assign weight = divisor[12:1];
  assign bias = {2'b00, weight, weight};
  assign biased = {remainder, digits} + bias;

  // ------------------------------------------------------------ radix-4 step
  // The three trial subtractions run side by side to keep one adder deep.
  wire       [14:0] partial;
  wire       [15:0] minus_once;
  wire       [15:0] minus_twice;
  wire       [15:0] minus_triple;
  reg        [1:0]  step_bits;
  reg        [12:0] step_remainder;

  assign partial = {remainder[12:0], digits[11:10]};
  assign minus_once = {1'b0, partial} - {3'b000, divisor};
  assign minus_twice = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign minus_triple = {1'b0, partial} - {1'b0, triple};

  always @(*) begin
    if (~minus_triple[15]) begin
      step_bits = 2'd3;
      step_remainder = minus_triple[12:0];
    end else if (~minus_twice[15]) begin
      step_bits = 2'd2;
      step_remainder = minus_twice[12:0];
    end else if (~minus_once[15]) begin
      step_bits = 2'd1;
      step_remainder = minus_once[12:0];
    end else begin
      step_bits = 2'd0;
      step_remainder = partial[12:0];
    end
  end

  // ------------------------------------------------------------ range check
  wire              negative;
  wire       [14:0] excess;
  wire              too_large;

  assign negative = remainder[13];
  assign excess = {1'b0, remainder} - {2'b00, divisor};
  assign too_large = ~negative & ~excess[14];

  // ------------------------------------------------------------ registers
  always @(posedge clk) begin
    if (rst) begin
      remaining <= 3'd0;
    end else if (start) begin
      remaining <= 3'd7;
    end else if (busy) begin
      remaining <= remaining - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      biasing <= 1'b0;
      first_step <= 1'b0;
      quotient_valid <= 1'b0;
    end else begin
      biasing <= start;
      first_step <= biasing;
      quotient_valid <= remaining == 3'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      divisor <= {energy, 1'b0};
      triple <= {2'b00, energy, 1'b0} + {1'b0, energy, 2'b00};
    end
  end

  always @(posedge clk) begin
    if (start) begin
      remainder <= {accumulator[23], accumulator[23:11]};
      digits <= {accumulator[10:0], 1'b0};
    end else if (biasing) begin
      remainder <= biased[25:12];
      digits <= biased[11:0];
    end else begin
      remainder <= {1'b0, step_remainder};
      digits <= {digits[9:0], step_bits};
    end
  end

  always @(posedge clk) begin
    if (first_step) begin
      below <= negative;
      above <= too_large;
    end
  end

  // ------------------------------------------------------------ result
  assign quotient = below ? 12'h800 : above ? 12'h7ff : {~digits[11], digits[10:0]};

endmodule
