// ============================================================================
// dmttx_mapper_point.sv    constellation levels times the tone gain
// ============================================================================

module dmttx_mapper_point (
  input  logic [2:0]         order,
  input  logic [5:0]         field,
  input  logic [11:0]        gain,
  output logic signed [16:0] product_i,
  output logic signed [16:0] product_q
);

  logic [1:0] width_i;
  logic [1:0] width_q;
  logic [2:0] field_i;
  logic [2:0] field_q;
  logic [2:0] binary_i;
  logic [2:0] binary_q;
  logic signed [3:0] level_i;
  logic signed [3:0] level_q;
  logic signed [4:0] odd_i;
  logic signed [4:0] odd_q;
  logic signed [4:0] span_i;
  logic signed [4:0] span_q;

  // ---------------------------------------------------------------------------
  // Axis fields
  // ---------------------------------------------------------------------------

  assign width_i = 2'((order + 3'd1) >> 1);
  assign width_q = 2'(order >> 1);

  always_comb begin
    field_i = field[2:0] & ~(3'b111 << width_i);
    field_q = 3'(field >> width_i) & ~(3'b111 << width_q);
  end

  // ---------------------------------------------------------------------------
  // Gray decode and levels
  // ---------------------------------------------------------------------------

  assign binary_i = {field_i[2], field_i[2] ^ field_i[1], ^field_i};
  assign binary_q = {field_q[2], field_q[2] ^ field_q[1], ^field_q};

  // Level 2u - (2^n - 1) is formed as (2u + 1) - 2^n
  assign odd_i  = {1'b0, binary_i, 1'b1};
  assign odd_q  = {1'b0, binary_q, 1'b1};
  assign span_i = 5'sd1 <<< width_i;
  assign span_q = 5'sd1 <<< width_q;

  assign level_i = (width_i == '0) ? 4'sd0 : 4'(odd_i - span_i);
  assign level_q = (width_q == '0) ? 4'sd0 : 4'(odd_q - span_q);

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  assign product_i = level_i * $signed({1'b0, gain});
  assign product_q = level_q * $signed({1'b0, gain});

endmodule
