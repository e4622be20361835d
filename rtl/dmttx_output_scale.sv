// ============================================================================
// dmttx_output_scale.sv    gain, rounding and clip of one sample
// ============================================================================

module dmttx_output_scale (
  input  logic               clk,
  input  logic signed [13:0] sample,
  input  logic [11:0]        gain,
  output logic signed [7:0]  level,
  output logic               clipped
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // The 14 x 12 product is split at gain bit 6 so that each half and the sum
  // take a cycle of their own.
  logic signed [19:0] low_product;
  logic signed [19:0] high_product;

  always_ff @(posedge clk) begin
    low_product  <= sample * $signed({1'b0, gain[5:0]});
    high_product <= sample * $signed({1'b0, gain[11:6]});
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------

  logic signed [25:0] product;

  always_ff @(posedge clk) begin
    product <= (26'(high_product) <<< 6) + 26'(low_product);
  end

  // ---------------------------------------------------------------------------
  // Rounding and clip
  // ---------------------------------------------------------------------------

  dmttx_round #(
    .IN_BITS  (26),
    .SHIFT    (12),
    .OUT_BITS (8)
  ) u_round (
    .value   (product),
    .result  (level),
    .clamped (clipped)
  );

endmodule
