// ============================================================================
// dmttx_bank128.sv    128x64 tone table with pin registers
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
  // Read request register (core tree)
  // ---------------------------------------------------------------------------

  logic        rd_en_q;
  logic [6:0]  rd_addr_q;

  always_ff @(posedge rd_clk) begin
    rd_en_q   <= rd_en;
    rd_addr_q <= rd_addr;
  end

  // ---------------------------------------------------------------------------
  // Write request register (register tree)
  // ---------------------------------------------------------------------------

  logic        wr_en_q;
  logic [6:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic [63:0] wr_mask_q;

  always_ff @(posedge wr_clk) begin
    wr_en_q   <= wr_en;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // Each port is clocked by the net of its own pin registers. The enables are
  // forced low in shift so that chain data never reaches the array.
  logic        macro_ren;
  logic        macro_wen;
  logic [63:0] macro_rdata;

  assign macro_ren = rd_en_q & ~scan_en;
  assign macro_wen = wr_en_q & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (rd_clk),
    .ren_in    (macro_ren),
    .raddr_in  (rd_addr_q),
    .rdata_out (macro_rdata),
    .wclk      (wr_clk),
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
