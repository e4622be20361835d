// ============================================================================
// dmttx_ifft_radix16_narrow.sv    streaming 16-point transform, two points a cycle
// ============================================================================

module dmttx_ifft_radix16_narrow #(
  parameter int IN_BITS  = 15,
  parameter int TAG_BITS = 5
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      in_valid,
  input  logic [2:0]                in_beat,
  input  logic [TAG_BITS-1:0]       in_tag,
  input  logic [1:0][IN_BITS-1:0]   in_re,
  input  logic [1:0][IN_BITS-1:0]   in_im,

  output logic                      early_valid,
  output logic [2:0]                early_beat,
  output logic [TAG_BITS-1:0]       early_tag,

  output logic                      out_valid,
  output logic [2:0]                out_beat,
  output logic [TAG_BITS-1:0]       out_tag,
  output logic [1:0][IN_BITS+4:0]   out_re,
  output logic [1:0][IN_BITS+4:0]   out_im
);

  // Input beat {q, h} carries x[4q + 2h] and x[4q + 2h + 1], so lane s feeds
  // row r = 2h + s. Output beat {a, h} carries y[a + 4h] and y[a + 4h + 8].
  localparam int U_BITS = IN_BITS + 2;
  localparam int V_BITS = IN_BITS + 3;
  localparam int S_BITS = IN_BITS + 4;
  localparam int Y_BITS = IN_BITS + 5;

  // ---------------------------------------------------------------------------
  // Step 1, four-point sums over q
  // ---------------------------------------------------------------------------

  logic [1:0]               in_q;
  logic                     in_half;
  logic                     load;
  logic signed [U_BITS-1:0] acc_re [4][4];
  logic signed [U_BITS-1:0] acc_im [4][4];
  logic signed [U_BITS-1:0] sum_re [2][4];
  logic signed [U_BITS-1:0] sum_im [2][4];

  assign in_q    = in_beat[2:1];
  assign in_half = in_beat[0];
  assign load    = in_valid && in_beat == 3'd7;

  for (genvar s = 0; s < 2; s++) begin : g_lane
    logic signed [U_BITS-1:0] x_re;
    logic signed [U_BITS-1:0] x_im;

    assign x_re = U_BITS'(signed'(in_re[s]));
    assign x_im = U_BITS'(signed'(in_im[s]));

    for (genvar a = 0; a < 4; a++) begin : g_sum
      logic [1:0]               turn;
      logic signed [U_BITS-1:0] base_re;
      logic signed [U_BITS-1:0] base_im;

      assign turn = 2'(in_q * a);

      always_comb begin
        if (in_q == 2'd0) begin
          base_re = '0;
          base_im = '0;
        end else if (in_half) begin
          base_re = acc_re[s+2][a];
          base_im = acc_im[s+2][a];
        end else begin
          base_re = acc_re[s][a];
          base_im = acc_im[s][a];
        end
      end

      // x j^(q a)
      always_comb begin
        case (turn)
          2'd0: begin
            sum_re[s][a] = base_re + x_re;
            sum_im[s][a] = base_im + x_im;
          end
          2'd1: begin
            sum_re[s][a] = base_re - x_im;
            sum_im[s][a] = base_im + x_re;
          end
          2'd2: begin
            sum_re[s][a] = base_re - x_re;
            sum_im[s][a] = base_im - x_im;
          end
          default: begin
            sum_re[s][a] = base_re + x_im;
            sum_im[s][a] = base_im - x_re;
          end
        endcase
      end

      always_ff @(posedge clk) begin
        if (in_valid && !in_half) begin
          acc_re[s][a] <= sum_re[s][a];
          acc_im[s][a] <= sum_im[s][a];
        end
        if (in_valid && in_half) begin
          acc_re[s+2][a] <= sum_re[s][a];
          acc_im[s+2][a] <= sum_im[s][a];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold control
  // ---------------------------------------------------------------------------

  logic                hold_valid;
  logic [2:0]          hold_step;
  logic [2:0]          next_step;
  logic [TAG_BITS-1:0] hold_tag;

  assign next_step = load ? 3'd0 : hold_step + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_step  <= 3'd0;
    end else begin
      hold_valid <= load || (hold_valid && hold_step != 3'd7);
      hold_step  <= next_step;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold_tag <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Held sums
  // ---------------------------------------------------------------------------

  // Rows 0 and 1 are complete in the accumulators when the last beat
  // arrives, rows 2 and 3 come from its sums. Column a = 0 and row r = 0 need
  // no twiddle, so column 0 leaves first without a rotator and the last
  // output beat follows the last input by ten cycles. The nine other sums
  // queue for two rotators: the first takes u[1][a] and u[3][a] for a = 1 to
  // 3 on steps 0 to 5, the second takes u[2][a] on steps 0, 2 and 4.
  logic signed [U_BITS-1:0] row0_re  [4];
  logic signed [U_BITS-1:0] row0_im  [4];
  logic signed [U_BITS-1:0] col0_re  [1:3];
  logic signed [U_BITS-1:0] col0_im  [1:3];
  logic signed [U_BITS-1:0] queue_re [6];
  logic signed [U_BITS-1:0] queue_im [6];
  logic signed [U_BITS-1:0] row2_re  [3];
  logic signed [U_BITS-1:0] row2_im  [3];
  logic                     slow_shift;

  assign slow_shift = !hold_step[0];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int a = 0; a < 4; a++) begin
        row0_re[a] <= acc_re[0][a];
        row0_im[a] <= acc_im[0][a];
      end
      col0_re[1] <= acc_re[1][0];
      col0_im[1] <= acc_im[1][0];
      col0_re[2] <= sum_re[0][0];
      col0_im[2] <= sum_im[0][0];
      col0_re[3] <= sum_re[1][0];
      col0_im[3] <= sum_im[1][0];
      for (int a = 1; a < 4; a++) begin
        queue_re[2*a-2] <= acc_re[1][a];
        queue_im[2*a-2] <= acc_im[1][a];
        queue_re[2*a-1] <= sum_re[1][a];
        queue_im[2*a-1] <= sum_im[1][a];
        row2_re[a-1]    <= sum_re[0][a];
        row2_im[a-1]    <= sum_im[0][a];
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        queue_re[i] <= queue_re[i+1];
        queue_im[i] <= queue_im[i+1];
      end
      if (slow_shift) begin
        for (int a = 0; a < 3; a++) begin
          row0_re[a] <= row0_re[a+1];
          row0_im[a] <= row0_im[a+1];
        end
        for (int a = 0; a < 2; a++) begin
          row2_re[a] <= row2_re[a+1];
          row2_im[a] <= row2_im[a+1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step 2, twiddles C(16, r a)
  // ---------------------------------------------------------------------------

  // Only the base C(16, m mod 4) is multiplied here. The quarter turns are
  // known from a and are applied in step 3.
  logic [1:0]               base_first;
  logic [1:0]               base_second;
  logic signed [V_BITS-1:0] rotated_re [2];
  logic signed [V_BITS-1:0] rotated_im [2];

  // Bases by step, registered with the queue heads
  always_ff @(posedge clk) begin
    case (next_step)
      3'd0:    base_first <= 2'd1;
      3'd1:    base_first <= 2'd3;
      3'd2:    base_first <= 2'd2;
      3'd3:    base_first <= 2'd2;
      3'd4:    base_first <= 2'd3;
      3'd5:    base_first <= 2'd1;
      default: base_first <= 2'd0;
    endcase
    case (next_step)
      3'd0:    base_second <= 2'd2;
      3'd4:    base_second <= 2'd2;
      default: base_second <= 2'd0;
    endcase
  end

  dmttx_ifft_rotate #(
    .U_BITS (U_BITS)
  ) u_rotate_first (
    .clk  (clk),
    .base (base_first),
    .u_re (queue_re[0]),
    .u_im (queue_im[0]),
    .v_re (rotated_re[0]),
    .v_im (rotated_im[0])
  );

  dmttx_ifft_rotate #(
    .U_BITS (U_BITS)
  ) u_rotate_second (
    .clk  (clk),
    .base (base_second),
    .u_re (row2_re[0]),
    .u_im (row2_im[0]),
    .v_re (rotated_re[1]),
    .v_im (rotated_im[1])
  );

  // ---------------------------------------------------------------------------
  // Step 2 results, one column a at a time
  // ---------------------------------------------------------------------------

  // Column 0 is taken on step 0, column a on step 2a from the rotators. The
  // row 3 product comes one cycle after the others, so the first output beat
  // of a column takes it straight from the first rotator.
  logic signed [V_BITS-1:0] v_re [4];
  logic signed [V_BITS-1:0] v_im [4];

  always_ff @(posedge clk) begin
    if (hold_step == 3'd0) begin
      v_re[0] <= V_BITS'(row0_re[0]);
      v_im[0] <= V_BITS'(row0_im[0]);
      v_re[1] <= V_BITS'(col0_re[1]);
      v_im[1] <= V_BITS'(col0_im[1]);
      v_re[2] <= V_BITS'(col0_re[2]);
      v_im[2] <= V_BITS'(col0_im[2]);
      v_re[3] <= V_BITS'(col0_re[3]);
      v_im[3] <= V_BITS'(col0_im[3]);
    end else if (!hold_step[0]) begin
      v_re[0] <= V_BITS'(row0_re[0]);
      v_im[0] <= V_BITS'(row0_im[0]);
      v_re[1] <= rotated_re[0];
      v_im[1] <= rotated_im[0];
      v_re[2] <= rotated_re[1];
      v_im[2] <= rotated_im[1];
    end else if (hold_step != 3'd1) begin
      v_re[3] <= rotated_re[0];
      v_im[3] <= rotated_im[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  // Stage 1 is aligned with v and stage 2 with y
  logic                valid_pipe [1:2];
  logic [2:0]          beat_pipe  [1:2];
  logic [TAG_BITS-1:0] tag_pipe   [1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe[1] <= 1'b0;
      valid_pipe[2] <= 1'b0;
    end else begin
      valid_pipe[1] <= hold_valid;
      valid_pipe[2] <= valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    beat_pipe[1] <= hold_step;
    tag_pipe[1]  <= hold_tag;
    beat_pipe[2] <= beat_pipe[1];
    tag_pipe[2]  <= tag_pipe[1];
  end

  assign early_valid = hold_valid;
  assign early_beat  = hold_step;
  assign early_tag   = hold_tag;
  assign out_valid   = valid_pipe[2];
  assign out_beat    = beat_pipe[2];
  assign out_tag     = tag_pipe[2];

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

  logic [1:0]               v_a;
  logic                     v_half;
  logic [1:0]               turn_row2;
  logic [1:0]               turn_row3;
  logic signed [V_BITS-1:0] row3_re;
  logic signed [V_BITS-1:0] row3_im;
  logic signed [S_BITS-1:0] even_re;
  logic signed [S_BITS-1:0] even_im;
  logic signed [S_BITS-1:0] odd_re;
  logic signed [S_BITS-1:0] odd_im;

  assign v_a       = beat_pipe[1][2:1];
  assign v_half    = beat_pipe[1][0];
  assign turn_row2 = {1'b0, v_a[1]};
  assign turn_row3 = v_a == 2'd3 ? 2'd2 : {1'b0, v_a == 2'd2};
  assign row3_re   = !v_half && v_a != 2'd0 ? rotated_re[0] : v_re[3];
  assign row3_im   = !v_half && v_a != 2'd0 ? rotated_im[0] : v_im[3];

  // v0 +- j^t v2 and v1 +- j^t v3, subtracting on the second beat
  assign {even_re, even_im} = turn_add(v_re[0], v_im[0], v_re[2], v_im[2], turn_row2, v_half);
  assign {odd_re, odd_im}   = turn_add(v_re[1], v_im[1], row3_re, row3_im, turn_row3, v_half);

  // y[a + 4h] and y[a + 4h + 8], with j on the odd sums for h = 1. Both
  // adder levels share one stage to save a cycle of latency. In trial
  // synthesis these paths were no worse than the multiplier paths.
  always_ff @(posedge clk) begin
    if (v_half) begin
      out_re[0] <= Y_BITS'(even_re) - Y_BITS'(odd_im);
      out_im[0] <= Y_BITS'(even_im) + Y_BITS'(odd_re);
      out_re[1] <= Y_BITS'(even_re) + Y_BITS'(odd_im);
      out_im[1] <= Y_BITS'(even_im) - Y_BITS'(odd_re);
    end else begin
      out_re[0] <= Y_BITS'(even_re) + Y_BITS'(odd_re);
      out_im[0] <= Y_BITS'(even_im) + Y_BITS'(odd_im);
      out_re[1] <= Y_BITS'(even_re) - Y_BITS'(odd_re);
      out_im[1] <= Y_BITS'(even_im) - Y_BITS'(odd_im);
    end
  end

endmodule
