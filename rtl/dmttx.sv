// ============================================================================
// dmttx.sv    DMT lane transmitter top level
// ============================================================================

module dmttx #(
  parameter int POINTS = dmttx_pkg::POINTS_BUILT
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] dac_data,
  output logic        dac_valid,
  output logic        dac_first,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic [3:0] core_clk;            // core tree, one clock per scan group
  logic [3:0] reg_clk;             // register tree, one clock per scan group
  logic       core_rst;            // synchronized, active high, synchronous use
  logic       core_rst_pending;    // from the pin's fall until the port may open
  logic       reg_rst;
  logic       reg_rst_pending;
  logic       reg_core_reset_recent;

  dmttx_clock_ctrl u_clock_ctrl (
    .clk_core              (clk_core),
    .clk_reg               (clk_reg),
    .scan_clk              (scan_clk),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .rst_core_n            (rst_core_n),
    .rst_reg_n             (rst_reg_n),
    .core_clk              (core_clk),
    .reg_clk               (reg_clk),
    .core_rst              (core_rst),
    .core_rst_pending      (core_rst_pending),
    .reg_rst               (reg_rst),
    .reg_rst_pending       (reg_rst_pending),
    .reg_core_reset_recent (reg_core_reset_recent)
  );

  // ---------------------------------------------------------------------------
  // Configuration and status crossing
  // ---------------------------------------------------------------------------

  // core-side configuration, stable between cfg_load pulses
  logic             cfg_load;
  logic             cfg_ready;
  logic [2:0]       cfg_pending_profile;
  logic             cfg_seq;
  logic             cfg_defaults;
  logic [7:0][6:0]  cfg_last_tone;
  logic [11:0]      cfg_out_gain;
  logic             cfg_out_mute;

  // core state reported to the registers
  logic [2:0]       stat_active_profile;
  logic             stat_active_valid;
  logic [2:0]       stat_pending_profile;
  logic             stat_change_outstanding;
  logic             stat_seq_applied;

  // core events, one-cycle pulses
  logic             ev_short;
  logic             ev_long;
  logic             ev_sat1;
  logic             ev_sat2;
  logic             ev_clip;

  // tone table write port, register domain
  logic [1:0]       tt_wr_en;
  logic [6:0]       tt_wr_addr;
  logic [63:0]      tt_wr_data;
  logic [63:0]      tt_wr_mask;

  dmttx_regs u_regs (
    .clk                     (reg_clk[3]),
    .rst                     (reg_rst),
    .rst_pending             (reg_rst_pending),
    .core_reset_recent       (reg_core_reset_recent),
    .core_clk                (core_clk[3]),
    .core_rst                (core_rst),
    .reg_req                 (reg_req),
    .reg_we                  (reg_we),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .cfg_load                (cfg_load),
    .cfg_ready               (cfg_ready),
    .cfg_pending_profile     (cfg_pending_profile),
    .cfg_seq                 (cfg_seq),
    .cfg_defaults            (cfg_defaults),
    .cfg_last_tone           (cfg_last_tone),
    .cfg_out_gain            (cfg_out_gain),
    .cfg_out_mute            (cfg_out_mute),
    .stat_active_profile     (stat_active_profile),
    .stat_active_valid       (stat_active_valid),
    .stat_pending_profile    (stat_pending_profile),
    .stat_change_outstanding (stat_change_outstanding),
    .stat_seq_applied        (stat_seq_applied),
    .ev_short                (ev_short),
    .ev_long                 (ev_long),
    .ev_sat1                 (ev_sat1),
    .ev_sat2                 (ev_sat2),
    .ev_clip                 (ev_clip),
    .tt_wr_en                (tt_wr_en),
    .tt_wr_addr              (tt_wr_addr),
    .tt_wr_data              (tt_wr_data),
    .tt_wr_mask              (tt_wr_mask)
  );

  // ---------------------------------------------------------------------------
  // Tone table
  // ---------------------------------------------------------------------------

  logic [1:0]        tt_rd_en;
  logic [6:0]        tt_rd_addr;
  logic [1:0][63:0]  tt_rd_data;

  for (genvar t = 0; t < 2; t++) begin : g_tt
    dmttx_bank128 u_bank (
      .rd_clk   (core_clk[0]),
      .wr_clk   (reg_clk[0]),
      .scan_en  (scan_en),
      .rd_en    (tt_rd_en[t]),
      .rd_addr  (tt_rd_addr),
      .rd_data  (tt_rd_data[t]),
      .wr_en    (tt_wr_en[t]),
      .wr_addr  (tt_wr_addr),
      .wr_data  (tt_wr_data),
      .wr_mask  (tt_wr_mask)
    );
  end

  // ---------------------------------------------------------------------------
  // Ingress and mapper
  // ---------------------------------------------------------------------------

  logic [3:0]        pair_wr_en;
  logic [3:0][5:0]   pair_wr_addr;
  logic [3:0][63:0]  pair_wr_data;
  logic [3:0][63:0]  pair_wr_mask;
  logic              pair_start;
  logic              pair_frame;
  logic [4:0]        pair_final_a;
  logic [4:0]        pair_final_b;

  dmttx_front #(
    .POINTS (POINTS)
  ) u_front (
    .clk                     (core_clk[0]),
    .rst                     (core_rst),
    .rst_pending             (core_rst_pending),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tlast            (s_axis_tlast),
    .s_axis_tuser            (s_axis_tuser),
    .s_axis_tready           (s_axis_tready),
    .cfg_load                (cfg_load),
    .cfg_ready               (cfg_ready),
    .cfg_pending_profile     (cfg_pending_profile),
    .cfg_seq                 (cfg_seq),
    .cfg_defaults            (cfg_defaults),
    .cfg_last_tone           (cfg_last_tone),
    .stat_active_profile     (stat_active_profile),
    .stat_active_valid       (stat_active_valid),
    .stat_pending_profile    (stat_pending_profile),
    .stat_change_outstanding (stat_change_outstanding),
    .stat_seq_applied        (stat_seq_applied),
    .ev_short                (ev_short),
    .ev_long                 (ev_long),
    .tt_rd_en                (tt_rd_en),
    .tt_rd_addr              (tt_rd_addr),
    .tt_rd_data              (tt_rd_data),
    .pair_wr_en              (pair_wr_en),
    .pair_wr_addr            (pair_wr_addr),
    .pair_wr_data            (pair_wr_data),
    .pair_wr_mask            (pair_wr_mask),
    .pair_start              (pair_start),
    .pair_frame              (pair_frame),
    .pair_final_a            (pair_final_a),
    .pair_final_b            (pair_final_b)
  );

  // ---------------------------------------------------------------------------
  // PAIR, MID and OUT banks
  // ---------------------------------------------------------------------------

  logic [3:0]        pair_rd_en;
  logic [3:0][5:0]   pair_rd_addr;
  logic [3:0][63:0]  pair_rd_data;

  logic [3:0]        mid_wr_en;
  logic [3:0][5:0]   mid_wr_addr;
  logic [3:0][63:0]  mid_wr_data;
  logic [3:0][63:0]  mid_wr_mask;
  logic [3:0]        mid_rd_en;
  logic [3:0][5:0]   mid_rd_addr;
  logic [3:0][63:0]  mid_rd_data;

  logic [3:0]        out_wr_en;
  logic [3:0][5:0]   out_wr_addr;
  logic [3:0][63:0]  out_wr_data;
  logic [3:0][63:0]  out_wr_mask;
  logic [3:0]        out_rd_en;
  logic [3:0][5:0]   out_rd_addr;
  logic [3:0][63:0]  out_rd_data;

  for (genvar b = 0; b < 4; b++) begin : g_pair
    dmttx_bank64 u_bank (
      .clk      (core_clk[1]),
      .scan_en  (scan_en),
      .rd_en    (pair_rd_en[b]),
      .rd_addr  (pair_rd_addr[b]),
      .rd_data  (pair_rd_data[b]),
      .wr_en    (pair_wr_en[b]),
      .wr_addr  (pair_wr_addr[b]),
      .wr_data  (pair_wr_data[b]),
      .wr_mask  (pair_wr_mask[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_mid
    dmttx_bank64 u_bank (
      .clk      (core_clk[1]),
      .scan_en  (scan_en),
      .rd_en    (mid_rd_en[b]),
      .rd_addr  (mid_rd_addr[b]),
      .rd_data  (mid_rd_data[b]),
      .wr_en    (mid_wr_en[b]),
      .wr_addr  (mid_wr_addr[b]),
      .wr_data  (mid_wr_data[b]),
      .wr_mask  (mid_wr_mask[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_out
    dmttx_bank64 u_bank (
      .clk      (core_clk[2]),
      .scan_en  (scan_en),
      .rd_en    (out_rd_en[b]),
      .rd_addr  (out_rd_addr[b]),
      .rd_data  (out_rd_data[b]),
      .wr_en    (out_wr_en[b]),
      .wr_addr  (out_wr_addr[b]),
      .wr_data  (out_wr_data[b]),
      .wr_mask  (out_wr_mask[b])
    );
  end

  // ---------------------------------------------------------------------------
  // IFFT passes
  // ---------------------------------------------------------------------------

  logic out_start;
  logic out_frame;

  dmttx_ifft #(
    .POINTS (POINTS)
  ) u_ifft (
    .clk          (core_clk[1]),
    .rst          (core_rst),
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
    .mid_rd_en    (mid_rd_en),
    .mid_rd_addr  (mid_rd_addr),
    .mid_rd_data  (mid_rd_data),
    .out_wr_en    (out_wr_en),
    .out_wr_addr  (out_wr_addr),
    .out_wr_data  (out_wr_data),
    .out_wr_mask  (out_wr_mask),
    .out_start    (out_start),
    .out_frame    (out_frame),
    .ev_sat1      (ev_sat1),
    .ev_sat2      (ev_sat2)
  );

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  dmttx_output #(
    .POINTS (POINTS)
  ) u_output (
    .clk          (core_clk[2]),
    .rst          (core_rst),
    .out_start    (out_start),
    .out_frame    (out_frame),
    .out_rd_en    (out_rd_en),
    .out_rd_addr  (out_rd_addr),
    .out_rd_data  (out_rd_data),
    .cfg_out_gain (cfg_out_gain),
    .cfg_out_mute (cfg_out_mute),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid),
    .dac_first    (dac_first),
    .ev_clip      (ev_clip)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
