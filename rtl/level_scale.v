// =============================================================================
// level_scale.v
// Value times an odd constellation level
// =============================================================================

module level_scale #(
  parameter WIDTH = 12
) (
  input  wire signed [WIDTH-1:0] value,
  input  wire        [1:0]       magnitude,
  input  wire                    negate,
  output wire signed [WIDTH+2:0] product
);

  // magnitude 0 to 3 selects the level 1, 3, 5 or 7
  wire signed [WIDTH+2:0] once;
  wire signed [WIDTH+2:0] three;
  wire signed [WIDTH+2:0] five;
  wire signed [WIDTH+2:0] seven;
  reg  signed [WIDTH+2:0] scaled;

  assign once = value;
  assign three = once + (once <<< 1);
  assign five = once + (once <<< 2);
  assign seven = (once <<< 3) - once;

  always @(*) begin
    case (magnitude)
      2'd0:    scaled = once;
      2'd1:    scaled = three;
      2'd2:    scaled = five;
      default: scaled = seven;
    endcase
  end

  // A negated product leaves in ones' complement. The user adds negate to
  // its own sum, which saves an incrementer per product.
  assign product = scaled ^ {(WIDTH+3){negate}};

endmodule
