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

  localparam int SUM_BITS = A_BITS + 18;

  // ---------------------------------------------------------------------------
  // Pre-adds
  // ---------------------------------------------------------------------------

  // Three products instead of four: re = c_re (a_re + a_im) - a_im (c_re + c_im)
  // and im = c_re (a_re + a_im) + a_re (c_im - c_re), exact in integers.
  logic signed [A_BITS:0]   a_sum;
  logic signed [A_BITS-1:0] a_re_hold;
  logic signed [A_BITS-1:0] a_im_hold;
  logic signed [15:0]       k_re;
  logic signed [15:0]       k_diff;
  logic signed [15:0]       k_sum;

  always_ff @(posedge clk) begin
    a_sum     <= (A_BITS+1)'(a_re) + (A_BITS+1)'(a_im);
    a_re_hold <= a_re;
    a_im_hold <= a_im;
    k_re      <= 16'(c_re);
    k_diff    <= 16'(c_im) - 16'(c_re);
    k_sum     <= 16'(c_re) + 16'(c_im);
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each factor is split into an unsigned low byte and a signed high byte,
  // so that each product is about 21 x 8 bits and fits one stage.
  logic signed [8:0] re_low;
  logic signed [8:0] diff_low;
  logic signed [8:0] sum_low;
  logic signed [7:0] re_high;
  logic signed [7:0] diff_high;
  logic signed [7:0] sum_high;

  assign re_low    = signed'({1'b0, k_re[7:0]});
  assign diff_low  = signed'({1'b0, k_diff[7:0]});
  assign sum_low   = signed'({1'b0, k_sum[7:0]});
  assign re_high   = k_re[15:8];
  assign diff_high = k_diff[15:8];
  assign sum_high  = k_sum[15:8];

  logic signed [A_BITS+9:0] common_low;
  logic signed [A_BITS+9:0] real_low;
  logic signed [A_BITS+9:0] imag_low;
  logic signed [A_BITS+8:0] common_high;
  logic signed [A_BITS+8:0] real_high;
  logic signed [A_BITS+8:0] imag_high;

  always_ff @(posedge clk) begin
    common_low  <= a_sum * re_low;
    common_high <= a_sum * re_high;
    real_low    <= a_im_hold * sum_low;
    real_high   <= a_im_hold * sum_high;
    imag_low    <= a_re_hold * diff_low;
    imag_high   <= a_re_hold * diff_high;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= ((SUM_BITS'(common_high) - SUM_BITS'(real_high)) <<< 8) + SUM_BITS'(common_low) - SUM_BITS'(real_low);
    sum_im <= ((SUM_BITS'(common_high) + SUM_BITS'(imag_high)) <<< 8) + SUM_BITS'(common_low) + SUM_BITS'(imag_low);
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
