// ============================================================================
// dmttx_ifft.sv    256-point IFFT in two radix-16 passes
// ============================================================================

module dmttx_ifft #(
  parameter int POINTS = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              pair_start,
  input  logic              pair_frame,
  input  logic [4:0]        pair_final_a,
  input  logic [4:0]        pair_final_b,

  output logic [3:0]        pair_rd_en,
  output logic [3:0][5:0]   pair_rd_addr,
  input  logic [3:0][63:0]  pair_rd_data,

  output logic [3:0]        mid_wr_en,
  output logic [3:0][5:0]   mid_wr_addr,
  output logic [3:0][63:0]  mid_wr_data,
  output logic [3:0][63:0]  mid_wr_mask,
  output logic [3:0]        mid_rd_en,
  output logic [3:0][5:0]   mid_rd_addr,
  input  logic [3:0][63:0]  mid_rd_data,

  output logic [3:0]        out_wr_en,
  output logic [3:0][5:0]   out_wr_addr,
  output logic [3:0][63:0]  out_wr_data,
  output logic [3:0][63:0]  out_wr_mask,

  output logic              out_start,
  output logic              out_frame,

  output logic              ev_sat1,
  output logic              ev_sat2
);

  if ((POINTS != 4) && (POINTS != 2)) begin : g_points_check
    $error("dmttx_ifft supports POINTS = 4 and POINTS = 2 only");
  end

  // ---------------------------------------------------------------------------
  // Passes
  // ---------------------------------------------------------------------------

  logic mid_done;
  logic mid_done_frame;

  dmttx_pass1 #(
    .POINTS (POINTS)
  ) u_pass1 (
    .clk          (clk),
    .rst          (rst),
    .pair_start   (pair_start),
    .pair_frame   (pair_frame),
    .pair_final_a (pair_final_a),
    .pair_final_b (pair_final_b),
    .pair_rd_en   (pair_rd_en),
    .pair_rd_addr (pair_rd_addr),
    .pair_rd_data (pair_rd_data),
    .mid_wr_en    (mid_wr_en),
    .mid_wr_addr  (mid_wr_addr),
    .mid_wr_data  (mid_wr_data),
    .mid_wr_mask  (mid_wr_mask),
    .done         (mid_done),
    .done_frame   (mid_done_frame),
    .ev_sat       (ev_sat1)
  );

  dmttx_pass2 #(
    .POINTS (POINTS)
  ) u_pass2 (
    .clk         (clk),
    .rst         (rst),
    .start       (mid_done),
    .start_frame (mid_done_frame),
    .mid_rd_en   (mid_rd_en),
    .mid_rd_addr (mid_rd_addr),
    .mid_rd_data (mid_rd_data),
    .out_wr_en   (out_wr_en),
    .out_wr_addr (out_wr_addr),
    .out_wr_data (out_wr_data),
    .out_wr_mask (out_wr_mask),
    .out_start   (out_start),
    .out_frame   (out_frame),
    .ev_sat      (ev_sat2)
  );

  // ---------------------------------------------------------------------------
  // MID access rules
  // ---------------------------------------------------------------------------

  // The assertions hold from the first reset on: under a random start state
  // the schedule registers are arbitrary until an edge has sampled the reset
  // high. The flag is set by the pass action of an assertion, so that
  // synthesis, which reads no assertion, sees no register for it.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge clk) 1'b1) begin
    if ($sampled(rst))
      reset_seen = 1'b1;
  end

  // Pass 2 reads one frame for 256/POINTS cycles, so pass 1 must not write
  // that frame meanwhile.
  for (genvar b = 0; b < 4; b++) begin : g_check_mid
    a_mid_same_address: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      mid_rd_en[b] && mid_wr_en[b] |-> mid_rd_addr[b] != mid_wr_addr[b]);
    a_mid_frame: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      mid_rd_en[b] && mid_wr_en[b] |-> mid_rd_addr[b][5] != mid_wr_addr[b][5]);
  end

endmodule
