// ============================================================================
// dmttx_reset_sync.sv    reset synchronizer and pipelined reset tree
// ============================================================================

module dmttx_reset_sync #(
  parameter int TREE_STAGES = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // ---------------------------------------------------------------------------
  // Synchronizer
  // ---------------------------------------------------------------------------

  // Asserted at once by the pin and released two edges later. These two flops
  // keep their asynchronous clear and stay out of the scan chains.
  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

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

  assign rst = tree[TREE_STAGES-1];

endmodule
