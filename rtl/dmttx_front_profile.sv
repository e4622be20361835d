// ============================================================================
// dmttx_front_profile.sv    core profile state and configuration sets
// ============================================================================

module dmttx_front_profile
  import dmttx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            cfg_load,
  input  logic [2:0]      cfg_pending_profile,
  input  logic            cfg_seq,
  input  logic            cfg_defaults,
  input  logic [7:0][6:0] cfg_last_tone,

  input  logic            mark_apply,
  input  logic            learn,
  input  logic [9:0]      learn_bits,

  output logic [2:0]      active_profile,
  output logic [6:0]      active_last,
  output logic [4:0]      active_final,
  output logic            active_valid,
  output logic [2:0]      pending_profile,
  output logic [6:0]      pending_last,
  output logic [4:0]      pending_final,
  output logic            change_outstanding,
  output logic            seq_applied,
  output logic            mark_noop,
  output logic            words_known,
  output logic [4:0]      words
);

  logic       known;
  logic [4:0] count;

  logic first_set;
  logic raise;

  // ---------------------------------------------------------------------------
  // Sets and marks
  // ---------------------------------------------------------------------------

  // A set that lands with a mark takes effect after it, so the mark copies the
  // old pending profile and a new change raises the flag again.
  assign raise = cfg_load & ~cfg_defaults & ((cfg_seq != seq_applied) | first_set);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_profile     <= '0;
      active_last        <= '0;
      active_final       <= 5'd1;
      active_valid       <= 1'b0;
      pending_profile    <= '0;
      pending_last       <= '0;
      pending_final      <= 5'd1;
      change_outstanding <= 1'b0;
      seq_applied        <= 1'b0;
      first_set          <= 1'b1;
    end else begin
      if (mark_apply) begin
        active_profile <= pending_profile;
        active_last    <= pending_last;
        active_final   <= pending_final;
        active_valid   <= 1'b1;
      end

      if (cfg_load) begin
        seq_applied <= cfg_seq;
        first_set   <= 1'b0;
      end

      if (cfg_load & ~cfg_defaults) begin
        pending_profile <= cfg_pending_profile;
        pending_last    <= cfg_last_tone[cfg_pending_profile];
        pending_final   <= final_group(cfg_last_tone[cfg_pending_profile]);
      end

      if (raise) begin
        change_outstanding <= 1'b1;
      end else if (mark_apply) begin
        change_outstanding <= 1'b0;
      end
    end
  end

  assign mark_noop = active_valid & (pending_profile == active_profile) & (pending_last == active_last);

  // ---------------------------------------------------------------------------
  // Words of a symbol
  // ---------------------------------------------------------------------------

  // The tone table words of the active profile cannot change while it is
  // active, so the word count learnt from one symbol holds for the next ones.
  // A mark that changes the profile or its last tone forgets it.
  logic [4:0] learn_words;

  assign learn_words = (learn_bits[9:5] + 5'(|learn_bits[4:0])) | 5'(learn_bits == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      known <= 1'b0;
      count <= 5'd1;
    end else if (learn) begin
      known <= 1'b1;
      count <= learn_words;
    end else if (mark_apply & ~mark_noop) begin
      known <= 1'b0;
    end
  end

  // Pass a new count on in the cycle it is learnt, so that the second symbol
  // of a new profile already runs at full rate.
  assign words_known = known | learn;
  assign words       = learn ? learn_words : count;

endmodule
