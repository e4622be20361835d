// ============================================================================
// dmttx_latency_tb.sv    directed testbench of the pair latency
// ============================================================================

`timescale 1ns / 1ps

module dmttx_latency_tb;

  // ===========================================================================
  // Size and schedule
  // ===========================================================================

`ifdef DMTTX_POINTS
  localparam int POINTS        = `DMTTX_POINTS;
`else
  localparam int POINTS        = 2;
`endif

  localparam int LATENCY_LIMIT = 56 + 512 / POINTS;
  localparam int LATENCY       = (POINTS == 4) ? 174 : 306;
  localparam int BEAT_INTERVAL = 4 / POINTS;
  localparam int GROUP_CYCLES  = 4 / POINTS;
  localparam int SYMBOL_BEATS  = 34;
  localparam int PAIR_BEATS    = 2 * SYMBOL_BEATS;
  localparam int PAIR_SPACING  = 272 / POINTS;
  localparam int PAIR_SLOTS    = PAIR_BEATS * BEAT_INTERVAL;

  // Edges after which a reset has reached the ports
  localparam int REG_LAG       = 2;
  localparam int JUDGE_LAG     = 8;

  localparam int WAIT_LIMIT    = 40000;
  localparam int REG_LIMIT     = 64;
  localparam int POLL_LIMIT    = 200;
  localparam int IDLE_CYCLES   = 16;
  localparam int SETTLE_REG    = 16;
  localparam int MAX_ERRORS    = 32;
  localparam int MAX_PAIRS     = 256;

  localparam int CMD_DEPTH     = 4096;
  localparam int AXIS_DEPTH    = 4096;
  localparam int DAC_DEPTH     = MAX_PAIRS * PAIR_BEATS;

  // ===========================================================================
  // Case formats
  // ===========================================================================

  // commands, 64 bits: op[63:56], then by op
  //   write   addr[47:32] data[31:0]
  //   switch  profile[2:0]
  //   symbol  flags[55:48] profile[47:40] last tone[39:32] words[31:16] wait[15:0]
  //   status  expected STATUS[31:0]
  localparam logic [7:0] C_WRITE        = 8'h01;
  localparam logic [7:0] C_SWITCH       = 8'h02;
  localparam logic [7:0] C_CORE_RELEASE = 8'h03;
  localparam logic [7:0] C_SYMBOL       = 8'h04;
  localparam logic [7:0] C_IDLE         = 8'h05;
  localparam logic [7:0] C_STATUS       = 8'h06;
  localparam logic [7:0] C_END          = 8'hFF;

  localparam int F_MARK        = 0;
  localparam int F_PART_B      = 1;
  localparam int F_BOUND       = 2;
  localparam int F_SPACING     = 3;
  localparam int F_IDLE        = 4;
  localparam int F_LAST_BIT    = 5;

  // stream words, 64 bits: user[33] last[32] data[31:0]
  // expected beats, 80 bits: kind[79:76] first[64] data[63:0], closed by an
  // end entry that holds the number of pairs
  localparam logic [3:0] K_BEAT         = 4'h0;
  localparam logic [3:0] K_END          = 4'hF;

  localparam logic [15:0] ADDRESS_PENDING_PROFILE = 16'h0002;
  localparam logic [15:0] ADDRESS_PROFILE_STATUS  = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0004;

  localparam int PROFILE_OUTSTANDING = 8;
  localparam int PROFILE_LANDED      = 9;
  localparam int PROFILE_READY       = 10;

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

  string       case_name = "latency_directed";
  string       case_path;
  logic [63:0] commands    [CMD_DEPTH];
  logic [63:0] axis_words  [AXIS_DEPTH];
  logic [79:0] dac_expect  [DAC_DEPTH];

  int          expected_pairs = 0;
  bit          loaded         = 1'b0;
  int          errors         = 0;
  bit          trace          = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", case_name, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", case_name, errors);
      $fatal(1, "stopped after %0d errors", errors);
    end
  endtask

  // The case folder comes from the make rule, which runs the generator.
  initial begin
    int beats_read;
    trace     = $test$plusargs("trace");
    case_path = case_name;
    void'($value$plusargs("case=%s", case_path));
    $readmemh({case_path, ".cmd"}, commands);
    $readmemh({case_path, ".axis"}, axis_words);
    $readmemh({case_path, ".dac"}, dac_expect);

    beats_read = 0;
    while (beats_read < DAC_DEPTH && dac_expect[beats_read][79:76] === K_BEAT)
      beats_read++;
    if (beats_read >= DAC_DEPTH || dac_expect[beats_read][79:76] !== K_END)
      fail($sformatf("expected beats in %s.dac have no end entry", case_path));
    else if (beats_read == 0 || beats_read != int'(dac_expect[beats_read][63:0]) * PAIR_BEATS)
      fail($sformatf("%s.dac holds %0d beats, not those of its %0d pairs", case_path, beats_read,
                     dac_expect[beats_read][63:0]));
    expected_pairs = beats_read / PAIR_BEATS;
    if ($isunknown(commands[0]) || $isunknown(axis_words[0]))
      fail($sformatf("case %s unreadable", case_path));
    loaded = 1'b1;
  end

  // ===========================================================================
  // Pair records
  // ===========================================================================

  // Filled by the director when it starts symbol B, and by the monitor
  longint pair_offer     [MAX_PAIRS];
  longint pair_t0        [MAX_PAIRS];
  bit     pair_idle      [MAX_PAIRS];
  bit     pair_bound     [MAX_PAIRS];
  bit     pair_spacing   [MAX_PAIRS];
  int     pair_profile_a [MAX_PAIRS];
  int     pair_profile_b [MAX_PAIRS];
  int     pair_last_tone [MAX_PAIRS];
  int     pair_wait      [MAX_PAIRS];
  bit     pair_marks     [MAX_PAIRS][2];
  bit     pair_last_bit  [MAX_PAIRS];

  // ===========================================================================
  // Stream and DAC monitor
  // ===========================================================================

  longint core_cycle       = 0;
  int     core_low_cycles  = 0;
  bit     dac_judged       = 1'b0;

  int     words_accepted   = 0;
  int     symbols_taken    = 0;
  int     pairs_started    = 0;
  bit     offer_seen       = 1'b0;
  int     firsts_seen      = 0;

  longint flight_t0   [$];
  int     flight_pair [$];
  int     pairs_done       = 0;
  int     beats_matched    = 0;
  longint idle_checked     = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    observe_bit_reads();
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
    if (core_low_cycles > JUDGE_LAG)
      dac_judged = 1'b1;

    // symbol B's last word, first cycle on the bus
    if (rst_core_n && s_axis_tvalid && s_axis_tlast && symbols_taken % 2 == 1 && !offer_seen) begin
      offer_seen = 1'b1;
      if (pairs_started < MAX_PAIRS)
        pair_offer[pairs_started] = core_cycle;
    end

    if (dac_judged && $isunknown(s_axis_tready))
      fail($sformatf("cycle %0d: s_axis_tready unknown", core_cycle));

    // words and pair starts
    if (rst_core_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
      words_accepted++;
      if (s_axis_tlast) begin
        symbols_taken++;
        offer_seen = 1'b0;
        if (symbols_taken % 2 == 0)
          pair_started();
      end
    end

    if (dac_judged) begin
      judge_dac();
      if (dac_first === 1'b1)
        first_beat();
    end
  end

  task automatic pair_started();
    int pair;
    pair = pairs_started;
    pairs_started++;
    if (pair >= expected_pairs || pair >= MAX_PAIRS) begin
      fail($sformatf("pair %0d started, only %0d expected", pair, expected_pairs));
      return;
    end
    pair_t0[pair] = core_cycle;
    if (pair > 0 && core_cycle - pair_t0[pair - 1] < PAIR_SPACING)
      fail($sformatf("pair %0d started %0d cycles after the one before, under the slot of %0d",
                     pair, core_cycle - pair_t0[pair - 1], PAIR_SPACING));
    if (pair > 0 && pair_spacing[pair] && core_cycle - pair_t0[pair - 1] != PAIR_SPACING)
      fail($sformatf("pair %0d of sustained traffic started %0d cycles after the one before, expected %0d",
                     pair, core_cycle - pair_t0[pair - 1], PAIR_SPACING));
    flight_t0.push_back(core_cycle);
    flight_pair.push_back(pair);
    if (trace)
      $display("cycle %0d: pair %0d starts, B offered at %0d", core_cycle, pair, pair_offer[pair]);
  endtask

  // Every cycle is judged. The oldest pair in flight owns one slot every
  // BEAT_INTERVAL cycles from t0 + LATENCY on, and the port must be idle in
  // every other cycle, with dac_data zero.
  task automatic judge_dac();
    logic        want_valid;
    logic        want_first;
    logic [63:0] want_data;
    logic [79:0] entry;
    longint      offset;
    int          slot;

    while (flight_t0.size() > 0 && core_cycle - flight_t0[0] - LATENCY > PAIR_SLOTS - BEAT_INTERVAL) begin
      void'(flight_t0.pop_front());
      void'(flight_pair.pop_front());
      pairs_done++;
    end

    want_valid = 1'b0;
    want_first = 1'b0;
    want_data  = '0;
    slot       = -1;
    if (flight_t0.size() > 0) begin
      offset = core_cycle - flight_t0[0] - LATENCY;
      if (offset >= 0 && offset % BEAT_INTERVAL == 0) begin
        slot       = int'(offset / BEAT_INTERVAL);
        entry      = dac_expect[flight_pair[0] * PAIR_BEATS + slot];
        want_valid = 1'b1;
        want_first = entry[64];
        want_data  = entry[63:0];
      end
    end

    if ({dac_valid, dac_first, dac_data} !== {want_valid, want_first, want_data}) begin
      if (slot < 0)
        fail($sformatf("cycle %0d, no beat due: dac_valid %b dac_first %b dac_data %h",
                       core_cycle, dac_valid, dac_first, dac_data));
      else
        fail($sformatf("cycle %0d, pair %0d %s beat %0d: got valid %b first %b data %h, expected valid %b first %b data %h",
                       core_cycle, flight_pair[0], (slot < SYMBOL_BEATS) ? "A" : "B", slot % SYMBOL_BEATS,
                       dac_valid, dac_first, dac_data, want_valid, want_first, want_data));
    end else if (slot >= 0) begin
      beats_matched++;
    end else begin
      idle_checked++;
    end
  endtask

  // Every first beat is counted, so the first prefix beat of pair i is the
  // (2i)th whatever the judge above found.
  task automatic first_beat();
    int     pair;
    longint after_offer;
    int     bound;
    string  bound_name;

    pair = firsts_seen / 2;
    firsts_seen++;
    if (firsts_seen % 2 == 0 || pair >= MAX_PAIRS || pair >= pairs_started)
      return;
    if (pair_last_bit[pair])
      judge_last_bit(pair);
    if (!pair_idle[pair])
      return;

    after_offer = core_cycle - pair_offer[pair];
    bound       = LATENCY_LIMIT + read_allowance(pair_last_tone[pair]);
    if (pair_bound[pair])
      bound_name = "at most";
    else
      bound_name = "not held, B switches the profile, bound";
    $display("latency pair %0d: profiles %0d/%0d, last tone %0d, marks %0d%0d, B waited %0d: B offered at %0d, t0 %0d, first prefix beat %0d, %0d cycles after the offer (%s %0d), %0d after t0",
             pair, pair_profile_a[pair], pair_profile_b[pair], pair_last_tone[pair],
             pair_marks[pair][0], pair_marks[pair][1], pair_wait[pair], pair_offer[pair], pair_t0[pair],
             core_cycle, after_offer, bound_name, bound, core_cycle - pair_t0[pair]);
    if (pair_bound[pair] && after_offer > bound)
      fail($sformatf("pair %0d (profile %0d, last tone %0d): first prefix beat %0d cycles after symbol B's last word was offered, limit %0d + %0d",
                     pair, pair_profile_b[pair], pair_last_tone[pair], after_offer, LATENCY_LIMIT,
                     read_allowance(pair_last_tone[pair])));
  endtask

  // On an idle lane the mapper starts symbol B when its word is offered and
  // reads four tones a cycle (two at two points), so it has read the last
  // bit of B by the end of the group of B's last tone. The limit counts from
  // that read, so the bound from the offer adds the mapper's steps to it:
  // 2 cycles (4 at two points) for tones 4 to 7. A symbol B that switches
  // the profile restarts the mapper's table reads at its mark, for a time
  // that no figure bounds, so such a pair is shown and not held to it.
  function automatic int read_allowance(input int last_tone);
    return (last_tone / 4 + 1) * GROUP_CYCLES;
  endfunction

  // ===========================================================================
  // Latency from the last bit read
  // ===========================================================================

  // The mapper reads the bits of a symbol from the ingress ring in the cycles
  // in which a tone group fires and consumes bits. The last such cycle of
  // symbol B is the pair's last input bit, because B's last word is held on
  // the bus until the finish and its bits are input once they have been read.
  // These are references inside the design, so they are built only in runs
  // that define DMTTX_LATENCY_PROBE, which the RTL rules do.
  longint pair_read_last [MAX_PAIRS];
  longint pair_finish    [MAX_PAIRS];
  int     mapper_pairs    = 0;
  int     bit_pairs       = 0;
  longint bit_worst       [3];
  int     bit_worst_pair  [3];
  int     bit_counted     [3];
  string  traffic_names   [3] = '{"idle", "sustained", "after traffic"};

  initial begin
    for (int kind = 0; kind < 3; kind++) begin
      bit_worst[kind]      = -1;
      bit_worst_pair[kind] = -1;
      bit_counted[kind]    = 0;
    end
  end

  // Called from the stream monitor after it has counted the edge, so that
  // both stamp an event with one cycle number.
`ifdef DMTTX_LATENCY_PROBE
  localparam bit PROBE_BUILT = 1'b1;

  longint read_last_b = -1;

  task automatic observe_bit_reads();
    if (dut.u_front.symbol_b === 1'b1 && !$isunknown(dut.u_front.consume) && dut.u_front.consume != '0)
      read_last_b = core_cycle;

    if (dut.u_front.finish === 1'b1) begin
      if (dut.u_front.symbol_b === 1'b1) begin
        if (mapper_pairs < MAX_PAIRS) begin
          pair_read_last[mapper_pairs] = read_last_b;
          pair_finish[mapper_pairs]    = core_cycle;
        end
        mapper_pairs++;
      end
      read_last_b = -1;
    end
  endtask
`else
  localparam bit PROBE_BUILT = 1'b0;

  task automatic observe_bit_reads();
  endtask
`endif

  // Pairs are judged in three groups: idle lane, sustained traffic, other.
  task automatic judge_last_bit(input int pair);
    longint after_bit;
    int     kind;
    string  traffic;

    if (!PROBE_BUILT)
      return;
    if (pair >= mapper_pairs) begin
      fail($sformatf("pair %0d: first prefix beat, but the mapper has finished only %0d symbols B",
                     pair, mapper_pairs));
      return;
    end
    if (pair_finish[pair] != pair_t0[pair]) begin
      fail($sformatf("pair %0d: the mapper finished symbol B at %0d, its last word was taken at %0d",
                     pair, pair_finish[pair], pair_t0[pair]));
      return;
    end
    if (pair_read_last[pair] < 0) begin
      fail($sformatf("pair %0d (profile %0d, last tone %0d): the mapper read no bit of symbol B",
                     pair, pair_profile_b[pair], pair_last_tone[pair]));
      return;
    end

    after_bit = core_cycle - pair_read_last[pair];
    kind      = pair_idle[pair] ? 0 : pair_spacing[pair] ? 1 : 2;
    traffic   = traffic_names[kind];
    bit_pairs++;
    bit_counted[kind]++;
    if (after_bit > bit_worst[kind]) begin
      bit_worst[kind]      = after_bit;
      bit_worst_pair[kind] = pair;
    end
    $display("last bit pair %0d: profiles %0d/%0d, last tone %0d, %s, B offered at %0d, last bit of B read at %0d, t0 %0d, first prefix beat %0d, %0d cycles after the last bit (at most %0d)",
             pair, pair_profile_a[pair], pair_profile_b[pair], pair_last_tone[pair], traffic,
             pair_offer[pair], pair_read_last[pair], pair_t0[pair], core_cycle, after_bit, LATENCY_LIMIT);
    if (after_bit > LATENCY_LIMIT)
      fail($sformatf("pair %0d (profile %0d, last tone %0d, %s): first prefix beat %0d cycles after the last bit of symbol B was read, limit %0d",
                     pair, pair_profile_b[pair], pair_last_tone[pair], traffic, after_bit, LATENCY_LIMIT));
  endtask

  task automatic report_last_bit();
    for (int kind = 0; kind < 3; kind++)
      if (bit_counted[kind] > 0)
        $display("last bit, %s: %0d pairs, the worst %0d cycles at pair %0d (at most %0d)",
                 traffic_names[kind], bit_counted[kind], bit_worst[kind], bit_worst_pair[kind], LATENCY_LIMIT);
  endtask

  // ===========================================================================
  // Register-side monitor
  // ===========================================================================

  int  reg_low_cycles  = 0;
  bit  reg_judged      = 1'b0;
  bit  ack_before      = 1'b0;

  always @(posedge clk_reg) begin
    reg_low_cycles = rst_reg_n ? 0 : reg_low_cycles + 1;
    if (reg_low_cycles > REG_LAG + 2)
      reg_judged = 1'b1;

    if (reg_judged) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && ack_before)
        fail("reg_ack high for more than one cycle");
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
      if (!s_axis_tvalid)
        stream_idle_values();
    end
  endtask

  int axis_index = 0;

  task automatic send_word();
    logic [63:0] entry;
    int          waited;
    entry = axis_words[axis_index];
    if ($isunknown(entry)) begin
      fail($sformatf("stream word %0d unreadable", axis_index));
      return;
    end
    axis_index++;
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
    end while (s_axis_tready !== 1'b1);
    @(negedge clk_core);
    stream_idle_values();
  endtask

  int symbols_sent = 0;

  task automatic send_symbol(input logic [63:0] command);
    logic [7:0] flags;
    int         pair;
    int         words;
    flags = command[55:48];
    words = int'(command[31:16]);
    pair  = symbols_sent / 2;
    if (pair >= MAX_PAIRS) begin
      fail("too many pairs");
      return;
    end
    if (flags[F_PART_B] != symbols_sent % 2)
      fail($sformatf("symbol %0d is marked as part %s of its pair", symbols_sent, flags[F_PART_B] ? "B" : "A"));
    pair_marks[pair][symbols_sent % 2] = flags[F_MARK];
    if (flags[F_PART_B]) begin
      pair_idle[pair]      = flags[F_IDLE];
      pair_bound[pair]     = flags[F_BOUND];
      pair_spacing[pair]   = flags[F_SPACING];
      pair_last_bit[pair]  = flags[F_LAST_BIT];
      pair_profile_b[pair] = int'(command[47:40]);
      pair_last_tone[pair] = int'(command[39:32]);
      pair_wait[pair]      = int'(command[15:0]);
    end else begin
      pair_profile_a[pair] = int'(command[47:40]);
    end
    symbols_sent++;

    core_wait(int'(command[15:0]));
    repeat (words)
      send_word();
  endtask

  // ===========================================================================
  // Register port
  // ===========================================================================

  task automatic reg_idle_values();
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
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
    @(negedge clk_reg);
    reg_idle_values();
  endtask

  task automatic poll(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                      input string what);
    logic [31:0] rdata;
    int          polls;
    polls = 0;
    do begin
      reg_access(1'b0, addr, 32'h0, rdata);
      polls++;
    end while ((rdata & mask) !== (expected & mask) && polls < POLL_LIMIT);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h after %0d polls, expected %h under mask %h",
                     what, addr, rdata, polls, expected, mask));
  endtask

  // The pending write waits for no change outstanding, so that it is never
  // refused, and the next mark waits for it to land.
  task automatic switch_profile(input logic [2:0] profile);
    logic [31:0] rdata;
    poll(ADDRESS_PROFILE_STATUS, 32'h0, 32'h1 << PROFILE_OUTSTANDING, "change outstanding");
    reg_access(1'b1, ADDRESS_PENDING_PROFILE, {29'h0, profile}, rdata);
    poll(ADDRESS_PROFILE_STATUS, (32'h1 << PROFILE_LANDED) | ({29'h0, profile} << 4),
         (32'h1 << PROFILE_LANDED) | 32'h70, "pending landed");
  endtask

  // Every pair received has had all its slots.
  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((pairs_started < symbols_sent / 2 || flight_t0.size() > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (pairs_started < symbols_sent / 2 || flight_t0.size() > 0)
      fail($sformatf("lane not idle: %0d pairs sent, %0d started, %0d in flight",
                     symbols_sent / 2, pairs_started, flight_t0.size()));
    repeat (IDLE_CYCLES) @(negedge clk_core);
  endtask

  task automatic check_status(input logic [31:0] expected);
    logic [31:0] rdata;
    wait_idle();
    repeat (SETTLE_REG) @(negedge clk_reg);
    reg_access(1'b0, ADDRESS_STATUS, 32'h0, rdata);
    if (rdata[6:0] !== expected[6:0])
      fail($sformatf("STATUS reads %h, expected %h", rdata[6:0], expected[6:0]));
  endtask

  // ===========================================================================
  // Sustained runs
  // ===========================================================================

  // A run is a pair followed by pairs that must start one slot after the
  // one before, two symbols a slot.
  task automatic report_runs();
    int     first;
    int     pair;
    real    symbol_cycles;
    first = -1;
    for (pair = 0; pair <= pairs_started && pair < MAX_PAIRS; pair++) begin
      if (pair < pairs_started && pair_spacing[pair]) begin
        if (first < 0)
          first = pair - 1;
      end else if (first >= 0) begin
        symbol_cycles = real'(pair_t0[pair - 1] - pair_t0[first]) / real'(2 * (pair - 1 - first));
        $display("sustained pairs %0d to %0d: profile %0d, %0.1f cycles a symbol (expected %0d)",
                 first, pair - 1, pair_profile_b[pair - 1], symbol_cycles, PAIR_SPACING / 2);
        first = -1;
      end
    end
  endtask

  task automatic finish_run();
    int latency_pairs;
    int last_bit_pairs;
    wait_idle();
    repeat (PAIR_SLOTS) @(negedge clk_core);

    latency_pairs  = 0;
    last_bit_pairs = 0;
    for (int pair = 0; pair < pairs_started && pair < MAX_PAIRS; pair++) begin
      if (pair_bound[pair])
        latency_pairs++;
      if (pair_last_bit[pair])
        last_bit_pairs++;
    end
    report_runs();
    report_last_bit();
    $display("pairs %0d of %0d started and %0d sent out, %0d held to the latency bound, first beats %0d, words %0d",
             pairs_started, expected_pairs, pairs_done, latency_pairs, firsts_seen, words_accepted);
    $display("pairs held to the limit from the last bit %0d of %0d, symbols B finished by the mapper %0d",
             bit_pairs, last_bit_pairs, mapper_pairs);
    $display("beats matched %0d of %0d, idle cycles %0d, core cycles %0d",
             beats_matched, expected_pairs * PAIR_BEATS, idle_checked, core_cycle);

    if (pairs_started != expected_pairs || pairs_done != expected_pairs)
      fail($sformatf("%0d pairs started and %0d sent out, expected %0d", pairs_started, pairs_done, expected_pairs));
    if (symbols_sent != 2 * expected_pairs)
      fail($sformatf("%0d symbols sent, the expected beats hold %0d pairs", symbols_sent, expected_pairs));
    if (beats_matched != expected_pairs * PAIR_BEATS)
      fail($sformatf("%0d beats matched, expected %0d", beats_matched, expected_pairs * PAIR_BEATS));
    if (firsts_seen != 2 * expected_pairs)
      fail($sformatf("%0d first beats seen, expected %0d", firsts_seen, 2 * expected_pairs));
    if (latency_pairs == 0)
      fail("no pair was held to the latency bound");
    if (!PROBE_BUILT)
      fail("latency from the last bit not measured: the bench was built without DMTTX_LATENCY_PROBE");
    else if (last_bit_pairs == 0 || bit_pairs != last_bit_pairs)
      fail($sformatf("%0d pairs held to the limit from the last bit, expected %0d", bit_pairs, last_bit_pairs));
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
  // Director
  // ===========================================================================

  initial begin : director
    int          index;
    logic [63:0] command;
    logic [31:0] rdata;

    stream_idle_values();
    reg_idle_values();
    wait (loaded);

    // power-up, register side released first
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (20) @(negedge clk_reg);

    index = 0;
    forever begin
      command = commands[index];
      if ($isunknown(command)) begin
        fail($sformatf("command %0d unreadable", index));
        finish_run();
      end
      index++;
      if (trace)
        $display("%0.3f ns: command %0d: %h", $realtime, index - 1, command);

      case (command[63:56])
        C_WRITE:
          reg_access(1'b1, command[47:32], command[31:0], rdata);

        C_SWITCH:
          switch_profile(command[2:0]);

        C_CORE_RELEASE: begin
          @(negedge clk_core);
          rst_core_n = 1'b1;
          poll(ADDRESS_PROFILE_STATUS, 32'h1 << PROFILE_READY, 32'h1 << PROFILE_READY, "core ready");
        end

        C_SYMBOL:
          send_symbol(command);

        C_IDLE:
          wait_idle();

        C_STATUS:
          check_status(command[31:0]);

        C_END:
          finish_run();

        default: begin
          fail($sformatf("command %0d has op %h", index - 1, command[63:56]));
          finish_run();
        end
      endcase
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    #1ms;
    $display("BENCH FAIL %s: watchdog, run did not finish", case_name);
    $fatal(1, "watchdog");
  end

endmodule
