// ============================================================================
// dmttx_status_cross.sv    core profile state back to the registers
// ============================================================================

module dmttx_status_cross (
  input  logic       core_clk,
  input  logic       cfg_ready,
  input  logic [2:0] stat_active_profile,
  input  logic       stat_active_valid,
  input  logic [2:0] stat_pending_profile,
  input  logic       stat_change_outstanding,
  input  logic       stat_seq_applied,

  input  logic       clk,
  input  logic       rst,
  output logic       core_ready,
  output logic       copy_valid,
  output logic [2:0] copy_active_profile,
  output logic       copy_active_valid,
  output logic [2:0] copy_pending_profile,
  output logic       copy_change_outstanding,
  output logic       copy_seq_applied
);

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic       report_req;
  logic       report_ack;
  logic       copy_req;
  logic       copy_ack;
  logic       copy_take;
  logic [2:0] report_active_profile;
  logic       report_active_valid;
  logic [2:0] report_pending_profile;
  logic       report_change_outstanding;
  logic       report_seq_applied;

  dmttx_sync u_ack_sync (
    .clk      (core_clk),
    .data_in  (copy_ack),
    .data_out (report_ack)
  );

  // The snapshot is reloaded only while the register side acknowledges, and
  // the request rises once the acknowledge has fallen, so the snapshot never
  // moves while the register side may take it. Neither needs the core reset,
  // so the exchange carries on through it.
  always_ff @(posedge core_clk) begin
    report_req <= ~report_ack;
  end

  always_ff @(posedge core_clk) begin
    if (report_ack) begin
      report_active_profile     <= stat_active_profile;
      report_active_valid       <= stat_active_valid;
      report_pending_profile    <= stat_pending_profile;
      report_change_outstanding <= stat_change_outstanding;
      report_seq_applied        <= stat_seq_applied;
    end
  end

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------

  dmttx_sync u_req_sync (
    .clk      (clk),
    .data_in  (report_req),
    .data_out (copy_req)
  );

  assign copy_take = copy_req & ~copy_ack;

  // A register reset holds the acknowledge high, which also lets the core
  // side load a known snapshot after power-up.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_ack                <= 1'b1;
      copy_valid              <= 1'b0;
      copy_active_profile     <= 3'd0;
      copy_active_valid       <= 1'b0;
      copy_pending_profile    <= 3'd0;
      copy_change_outstanding <= 1'b0;
      copy_seq_applied        <= 1'b0;
    end else begin
      copy_ack <= copy_req;
      if (copy_take) begin
        copy_valid              <= 1'b1;
        copy_active_profile     <= report_active_profile;
        copy_active_valid       <= report_active_valid;
        copy_pending_profile    <= report_pending_profile;
        copy_change_outstanding <= report_change_outstanding;
        copy_seq_applied        <= report_seq_applied;
      end
    end
  end

  // Core ready
  dmttx_sync u_ready_sync (
    .clk      (clk),
    .data_in  (cfg_ready),
    .data_out (core_ready)
  );

endmodule
