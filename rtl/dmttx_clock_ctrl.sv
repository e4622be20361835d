// ============================================================================
// dmttx_clock_ctrl.sv    root muxes, scan group gates and resets
// ============================================================================

module dmttx_clock_ctrl (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,

  output logic [3:0] core_clk,
  output logic [3:0] reg_clk,
  output logic       core_rst,
  output logic       core_rst_pending,
  output logic       reg_rst,
  output logic       reg_rst_pending,
  output logic       reg_core_reset_recent
);

  // ---------------------------------------------------------------------------
  // Root multiplexers
  // ---------------------------------------------------------------------------

  logic core_root;
  logic reg_root;

  dmttx_clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_root)
  );

  dmttx_clock_mux u_reg_mux (
    .clk_func    (clk_reg),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (reg_root)
  );

  // ---------------------------------------------------------------------------
  // Shift phase
  // ---------------------------------------------------------------------------

  // Runs from the ungated core root so that it steps on every shift edge. It
  // is cleared while scan_en is low and is kept out of the scan chains.
  logic [1:0] shift_phase;

  always_ff @(posedge core_root) begin
    if (!scan_en) begin
      shift_phase <= 2'd0;
    end else begin
      shift_phase <= shift_phase + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Group gates
  // ---------------------------------------------------------------------------

  // One decode opens the gates of group g on both trees, on shift edges
  // 4m + g. The enable does not depend on scan_mode, so that constraints
  // holding only scan_mode leave the gates timed. The test enable is tied off
  // because it would open every group during shift.
  logic [3:0] group_enable;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_enable[g] = ~scan_en | (shift_phase == 2'(g));

    dmttx_clock_gate u_core_gate (
      .clk         (core_root),
      .enable      (group_enable[g]),
      .test_enable (1'b0),
      .clk_out     (core_clk[g])
    );

    dmttx_clock_gate u_reg_gate (
      .clk         (reg_root),
      .enable      (group_enable[g]),
      .test_enable (1'b0),
      .clk_out     (reg_clk[g])
    );
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The core's pending state lasts until the edge after the tree has cleared
  // the stream port's ready flop. In test mode the port's ready comes from
  // its flop alone, so that it changes only on the edges of its scan group.
  logic core_pending;

  dmttx_reset_sync #(
    .TREE_STAGES    (2),
    .RELEASE_STAGES (4)
  ) u_core_reset (
    .clk     (core_clk[3]),
    .rst_n   (rst_core_n),
    .rst     (core_rst),
    .pending (core_pending),
    .recent  ()
  );

  assign core_rst_pending = core_pending & ~scan_mode;

  dmttx_reset_sync #(
    .TREE_STAGES    (1),
    .RELEASE_STAGES (2)
  ) u_reg_reset (
    .clk     (reg_clk[3]),
    .rst_n   (rst_reg_n),
    .rst     (reg_rst),
    .pending (reg_rst_pending),
    .recent  ()
  );

  // The core reset as the register domain sees it, from the first register
  // edge after the fall until the sixth after the release. A core reset clears
  // the event toggles within three core cycles of the fall, and their change
  // passes three register stages, so the window covers it for any pulse while
  // three core periods are shorter than one register period.
  dmttx_reset_sync #(
    .TREE_STAGES    (4),
    .RELEASE_STAGES (2)
  ) u_core_reset_seen (
    .clk     (reg_clk[3]),
    .rst_n   (rst_core_n),
    .rst     (),
    .pending (),
    .recent  (reg_core_reset_recent)
  );

endmodule
