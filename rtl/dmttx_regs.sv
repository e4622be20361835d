// ============================================================================
// dmttx_regs.sv    register port, register map and crossings
// ============================================================================

module dmttx_regs (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_pending,
  input  logic            core_reset_recent,
  input  logic            core_clk,
  input  logic            core_rst,

  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  output logic            cfg_load,
  output logic            cfg_ready,
  output logic [2:0]      cfg_pending_profile,
  output logic            cfg_seq,
  output logic            cfg_defaults,
  output logic [7:0][6:0] cfg_last_tone,
  output logic [11:0]     cfg_out_gain,
  output logic            cfg_out_mute,

  input  logic [2:0]      stat_active_profile,
  input  logic            stat_active_valid,
  input  logic [2:0]      stat_pending_profile,
  input  logic            stat_change_outstanding,
  input  logic            stat_seq_applied,

  input  logic            ev_short,
  input  logic            ev_long,
  input  logic            ev_sat1,
  input  logic            ev_sat2,
  input  logic            ev_clip,

  output logic [1:0]      tt_wr_en,
  output logic [6:0]      tt_wr_addr,
  output logic [63:0]     tt_wr_data,
  output logic [63:0]     tt_wr_mask
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_PENDING_PROFILE = 16'h0002;
  localparam logic [15:0] ADDR_PROFILE_STATUS  = 16'h0003;
  localparam logic [15:0] ADDR_STATUS          = 16'h0004;
  localparam logic [15:0] ADDR_OUT_GAIN        = 16'h0005;
  localparam logic [15:0] ADDR_OUT_MUTE        = 16'h0006;

  localparam logic [31:0] ID_VALUE             = 32'h444D_5431;
  localparam logic [11:0] OUT_GAIN_RESET       = 12'd100;
  localparam logic [6:0]  LAST_TONE_RESET      = 7'd127;

  // ---------------------------------------------------------------------------
  // Transfer and decode
  // ---------------------------------------------------------------------------

  // reg_req is still high in the cycle of its acknowledge, so a request is
  // taken only while reg_ack is low. From the fall of rst_reg_n no request is
  // taken until the port has settled again (see below), because the reset
  // reaches the logic only at the second edge.
  logic accept;
  logic write;
  logic read;
  logic settled;

  assign accept = reg_req & ~reg_ack & ~rst & ~rst_pending & settled;
  assign write  = accept & reg_we;
  assign read   = accept & ~reg_we;

  logic       hit_pending_profile;
  logic       hit_status;
  logic       hit_out_gain;
  logic       hit_out_mute;
  logic       hit_last_tone;
  logic       hit_tone;
  logic [2:0] last_tone_profile;
  logic [2:0] tone_profile;
  logic [6:0] tone_index;

  assign hit_pending_profile = reg_addr == ADDR_PENDING_PROFILE;
  assign hit_status          = reg_addr == ADDR_STATUS;
  assign hit_out_gain        = reg_addr == ADDR_OUT_GAIN;
  assign hit_out_mute        = reg_addr == ADDR_OUT_MUTE;
  assign hit_last_tone       = reg_addr[15:3] == 13'h0002;
  assign hit_tone            = reg_addr[15:10] == 6'b000100;
  assign last_tone_profile   = reg_addr[2:0];
  assign tone_profile        = reg_addr[9:7];
  assign tone_index          = reg_addr[6:0];

  // ---------------------------------------------------------------------------
  // Core state
  // ---------------------------------------------------------------------------

  logic       core_ready;
  logic       copy_valid;
  logic [2:0] copy_active_profile;
  logic       copy_active_valid;
  logic [2:0] copy_pending_profile;
  logic       copy_change_outstanding;
  logic       copy_seq_applied;

  dmttx_status_cross u_status_cross (
    .core_clk                (core_clk),
    .cfg_ready               (cfg_ready),
    .stat_active_profile     (stat_active_profile),
    .stat_active_valid       (stat_active_valid),
    .stat_pending_profile    (stat_pending_profile),
    .stat_change_outstanding (stat_change_outstanding),
    .stat_seq_applied        (stat_seq_applied),
    .clk                     (clk),
    .rst                     (rst),
    .core_ready              (core_ready),
    .copy_valid              (copy_valid),
    .copy_active_profile     (copy_active_profile),
    .copy_active_valid       (copy_active_valid),
    .copy_pending_profile    (copy_pending_profile),
    .copy_change_outstanding (copy_change_outstanding),
    .copy_seq_applied        (copy_seq_applied)
  );

  // ---------------------------------------------------------------------------
  // Profile change and refusals
  // ---------------------------------------------------------------------------

  logic seq;
  logic defaults;
  logic seq_differs;
  logic change_outstanding;
  logic pending_landed;
  logic pending_blocked;
  logic pending_write;
  logic pending_refused;
  logic tone_blocked;
  logic tone_write;
  logic tone_refused;

  // A register reset returns the sequence bit to 0 while the core may still
  // hold 1, until the defaults set has landed. The port stays closed until a
  // copy of the core state has arrived and shows the bits equal, so that
  // neither refusal rests on a state the core has left.
  assign seq_differs        = seq != copy_seq_applied;
  assign settled            = copy_valid & ~(defaults & seq_differs);
  assign change_outstanding = seq_differs | copy_change_outstanding;
  assign pending_landed     = ~seq_differs & copy_change_outstanding;

  // A write is refused until the previous one has landed, so that pending
  // landed never shows for an older profile. With no profile active (before
  // the first marked symbol after a core reset) a landed pending profile may
  // still be replaced.
  assign pending_blocked = seq_differs | (copy_change_outstanding & copy_active_valid);
  assign pending_write   = write & hit_pending_profile & ~pending_blocked;
  assign pending_refused = write & hit_pending_profile & pending_blocked;

  assign tone_blocked = (copy_active_valid & (tone_profile == copy_active_profile))
                      | (tone_profile == copy_pending_profile);
  assign tone_write   = write & hit_tone & ~tone_blocked;
  assign tone_refused = write & hit_tone & tone_blocked;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [2:0]      pending_profile;
  logic [11:0]     out_gain;
  logic            out_mute;
  logic [7:0][6:0] last_tone;
  logic            config_change;

  // The defaults flag stays set from a register reset until the next
  // accepted PENDING_PROFILE write, so that no set sent in between replaces
  // the core's pending profile with the reset value.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_profile <= 3'd0;
      seq             <= 1'b0;
      defaults        <= 1'b1;
      out_gain        <= OUT_GAIN_RESET;
      out_mute        <= 1'b0;
      last_tone       <= {8{LAST_TONE_RESET}};
    end else begin
      if (pending_write) begin
        pending_profile <= reg_wdata[2:0];
        seq             <= ~seq;
        defaults        <= 1'b0;
      end
      if (write & hit_out_gain) begin
        out_gain <= reg_wdata[11:0];
      end
      if (write & hit_out_mute) begin
        out_mute <= reg_wdata[0];
      end
      if (write & hit_last_tone) begin
        last_tone[last_tone_profile] <= reg_wdata[6:0];
      end
    end
  end

  assign config_change = pending_write | (write & (hit_out_gain | hit_out_mute | hit_last_tone));

  dmttx_cfg_cross u_cfg_cross (
    .clk                 (clk),
    .rst                 (rst),
    .change              (config_change),
    .core_ready          (core_ready),
    .pending_profile     (pending_profile),
    .seq                 (seq),
    .defaults            (defaults),
    .last_tone           (last_tone),
    .out_gain            (out_gain),
    .out_mute            (out_mute),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .cfg_load            (cfg_load),
    .cfg_ready           (cfg_ready),
    .cfg_pending_profile (cfg_pending_profile),
    .cfg_seq             (cfg_seq),
    .cfg_defaults        (cfg_defaults),
    .cfg_last_tone       (cfg_last_tone),
    .cfg_out_gain        (cfg_out_gain),
    .cfg_out_mute        (cfg_out_mute)
  );

  // ---------------------------------------------------------------------------
  // Status bits
  // ---------------------------------------------------------------------------

  logic [4:0] event_seen;
  logic [6:0] status;
  logic [6:0] status_set;
  logic [6:0] status_clear;

  dmttx_status_events #(
    .COUNT (5)
  ) u_events (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .event_pulse       ({ev_clip, ev_sat2, ev_sat1, ev_long, ev_short}),
    .clk               (clk),
    .core_reset_recent (core_reset_recent),
    .event_seen        (event_seen)
  );

  // A bit set and written with a one in the same cycle stays set.
  assign status_set   = {event_seen, tone_refused, pending_refused};
  assign status_clear = (write & hit_status) ? reg_wdata[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 7'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (reg_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (hit_pending_profile) begin
      read_value[2:0] = pending_profile;
    end
    if (reg_addr == ADDR_PROFILE_STATUS) begin
      read_value[2:0]  = copy_active_profile;
      read_value[3]    = copy_active_valid;
      read_value[6:4]  = copy_pending_profile;
      read_value[8]    = change_outstanding;
      read_value[9]    = pending_landed;
      read_value[10]   = core_ready;
    end
    if (hit_status) begin
      read_value[6:0] = status;
    end
    if (hit_out_gain) begin
      read_value[11:0] = out_gain;
    end
    if (hit_out_mute) begin
      read_value[0] = out_mute;
    end
    if (hit_last_tone) begin
      read_value[6:0] = last_tone[last_tone_profile];
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= accept;
      reg_rdata <= read ? read_value : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Tone table write
  // ---------------------------------------------------------------------------

  // TONE[p][k] is slot k mod 4 of word {p[1:0], k[6:2]} in TT0 (p < 4) or
  // TT1. The value goes to every slot and the mask picks one.
  always_ff @(posedge clk) begin
    if (rst) begin
      tt_wr_en <= 2'b00;
    end else begin
      tt_wr_en[0] <= tone_write & ~tone_profile[2];
      tt_wr_en[1] <= tone_write & tone_profile[2];
    end
  end

  always_ff @(posedge clk) begin
    if (tone_write) begin
      tt_wr_addr <= {tone_profile[1:0], tone_index[6:2]};
      tt_wr_data <= {4'd0, {4{reg_wdata[14:0]}}};
      tt_wr_mask <= 64'h7FFF << (15 * tone_index[1:0]);
    end
  end

endmodule
