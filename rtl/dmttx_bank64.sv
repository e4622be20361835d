// ============================================================================
// dmttx_bank64.sv    64x64 register file with pin registers
// ============================================================================

module dmttx_bank64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  logic        rd_en_q;
  logic [5:0]  rd_addr_q;
  logic        wr_en_q;
  logic [5:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic [63:0] wr_mask_q;

  always_ff @(posedge clk) begin
    rd_en_q   <= rd_en;
    rd_addr_q <= rd_addr;
    wr_en_q   <= wr_en;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // The enables are forced low in shift, because the request registers are in
  // the chains and would otherwise write shift data into the array.
  logic        macro_ren;
  logic        macro_wen;
  logic [63:0] macro_rdata;

  assign macro_ren = rd_en_q & ~scan_en;
  assign macro_wen = wr_en_q & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (rd_addr_q),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (wr_addr_q),
    .wdata_in  (wr_data_q),
    .wmask_in  (wr_mask_q)
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
