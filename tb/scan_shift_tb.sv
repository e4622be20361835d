// ============================================================================
// scan_shift_tb.sv    staggered shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  logic        scan_clk = 1'b0;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        rst_core_n;
  logic        rst_reg_n;

  always #2.5 scan_clk = ~scan_clk;

  dmttx dut (
    .clk_core      (1'b0),
    .rst_core_n    (rst_core_n),
    .clk_reg       (1'b0),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (),
    .dac_data      (),
    .dac_valid     (),
    .dac_first     (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths, groups and a probe on every chain cell's QN
  `include "scan_shift_chains.svh"

  localparam int SETTLE  = 2;
  localparam int WINDOWS = 2 * LONGEST + 1;

  // ---------------------------------------------------------------------------
  // Stimulus and checks
  // ---------------------------------------------------------------------------

  // Each window holds four test-clock edges, so every group shifts exactly
  // once in it whatever its phase. scan_in is held for the whole window.
  bit   stream [CHAINS][WINDOWS];
  int   phase  [CHAINS];
  int   errors;
  int   checked;
  int   votes [4];
  int   chain_errors [CHAINS];
  int   base;
  logic [15:0] last_out;
  logic expected;

  initial begin
    errors  = 0;
    checked = 0;
    base    = 0;
    votes   = '{default: 0};
    chain_errors = '{default: 0};
    for (int c = 0; c < CHAINS; c++) begin
      phase[c] = -1;
      for (int w = 0; w < WINDOWS; w++)
        stream[c][w] = 1'($urandom);
    end

    // reset, then clear the phase counter with scan_en low
    scan_mode  = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (4) @(negedge scan_clk);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (8) @(negedge scan_clk);
    scan_en = 1'b1;
    repeat (4 * SETTLE) @(posedge scan_clk);

    last_out = scan_out;
    for (int w = 0; w < WINDOWS; w++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream[c][w];

      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        @(posedge scan_clk);
        #1;
        for (int c = 0; c < CHAINS; c++) begin
          if (w >= LENGTH[c] && scan_out[c] !== last_out[c]) begin
            if (phase[c] == -1)
              phase[c] = edge_index;
            else if (phase[c] != edge_index) begin
              $display("chain %0d: scan_out moved on edge %0d of window %0d, earlier on edge %0d",
                       c, edge_index, w, phase[c]);
              errors++;
            end
          end
        end
        last_out = scan_out;
      end

      // scan_out carries the bit loaded LENGTH - 1 windows earlier, inverted
      // once for every flop.
      for (int c = 0; c < CHAINS; c++) begin
        if (w >= LENGTH[c] - 1) begin
          expected = stream[c][w - LENGTH[c] + 1] ^ 1'(LENGTH[c] & 1);
          checked++;
          if (scan_out[c] !== expected) begin
            if (errors < 20)
              $display("chain %0d window %0d: scan_out %b, expected %b", c, w, scan_out[c], expected);
            errors++;
            chain_errors[c]++;
          end
        end
      end

      // Every cell's QN against the chain order once the longest is loaded
      if (w == LONGEST - 1) begin
        for (int c = 0; c < CHAINS; c++) begin
          for (int i = 0; i < LENGTH[c]; i++) begin
            expected = stream[c][w - i] ^ 1'(i & 1) ^ 1'b1;
            checked++;
            if (chain_state[c][i] !== expected) begin
              if (errors < 20)
                $display("chain %0d cell %0d: QN %b, expected %b", c, i, chain_state[c][i], expected);
              errors++;
              chain_errors[c]++;
            end
          end
        end
      end
    end

    // Stagger. The bench counts edges from its own start, so the offset that
    // most chains agree on is taken as the edge of group 0.
    for (int c = 0; c < CHAINS; c++)
      if (phase[c] >= 0)
        votes[(phase[c] - GROUP[c] + 4) % 4]++;
    for (int offset = 0; offset < 4; offset++)
      if (votes[offset] > votes[base])
        base = offset;

    $display("group 0 shifts on edges 4m + %0d, counted from the first edge with scan_en high", base);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d group %0d length %4d shift edge %0d bit errors %0d",
               c, GROUP[c], LENGTH[c], (phase[c] - base + 4) % 4, chain_errors[c]);
      if (phase[c] == -1 || phase[c] != (base + GROUP[c]) % 4) begin
        $display("chain %0d: group %0d does not shift on edge 4m + %0d", c, GROUP[c], GROUP[c]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked", CHAINS, checked);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d errors in %0d bits", errors, checked);
    $fatal(1, "scan shift failed");
  end

endmodule
