// ============================================================================
// dmttx_xcheck_tb.sv    four-state check of outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module dmttx_xcheck_tb;

  // ===========================================================================
  // Timing
  // ===========================================================================

  localparam realtime CORE_PERIOD   = 0.8888;
  localparam realtime REG_PERIOD    = 10.0;
  localparam realtime SCAN_PERIOD   = 5.0;

  // Resets are held for this many cycles of their own clock. At power-up both
  // are held for the register clock's count, which is about 90 core cycles.
  localparam int      RESET_CYCLES  = 8;

  // Every output must be known from this many cycles of its own clock after
  // the first release of its domain's reset, and stay known from then on,
  // through the later resets of either domain alone.
  localparam int      SETTLE_CYCLES = 8;

  localparam int      RUN_CYCLES    = 600;
  localparam int      ACK_LIMIT     = 64;
  localparam int      MIN_ACKS      = 4;
  localparam int      MAX_REPORTS   = 16;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        clk_core      = 1'b0;
  logic        clk_reg       = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_reg_n     = 1'b0;

  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tready;

  logic [63:0] dac_data;
  logic        dac_valid;
  logic        dac_first;

  logic        reg_req       = 1'b0;
  logic        reg_we        = 1'b0;
  logic [15:0] reg_addr      = '0;
  logic [31:0] reg_wdata     = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // The test clock runs in func mode as well, because the root multiplexers
  // must keep it out of both trees.
  logic        scan_clk      = 1'b0;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Offset so that register edges never meet core edges
  initial begin
    #1.2345;
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD / 2.0);
    end
  end

  dmttx dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .dac_first     (dac_first),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("XCHECK unknown at %0.3f ns: %s", $realtime, message);
  endtask

  // ===========================================================================
  // Core-side outputs
  // ===========================================================================

  bit core_released = 1'b0;
  int core_age      = 0;
  int tready_last   = -1;
  int valid_last    = -1;
  int first_last    = -1;
  int data_last     = -1;

  // Outputs change after the rising edge, so they are judged at the falling one.
  always @(negedge clk_core) begin
    if (core_released) begin
      core_age++;
      if ($isunknown(s_axis_tready))
        tready_last = core_age;
      if ($isunknown(dac_valid))
        valid_last = core_age;
      if ($isunknown(dac_first))
        first_last = core_age;
      if ($isunknown(dac_data) || (dac_valid === 1'b0 && dac_data !== '0))
        data_last = core_age;

      if (core_age > SETTLE_CYCLES) begin
        if ($isunknown(s_axis_tready))
          fail($sformatf("s_axis_tready = %b", s_axis_tready));
        if ($isunknown(dac_valid))
          fail($sformatf("dac_valid = %b", dac_valid));
        if ($isunknown(dac_first))
          fail($sformatf("dac_first = %b", dac_first));
        if ($isunknown(dac_data))
          fail($sformatf("dac_data = %h", dac_data));
        else if (dac_valid === 1'b0 && dac_data !== '0)
          fail($sformatf("dac_data = %h while dac_valid is low", dac_data));
        if (dac_valid === 1'b1)
          fail("dac_valid high, but no stream word was sent");
      end
    end
  end

  // ===========================================================================
  // Register-side outputs
  // ===========================================================================

  bit reg_released = 1'b0;
  int reg_age      = 0;
  int ack_last     = -1;
  int rdata_last   = -1;
  int acks         = 0;

  always @(negedge clk_reg) begin
    if (reg_released) begin
      reg_age++;
      if ($isunknown(reg_ack))
        ack_last = reg_age;
      if (reg_ack !== 1'b0 && $isunknown(reg_rdata))
        rdata_last = reg_age;

      if (reg_age > SETTLE_CYCLES) begin
        if ($isunknown(reg_ack))
          fail($sformatf("reg_ack = %b", reg_ack));
        else if (reg_ack && $isunknown(reg_rdata))
          fail($sformatf("reg_rdata = %h with reg_ack high", reg_rdata));
      end
      if (reg_ack === 1'b1)
        acks++;
    end
  end

  // ===========================================================================
  // Register traffic
  // ===========================================================================

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
  } access_t;

  // Reads of every kind of register, and writes that make the register block
  // send a configuration set and use the tone table write port.
  access_t script[] = '{
    '{1'b0, 16'h0000, 32'h0},
    '{1'b0, 16'h0003, 32'h0},
    '{1'b1, 16'h0002, 32'h2},
    '{1'b0, 16'h0002, 32'h0},
    '{1'b0, 16'h0004, 32'h0},
    '{1'b1, 16'h0005, 32'd100},
    '{1'b0, 16'h0005, 32'h0},
    '{1'b0, 16'h0013, 32'h0},
    '{1'b1, 16'h1285, 32'h5123},
    '{1'b0, 16'h0003, 32'h0},
    '{1'b0, 16'h0100, 32'h0}
  };

  // An access starts in the first register cycle after a release. A reset
  // that arrives during an access ends it without an acknowledge.
  int step = 0;

  initial begin
    forever begin
      @(negedge clk_reg);
      if (rst_reg_n !== 1'b1)
        continue;
      reg_we    = script[step].write;
      reg_addr  = script[step].addr;
      reg_wdata = script[step].data;
      reg_req   = 1'b1;
      for (int wait_cycles = 0; ; wait_cycles++) begin
        @(negedge clk_reg);
        if (reg_ack === 1'b1 || rst_reg_n !== 1'b1)
          break;
        if (wait_cycles == ACK_LIMIT) begin
          $display("XCHECK no acknowledge at %0.3f ns for address %h", $realtime, reg_addr);
          errors++;
          break;
        end
      end
      reg_req = 1'b0;
      step    = (step + 1) % script.size();
    end
  end

  // ===========================================================================
  // Reset sequence
  // ===========================================================================

  // +skip_reset=core or +skip_reset=reg never asserts that reset, so its
  // registers keep the unknown start. The check's own self-test uses it.
  string skip_reset = "";
  bit    core_held;
  bit    reg_held;

  task automatic summary(input string phase);
    $display("XCHECK %s: last unknown cycle since the first release (-1 never)", phase);
    $display("XCHECK   s_axis_tready %4d   dac_valid %4d   dac_first %4d   dac_data  %4d",
             tready_last, valid_last, first_last, data_last);
    $display("XCHECK   reg_ack       %4d   reg_rdata %4d   acknowledges %0d",
             ack_last, rdata_last, acks);
    if (acks < MIN_ACKS) begin
      $display("XCHECK only %0d acknowledges in %s", acks, phase);
      errors++;
    end
    acks = 0;
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    core_held = (skip_reset != "core");
    reg_held  = (skip_reset != "reg");
    rst_core_n = !core_held;
    rst_reg_n  = !reg_held;
    $display("XCHECK resets at start: core %s, register %s",
             core_held ? "asserted" : "never asserted", reg_held ? "asserted" : "never asserted");

    // both resets from power-up
    repeat (RESET_CYCLES) @(negedge clk_reg);
    rst_reg_n    = 1'b1;
    reg_released = 1'b1;
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    core_released = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_core);
    summary("both resets");

    // core reset alone
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_core);
    summary("core reset alone");

    // register reset alone
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_core);
    summary("register reset alone");

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d findings", errors);
    $finish;
  end

endmodule
