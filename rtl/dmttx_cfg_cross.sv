// ============================================================================
// dmttx_cfg_cross.sv    configuration set handshake to the core
// ============================================================================

module dmttx_cfg_cross (
  input  logic            clk,
  input  logic            rst,
  input  logic            change,
  input  logic            core_ready,
  input  logic [2:0]      pending_profile,
  input  logic            seq,
  input  logic            defaults,
  input  logic [7:0][6:0] last_tone,
  input  logic [11:0]     out_gain,
  input  logic            out_mute,

  input  logic            core_clk,
  input  logic            core_rst,
  output logic            cfg_load,
  output logic            cfg_ready,
  output logic [2:0]      cfg_pending_profile,
  output logic            cfg_seq,
  output logic            cfg_defaults,
  output logic [7:0][6:0] cfg_last_tone,
  output logic [11:0]     cfg_out_gain,
  output logic            cfg_out_mute
);

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------

  logic            send_req;
  logic            send_ack;
  logic            take_req;
  logic            take_ack;
  logic            take;
  logic            send_dirty;
  logic            send_start;
  logic [2:0]      send_pending_profile;
  logic            send_seq;
  logic            send_defaults;
  logic [7:0][6:0] send_last_tone;
  logic [11:0]     send_out_gain;
  logic            send_out_mute;

  // A set goes out after a change, after a register reset, and whenever the
  // core reports that it holds none, which is how a core reset is seen.
  assign send_start = ~rst & ~send_req & ~send_ack & (send_dirty | ~core_ready);

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      send_req   <= 1'b0;
      send_dirty <= 1'b1;
    end else begin
      if (send_start) begin
        send_req <= 1'b1;
      end else if (send_ack) begin
        send_req <= 1'b0;
      end
      send_dirty <= change | (send_dirty & ~send_start);
    end
  end

  // Held set, stable while send_req is high
  always_ff @(posedge clk) begin
    if (send_start) begin
      send_pending_profile <= pending_profile;
      send_seq             <= seq;
      send_defaults        <= defaults;
      send_last_tone       <= last_tone;
      send_out_gain        <= out_gain;
    end
  end

  // The held mute bit is reset with its domain, unlike the rest of the set,
  // so that a mute left unknown by a test pattern cannot reach the core.
  always_ff @(posedge clk) begin
    if (rst) begin
      send_out_mute <= 1'b0;
    end else if (send_start) begin
      send_out_mute <= out_mute;
    end
  end

  dmttx_sync u_ack_sync (
    .clk      (clk),
    .data_in  (take_ack),
    .data_out (send_ack)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  dmttx_sync u_req_sync (
    .clk      (core_clk),
    .data_in  (send_req),
    .data_out (take_req)
  );

  assign take = take_req & ~take_ack;

  // The acknowledge is held high during a core reset. A request that is up
  // then completes without being taken, and the register side sends a new set
  // once it sees cfg_ready low. This keeps a request that was raised before
  // the reset from being taken while its data may be changing.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      take_ack  <= 1'b1;
      cfg_load  <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      take_ack <= take_req;
      cfg_load <= take;
      if (take) begin
        cfg_ready <= 1'b1;
      end
    end
  end

  // Set
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_pending_profile <= 3'd0;
      cfg_seq             <= 1'b0;
      cfg_defaults        <= 1'b1;
      cfg_last_tone       <= {8{7'd127}};
      cfg_out_gain        <= 12'd100;
      cfg_out_mute        <= 1'b0;
    end else if (take) begin
      cfg_pending_profile <= send_pending_profile;
      cfg_seq             <= send_seq;
      cfg_defaults        <= send_defaults;
      cfg_last_tone       <= send_last_tone;
      cfg_out_gain        <= send_out_gain;
      cfg_out_mute        <= send_out_mute;
    end
  end

endmodule
