// =============================================================================
// saturate.v
// Clamp a signed value to a narrower range
// =============================================================================

module saturate #(
  parameter WIDTH = 15,
  parameter LIMIT = 12
) (
  input  wire signed [WIDTH-1:0] value,
  output wire signed [LIMIT-1:0] result
);

  wire fits;

  // the dropped bits must all equal the kept sign bit
  assign fits = (value[WIDTH-1:LIMIT-1] == {(WIDTH-LIMIT+1){1'b0}}) | (value[WIDTH-1:LIMIT-1] == {(WIDTH-LIMIT+1){1'b1}});
  assign result = fits ? value[LIMIT-1:0] : {value[WIDTH-1], {(LIMIT-1){~value[WIDTH-1]}}};

endmodule
