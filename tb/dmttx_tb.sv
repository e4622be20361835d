// ============================================================================
// dmttx_tb.sv    self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module dmttx_tb;

  // ===========================================================================
  // Limits
  // ===========================================================================

  localparam int POINTS        = dmttx_pkg::POINTS_BUILT;
  localparam int LATENCY_LIMIT = 56 + 512 / POINTS;
  localparam int LATENCY       = (POINTS == 4) ? 174 : 306;
  localparam int PAIR_SPACING  = 272 / POINTS;
  localparam int BEAT_INTERVAL = 4 / POINTS;
  localparam int SYMBOL_BEATS  = 34;
  localparam int PAIR_BEATS    = 2 * SYMBOL_BEATS;

  // Edges from a reset pin to its ports, from the synchronizers and reset trees
  localparam int CORE_LAG      = 3;
  localparam int CORE_HOLD     = 30;
  localparam int CORE_OPEN     = 50;
  localparam int REG_LAG       = 2;
  localparam int REG_HOLD      = 8;
  localparam int REG_OPEN      = 19;

  // At power-up the pins start low with no falling edge, so the synchronizers
  // clear at the first clock edge instead of at once.
  localparam int POWER_UP_LAG  = 8;

  localparam int WAIT_LIMIT    = 40000;
  localparam int REG_LIMIT     = 64;
  localparam int DRAIN_CYCLES  = 400;
  localparam int MAX_ERRORS    = 8;
  localparam int EVENTS        = 32;

  localparam int REG_DEPTH     = 4096;
  localparam int AXIS_DEPTH    = 16384;
  localparam int DAC_DEPTH     = 32768;

  // ===========================================================================
  // Case formats
  // ===========================================================================

  // register script, 128 bits: op[127:120] rule[113:112] addr[111:96] data[95:64] mask[63:32] count[31:0]
  localparam logic [7:0] R_WRITE         = 8'h01;
  localparam logic [7:0] R_READ          = 8'h02;
  localparam logic [7:0] R_POLL          = 8'h03;
  localparam logic [7:0] R_WAIT_REG      = 8'h04;
  localparam logic [7:0] R_WAIT_CORE     = 8'h05;
  localparam logic [7:0] R_REG_RESET     = 8'h06;
  localparam logic [7:0] R_CORE_RESET    = 8'h07;
  localparam logic [7:0] R_CORE_RELEASE  = 8'h08;
  localparam logic [7:0] R_SIGNAL        = 8'h09;
  localparam logic [7:0] R_WAIT_EVENT    = 8'h0A;
  localparam logic [7:0] R_WAIT_PAIRS    = 8'h0B;
  localparam logic [7:0] R_WAIT_WORDS    = 8'h0C;
  localparam logic [7:0] R_WAIT_CORE_LOW = 8'h0D;
  localparam logic [7:0] R_WAIT_CORE_UP  = 8'h0E;
  localparam logic [7:0] R_MEASURE       = 8'h0F;
  localparam logic [7:0] R_CATCH         = 8'h10;
  localparam logic [7:0] R_CORE_HOLD     = 8'h11;
  localparam logic [7:0] R_RESET_WRITE   = 8'h12;
  localparam logic [7:0] R_RETRY         = 8'h13;
  localparam logic [7:0] R_STATUS_MEET   = 8'h14;
  localparam logic [7:0] R_READ_CHOICE   = 8'h15;
  localparam logic [7:0] R_READ_PICK     = 8'h16;
  localparam logic [7:0] R_READ_STATES   = 8'h17;
  localparam logic [7:0] R_END           = 8'hFF;

  // stream script, 64 bits: op[63:56] count[55:40] user[33] last[32] data[31:0]
  localparam logic [7:0] S_WORD          = 8'h00;
  localparam logic [7:0] S_WAIT_EVENT    = 8'h01;
  localparam logic [7:0] S_SIGNAL        = 8'h02;
  localparam logic [7:0] S_CORE_RESET    = 8'h03;
  localparam logic [7:0] S_WAIT_PAIRS    = 8'h04;
  localparam logic [7:0] S_WAIT_CYCLES   = 8'h05;
  localparam logic [7:0] S_WAIT_BEATS    = 8'h06;
  localparam logic [7:0] S_END           = 8'hFF;

  // expected beats, 80 bits: kind[79:76] (0 beat, F end) steady[70] form[69:68] first[64] data[63:0]
  // The form of symbol B, and whether the pair's words followed the previous
  // pair's without a pause, are given on the first beat of each pair.
  localparam logic [1:0] B_WELL_FORMED   = 2'd0;
  localparam logic [1:0] B_SHORT         = 2'd1;
  localparam logic [1:0] B_LONG          = 2'd2;

  // The last word of a short symbol B may be taken this much before the pair
  // starts. The dropped words of a long symbol B are taken after it.
  localparam int SHORT_EARLY   = 128 / POINTS - 1;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  real period_ns     = 0.8888;
  real reg_period_ns = 10.0;

  // The scan run starts with clk_core and clk_reg stopped low.
  bit  functional_clocks = 1'b0;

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

  // Scan is held in func mode with its clock stopped.
  logic        scan_clk      = 1'b0;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk_core = functional_clocks & ~clk_core;
      #(period_ns / 2.0);
    end
  end

  // Register clock starts at an odd offset so that its edges never meet core edges.
  initial begin
    #1.2345;
    forever begin
      clk_reg = functional_clocks & ~clk_reg;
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

  string        test_name;
  logic [127:0] reg_script  [REG_DEPTH];
  logic [63:0]  axis_script [AXIS_DEPTH];
  logic [79:0]  dac_expect  [DAC_DEPTH];
  int           dac_count;
  bit           loaded = 1'b0;

  int           errors = 0;
  bit           trace  = 1'b0;

  // Every error is printed and counted; the run stops with $fatal after a few.
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (errors >= MAX_ERRORS)
      $fatal(1, "stopped after %0d errors", errors);
  endtask

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "BENCH FAIL: no +test=NAME given");
    functional_clocks = (test_name != "scan_clocks");
    $readmemh({"tests/cases/", test_name, ".reg"}, reg_script);
    $readmemh({"tests/cases/", test_name, ".axis"}, axis_script);
    $readmemh({"tests/cases/", test_name, ".dac"}, dac_expect);

    dac_count = -1;
    for (int i = 0; i < DAC_DEPTH; i++) begin
      if (dac_expect[i][79:76] === 4'hF) begin
        dac_count = i;
        break;
      end
    end
    if (dac_count < 0)
      fail("expected beats have no end entry");
    loaded = 1'b1;
  end

  // ===========================================================================
  // Events between the register director and the stream driver
  // ===========================================================================

  bit [EVENTS-1:0] director_events = '0;
  bit [EVENTS-1:0] stream_events   = '0;
  bit              stream_done     = 1'b0;

  // ===========================================================================
  // Core-side monitor
  // ===========================================================================

  longint core_cycle        = 0;
  int     core_low_cycles   = 0;
  int     core_high_cycles  = 0;
  bit     core_judged       = 1'b0;
  bit     core_held;
  bit     word_waiting      = 1'b0;

  int     words_accepted    = 0;
  bit     hunting           = 1'b1;
  int     symbols_in_run    = 0;
  longint pair_starts [$];
  longint last_pair_start   = -1;
  bit     last_start_known  = 1'b0;

  int     beat_index        = 0;
  int     beat_in_pair      = 0;
  int     since_beat        = 0;
  longint last_pair_output  = -1;
  int     pairs_done        = 0;
  int     latency_worst     = 0;
  int     latency_pairs     = 0;

  // A symbol may have an alternative outcome, given as kind 1 beats after
  // its own. Rules tie its outcome to the last such symbol before it.
  localparam logic [1:0] RULE_FREE    = 2'd0;
  localparam logic [1:0] RULE_SAME    = 2'd1;
  localparam logic [1:0] RULE_ORDERED = 2'd2;

  bit       symbol_alternative = 1'b0;
  bit       symbol_free        = 1'b0;
  bit [1:0] symbol_rule        = RULE_FREE;
  bit [1:0] choices            = 2'b01;
  bit [1:0] matched;
  bit [1:0] choice_last        = 2'b01;
  int       alternatives_seen  = 0;
  int       alternatives_taken = 0;

  int     measure_pair      = -1;
  longint window_first      = -1;
  real    window_from_ns    = 0.0;
  real    last_start_ns     = 0.0;
  longint window_last       = -1;
  int     window_symbols    = 0;

  always @(posedge clk_core) begin
    core_cycle++;

    // reset windows
    if (!rst_core_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end
    if (!rst_core_n && core_low_cycles > POWER_UP_LAG)
      core_judged = 1'b1;
    core_held = (!rst_core_n && core_low_cycles > CORE_LAG) ||
                (rst_core_n && core_high_cycles <= CORE_HOLD);

    if (!rst_core_n) begin
      hunting = 1'b1;
      pair_starts.delete();
      last_start_known = 1'b0;
      last_pair_output = -1;
    end

    if (core_judged) begin

      // known control outputs
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready unknown");
      if ($isunknown(dac_valid))
        fail("dac_valid unknown");
      if ($isunknown(dac_first))
        fail("dac_first unknown");
      if ($isunknown(scan_out))
        fail("scan_out unknown");

      // ports closed in reset
      if (core_held && s_axis_tready !== 1'b0)
        fail("s_axis_tready high during core reset");
      if (core_held && dac_valid !== 1'b0)
        fail("dac_valid high during core reset");

      // a word waiting since the release must be taken once the set has landed
      if (!rst_core_n || !s_axis_tvalid || s_axis_tready === 1'b1)
        word_waiting = 1'b0;
      else if (core_high_cycles == 1)
        word_waiting = 1'b1;
      if (word_waiting && core_high_cycles == CORE_OPEN)
        fail($sformatf("word held since the core reset ended still waits after %0d cycles", CORE_OPEN));

      // stream acceptance and pair starts
      if (s_axis_tvalid && s_axis_tready === 1'b1 && rst_core_n) begin
        words_accepted++;
        if (trace)
          $display("cycle %0d: word %0d taken, last %b user %b", core_cycle, words_accepted,
                   s_axis_tlast, s_axis_tuser);
        if (hunting && s_axis_tuser) begin
          hunting = 1'b0;
          symbols_in_run = 0;
        end
        if (!hunting && s_axis_tlast) begin
          symbols_in_run++;
          if (symbols_in_run % 2 == 0) begin
            pair_starts.push_back(core_cycle);
            last_start_ns = $realtime;
          end
        end
      end

      // DAC port
      if (beat_in_pair != 0)
        since_beat++;
      if (dac_valid !== 1'b1) begin
        if (dac_data !== '0)
          fail($sformatf("dac_data %h while dac_valid is low", dac_data));
        if (dac_first !== 1'b0)
          fail("dac_first high while dac_valid is low");

        // A beat that is due and missing is a gap, unless a core reset cut
        // the pair short, in which case its remaining beats are skipped.
        if (beat_in_pair != 0 && since_beat >= BEAT_INTERVAL) begin
          if (!rst_core_n) begin
            beat_index += PAIR_BEATS - beat_in_pair;
            beat_in_pair = 0;
            pairs_done++;
          end else begin
            fail($sformatf("gap in pair %0d after beat %0d", pairs_done, beat_in_pair));
          end
        end
      end else begin
        if (beat_in_pair != 0 && since_beat < BEAT_INTERVAL)
          fail($sformatf("pair %0d beat %0d came %0d cycles after the previous one, expected %0d",
                         pairs_done, beat_in_pair, since_beat, BEAT_INTERVAL));
        since_beat = 0;

        if (beat_index >= dac_count) begin
          fail($sformatf("beat %0d beyond the %0d expected", beat_index, dac_count));
        end else begin
          if (beat_in_pair % SYMBOL_BEATS == 0) begin
            symbol_alternative = beat_index + SYMBOL_BEATS < dac_count &&
                                 dac_expect[beat_index + SYMBOL_BEATS][79:76] == 4'h1;
            symbol_free        = dac_expect[beat_index][74];
            symbol_rule        = dac_expect[beat_index][73:72];
            choices            = symbol_alternative ? 2'b11 : 2'b01;
          end

          // A free symbol is judged by its form alone.
          if (symbol_free) begin
            if (dac_first !== dac_expect[beat_index][64] || $isunknown(dac_data))
              fail($sformatf("beat %0d (pair %0d beat %0d) of a free symbol: got first %b data %h",
                             beat_index, pairs_done, beat_in_pair, dac_first, dac_data));
          end else begin
            matched[0] = {dac_first, dac_data} === dac_expect[beat_index][64:0];
            matched[1] = symbol_alternative &&
                         {dac_first, dac_data} === dac_expect[beat_index + SYMBOL_BEATS][64:0];
            if (choices != 2'b00 && (choices & matched) == 2'b00)
              fail($sformatf("beat %0d (pair %0d beat %0d): got first %b data %h, expected first %b data %h%s",
                             beat_index, pairs_done, beat_in_pair, dac_first, dac_data,
                             dac_expect[beat_index][64], dac_expect[beat_index][63:0],
                             symbol_alternative ? $sformatf(" or %h", dac_expect[beat_index + SYMBOL_BEATS][63:0]) : ""));
            choices &= matched;
          end
        end

        if (trace && (beat_in_pair == 0 || beat_in_pair == SYMBOL_BEATS))
          $display("cycle %0d: pair %0d symbol %s first beat", core_cycle, pairs_done,
                   beat_in_pair == 0 ? "A" : "B");

        // Latency from the last word of symbol B. That word is the pair's start
        // only when B is well formed.
        if (beat_in_pair == 0) begin
          if (last_pair_output >= 0 && core_cycle - last_pair_output < PAIR_SPACING)
            fail($sformatf("pair %0d output began %0d cycles after the previous pair's",
                           pairs_done, core_cycle - last_pair_output));

          // Sustained traffic is paced by the output slot alone.
          if (dac_expect[beat_index][70] && last_pair_output >= 0 &&
              core_cycle - last_pair_output != PAIR_SPACING)
            fail($sformatf("pair %0d of sustained traffic began %0d cycles after the previous pair's, expected %0d",
                           pairs_done, core_cycle - last_pair_output, PAIR_SPACING));
          last_pair_output = core_cycle;

          if (pair_starts.size() == 0) begin
            fail($sformatf("pair %0d output with no pair received", pairs_done));
          end else begin
            longint start;
            int     latency;
            logic [1:0] form;
            start   = pair_starts.pop_front();
            latency = int'(core_cycle - start);
            form    = dac_expect[beat_index][69:68];
            case (form)
              B_WELL_FORMED: begin
                latency_pairs++;
                if (latency > latency_worst)
                  latency_worst = latency;
                if (latency > LATENCY_LIMIT)
                  fail($sformatf("pair %0d latency %0d over %0d", pairs_done, latency, LATENCY_LIMIT));
                else if (latency != LATENCY)
                  fail($sformatf("pair %0d latency %0d, the schedule gives %0d", pairs_done, latency, LATENCY));
                if (last_start_known && start - last_pair_start < PAIR_SPACING)
                  fail($sformatf("pair %0d started %0d cycles after the previous one",
                                 pairs_done, start - last_pair_start));
                last_pair_start  = start;
                last_start_known = 1'b1;
              end
              B_SHORT: begin
                if (latency < LATENCY || latency > LATENCY + SHORT_EARLY)
                  fail($sformatf("pair %0d with a short symbol B: latency %0d outside %0d to %0d",
                                 pairs_done, latency, LATENCY, LATENCY + SHORT_EARLY));
                last_start_known = 1'b0;
              end
              default: begin
                if (latency >= LATENCY)
                  fail($sformatf("pair %0d with a long symbol B: latency %0d, its last word must come after the pair start",
                                 pairs_done, latency));
                last_start_known = 1'b0;
              end
            endcase
          end
        end

        if (beat_in_pair == 0 || beat_in_pair == SYMBOL_BEATS) begin
          if (measure_pair >= 0 && pairs_done >= measure_pair) begin
            if (window_first < 0) begin
              window_first = core_cycle;
              window_from_ns = $realtime;
            end
            window_last = core_cycle;
            window_symbols++;
          end
        end

        // The outcome that a symbol with an alternative took, held against
        // the last such symbol before it
        if (beat_in_pair % SYMBOL_BEATS == SYMBOL_BEATS - 1 && symbol_alternative) begin
          if (symbol_rule == RULE_SAME && choices != 2'b00 && (choices & choice_last) == 2'b00)
            fail($sformatf("pair %0d beat %0d: symbol took another outcome than the one before it",
                           pairs_done, beat_in_pair));
          if (symbol_rule == RULE_SAME && (choices & choice_last) != 2'b00)
            choices &= choice_last;
          if (symbol_rule == RULE_ORDERED && choices == 2'b01 && choice_last == 2'b10)
            fail($sformatf("pair %0d beat %0d: symbol went back to the earlier outcome",
                           pairs_done, beat_in_pair));
          if (choices != 2'b00)
            choice_last = choices;
          alternatives_seen++;
          if (choices == 2'b10)
            alternatives_taken++;
          if (trace)
            $display("cycle %0d: pair %0d symbol %s took outcome %b", core_cycle, pairs_done,
                     beat_in_pair < SYMBOL_BEATS ? "A" : "B", choices);
          beat_index += SYMBOL_BEATS;
        end

        beat_index++;
        beat_in_pair++;
        if (beat_in_pair == PAIR_BEATS) begin
          beat_in_pair = 0;
          pairs_done++;
        end
      end
    end
  end

  // ===========================================================================
  // Register-side monitor
  // ===========================================================================

  longint reg_cycle       = 0;
  int     reg_low_cycles  = 0;
  int     reg_high_cycles = REG_OPEN + 1;
  bit     reg_judged      = 1'b0;
  bit     reg_held;
  bit     reg_open;
  bit     ack_before      = 1'b0;
  bit     ack_due         = 1'b0;

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (!rst_reg_n) begin
      reg_low_cycles++;
      reg_high_cycles = 0;
    end else begin
      reg_low_cycles = 0;
      reg_high_cycles++;
    end
    if (!rst_reg_n && reg_low_cycles > REG_LAG + 2)
      reg_judged = 1'b1;
    reg_held = (!rst_reg_n && reg_low_cycles > REG_LAG) ||
               (rst_reg_n && reg_high_cycles <= REG_HOLD);
    reg_open = rst_reg_n && reg_high_cycles > REG_OPEN;

    if (reg_judged) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_held && reg_ack !== 1'b0)
        fail("reg_ack high during register reset");
      if (reg_ack === 1'b1 && !reg_req)
        fail("reg_ack with no request");
      if (reg_ack === 1'b1 && ack_before)
        fail("reg_ack high for more than one cycle");
      if (ack_due && reg_ack !== 1'b1)
        fail($sformatf("no reg_ack in the cycle after the request for %h", reg_addr));
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && reg_we && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h at the acknowledge of a write", reg_rdata));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata unknown at reg_ack");
    end
    ack_due    = reg_open && reg_req && reg_ack !== 1'b1;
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
      if (!s_axis_tvalid)
        stream_idle_values();
    end
  endtask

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
          while (!director_events[entry[44:40]] && waited < WAIT_LIMIT) begin
            core_wait(1);
            waited++;
          end
          if (waited >= WAIT_LIMIT)
            fail($sformatf("stream waited too long for event %0d", entry[44:40]));
          director_events[entry[44:40]] = 1'b0;
        end

        S_SIGNAL:
          stream_events[entry[44:40]] = 1'b1;

        // Hold the core in reset. With bit 33 set, the next word is already
        // on the bus during the reset and in the first cycle after it.
        S_CORE_RESET: begin
          rst_core_n = 1'b0;
          if (entry[33]) begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = axis_script[index][31:0];
            s_axis_tlast  = axis_script[index][32];
            s_axis_tuser  = axis_script[index][33];
          end
          core_wait(int'(entry[55:40]));
          rst_core_n = 1'b1;
        end

        S_WAIT_PAIRS: begin
          waited = 0;
          while (pairs_done < int'(entry[55:40]) && waited < WAIT_LIMIT) begin
            core_wait(1);
            waited++;
          end
          if (waited >= WAIT_LIMIT)
            fail($sformatf("stream waited too long for pair %0d", entry[55:40]));
        end

        S_WAIT_CYCLES:
          core_wait(int'(entry[55:40]));

        S_WAIT_BEATS: begin
          waited = 0;
          while (beat_index < int'(entry[55:40]) && waited < WAIT_LIMIT) begin
            core_wait(1);
            waited++;
          end
          if (waited >= WAIT_LIMIT)
            fail($sformatf("stream waited too long for beat %0d", entry[55:40]));
        end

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

  // Starts at once, so that a request can meet the first edge after a reset.
  bit after_reg_reset = 1'b0;
  int open_first      = REG_HOLD + 1;
  int open_last       = REG_OPEN;

  // With quick set, the next request may follow in the cycle after reg_ack.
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
      fail($sformatf("first transfer after the register reset acknowledged after %0d cycles, expected %0d to %0d",
                     waited, open_first, open_last));
    after_reg_reset = 1'b0;
    @(negedge clk_reg);
    reg_idle_values();
    if (!quick)
      @(negedge clk_reg);
  endtask

  task automatic reg_wait(input int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  function automatic string check_read(input logic [15:0] addr, input logic [31:0] got,
                                       input logic [31:0] expected, input logic [31:0] mask);
    if ((got & mask) !== (expected & mask))
      return $sformatf("read %h: got %h, expected %h under mask %h", addr, got, expected, mask);
    return "";
  endfunction

  // Reads until the masked bits match or the limit runs out; quick reads
  // follow each other back to back.
  task automatic poll_read(input logic [15:0] addr, input logic [31:0] data, input logic [31:0] mask,
                           input int limit, input bit quick, input string what);
    logic [31:0] rdata;
    string       message;
    int          waited;

    waited = 0;
    do begin
      reg_access(1'b0, addr, 32'h0, quick, rdata);
      waited++;
    end while ((rdata & mask) !== (data & mask) && waited < limit);
    message = check_read(addr, rdata, data, mask);
    if (message != "")
      fail({what, " timed out, ", message});
  endtask

  task automatic finish_run();
    int waited;

    waited = 0;
    while ((!stream_done || beat_index < dac_count) && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (!stream_done)
      fail("stream script not finished");
    if (beat_index < dac_count)
      fail($sformatf("only %0d of %0d expected beats seen", beat_index, dac_count));

    repeat (DRAIN_CYCLES) @(posedge clk_core);
    if (pair_starts.size() != 0)
      fail($sformatf("%0d pairs received but never sent", pair_starts.size()));

    $display("pairs %0d, beats %0d, words accepted %0d, core cycles %0d",
             pairs_done, beat_index, words_accepted, core_cycle);
    if (alternatives_seen > 0)
      $display("symbols with two outcomes %0d, the alternative taken by %0d",
               alternatives_seen, alternatives_taken);
    if (latency_pairs > 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    if (measure_pair >= 0) begin
      if (window_symbols < 2) begin
        fail("too few symbols in the measured window");
      end else begin
        int symbol_cycles;
        symbol_cycles = int'((window_last - window_first + window_symbols - 2) / (window_symbols - 1));
        $display("FIGURE symbol_cycles %0d", symbol_cycles);

        // Every stage is busy from the first measured beat to the last pair start.
        if (last_start_ns > window_from_ns) begin
          $display("FIGURE power_from_ns %0d", int'(window_from_ns));
          $display("FIGURE power_to_ns %0d", int'(last_start_ns));
        end
      end
    end

    if (errors != 0)
      $fatal(1, "%0d errors", errors);
    $display("BENCH PASS");
    $finish;

    // $finish ends the run only at the end of this time step.
    forever @(posedge clk_reg);
  endtask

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
    string        message;

    reg_idle_values();
    wait (loaded);
    if (test_name == "scan_clocks")
      scan_clocks();

    // both resets at power-up, register side released first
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
        R_WRITE: begin
          reg_access(1'b1, addr, data, count[1], rdata);
          if (count[0] && rst_core_n)
            fail($sformatf("write of %h was acknowledged only after the core reset", addr));
        end

        R_READ: begin
          reg_access(1'b0, addr, 32'h0, count[1], rdata);
          message = check_read(addr, rdata, data, mask);
          if (message != "")
            fail(message);
        end

        R_POLL:
          poll_read(addr, data, mask, count, 1'b0, "poll");

        R_WAIT_REG:
          reg_wait(count);

        R_WAIT_CORE: begin
          repeat (count) @(posedge clk_core);
          @(negedge clk_reg);
        end

        // The mask field may give the window of the first acknowledge after the
        // release, as first and last edge in its upper and lower halves.
        R_REG_RESET: begin
          open_first = mask[31:16] != 0 ? int'(mask[31:16]) : REG_HOLD + 1;
          open_last  = mask[15:0] != 0 ? int'(mask[15:0]) : REG_OPEN;
          rst_reg_n = 1'b0;
          reg_wait(count);
          rst_reg_n = 1'b1;
          after_reg_reset = 1'b1;
        end

        R_CORE_RESET: begin
          @(negedge clk_core);
          rst_core_n = 1'b0;
          repeat (count) @(negedge clk_core);
          rst_core_n = 1'b1;
          @(negedge clk_reg);
        end

        R_CORE_RELEASE: begin
          @(negedge clk_core);
          rst_core_n = 1'b1;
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
          if (waited >= WAIT_LIMIT)
            fail($sformatf("director waited too long for event %0d", count));
          stream_events[count % EVENTS] = 1'b0;
        end

        R_WAIT_PAIRS: begin
          waited = 0;
          while (pairs_done < count && waited < WAIT_LIMIT) begin
            @(negedge clk_reg);
            waited++;
          end
          if (waited >= WAIT_LIMIT)
            fail($sformatf("director waited too long for pair %0d", count));
        end

        R_WAIT_WORDS: begin
          waited = 0;
          while (words_accepted < count && waited < WAIT_LIMIT) begin
            @(posedge clk_core);
            waited++;
          end
          if (waited >= WAIT_LIMIT)
            fail($sformatf("director waited too long for word %0d", count));
        end

        R_WAIT_CORE_LOW: begin
          waited = 0;
          while (rst_core_n && waited < WAIT_LIMIT) begin
            @(posedge clk_core);
            waited++;
          end
          if (waited >= WAIT_LIMIT)
            fail("director waited too long for a core reset");
        end

        // The next command starts at the release itself, before the next register edge.
        R_WAIT_CORE_UP: begin
          waited = 0;
          while (!rst_core_n && waited < WAIT_LIMIT) begin
            @(rst_core_n or posedge clk_core);
            waited++;
          end
        end

        R_MEASURE:
          measure_pair = count;

        // Reads back to back until the masked bits match, then writes the
        // mask in the next transfer, which clears them in STATUS.
        R_CATCH: begin
          poll_read(addr, data, mask, count, 1'b1, "catch");
          reg_access(1'b1, addr, mask, 1'b0, rdata);
        end

        // Holds the core in reset until R_CORE_RELEASE.
        R_CORE_HOLD: begin
          @(negedge clk_core);
          rst_core_n = 1'b0;
          @(negedge clk_reg);
        end

        // A write requested as rst_reg_n falls is not accepted while the
        // register block is in reset, so no reg_ack is seen at the first two
        // edges, and the request is withdrawn.
        R_RESET_WRITE: begin
          open_first = mask[31:16] != 0 ? int'(mask[31:16]) : REG_HOLD + 1;
          open_last  = mask[15:0] != 0 ? int'(mask[15:0]) : REG_OPEN;
          reg_req   = 1'b1;
          reg_we    = 1'b1;
          reg_addr  = addr;
          reg_wdata = data;
          rst_reg_n = 1'b0;
          @(posedge clk_reg);
          if (reg_ack !== 1'b0)
            fail($sformatf("write of %h acknowledged after rst_reg_n fell", addr));
          @(posedge clk_reg);
          if (reg_ack !== 1'b0)
            fail($sformatf("write of %h accepted at the first edge of a register reset", addr));
          @(negedge clk_reg);
          reg_idle_values();
          reg_wait(count - 2);
          rst_reg_n = 1'b1;
          after_reg_reset = 1'b1;
        end

        // Writes and reads back until the register holds the data. The mask
        // field gives the fewest refusals expected before that.
        R_RETRY: begin
          waited = 0;
          do begin
            reg_access(1'b1, addr, data, 1'b1, rdata);
            reg_access(1'b0, addr, 32'h0, 1'b1, rdata);
            waited++;
          end while (rdata !== data && waited < count);
          if (rdata !== data)
            fail($sformatf("write of %h to %h still refused after %0d tries", data, addr, waited));
          else if (waited <= int'(mask))
            fail($sformatf("write of %h to %h accepted at try %0d, expected %0d refusals first",
                           data, addr, waited, mask));
          $display("retry of %h: accepted at try %0d", addr, waited);
        end

        R_STATUS_MEET:
          status_meet(addr, mask, count);

        // Expects data after the first outcome of the last symbol with an
        // alternative, and the count field after the alternative.
        R_READ_CHOICE: begin
          reg_access(1'b0, addr, 32'h0, 1'b0, rdata);
          if (!((choice_last[0] && (rdata & mask) === (data & mask)) ||
                (choice_last[1] && (rdata & mask) === (command[31:0] & mask))))
            fail($sformatf("read %h: got %h, expected %h after outcome %b, or %h after the alternative",
                           addr, rdata & mask, data & mask, choice_last, command[31:0] & mask));
        end

        // Picks the outcome by the read, for the symbols that follow. The
        // ordered rule holds it against the outcome before.
        R_READ_PICK: begin
          reg_access(1'b0, addr, 32'h0, 1'b0, rdata);
          if ((rdata & mask) === (data & mask)) begin
            if (command[113:112] == RULE_ORDERED && choice_last == 2'b10)
              fail($sformatf("read %h: got %h, the earlier outcome after the alternative", addr, rdata & mask));
            choice_last = 2'b01;
          end else if ((rdata & mask) === (command[31:0] & mask)) begin
            choice_last = 2'b10;
          end else begin
            fail($sformatf("read %h: got %h, expected %h or %h", addr, rdata & mask, data & mask,
                           command[31:0] & mask));
          end
          if (trace)
            $display("read %h picks outcome %b", addr, choice_last);
        end

        // Reads back to back, as many times as the upper half of the mask
        // gives. Under its lower half, each read must show data, the count
        // field or zero.
        R_READ_STATES: begin
          for (int i = 0; i < int'(mask[31:16]); i++) begin
            reg_access(1'b0, addr, 32'h0, 1'b1, rdata);
            if ((rdata & mask[15:0]) !== (data & mask[15:0]) &&
                (rdata & mask[15:0]) !== (command[31:0] & mask[15:0]) &&
                (rdata & mask[15:0]) !== 32'h0)
              fail($sformatf("read %0d of %h: got %h, expected %h, %h or zero under mask %h", i, addr, rdata,
                             data & mask[15:0], command[31:0] & mask[15:0], mask[15:0]));
          end
        end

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
  // Status writes and reads at the edge that sets a bit
  // ===========================================================================

  // Each trial starts a pair that raises one event, at the same phase of the
  // two clocks, so the bit is set at the same register edge X of every
  // trial. Two trials of back-to-back reads, one an edge later than the
  // other, first see the bit at X + 1 and X + 2, because a read at X returns
  // the value before that edge. Six trials then write 1 to the bit at edges
  // X - 3 to X + 2 and read it back: a write before X - 1 is followed by the
  // bit, a write at X - 1 or at X leaves it for the first read, and a later
  // write clears it.
  localparam int MEET_TRIALS = 8;
  localparam int MEET_READS  = 16;

  function automatic int common_divisor(input int a, input int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Edge numbers count the clk_reg rising edges after the trial's start.
  task automatic meet_reads(input logic [15:0] addr, input logic [31:0] mask, input longint base,
                            input int first_edge, output int seen_edge);
    logic [31:0] rdata;
    seen_edge = 0;
    while (reg_cycle < base + first_edge - 1)
      @(negedge clk_reg);
    for (int i = 0; i < MEET_READS && seen_edge == 0; i++) begin
      reg_access(1'b0, addr, 32'h0, 1'b1, rdata);
      if (int'(reg_cycle - base - 1) != first_edge + 2 * i)
        fail($sformatf("status meeting: read taken at edge %0d, planned %0d",
                       reg_cycle - base - 1, first_edge + 2 * i));
      if ((rdata & mask) != 0)
        seen_edge = first_edge + 2 * i;
    end
  endtask

  task automatic status_meet(input logic [15:0] addr, input logic [31:0] mask, input int first_event);
    logic [31:0] rdata;
    real         step_ns;
    int          core_ps;
    int          modulus;
    longint      base;
    int          pairs_before;
    int          seen [MEET_TRIALS];
    int          write_edge [MEET_TRIALS];
    int          setting_edge;
    string       outcome;
    string       expected;

    @(posedge clk_core);
    step_ns = $realtime;
    @(posedge clk_core);
    step_ns = $realtime - step_ns;
    core_ps = int'(step_ns * 1000.0);
    modulus = core_ps / common_divisor(core_ps, int'(reg_period_ns * 1000.0));
    if (modulus > 200) begin
      fail($sformatf("status meeting: the clocks repeat their phase only every %0d register cycles", modulus));
      return;
    end

    setting_edge = 0;
    for (int trial = 0; trial < MEET_TRIALS; trial++) begin
      do
        @(negedge clk_reg);
      while (reg_cycle % modulus != 0);
      base         = reg_cycle;
      pairs_before = pairs_done;
      director_events[(first_event + trial) % EVENTS] = 1'b1;

      if (trial < 2) begin
        write_edge[trial] = 0;
        meet_reads(addr, mask, base, 1 + trial, seen[trial]);
      end else begin
        write_edge[trial] = setting_edge - 3 + (trial - 2);
        while (reg_cycle < base + write_edge[trial] - 1)
          @(negedge clk_reg);
        reg_access(1'b1, addr, mask, 1'b1, rdata);
        meet_reads(addr, mask, base, write_edge[trial] + 2, seen[trial]);
      end

      if (trial == 1) begin
        if (seen[0] == 0 || seen[1] == 0 || (seen[0] - seen[1] != 1 && seen[1] - seen[0] != 1)) begin
          fail($sformatf("status meeting: reads from edges 1 and 2 first saw the bit at edges %0d and %0d, expected two neighbours",
                         seen[0], seen[1]));
          return;
        end
        setting_edge = (seen[0] < seen[1] ? seen[0] : seen[1]) - 1;
        $display("status meeting: bit set at edge %0d", setting_edge);
      end
      if (trial >= 2) begin
        outcome  = seen[trial] == 0 ? "cleared" :
                   seen[trial] == write_edge[trial] + 2 ? "first read" : "later read";
        expected = write_edge[trial] > setting_edge ? "cleared" :
                   write_edge[trial] >= setting_edge - 1 ? "first read" : "later read";
        $display("status meeting: write at edge %0d, bit seen %s (%0d)", write_edge[trial], outcome, seen[trial]);
        if (outcome != expected)
          fail($sformatf("status meeting: write of 1 at edge %0d, bit set at edge %0d: bit seen %s, expected %s",
                         write_edge[trial], setting_edge, outcome, expected));
      end

      while (pairs_done == pairs_before)
        @(negedge clk_reg);
      reg_access(1'b1, addr, mask, 1'b0, rdata);
      reg_access(1'b0, addr, 32'h0, 1'b0, rdata);
      if ((rdata & mask) != 0)
        fail("status meeting: bit not cleared after the trial");
    end
  endtask

  // ===========================================================================
  // Scan clock run
  // ===========================================================================

  // The run drives the test pins with the functional clocks stopped, and then
  // goes on with its case script in func mode. Each port is judged by the
  // scan group of the registers that drive it: s_axis_tready by core group 0,
  // the DAC port by core group 2 and the register port by register group 3.
  // In shift a port may change only on its own group's edges 4m + g.
  localparam real         SCAN_PERIOD    = 5.0;
  localparam int          SCAN_LIMIT     = 2000;
  localparam logic [31:0] BLOCK_ID       = 32'h444D5431;
  localparam logic [15:0] TONE_PROFILE_1 = 16'h1080;

  // Tone 1 of profile 1, order 4 and gain 1500. The case generator maps the
  // func part of the run with the same entry.
  localparam logic [31:0] SCAN_TONE      = 32'h45DC;

  bit          scan_clock_on = 1'b0;
  longint      scan_edge     = 0;
  longint      shift_first   = 0;
  bit          shifting      = 1'b0;
  int          group_changes [4];
  logic        seen_ready;
  logic [65:0] seen_dac;
  logic [32:0] seen_reg;

  int          scan_words    = 0;
  longint      scan_word_edge;
  int          scan_beats    = 0;
  longint      scan_first_beat;
  longint      scan_last_beat;

  always begin
    wait (scan_clock_on);
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  end

  // Edges are counted as the functional monitor counts cycles, so that a
  // word taken at edge t0 gives its first beat at edge t0 + LATENCY.
  always @(posedge scan_clk) begin
    scan_edge++;
    if (!scan_en) begin
      shifting = 1'b0;
    end else if (!shifting) begin
      shifting    = 1'b1;
      shift_first = scan_edge;
    end

    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      scan_words++;
      scan_word_edge = scan_edge;
    end

    // In shift a beat lasts for one cycle of group 2, which is four edges.
    if (dac_valid === 1'b1 && (!shifting || (scan_edge - shift_first) % 4 == 2)) begin
      if ((dac_first === 1'b1) != (scan_beats % SYMBOL_BEATS == 0))
        fail($sformatf("scan pair beat %0d has dac_first %b", scan_beats, dac_first));
      if (scan_beats == 0)
        scan_first_beat = scan_edge;
      scan_last_beat = scan_edge;
      scan_beats++;
    end
  end

  task automatic group_change(input int group, input bit changed, input string port);
    longint index;
    index = scan_edge - shift_first;
    if (changed) begin
      if (index % 4 != group)
        fail($sformatf("%s changed on shift edge %0d, but group %0d shifts only on edges 4m + %0d",
                       port, index, group, group));
      group_changes[group]++;
    end
  endtask

  // The scan run steps on this event, so that its counts include the edge
  // just passed.
  event scan_sampled;

  always @(negedge scan_clk) begin
    if (trace)
      $display("scan edge %0d, %s: tready %b, dac %b %b %h, reg %b %h", scan_edge,
               shifting ? $sformatf("shift edge %0d", scan_edge - shift_first) : "capture",
               s_axis_tready, dac_valid, dac_first, dac_data, reg_ack, reg_rdata);
    if (shifting) begin
      group_change(0, s_axis_tready !== seen_ready, "s_axis_tready");
      group_change(2, {dac_valid, dac_first, dac_data} !== seen_dac, "the DAC port");
      group_change(3, {reg_ack, reg_rdata} !== seen_reg, "the register port");
    end
    seen_ready = s_axis_tready;
    seen_dac   = {dac_valid, dac_first, dac_data};
    seen_reg   = {reg_ack, reg_rdata};
    -> scan_sampled;
  end

  task automatic scan_edges(input int count);
    repeat (count) @(scan_sampled);
  endtask

  // Returns at the falling edge after rising edge number last.
  task automatic scan_until(input longint last);
    while (scan_edge < last)
      @(scan_sampled);
  endtask

  task automatic scan_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output int edges);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    edges     = 0;
    do begin
      @(scan_sampled);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 64);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %h in capture", addr));
    rdata = reg_rdata;
    reg_idle_values();
    @(scan_sampled);
  endtask

  task automatic scan_send(input logic user, input logic last);
    int words_before;
    int waited;
    words_before  = scan_words;
    waited        = 0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = $urandom;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    while (scan_words == words_before && waited < SCAN_LIMIT) begin
      @(scan_sampled);
      waited++;
    end
    if (scan_words == words_before)
      fail("stream word not accepted in capture");
    stream_idle_values();
  endtask

  task automatic scan_clocks();
    logic [31:0] rdata;
    int          edges;
    int          waited;
    longint      reset_edge;
    longint      pair_start;
    longint      first_expected;

    // ------------------------------------------------------------------------
    // Capture: resets, core ready, register port on every edge
    // ------------------------------------------------------------------------

    scan_mode     = 1'b1;
    scan_en       = 1'b0;
    scan_clock_on = 1'b1;
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    scan_edges(8);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;

    waited = 0;
    do begin
      scan_access(1'b0, 16'h0003, 32'h0, rdata, edges);
      waited++;
    end while (rdata[10] !== 1'b1 && waited < 64);
    if (rdata[10] !== 1'b1)
      fail($sformatf("PROFILE_STATUS %h in capture, core not ready", rdata));

    // tone word 0 of profile 1 cleared
    for (int tone = 0; tone < 4; tone++) begin
      scan_access(1'b1, TONE_PROFILE_1 + 16'(tone), 32'h0, rdata, edges);
      if (edges != 1)
        fail($sformatf("TONE write in capture acknowledged after %0d edges, expected 1", edges));
    end

    // A held read is taken at every second edge.
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 16'h0000;
    for (int step = 1; step <= 16; step++) begin
      @(scan_sampled);
      if (reg_ack !== 1'(step % 2))
        fail($sformatf("held read in capture: reg_ack %b after edge %0d, expected on every second edge",
                       reg_ack, step));
      if (reg_ack === 1'b1 && reg_rdata !== BLOCK_ID)
        fail($sformatf("held read in capture: ID %h", reg_rdata));
    end

    // ------------------------------------------------------------------------
    // Shift: register group 3 and core group 0
    // ------------------------------------------------------------------------

    // The held read and a stream of unmarked words, which the core drops
    // one every two of its cycles, toggle reg_ack and s_axis_tready at
    // every edge of their groups.
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = $urandom;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    scan_edges(4);
    group_changes = '{default: 0};
    scan_en = 1'b1;
    scan_edges(64);
    if (group_changes[3] != 16)
      fail($sformatf("register group 3: the register port changed on %0d of 64 shift edges, expected 16",
                     group_changes[3]));
    if (group_changes[0] != 16)
      fail($sformatf("core group 0: s_axis_tready changed on %0d of 64 shift edges, expected 16",
                     group_changes[0]));
    if (group_changes[2] != 0)
      fail("the DAC port changed in shift with no pair in the core");
    reg_idle_values();

    // A core reset passes two core group-3 stages, on edges r + 1 and r + 5,
    // and holds s_axis_tready low from edge r + 6, where it would rise again.
    waited = 0;
    do begin
      @(scan_sampled);
      waited++;
    end while (!((scan_edge - shift_first) % 4 == 2 && s_axis_tready === 1'b1) && waited < 16);
    reset_edge = scan_edge - shift_first;
    rst_core_n = 1'b0;
    scan_edges(6);
    if (s_axis_tready !== 1'b0)
      fail($sformatf("core reset after shift edge %0d: s_axis_tready high after edge %0d",
                     reset_edge, reset_edge + 6));
    scan_edges(18);
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high during a core reset in shift");
    rst_core_n = 1'b1;

    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < SCAN_LIMIT) begin
      @(scan_sampled);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready stayed low in shift after the core reset");
    group_changes = '{default: 0};
    scan_edges(32);
    if (group_changes[0] != 8)
      fail($sformatf("core group 0: s_axis_tready changed on %0d of 32 shift edges after the core reset, expected 8",
                     group_changes[0]));
    stream_idle_values();
    scan_edges(4);
    scan_en = 1'b0;

    // ------------------------------------------------------------------------
    // Shift: register group 0
    // ------------------------------------------------------------------------

    // The register block issues a TONE write on shift edge 3. The tone
    // table's write registers, on register group 0, take it on edge 4 and
    // hold it until edge 8. scan_en falls a quarter period before edge 8,
    // which then writes the word as a capture edge. A group-0 clock half a
    // period early would take the write before edge 4, drop it before
    // scan_en falls, and leave tone 1 of profile 1 at zero in the func part.
    scan_edges(4);
    scan_en   = 1'b1;
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = TONE_PROFILE_1 + 16'd1;
    reg_wdata = SCAN_TONE;
    scan_edges(4);
    if (reg_ack !== 1'b1)
      fail("TONE write in shift: no reg_ack after shift edge 3");
    reg_idle_values();
    scan_edges(4);
    if (reg_ack !== 1'b0)
      fail("TONE write in shift: reg_ack still high after shift edge 7");
    #(SCAN_PERIOD / 4.0);
    scan_en = 1'b0;

    // ------------------------------------------------------------------------
    // Capture and shift: a pair through core groups 1 and 2
    // ------------------------------------------------------------------------

    // After the reset the core holds the defaults set, so the pair maps
    // with no loaded tone and each symbol takes one word.
    scan_edges(8);
    scan_send(1'b1, 1'b1);
    scan_send(1'b0, 1'b1);
    pair_start = scan_word_edge;

    // Two shift windows in pass 1, of 42 and 41 edges, give group 1 eleven
    // and ten cycles. Each delays the pair by its edges less those cycles,
    // and no other group carries the pair meanwhile.
    scan_until(pair_start + 99);
    scan_en = 1'b1;
    scan_until(pair_start + 141);
    scan_en = 1'b0;
    scan_until(pair_start + 161);
    scan_en = 1'b1;
    scan_until(pair_start + 202);
    scan_en = 1'b0;

    first_expected = pair_start + LATENCY + (42 - 11) + (41 - 10);
    waited = 0;
    while (scan_beats == 0 && waited < SCAN_LIMIT) begin
      @(scan_sampled);
      waited++;
    end
    if (scan_beats == 0)
      fail("no beat of the scan pair");
    else if (scan_first_beat != first_expected)
      fail($sformatf("core group 1: first beat %0d edges after t0, expected %0d",
                     scan_first_beat - pair_start, first_expected - pair_start));

    // A shift window of 32 edges in the output gives group 2 eight cycles.
    scan_until(scan_first_beat + 19);
    group_changes = '{default: 0};
    scan_en = 1'b1;
    scan_until(scan_first_beat + 51);
    scan_en = 1'b0;
    if (group_changes[2] != ((BEAT_INTERVAL == 2) ? 8 : 0))
      fail($sformatf("core group 2: the DAC port changed on %0d of 32 shift edges, expected %0d",
                     group_changes[2], (BEAT_INTERVAL == 2) ? 8 : 0));

    waited = 0;
    while (scan_beats < PAIR_BEATS && waited < SCAN_LIMIT) begin
      @(scan_sampled);
      waited++;
    end
    scan_edges(16);
    if (scan_beats != PAIR_BEATS)
      fail($sformatf("scan pair has %0d beats, expected %0d", scan_beats, PAIR_BEATS));
    else if (scan_last_beat - scan_first_beat != BEAT_INTERVAL * (PAIR_BEATS - 1) + 24)
      fail($sformatf("scan pair took %0d edges from first to last beat, expected %0d",
                     scan_last_beat - scan_first_beat, BEAT_INTERVAL * (PAIR_BEATS - 1) + 24));

    // ------------------------------------------------------------------------
    // Back to func mode
    // ------------------------------------------------------------------------

    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    scan_edges(2);
    scan_clock_on = 1'b0;
    #(2.0 * SCAN_PERIOD);
    scan_mode         = 1'b0;
    functional_clocks = 1'b1;
    $display("scan run: %0d edges", scan_edge);
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL %s: watchdog, run did not finish", test_name);
  end

endmodule
