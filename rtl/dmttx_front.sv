// ============================================================================
// dmttx_front.sv    ingress, profile state and mapper
// ============================================================================

module dmttx_front #(
  parameter int POINTS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_pending,

  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tuser,
  output logic             s_axis_tready,

  input  logic             cfg_load,
  input  logic             cfg_ready,
  input  logic [2:0]       cfg_pending_profile,
  input  logic             cfg_seq,
  input  logic             cfg_defaults,
  input  logic [7:0][6:0]  cfg_last_tone,

  output logic [2:0]       stat_active_profile,
  output logic             stat_active_valid,
  output logic [2:0]       stat_pending_profile,
  output logic             stat_change_outstanding,
  output logic             stat_seq_applied,

  output logic             ev_short,
  output logic             ev_long,

  output logic [1:0]       tt_rd_en,
  output logic [6:0]       tt_rd_addr,
  input  logic [1:0][63:0] tt_rd_data,

  output logic [3:0]       pair_wr_en,
  output logic [3:0][5:0]  pair_wr_addr,
  output logic [3:0][63:0] pair_wr_data,
  output logic [3:0][63:0] pair_wr_mask,
  output logic             pair_start,
  output logic             pair_frame,
  output logic [4:0]       pair_final_a,
  output logic [4:0]       pair_final_b
);

  if ((POINTS != 4) && (POINTS != 2)) begin : g_points_check
    $error("dmttx_front supports POINTS = 4 and POINTS = 2 only");
  end

  // ---------------------------------------------------------------------------
  // Profile state
  // ---------------------------------------------------------------------------

  logic [2:0] active_profile;
  logic [6:0] active_last;
  logic [4:0] active_final;
  logic       active_valid;
  logic [2:0] pending_profile;
  logic [6:0] pending_last;
  logic [4:0] pending_final;
  logic       mark_noop;
  logic       words_known;
  logic [4:0] words;
  logic       mark_apply;
  logic       learn;
  logic [9:0] learn_bits;

  dmttx_front_profile u_profile (
    .clk                 (clk),
    .rst                 (rst),
    .cfg_load            (cfg_load),
    .cfg_pending_profile (cfg_pending_profile),
    .cfg_seq             (cfg_seq),
    .cfg_defaults        (cfg_defaults),
    .cfg_last_tone       (cfg_last_tone),
    .mark_apply          (mark_apply),
    .learn               (learn),
    .learn_bits          (learn_bits),
    .active_profile      (active_profile),
    .active_last         (active_last),
    .active_final        (active_final),
    .active_valid        (active_valid),
    .pending_profile     (pending_profile),
    .pending_last        (pending_last),
    .pending_final       (pending_final),
    .change_outstanding  (stat_change_outstanding),
    .seq_applied         (stat_seq_applied),
    .mark_noop           (mark_noop),
    .words_known         (words_known),
    .words               (words)
  );

  assign stat_active_profile  = active_profile;
  assign stat_active_valid    = active_valid;
  assign stat_pending_profile = pending_profile;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic        finish;
  logic        finish_soon;
  logic [4:0]  consume;
  logic        exhaust;
  logic [23:0] window;
  logic [7:0]  avail;
  logic        complete;
  logic        symbol_open;
  logic        symbol_mark;
  logic        symbol_b;
  logic        last_needed;
  logic        last_unknown;

  dmttx_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .rst_pending   (rst_pending),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .cfg_ready     (cfg_ready),
    .mark_noop     (mark_noop),
    .words_known   (words_known),
    .words         (words),
    .finish        (finish),
    .finish_soon   (finish_soon),
    .symbol_b      (symbol_b),
    .last_needed   (last_needed),
    .consume       (consume),
    .exhaust       (exhaust),
    .window        (window),
    .avail         (avail),
    .complete      (complete),
    .symbol_open   (symbol_open),
    .symbol_mark   (symbol_mark),
    .last_unknown  (last_unknown),
    .ev_long       (ev_long)
  );

  // ---------------------------------------------------------------------------
  // Tone table reads
  // ---------------------------------------------------------------------------

  logic             take;
  logic             restart;
  logic [2:0]       restart_profile;
  logic [4:0]       restart_final;
  logic             entry_valid;
  logic             next_valid;
  logic [4:0]       entry_group;
  logic [2:0]       entry_profile;
  logic [4:0]       entry_final;
  logic             entry_last;
  logic             entry_before_last;
  logic [3:0][2:0]  entry_order;
  logic [4:0][4:0]  entry_offset;
  logic [3:0][11:0] entry_gain;

  dmttx_mapper_reader u_reader (
    .clk               (clk),
    .rst               (rst),
    .restart           (restart),
    .restart_profile   (restart_profile),
    .restart_final     (restart_final),
    .take              (take),
    .tt_rd_en          (tt_rd_en),
    .tt_rd_addr        (tt_rd_addr),
    .tt_rd_data        (tt_rd_data),
    .entry_valid       (entry_valid),
    .next_valid        (next_valid),
    .entry_group       (entry_group),
    .entry_profile     (entry_profile),
    .entry_final       (entry_final),
    .entry_last        (entry_last),
    .entry_before_last (entry_before_last),
    .entry_order       (entry_order),
    .entry_offset      (entry_offset),
    .entry_gain        (entry_gain)
  );

  // ---------------------------------------------------------------------------
  // Mapper
  // ---------------------------------------------------------------------------

  dmttx_mapper #(
    .POINTS (POINTS)
  ) u_mapper (
    .clk               (clk),
    .rst               (rst),
    .entry_valid       (entry_valid),
    .next_valid        (next_valid),
    .entry_group       (entry_group),
    .entry_profile     (entry_profile),
    .entry_final       (entry_final),
    .entry_last        (entry_last),
    .entry_before_last (entry_before_last),
    .entry_order       (entry_order),
    .entry_offset      (entry_offset),
    .entry_gain        (entry_gain),
    .take              (take),
    .restart           (restart),
    .restart_profile   (restart_profile),
    .restart_final     (restart_final),
    .window            (window),
    .avail             (avail),
    .complete          (complete),
    .symbol_open       (symbol_open),
    .symbol_mark       (symbol_mark),
    .last_unknown      (last_unknown),
    .finish            (finish),
    .finish_soon       (finish_soon),
    .symbol_b          (symbol_b),
    .last_needed       (last_needed),
    .consume           (consume),
    .exhaust           (exhaust),
    .active_profile    (active_profile),
    .active_last       (active_last),
    .active_final      (active_final),
    .pending_profile   (pending_profile),
    .pending_last      (pending_last),
    .pending_final     (pending_final),
    .mark_apply        (mark_apply),
    .learn             (learn),
    .learn_bits        (learn_bits),
    .pair_wr_en        (pair_wr_en),
    .pair_wr_addr      (pair_wr_addr),
    .pair_wr_data      (pair_wr_data),
    .pair_wr_mask      (pair_wr_mask),
    .pair_start        (pair_start),
    .pair_frame        (pair_frame),
    .pair_final_a      (pair_final_a),
    .pair_final_b      (pair_final_b),
    .ev_short          (ev_short)
  );

endmodule
