// ============================================================================
// dmttx_round.sv    round to nearest even, then saturate
// ============================================================================

module dmttx_round #(
  parameter int IN_BITS  = 20,
  parameter int SHIFT    = 2,
  parameter int OUT_BITS = 14
) (
  input  logic signed [IN_BITS-1:0]  value,
  output logic signed [OUT_BITS-1:0] result,
  output logic                       clamped
);

  localparam int Q_BITS = IN_BITS - SHIFT + 1;

  logic signed [Q_BITS-1:0] quotient;
  logic signed [Q_BITS-1:0] rounded;
  logic                     round_up;

  // Quotient and rounding decision
  if (SHIFT == 0) begin : g_exact
    assign quotient = Q_BITS'(value);
    assign round_up = 1'b0;
  end else if (SHIFT == 1) begin : g_one
    assign quotient = Q_BITS'(value >>> SHIFT);
    assign round_up = value[0] & value[1];
  end else begin : g_shift
    logic half;
    logic above_half;
    assign quotient   = Q_BITS'(value >>> SHIFT);
    assign half       = value[SHIFT-1];
    assign above_half = |value[SHIFT-2:0];
    assign round_up   = half & (above_half | value[SHIFT]);
  end

  assign rounded = quotient + Q_BITS'(round_up);

  // Saturation
  localparam logic signed [Q_BITS-1:0] MAX_OUT = Q_BITS'((1 << (OUT_BITS - 1)) - 1);
  localparam logic signed [Q_BITS-1:0] MIN_OUT = -Q_BITS'(1 << (OUT_BITS - 1));

  always_comb begin
    clamped = 1'b0;
    result  = OUT_BITS'(rounded);
    if (rounded > MAX_OUT) begin
      clamped = 1'b1;
      result  = OUT_BITS'(MAX_OUT);
    end else if (rounded < MIN_OUT) begin
      clamped = 1'b1;
      result  = OUT_BITS'(MIN_OUT);
    end
  end

endmodule
