// ============================================================================
// dmttx_bank128.sv    128x64 register file with gated ports
// ============================================================================

module dmttx_bank128 (
  input  logic        rd_clk,
  input  logic        wr_clk,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  // The address and data registers load only with a request. Their gates pass
  // every shift edge, because the registers are in the chains.
  logic        rd_request_clk;
  logic        wr_request_clk;

  dmttx_clock_gate u_rd_request_gate (
    .clk         (rd_clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .clk_out     (rd_request_clk)
  );

  dmttx_clock_gate u_wr_request_gate (
    .clk         (wr_clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .clk_out     (wr_request_clk)
  );

  logic        rd_en_q;
  logic [6:0]  rd_addr_q;
  logic        wr_en_q;
  logic [6:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic [63:0] wr_mask_q;

  always_ff @(posedge rd_clk) begin
    rd_en_q <= rd_en;
  end

  always_ff @(posedge rd_request_clk) begin
    rd_addr_q <= rd_addr;
  end

  always_ff @(posedge wr_clk) begin
    wr_en_q <= wr_en;
  end

  always_ff @(posedge wr_request_clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // Each port is clocked only in a cycle that uses it. The enables are forced
  // low in shift, because the request registers are in the chains. The port
  // gates pass the shift edges like every functional gate, and the macro
  // then neither reads nor writes.
  logic        macro_ren;
  logic        macro_wen;
  logic        macro_rclk;
  logic        macro_wclk;
  logic [63:0] macro_rdata;

  assign macro_ren = rd_en_q & ~scan_en;
  assign macro_wen = wr_en_q & ~scan_en;

  dmttx_clock_gate u_rd_port_gate (
    .clk         (rd_clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .clk_out     (macro_rclk)
  );

  dmttx_clock_gate u_wr_port_gate (
    .clk         (wr_clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .clk_out     (macro_wclk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_rclk),
    .ren_in    (macro_ren),
    .raddr_in  (rd_addr_q),
    .rdata_out (macro_rdata),
    .wclk      (macro_wclk),
    .wen_in    (macro_wen),
    .waddr_in  (wr_addr_q),
    .wdata_in  (wr_data_q),
    .wmask_in  (wr_mask_q)
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  always_ff @(posedge rd_clk) begin
    rd_data <= macro_rdata;
  end

endmodule
