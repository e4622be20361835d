// ============================================================================
// dmttx_reset_sync.sv    reset synchronizer and pipelined reset tree
// ============================================================================

module dmttx_reset_sync #(
  parameter int TREE_STAGES    = 1,
  parameter int RELEASE_STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic pending,
  output logic recent
);

  // ---------------------------------------------------------------------------
  // Synchronizer
  // ---------------------------------------------------------------------------

  // Cleared at once by the pin. The tree takes stage 1; the last stage ends
  // the pending state, which the ports use to refuse transfers from the fall
  // of the pin until the tree has reset the logic behind them. These flops
  // keep their asynchronous clear and stay out of the scan chains.
  logic [RELEASE_STAGES-1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= '0;
    end else begin
      release_stage <= {release_stage[RELEASE_STAGES-2:0], 1'b1};
    end
  end

  assign pending = ~release_stage[RELEASE_STAGES-1];

  // ---------------------------------------------------------------------------
  // Reset tree
  // ---------------------------------------------------------------------------

  logic [TREE_STAGES-1:0] tree;

  always_ff @(posedge clk) begin
    tree[0] <= ~release_stage[1];
  end

  for (genvar s = 1; s < TREE_STAGES; s++) begin : g_tree
    always_ff @(posedge clk) begin
      tree[s] <= tree[s-1];
    end
  end

  assign rst    = tree[TREE_STAGES-1];
  assign recent = |tree;

endmodule
