// ============================================================================
// dmttx_cmul.sv    pipelined complex multiplier with rounding
// ============================================================================

module dmttx_cmul #(
  parameter int A_BITS   = 20,
  parameter int SHIFT    = 16,
  parameter int OUT_BITS = 14
) (
  input  logic                       clk,
  input  logic signed [A_BITS-1:0]   a_re,
  input  logic signed [A_BITS-1:0]   a_im,
  input  logic signed [14:0]         c_re,
  input  logic signed [14:0]         c_im,
  output logic signed [OUT_BITS-1:0] p_re,
  output logic signed [OUT_BITS-1:0] p_im,
  output logic                       clamped
);

  localparam int LOW_BITS  = A_BITS + 9;
  localparam int HIGH_BITS = A_BITS + 7;
  localparam int SUM_BITS  = A_BITS + 16;

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // The coefficient is split into an unsigned low byte and a signed high
  // part, so that each product is about 20 x 8 bits and fits one stage.
  logic signed [8:0] cr_low;
  logic signed [8:0] ci_low;
  logic signed [6:0] cr_high;
  logic signed [6:0] ci_high;

  assign cr_low  = signed'({1'b0, c_re[7:0]});
  assign ci_low  = signed'({1'b0, c_im[7:0]});
  assign cr_high = c_re[14:8];
  assign ci_high = c_im[14:8];

  logic signed [LOW_BITS-1:0]  rr_low;
  logic signed [LOW_BITS-1:0]  ii_low;
  logic signed [LOW_BITS-1:0]  ri_low;
  logic signed [LOW_BITS-1:0]  ir_low;
  logic signed [HIGH_BITS-1:0] rr_high;
  logic signed [HIGH_BITS-1:0] ii_high;
  logic signed [HIGH_BITS-1:0] ri_high;
  logic signed [HIGH_BITS-1:0] ir_high;

  always_ff @(posedge clk) begin
    rr_low  <= a_re * cr_low;
    ii_low  <= a_im * ci_low;
    ri_low  <= a_re * ci_low;
    ir_low  <= a_im * cr_low;
    rr_high <= a_re * cr_high;
    ii_high <= a_im * ci_high;
    ri_high <= a_re * ci_high;
    ir_high <= a_im * cr_high;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= ((SUM_BITS'(rr_high) - SUM_BITS'(ii_high)) <<< 8) + SUM_BITS'(rr_low) - SUM_BITS'(ii_low);
    sum_im <= ((SUM_BITS'(ri_high) + SUM_BITS'(ir_high)) <<< 8) + SUM_BITS'(ri_low) + SUM_BITS'(ir_low);
  end

  // ---------------------------------------------------------------------------
  // Rounding and saturation
  // ---------------------------------------------------------------------------

  logic signed [OUT_BITS-1:0] round_re;
  logic signed [OUT_BITS-1:0] round_im;
  logic                       clamp_re;
  logic                       clamp_im;

  dmttx_round #(
    .IN_BITS  (SUM_BITS),
    .SHIFT    (SHIFT),
    .OUT_BITS (OUT_BITS)
  ) u_round_re (
    .value   (sum_re),
    .result  (round_re),
    .clamped (clamp_re)
  );

  dmttx_round #(
    .IN_BITS  (SUM_BITS),
    .SHIFT    (SHIFT),
    .OUT_BITS (OUT_BITS)
  ) u_round_im (
    .value   (sum_im),
    .result  (round_im),
    .clamped (clamp_im)
  );

  always_ff @(posedge clk) begin
    p_re    <= round_re;
    p_im    <= round_im;
    clamped <= clamp_re | clamp_im;
  end

endmodule
