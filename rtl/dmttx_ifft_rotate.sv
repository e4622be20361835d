// ============================================================================
// dmttx_ifft_rotate.sv    16-point twiddles by shift and add
// ============================================================================

module dmttx_ifft_rotate #(
  parameter int U_BITS = 17
) (
  input  logic                     clk,
  input  logic [1:0]               base,
  input  logic signed [U_BITS-1:0] u_re,
  input  logic signed [U_BITS-1:0] u_im,
  output logic signed [U_BITS:0]   v_re,
  output logic signed [U_BITS:0]   v_im
);

  // base selects C(16, base) for base = 0 to 3. The parts of those four
  // factors are 8192, 7568, 5793 and 3135, or zero, and each is a sum of at
  // most six signed powers of two.
  localparam int P_BITS = U_BITS + 15;

  localparam logic [2:0] ZERO = 3'd0;
  localparam logic [2:0] ONE  = 3'd1;
  localparam logic [2:0] COS  = 3'd2;
  localparam logic [2:0] HALF = 3'd3;
  localparam logic [2:0] SIN  = 3'd4;

  function automatic logic signed [P_BITS-1:0] times(
    input logic signed [U_BITS-1:0] x,
    input logic [2:0]               factor
  );
    logic signed [P_BITS-1:0] value;
    logic signed [P_BITS-1:0] add_13;
    logic signed [P_BITS-1:0] add_12;
    logic signed [P_BITS-1:0] add_7;
    logic signed [P_BITS-1:0] add_6;
    logic signed [P_BITS-1:0] add_5;
    logic signed [P_BITS-1:0] add_4;
    logic signed [P_BITS-1:0] add_0;
    logic signed [P_BITS-1:0] sub_11;
    logic signed [P_BITS-1:0] sub_10;
    logic signed [P_BITS-1:0] sub_9;
    logic signed [P_BITS-1:0] sub_7;
    logic signed [P_BITS-1:0] sub_0;

    value  = P_BITS'(x);
    add_13 = factor == ONE || factor == COS || factor == HALF ? value <<< 13 : '0;
    add_12 = factor == SIN ? value <<< 12 : '0;
    add_7  = factor == HALF ? value <<< 7 : '0;
    add_6  = factor == SIN ? value <<< 6 : '0;
    add_5  = factor == HALF ? value <<< 5 : '0;
    add_4  = factor == COS ? value <<< 4 : '0;
    add_0  = factor == HALF ? value : '0;
    sub_11 = factor == HALF ? value <<< 11 : '0;
    sub_10 = factor == SIN ? value <<< 10 : '0;
    sub_9  = factor == COS || factor == HALF ? value <<< 9 : '0;
    sub_7  = factor == COS ? value <<< 7 : '0;
    sub_0  = factor == SIN ? value : '0;
    return add_13 + add_12 + add_7 + add_6 + add_5 + add_4 + add_0 - sub_11 - sub_10 - sub_9 - sub_7 - sub_0;
  endfunction

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // C(16, 0..3) = (8192, 0), (7568, 3135), (5793, 5793), (3135, 7568)
  logic [2:0] factor_re;
  logic [2:0] factor_im;

  always_comb begin
    case (base)
      2'd0: begin
        factor_re = ONE;
        factor_im = ZERO;
      end
      2'd1: begin
        factor_re = COS;
        factor_im = SIN;
      end
      2'd2: begin
        factor_re = HALF;
        factor_im = HALF;
      end
      default: begin
        factor_re = SIN;
        factor_im = COS;
      end
    endcase
  end

  logic signed [P_BITS-1:0] rr;
  logic signed [P_BITS-1:0] ii;
  logic signed [P_BITS-1:0] ri;
  logic signed [P_BITS-1:0] ir;

  always_ff @(posedge clk) begin
    rr <= times(u_re, factor_re);
    ii <= times(u_im, factor_im);
    ri <= times(u_re, factor_im);
    ir <= times(u_im, factor_re);
  end

  // ---------------------------------------------------------------------------
  // Sums and rounding
  // ---------------------------------------------------------------------------

  logic signed [P_BITS-1:0] sum_re;
  logic signed [P_BITS-1:0] sum_im;
  logic signed [P_BITS-13:0] round_re;
  logic signed [P_BITS-13:0] round_im;

  assign sum_re = rr - ii;
  assign sum_im = ri + ir;

  dmttx_round #(
    .IN_BITS  (P_BITS),
    .SHIFT    (13),
    .OUT_BITS (P_BITS - 12)
  ) u_round_re (
    .value   (sum_re),
    .result  (round_re),
    .clamped ()
  );

  dmttx_round #(
    .IN_BITS  (P_BITS),
    .SHIFT    (13),
    .OUT_BITS (P_BITS - 12)
  ) u_round_im (
    .value   (sum_im),
    .result  (round_im),
    .clamped ()
  );

  // The result never exceeds the input by more than the square root of 2,
  // so one extra bit holds it.
  always_ff @(posedge clk) begin
    v_re <= (U_BITS+1)'(round_re);
    v_im <= (U_BITS+1)'(round_im);
  end

endmodule
