// ============================================================================
// dmttx_mute_tb.sv    directed testbench of the output mute
// ============================================================================

`timescale 1ns / 1ps

module dmttx_mute_tb;

  // ===========================================================================
  // Size and schedule
  // ===========================================================================

`ifdef DMTTX_POINTS
  localparam int POINTS        = `DMTTX_POINTS;
`else
  localparam int POINTS        = 2;
`endif

  localparam int LATENCY       = (POINTS == 4) ? 174 : 306;
  localparam int BEAT_INTERVAL = 4 / POINTS;
  localparam int SYMBOL_BEATS  = 34;
  localparam int PAIR_BEATS    = 2 * SYMBOL_BEATS;
  localparam int PAIR_SPACING  = 272 / POINTS;
  localparam int PAIR_SLOTS    = PAIR_BEATS * BEAT_INTERVAL;

  // Edges after which a reset has reached the ports
  localparam int REG_LAG       = 2;
  localparam int JUDGE_LAG     = 8;

  localparam int WAIT_LIMIT    = 40000;
  localparam int REG_LIMIT     = 64;
  localparam int MAX_ERRORS    = 8;
  localparam int EVENTS        = 64;
  localparam int MAX_PAIRS     = 256;

  localparam int REG_DEPTH     = 4096;
  localparam int AXIS_DEPTH    = 8192;
  localparam int DAC_DEPTH     = 32768;

  localparam real SCAN_PERIOD  = 5.0;

  // ===========================================================================
  // Case formats
  // ===========================================================================

  // register script, 128 bits: op[127:120] addr[111:96] data[95:64] mask[63:32] count[31:0]
  localparam logic [7:0] R_WRITE        = 8'h01;
  localparam logic [7:0] R_READ         = 8'h02;
  localparam logic [7:0] R_POLL         = 8'h03;
  localparam logic [7:0] R_WAIT_REG     = 8'h04;
  localparam logic [7:0] R_WAIT_CORE    = 8'h05;
  localparam logic [7:0] R_REG_RESET    = 8'h06;
  localparam logic [7:0] R_CORE_RELEASE = 8'h08;
  localparam logic [7:0] R_SIGNAL       = 8'h09;
  localparam logic [7:0] R_WAIT_EVENT   = 8'h0A;
  localparam logic [7:0] R_CORE_HOLD    = 8'h11;
  localparam logic [7:0] R_WAIT_T0      = 8'h20;
  localparam logic [7:0] R_WAIT_IDLE    = 8'h21;
  localparam logic [7:0] R_WAIT_SENT    = 8'h22;
  localparam logic [7:0] R_TEST_MODE    = 8'h23;
  localparam logic [7:0] R_REG_RELEASE  = 8'h24;
  localparam logic [7:0] R_END          = 8'hFF;

  // stream script, 64 bits: op[63:56] count[55:40] user[33] last[32] data[31:0]
  localparam logic [7:0] S_WORD         = 8'h00;
  localparam logic [7:0] S_WAIT_EVENT   = 8'h01;
  localparam logic [7:0] S_SIGNAL       = 8'h02;
  localparam logic [7:0] S_END          = 8'hFF;

  // expected slots, 80 bits: kind[79:76] first[64] data[63:0]
  localparam logic [3:0] K_SENT         = 4'h0;
  localparam logic [3:0] K_MUTED        = 4'h1;
  localparam logic [3:0] K_RESET        = 4'h2;
  localparam logic [3:0] K_END          = 4'hF;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  real period_ns     = 0.8888;
  real reg_period_ns = 10.0;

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

  logic        scan_clk      = 1'b0;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The register clock starts at an odd offset so that its edges never meet core edges.
  initial begin
    #1.2345;
    forever begin
      clk_reg = ~clk_reg;
      #(reg_period_ns / 2.0);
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
  // Case files
  // ===========================================================================

  string        case_name;
  logic [127:0] reg_script  [REG_DEPTH];
  logic [63:0]  axis_script [AXIS_DEPTH];
  logic [79:0]  dac_expect  [DAC_DEPTH];

  int           pair_base   [MAX_PAIRS];
  int           run_pairs_expected [MAX_PAIRS];
  int           expected_pairs   = 0;
  int           expected_runs    = 0;
  int           expected_sent    = -1;
  int           expected_muted   = 0;
  bit           loaded           = 1'b0;

  int           errors           = 0;
  bit           trace            = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", case_name, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", case_name, errors);
      $fatal(1, "stopped after %0d errors", errors);
    end
  endtask

  // Each pair takes PAIR_BEATS entries. A run boundary carries the pairs of
  // the run that a core reset ends, and the end entry the totals.
  initial begin
    int index;
    trace     = $test$plusargs("trace");
    case_name = (POINTS == 4) ? "mute_directed4" : "mute_directed";
    $readmemh({"tests/directed/", case_name, ".reg"}, reg_script);
    $readmemh({"tests/directed/", case_name, ".axis"}, axis_script);
    $readmemh({"tests/directed/", case_name, ".dac"}, dac_expect);

    index = 0;
    while (index < DAC_DEPTH && expected_sent < 0) begin
      if ($isunknown(dac_expect[index][79:76])) begin
        fail($sformatf("expected slot %0d unreadable", index));
        break;
      end
      case (dac_expect[index][79:76])
        K_SENT, K_MUTED: begin
          if (expected_pairs >= MAX_PAIRS) begin
            fail("too many expected pairs");
            break;
          end
          pair_base[expected_pairs] = index;
          expected_pairs++;
          index += PAIR_BEATS;
        end
        K_RESET: begin
          run_pairs_expected[expected_runs] = int'(dac_expect[index][31:0]);
          expected_runs++;
          index++;
        end
        K_END: begin
          if (int'(dac_expect[index][63:48]) != expected_pairs)
            fail($sformatf("expected slots hold %0d pairs, the end entry %0d",
                           expected_pairs, dac_expect[index][63:48]));
          expected_sent  = int'(dac_expect[index][47:24]);
          expected_muted = int'(dac_expect[index][23:0]);
        end
        default: begin
          fail($sformatf("expected slot %0d has kind %h", index, dac_expect[index][79:76]));
          break;
        end
      endcase
    end
    if (expected_sent < 0)
      fail("expected slots have no end entry");
    loaded = 1'b1;
  end

  // ===========================================================================
  // Events between the register director and the stream driver
  // ===========================================================================

  bit [EVENTS-1:0] director_events = '0;
  bit [EVENTS-1:0] stream_events   = '0;
  bit              stream_done     = 1'b0;
  bit              test_mode_on    = 1'b0;

  // ===========================================================================
  // Stream and DAC monitor
  // ===========================================================================

  // Pair starts t0 are counted over the whole run, so that the register
  // script can time a write from any pair.
  longint core_cycle       = 0;
  int     core_low_cycles  = 0;
  bit     dac_armed        = 1'b1;
  bit     dac_judged       = 1'b0;
  bit     tracking         = 1'b1;

  bit     hunting          = 1'b1;
  int     symbols_in_run   = 0;
  int     words_accepted   = 0;
  int     pairs_started    = 0;
  int     run_pairs        = 0;
  int     runs_ended       = 0;
  longint pair_t0 [MAX_PAIRS];

  longint flight_t0   [$];
  int     flight_pair [$];
  int     pairs_done       = 0;
  int     pairs_dropped    = 0;
  int     sent_matched     = 0;
  int     muted_checked    = 0;
  longint idle_checked     = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
    if (dac_armed && core_low_cycles > JUDGE_LAG)
      dac_judged = 1'b1;

    // stream words and pair starts
    if (tracking && rst_core_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
      words_accepted++;
      if (hunting && s_axis_tuser) begin
        hunting        = 1'b0;
        symbols_in_run = 0;
      end
      if (!hunting && s_axis_tlast) begin
        symbols_in_run++;
        if (symbols_in_run % 2 == 0)
          pair_started();
      end
    end

    if (dac_judged)
      judge_dac();
  end

  task automatic pair_started();
    if (pairs_started >= expected_pairs) begin
      fail($sformatf("pair %0d received, only %0d expected", pairs_started, expected_pairs));
    end else begin
      if (flight_t0.size() > 0 && core_cycle - flight_t0[$] < PAIR_SPACING)
        fail($sformatf("pair %0d started %0d cycles after the one before",
                       pairs_started, core_cycle - flight_t0[$]));
      pair_t0[pairs_started] = core_cycle;
      flight_t0.push_back(core_cycle);
      flight_pair.push_back(pairs_started);
      if (trace)
        $display("cycle %0d: pair %0d starts", core_cycle, pairs_started);
    end
    pairs_started++;
    run_pairs++;
  endtask

  // Every cycle is judged. The oldest pair in flight owns one slot every
  // BEAT_INTERVAL cycles from t0 + LATENCY on, and the port must be idle in
  // every other cycle.
  task automatic judge_dac();
    logic        want_valid;
    logic        want_first;
    logic [63:0] want_data;
    logic [79:0] entry;
    longint      offset;
    int          slot;
    bit          sent_slot;
    string       symbol_name;
    string       slot_name;

    while (flight_t0.size() > 0 && core_cycle - flight_t0[0] - LATENCY > PAIR_SLOTS - BEAT_INTERVAL) begin
      void'(flight_t0.pop_front());
      void'(flight_pair.pop_front());
      pairs_done++;
    end

    want_valid = 1'b0;
    want_first = 1'b0;
    want_data  = '0;
    sent_slot  = 1'b0;
    slot       = -1;
    if (flight_t0.size() > 0) begin
      offset = core_cycle - flight_t0[0] - LATENCY;
      if (offset >= 0 && offset % BEAT_INTERVAL == 0) begin
        slot  = int'(offset / BEAT_INTERVAL);
        entry = dac_expect[pair_base[flight_pair[0]] + slot];
        if (entry[79:76] == K_SENT) begin
          want_valid = 1'b1;
          want_first = entry[64];
          want_data  = entry[63:0];
          sent_slot  = 1'b1;
        end
      end
    end

    if ({dac_valid, dac_first, dac_data} !== {want_valid, want_first, want_data}) begin
      if (slot < 0) begin
        fail($sformatf("cycle %0d, no beat due: dac_valid %b dac_first %b dac_data %h",
                       core_cycle, dac_valid, dac_first, dac_data));
      end else begin
        symbol_name = (slot < SYMBOL_BEATS) ? "A" : "B";
        slot_name   = sent_slot ? "sent" : "muted";
        fail($sformatf("cycle %0d, pair %0d %s beat %0d (%s): got valid %b first %b data %h, expected valid %b first %b data %h",
                       core_cycle, flight_pair[0], symbol_name, slot % SYMBOL_BEATS, slot_name,
                       dac_valid, dac_first, dac_data, want_valid, want_first, want_data));
      end
    end else if (sent_slot) begin
      sent_matched++;
    end else if (slot >= 0) begin
      muted_checked++;
    end else begin
      idle_checked++;
    end

    if (trace && slot >= 0 && slot % SYMBOL_BEATS == 0) begin
      symbol_name = (slot == 0) ? "A" : "B";
      slot_name   = sent_slot ? "sent" : "muted";
      $display("cycle %0d: pair %0d symbol %s %s", core_cycle, flight_pair[0], symbol_name, slot_name);
    end
  endtask

  // A core reset drops the pairs in flight. Only muted slots may remain, and
  // the run must have received the pairs that the case gives it.
  task automatic end_run(input string why);
    longint offset;
    for (int i = 0; i < flight_t0.size(); i++) begin
      for (int slot = 0; slot < PAIR_BEATS; slot++) begin
        offset = flight_t0[i] + LATENCY + slot * BEAT_INTERVAL;
        if (offset > core_cycle && dac_expect[pair_base[flight_pair[i]] + slot][79:76] == K_SENT) begin
          fail($sformatf("%s cuts sent beat %0d of pair %0d", why, slot, flight_pair[i]));
          break;
        end
      end
    end
    pairs_dropped += flight_t0.size();
    flight_t0.delete();
    flight_pair.delete();

    if (runs_ended >= expected_runs)
      fail($sformatf("%s: no run boundary left in the expected slots", why));
    else if (run_pairs != run_pairs_expected[runs_ended])
      fail($sformatf("%s ends a run of %0d pairs, expected %0d", why, run_pairs, run_pairs_expected[runs_ended]));
    runs_ended++;
    run_pairs      = 0;
    hunting        = 1'b1;
    symbols_in_run = 0;
  endtask

  // ===========================================================================
  // Register-side monitor
  // ===========================================================================

  int  reg_low_cycles  = 0;
  bit  reg_armed       = 1'b1;
  bit  reg_judged      = 1'b0;
  bit  ack_before      = 1'b0;

  always @(posedge clk_reg) begin
    reg_low_cycles = rst_reg_n ? 0 : reg_low_cycles + 1;
    if (reg_armed && reg_low_cycles > REG_LAG + 2)
      reg_judged = 1'b1;

    if (reg_judged) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (!rst_reg_n && reg_low_cycles > REG_LAG && reg_ack !== 1'b0)
        fail("reg_ack high during the register reset");
      if (reg_ack === 1'b1 && !reg_req)
        fail("reg_ack with no request");
      if (reg_ack === 1'b1 && ack_before)
        fail("reg_ack high for more than one cycle");
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata unknown at reg_ack");
    end
    ack_before = (reg_ack === 1'b1);
  end

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  task automatic stream_idle_values();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = $urandom;
    s_axis_tlast  = 1'($urandom);
    s_axis_tuser  = 1'($urandom);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      if (!s_axis_tvalid && !test_mode_on)
        stream_idle_values();
    end
  endtask

  // A word waits through a core reset and is taken after it.
  task automatic send_word(input logic [63:0] entry);
    int waited;
    core_wait(int'(entry[55:40]));
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = entry[31:0];
    s_axis_tlast  = entry[32];
    s_axis_tuser  = entry[33];
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("stream word %0d not accepted", words_accepted));
        break;
      end
    end while (!(s_axis_tready === 1'b1 && rst_core_n));
    @(negedge clk_core);
    stream_idle_values();
  endtask

  initial begin : stream_driver
    int          index;
    logic [63:0] entry;
    int          waited;

    stream_idle_values();
    wait (loaded);
    @(negedge clk_core);

    index = 0;
    forever begin
      entry = axis_script[index];
      if ($isunknown(entry)) begin
        fail($sformatf("stream script entry %0d unreadable", index));
        break;
      end
      index++;

      case (entry[63:56])
        S_WORD:
          send_word(entry);

        S_WAIT_EVENT: begin
          waited = 0;
          while (!director_events[entry[45:40]] && waited < WAIT_LIMIT * 4) begin
            core_wait(1);
            waited++;
          end
          if (!director_events[entry[45:40]])
            fail($sformatf("stream waited too long for event %0d", entry[45:40]));
          director_events[entry[45:40]] = 1'b0;
        end

        S_SIGNAL:
          stream_events[entry[45:40]] = 1'b1;

        S_END:
          break;

        default: begin
          fail($sformatf("stream script entry %0d has op %h", index - 1, entry[63:56]));
          break;
        end
      endcase
    end
    stream_done = 1'b1;
  end

  // ===========================================================================
  // Register director
  // ===========================================================================

  task automatic reg_idle_values();
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  // The first transfer after a register reset must be acknowledged within
  // the window that the reset command gives.
  bit after_reg_reset = 1'b0;
  int open_first      = 0;
  int open_last       = 0;
  int reads_checked   = 0;
  int timed_changes   = 0;
  int test_modes      = 0;

  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit quick, output logic [31:0] rdata);
    int waited;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    waited    = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_LIMIT) begin
        fail($sformatf("no reg_ack for %s of %h", we ? "write" : "read", addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (after_reg_reset && (waited < open_first || waited > open_last))
      fail($sformatf("first transfer after the register reset acknowledged after %0d edges, expected %0d to %0d",
                     waited, open_first, open_last));
    after_reg_reset = 1'b0;
    @(negedge clk_reg);
    reg_idle_values();
    if (!quick)
      @(negedge clk_reg);
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] got,
                            input logic [31:0] expected, input logic [31:0] mask);
    reads_checked++;
    if ((got & mask) !== (expected & mask))
      fail($sformatf("read %h: got %h, expected %h under mask %h", addr, got, expected, mask));
  endtask

  // Waits until the given number of pairs have been received and every
  // pair has had its slots.
  task automatic wait_idle(input int pairs);
    int waited;
    waited = 0;
    while ((pairs_started < pairs || flight_t0.size() > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (pairs_started < pairs || flight_t0.size() > 0)
      fail($sformatf("waiting for pair %0d to be received and sent: %0d received, %0d in flight",
                     pairs, pairs_started, flight_t0.size()));
  endtask

  task automatic finish_run();
    int waited;

    waited = 0;
    while ((!stream_done || flight_t0.size() > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!stream_done)
      fail("stream script not finished");
    if (flight_t0.size() > 0)
      fail($sformatf("%0d pairs still in flight at the end", flight_t0.size()));
    repeat (PAIR_SLOTS) @(negedge clk_core);

    $display("pairs %0d (%0d sent out, %0d dropped by core resets), runs ended %0d",
             pairs_started, pairs_done, pairs_dropped, runs_ended);
    $display("beats sent %0d of %0d, muted slots %0d (at least %0d), idle cycles %0d",
             sent_matched, expected_sent, muted_checked, expected_muted, idle_checked);
    $display("register reads %0d, timed changes %0d, test modes %0d, core cycles %0d",
             reads_checked, timed_changes, test_modes, core_cycle);

    if (pairs_started != expected_pairs)
      fail($sformatf("%0d pairs received, expected %0d", pairs_started, expected_pairs));
    if (pairs_done + pairs_dropped != pairs_started)
      fail("pairs received and pairs accounted for differ");
    if (sent_matched != expected_sent)
      fail($sformatf("%0d sent beats matched, expected %0d", sent_matched, expected_sent));
    if (muted_checked < expected_muted)
      fail($sformatf("%0d muted slots judged, expected at least %0d", muted_checked, expected_muted));
    if (runs_ended != expected_runs)
      fail($sformatf("%0d runs ended, expected %0d", runs_ended, expected_runs));
    if (!dac_judged || idle_checked == 0)
      fail("the DAC port was never judged");

    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", case_name, errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
    forever @(posedge clk_reg);
  endtask

  // ===========================================================================
  // Test modes
  // ===========================================================================

  // Random chain data is shifted in with random functional inputs, then
  // captured. scan_clk is stopped low while scan_mode changes, and the
  // functional clocks run on throughout. The resets are asserted in func
  // mode and left to the script to release.
  task automatic test_mode(input int shift_edges, input int capture_edges);
    end_run("test mode");
    test_modes++;
    tracking     = 1'b0;
    dac_armed    = 1'b0;
    dac_judged   = 1'b0;
    reg_armed    = 1'b0;
    reg_judged   = 1'b0;
    test_mode_on = 1'b1;

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    for (int edge_index = 0; edge_index < shift_edges + capture_edges; edge_index++) begin
      if (edge_index == shift_edges)
        scan_en = 1'b0;
      scan_in       = 16'($urandom);
      s_axis_tvalid = 1'($urandom);
      s_axis_tdata  = $urandom;
      s_axis_tlast  = 1'($urandom);
      s_axis_tuser  = 1'($urandom);
      reg_req       = 1'($urandom);
      reg_we        = 1'($urandom);
      reg_addr      = 16'($urandom);
      reg_wdata     = $urandom;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    #(SCAN_PERIOD);
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    stream_idle_values();
    reg_idle_values();
    #(SCAN_PERIOD);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    test_mode_on = 1'b0;
    tracking     = 1'b1;
    dac_armed    = 1'b1;
    reg_armed    = 1'b1;
    repeat (8) @(negedge clk_reg);
  endtask

  // ===========================================================================
  // Director
  // ===========================================================================

  initial begin : director
    int           index;
    logic [127:0] command;
    logic [7:0]   op;
    logic [15:0]  addr;
    logic [31:0]  data;
    logic [31:0]  mask;
    int           count;
    logic [31:0]  rdata;
    int           waited;
    longint       target;

    reg_idle_values();
    wait (loaded);

    // power-up, register side released first
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);

    index = 0;
    forever begin
      command = reg_script[index];
      if ($isunknown(command)) begin
        fail($sformatf("register script entry %0d unreadable", index));
        finish_run();
      end
      index++;
      op    = command[127:120];
      addr  = command[111:96];
      data  = command[95:64];
      mask  = command[63:32];
      count = int'(command[31:0]);

      if (trace)
        $display("%0.3f ns: command %0d op %h addr %h data %h", $realtime, index - 1, op, addr, data);

      case (op)
        R_WRITE:
          reg_access(1'b1, addr, data, count[1], rdata);

        R_READ: begin
          reg_access(1'b0, addr, 32'h0, count[1], rdata);
          check_read(addr, rdata, data, mask);
        end

        R_POLL: begin
          waited = 0;
          do begin
            reg_access(1'b0, addr, 32'h0, 1'b0, rdata);
            waited++;
          end while ((rdata & mask) !== (data & mask) && waited < count);
          check_read(addr, rdata, data, mask);
        end

        R_WAIT_REG:
          repeat (count) @(negedge clk_reg);

        R_WAIT_CORE: begin
          repeat (count) @(negedge clk_core);
        end

        // The next transfer is held from the first cycle after the release.
        R_REG_RESET: begin
          rst_reg_n = 1'b0;
          repeat (count) @(negedge clk_reg);
          rst_reg_n       = 1'b1;
          after_reg_reset = 1'b1;
          open_first      = int'(mask[31:16]);
          open_last       = int'(mask[15:0]);
        end

        R_REG_RELEASE: begin
          @(negedge clk_reg);
          rst_reg_n       = 1'b1;
          after_reg_reset = 1'b1;
          open_first      = int'(mask[31:16]);
          open_last       = int'(mask[15:0]);
        end

        R_CORE_HOLD: begin
          @(negedge clk_core);
          rst_core_n = 1'b0;
          end_run("core reset");
        end

        // With count bit 0 the next request is raised at the release itself,
        // so that it meets the first clk_reg edge after it.
        R_CORE_RELEASE: begin
          @(negedge clk_core);
          rst_core_n = 1'b1;
          if (!count[0])
            @(negedge clk_reg);
        end

        R_SIGNAL:
          director_events[count % EVENTS] = 1'b1;

        R_WAIT_EVENT: begin
          waited = 0;
          while (!stream_events[count % EVENTS] && waited < WAIT_LIMIT) begin
            @(negedge clk_reg);
            waited++;
          end
          if (!stream_events[count % EVENTS])
            fail($sformatf("director waited too long for event %0d", count));
          stream_events[count % EVENTS] = 1'b0;
        end

        // Waits for the falling core edge after edge t0 + count of the pair
        // given in mask, then for the next falling clk_reg edge.
        R_WAIT_T0: begin
          waited = 0;
          while (pairs_started <= int'(mask) && waited < WAIT_LIMIT) begin
            @(negedge clk_core);
            waited++;
          end
          if (pairs_started <= int'(mask)) begin
            fail($sformatf("director waited too long for pair %0d", mask));
          end else begin
            target = pair_t0[int'(mask)] + count;
            if (core_cycle > target)
              fail($sformatf("timed change for pair %0d is %0d cycles late", mask, core_cycle - target));
            while (core_cycle < target)
              @(negedge clk_core);
            @(negedge clk_reg);
            timed_changes++;
          end
        end

        R_WAIT_IDLE:
          wait_idle(count);

        R_WAIT_SENT: begin
          waited = 0;
          while (sent_matched < count && waited < WAIT_LIMIT) begin
            @(negedge clk_core);
            waited++;
          end
          if (sent_matched < count)
            fail($sformatf("only %0d of %0d beats sent before the core reset", sent_matched, count));
        end

        R_TEST_MODE:
          test_mode(count, int'(mask));

        R_END:
          finish_run();

        default: begin
          fail($sformatf("register script entry %0d has op %h", index - 1, op));
          finish_run();
        end
      endcase
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    #400us;
    $display("BENCH FAIL %s: watchdog, run did not finish", case_name);
    $fatal(1, "watchdog");
  end

endmodule
