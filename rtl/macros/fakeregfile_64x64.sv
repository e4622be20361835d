// ============================================================================
// fakeregfile_64x64.sv    behavioural model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Port state
  logic       rclk_last;
  logic       wclk_last;
  realtime    read_time;
  realtime    write_time;
  logic [5:0] read_addr;
  logic [5:0] write_addr;
  logic       read_edge;
  logic       write_edge;

  initial begin
    read_time  = -1.0;
    write_time = -1.0;
  end

  // Both ports sit in one process so that a read and a write of one word on
  // the same edge can be seen, whether the two clocks rise in one step or in
  // two. Such a read returns unknown data.
  always @(rclk or wclk) begin
    read_edge  = rclk === 1'b1 && rclk_last !== 1'b1;
    write_edge = wclk === 1'b1 && wclk_last !== 1'b1;
    rclk_last  = rclk;
    wclk_last  = wclk;

    // Read port
    if (read_edge && ren_in) begin
      read_time = $realtime;
      read_addr = raddr_in;
      if (write_time == $realtime && write_addr == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];
    end

    // Write port, 1 in the mask writes the bit
    if (write_edge && wen_in) begin
      write_time = $realtime;
      write_addr = waddr_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_addr == waddr_in)
        rdata_out <= 'x;
    end
  end

endmodule
