// ============================================================================
// dmttx_radix16.sv    streaming 16-point transform, four points a cycle
// ============================================================================

module dmttx_radix16 #(
  parameter int IN_BITS  = 15,
  parameter int TAG_BITS = 5
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      in_valid,
  input  logic [1:0]                in_q,
  input  logic [TAG_BITS-1:0]       in_tag,
  input  logic [3:0][IN_BITS-1:0]   in_re,
  input  logic [3:0][IN_BITS-1:0]   in_im,

  output logic                      early_valid,
  output logic [1:0]                early_a,
  output logic [TAG_BITS-1:0]       early_tag,

  output logic                      out_valid,
  output logic [1:0]                out_a,
  output logic [TAG_BITS-1:0]       out_tag,
  output logic [3:0][IN_BITS+4:0]   out_re,
  output logic [3:0][IN_BITS+4:0]   out_im
);

  localparam int U_BITS = IN_BITS + 2;
  localparam int V_BITS = IN_BITS + 3;
  localparam int S_BITS = IN_BITS + 4;
  localparam int Y_BITS = IN_BITS + 5;

  // ---------------------------------------------------------------------------
  // Step 1, four-point sums over q
  // ---------------------------------------------------------------------------

  logic signed [U_BITS-1:0] sum_re  [4][4];
  logic signed [U_BITS-1:0] sum_im  [4][4];
  logic signed [U_BITS-1:0] acc_re  [4][4];
  logic signed [U_BITS-1:0] acc_im  [4][4];
  logic signed [U_BITS-1:0] hold_re [4][4];
  logic signed [U_BITS-1:0] hold_im [4][4];
  logic                     load;

  assign load = in_valid && in_q == 2'd3;

  for (genvar r = 0; r < 4; r++) begin : g_lane
    logic signed [U_BITS-1:0] x_re;
    logic signed [U_BITS-1:0] x_im;

    assign x_re = U_BITS'(signed'(in_re[r]));
    assign x_im = U_BITS'(signed'(in_im[r]));

    for (genvar a = 0; a < 4; a++) begin : g_sum
      logic [1:0]               turn;
      logic signed [U_BITS-1:0] base_re;
      logic signed [U_BITS-1:0] base_im;

      assign turn    = 2'(in_q * a);
      assign base_re = in_q == 2'd0 ? '0 : acc_re[r][a];
      assign base_im = in_q == 2'd0 ? '0 : acc_im[r][a];

      // x j^(q a)
      always_comb begin
        case (turn)
          2'd0: begin
            sum_re[r][a] = base_re + x_re;
            sum_im[r][a] = base_im + x_im;
          end
          2'd1: begin
            sum_re[r][a] = base_re - x_im;
            sum_im[r][a] = base_im + x_re;
          end
          2'd2: begin
            sum_re[r][a] = base_re - x_re;
            sum_im[r][a] = base_im - x_im;
          end
          default: begin
            sum_re[r][a] = base_re + x_im;
            sum_im[r][a] = base_im - x_re;
          end
        endcase
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          acc_re[r][a] <= sum_re[r][a];
          acc_im[r][a] <= sum_im[r][a];
        end
      end

      // Hold shifts towards index 0, one a each cycle
      if (a < 3) begin : g_shift
        always_ff @(posedge clk) begin
          if (load) begin
            hold_re[r][a] <= sum_re[r][a];
            hold_im[r][a] <= sum_im[r][a];
          end else begin
            hold_re[r][a] <= hold_re[r][a+1];
            hold_im[r][a] <= hold_im[r][a+1];
          end
        end
      end else begin : g_top
        always_ff @(posedge clk) begin
          if (load) begin
            hold_re[r][a] <= sum_re[r][a];
            hold_im[r][a] <= sum_im[r][a];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold control
  // ---------------------------------------------------------------------------

  logic                hold_valid;
  logic [1:0]          hold_a;
  logic [1:0]          next_a;
  logic [TAG_BITS-1:0] hold_tag;

  assign next_a = load ? 2'd0 : hold_a + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_a     <= 2'd0;
    end else begin
      hold_valid <= load || (hold_valid && hold_a != 2'd3);
      hold_a     <= next_a;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold_tag <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Step 2, twiddles C(16, r a)
  // ---------------------------------------------------------------------------

  // C(16, m) is j^(m / 4) C(16, m mod 4) exactly, and rounding is symmetric,
  // so the quarter turn is applied after rounding, in the first sums of
  // step 3.
  logic signed [V_BITS-1:0] v_re [4];
  logic signed [V_BITS-1:0] v_im [4];
  logic [1:0]               v_turn [4];

  for (genvar r = 1; r < 4; r++) begin : g_rotate
    logic [3:0] twiddle;
    logic [1:0] base;
    logic [1:0] turn [2];

    assign twiddle = 4'(r * next_a);

    always_ff @(posedge clk) begin
      base      <= twiddle[1:0];
      turn[0]   <= twiddle[3:2];
      turn[1]   <= turn[0];
      v_turn[r] <= turn[1];
    end

    dmttx_ifft_rotate #(
      .U_BITS (U_BITS)
    ) u_rotate (
      .clk  (clk),
      .base (base),
      .u_re (hold_re[r][0]),
      .u_im (hold_im[r][0]),
      .v_re (v_re[r]),
      .v_im (v_im[r])
    );
  end

  // Lane 0 has C(16, 0) = 1 and waits for the other lanes
  logic signed [U_BITS-1:0] lane0_re [2];
  logic signed [U_BITS-1:0] lane0_im [2];

  always_ff @(posedge clk) begin
    lane0_re[0] <= hold_re[0][0];
    lane0_im[0] <= hold_im[0][0];
    lane0_re[1] <= lane0_re[0];
    lane0_im[1] <= lane0_im[0];
  end

  assign v_re[0]   = V_BITS'(lane0_re[1]);
  assign v_im[0]   = V_BITS'(lane0_im[1]);
  assign v_turn[0] = 2'd0;

  // ---------------------------------------------------------------------------
  // Step 3, four-point transform over r
  // ---------------------------------------------------------------------------

  // a + j^turn b, or a - j^turn b with negate set
  function automatic logic signed [2*S_BITS-1:0] turn_add(
    input logic signed [V_BITS-1:0] a_re,
    input logic signed [V_BITS-1:0] a_im,
    input logic signed [V_BITS-1:0] b_re,
    input logic signed [V_BITS-1:0] b_im,
    input logic [1:0]               turn,
    input logic                     negate
  );
    logic signed [S_BITS-1:0] part_re;
    logic signed [S_BITS-1:0] part_im;
    logic                     flip_re;
    logic                     flip_im;
    logic signed [S_BITS-1:0] total_re;
    logic signed [S_BITS-1:0] total_im;

    part_re = turn[0] ? S_BITS'(b_im) : S_BITS'(b_re);
    part_im = turn[0] ? S_BITS'(b_re) : S_BITS'(b_im);
    flip_re = negate ^ (turn == 2'd1 || turn == 2'd2);
    flip_im = negate ^ turn[1];
    total_re = S_BITS'(a_re) + (part_re ^ {S_BITS{flip_re}}) + S_BITS'(flip_re);
    total_im = S_BITS'(a_im) + (part_im ^ {S_BITS{flip_im}}) + S_BITS'(flip_im);
    return {total_re, total_im};
  endfunction

  logic signed [S_BITS-1:0] s_re [4];
  logic signed [S_BITS-1:0] s_im [4];

  always_ff @(posedge clk) begin
    {s_re[0], s_im[0]} <= turn_add(v_re[0], v_im[0], v_re[2], v_im[2], v_turn[2], 1'b0);
    {s_re[1], s_im[1]} <= turn_add(v_re[0], v_im[0], v_re[2], v_im[2], v_turn[2], 1'b1);
    {s_re[2], s_im[2]} <= turn_add(v_re[1], v_im[1], v_re[3], v_im[3], v_turn[3], 1'b0);
    {s_re[3], s_im[3]} <= turn_add(v_re[1], v_im[1], v_re[3], v_im[3], v_turn[3], 1'b1);
  end

  always_ff @(posedge clk) begin
    out_re[0] <= Y_BITS'(s_re[0]) + Y_BITS'(s_re[2]);
    out_im[0] <= Y_BITS'(s_im[0]) + Y_BITS'(s_im[2]);
    out_re[1] <= Y_BITS'(s_re[1]) - Y_BITS'(s_im[3]);
    out_im[1] <= Y_BITS'(s_im[1]) + Y_BITS'(s_re[3]);
    out_re[2] <= Y_BITS'(s_re[0]) - Y_BITS'(s_re[2]);
    out_im[2] <= Y_BITS'(s_im[0]) - Y_BITS'(s_im[2]);
    out_re[3] <= Y_BITS'(s_re[1]) + Y_BITS'(s_im[3]);
    out_im[3] <= Y_BITS'(s_im[1]) - Y_BITS'(s_re[3]);
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  // Stage i trails the hold registers by i cycles, so 2 is aligned with v
  // and 4 with y
  logic                valid_pipe [1:4];
  logic [1:0]          a_pipe     [1:4];
  logic [TAG_BITS-1:0] tag_pipe   [1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 4; i++) begin
        valid_pipe[i] <= 1'b0;
      end
    end else begin
      valid_pipe[1] <= hold_valid;
      for (int i = 2; i <= 4; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    a_pipe[1]   <= hold_a;
    tag_pipe[1] <= hold_tag;
    for (int i = 2; i <= 4; i++) begin
      a_pipe[i]   <= a_pipe[i-1];
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign early_valid = valid_pipe[2];
  assign early_a     = a_pipe[2];
  assign early_tag   = tag_pipe[2];
  assign out_valid   = valid_pipe[4];
  assign out_a       = a_pipe[4];
  assign out_tag     = tag_pipe[4];

endmodule
