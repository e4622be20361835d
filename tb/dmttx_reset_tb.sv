// ============================================================================
// dmttx_reset_tb.sv    directed testbench of the ports around resets
// ============================================================================

`timescale 1ns / 1ps

module dmttx_reset_tb;

  // ===========================================================================
  // Size and limits
  // ===========================================================================

`ifdef DMTTX_POINTS
  localparam int POINTS          = `DMTTX_POINTS;
`else
  localparam int POINTS          = 2;
`endif

  localparam int SYMBOL_BEATS    = 34;
  localparam int PAIR_BEATS      = 2 * SYMBOL_BEATS;

  // The core leaves reset at the 5th clk_core edge after the rise of
  // rst_core_n at the earliest. A set sent just before that can land soon
  // after it, so from there on s_axis_tready is judged against cfg_ready.
  localparam int STREAM_CLOSED   = 5;
  localparam int STREAM_RESUME   = 200;

  // A request held through a register reset is accepted at the 7th or 8th
  // clk_reg edge after the rise, or as late as the 14th (+4) when the
  // defaults set realigns the sequence bit.
  localparam int REG_REOPEN      = 7;
  localparam int REG_REOPEN_LAST = 18;
  localparam int REG_SETTLE      = 24;

  localparam int STATUS_SETTLE   = 30;
  localparam int EVENT_SETTLE    = 12;

  localparam int REG_LIMIT       = 64;
  localparam int POLL_LIMIT      = 200;
  localparam int CORE_LIMIT      = 20000;
  localparam int PRINT_LIMIT     = 8;

  // ===========================================================================
  // Registers and profiles
  // ===========================================================================

  localparam logic [15:0] ADDRESS_PENDING_PROFILE = 16'h0002;
  localparam logic [15:0] ADDRESS_PROFILE_STATUS  = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0004;
  localparam logic [15:0] ADDRESS_OUT_GAIN        = 16'h0005;
  localparam logic [15:0] ADDRESS_OUT_MUTE        = 16'h0006;
  localparam logic [15:0] ADDRESS_TONE            = 16'h1000;

  localparam logic [31:0] RESET_OUT_GAIN          = 32'd100;

  localparam logic [31:0] STATUS_SHORT            = 32'h04;
  localparam logic [31:0] STATUS_LONG             = 32'h08;
  localparam logic [31:0] STATUS_CLIP             = 32'h40;

  localparam int BIT_CHANGE                       = 8;
  localparam int BIT_LANDED                       = 9;
  localparam int BIT_READY                        = 10;

  // Profile 1 has every tone at order 1 and gain 2048. A symbol of ones puts
  // all 127 points in phase, so symbol A is an impulse of 4064 at sample 0,
  // which an output gain of 256 clips in exactly one beat, while random
  // symbols peak near 900 and never clip.
  localparam int PROFILE_EVENTS    = 1;
  localparam int PROFILE_TRAFFIC   = 2;
  localparam int PROFILE_WITHDRAWN = 3;
  localparam int PROFILE_HELD      = 4;

  localparam logic [31:0] EVENT_TONE_GAIN = 32'd2048;
  localparam logic [31:0] EVENT_OUT_GAIN  = 32'd256;
  localparam int          EVENT_WORDS     = 4;
  localparam int          TRAFFIC_GAIN    = 700;

  // tone written by the register reset trials, order 2 at gain 2000
  localparam logic [31:0] TRIAL_TONE      = 32'h27D0;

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
  // Failures
  // ===========================================================================

  typedef enum int {RULE_STREAM, RULE_REGISTER, RULE_STATUS, RULE_BENCH} rule_t;

  int errors                 = 0;
  int rule_errors [4]        = '{0, 0, 0, 0};
  int check_errors [string];
  bit trace                  = 1'b0;

  function automatic string rule_name(input rule_t rule);
    case (rule)
      RULE_STREAM:   return "stream";
      RULE_REGISTER: return "register";
      RULE_STATUS:   return "status";
      default:       return "bench";
    endcase
  endfunction

  // Every rule runs to its end, and each check prints its first few failures.
  task automatic fail(input rule_t rule, input string check, input string message);
    errors++;
    rule_errors[rule]++;
    if (!check_errors.exists(check))
      check_errors[check] = 0;
    check_errors[check]++;
    if (check_errors[check] <= PRINT_LIMIT)
      $display("BENCH FAIL %s at %0.3f ns: %s", rule_name(rule), $realtime, message);
  endtask

  function automatic string span(input int first, input int last);
    if (first > last)
      return "none";
    return $sformatf("%0d to %0d", first, last);
  endfunction

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  // queue entries: user[33] last[32] data[31:0]
  logic [33:0] stream_queue [$];
  int          sustain_words = 0;
  bit          last_edge_take = 1'b0;

  task automatic stream_idle_values();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = $urandom;
    s_axis_tlast  = 1'($urandom);
    s_axis_tuser  = 1'($urandom);
  endtask

  task automatic push_symbol(input logic [31:0] words [$], input bit marked);
    for (int i = 0; i < words.size(); i++)
      stream_queue.push_back({marked && i == 0, i == words.size() - 1, words[i]});
  endtask

  task automatic push_random_symbol(input int count, input bit marked);
    logic [31:0] words [$];
    for (int i = 0; i < count; i++)
      words.push_back($urandom);
    push_symbol(words, marked);
  endtask

  // A word stays on the bus until an edge takes it. In sustained traffic a
  // whole marked symbol is queued whenever the queue runs dry.
  initial begin : stream_driver
    logic [33:0] entry;
    stream_idle_values();
    forever begin
      @(negedge clk_core);
      if (s_axis_tvalid && last_edge_take)
        stream_idle_values();
      if (!s_axis_tvalid) begin
        if (stream_queue.size() == 0 && sustain_words > 0)
          push_random_symbol(sustain_words, 1'b1);
        if (stream_queue.size() > 0) begin
          entry         = stream_queue.pop_front();
          s_axis_tvalid = 1'b1;
          s_axis_tuser  = entry[33];
          s_axis_tlast  = entry[32];
          s_axis_tdata  = entry[31:0];
        end else begin
          stream_idle_values();
        end
      end
    end
  end

  function automatic bit stream_empty();
    return stream_queue.size() == 0 && !s_axis_tvalid;
  endfunction

  // ===========================================================================
  // Core-side monitor
  // ===========================================================================

  event   word_taken;
  longint core_edge        = 0;
  longint words_taken      = 0;
  int     core_low_edges   = 0;
  bit     core_judged      = 1'b0;

  longint beats_sent       = 0;
  longint beats_nonzero    = 0;

  // core reset trial of the stream rule
  bit     stream_window    = 1'b0;
  bit     stream_resume    = 1'b0;
  bit     core_risen       = 1'b0;
  bit     stream_cfg_low   = 1'b0;
  bit     stream_cfg_back  = 1'b0;
  int     edges_after_fall = 0;
  int     edges_after_rise = 0;
  string  stream_trial     = "";
  int     stream_trials    = 0;
  int     resume_first     = 1 << 30;
  int     resume_last      = 0;

  // The window in which the core's cfg_ready is low, and the clk_reg edges
  // inside it, measure the sweep of the status rule. It cannot be seen at
  // the ports without traffic, so the core's signal is read by name, for
  // this measure only.
  bit     status_watch      = 1'b0;
  bit     status_fallen     = 1'b0;
  bit     status_low_seen   = 1'b0;
  bit     status_ready_seen = 1'b0;
  real    status_reset_time = 0.0;
  real    status_ready_time = 0.0;
  real    status_reg_edges [$];

  always @(posedge clk_core) begin
    core_edge++;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    if (core_low_edges > 4)
      core_judged = 1'b1;

    last_edge_take = s_axis_tvalid && s_axis_tready === 1'b1;

    if (core_judged) begin
      if ($isunknown(s_axis_tready))
        fail(RULE_BENCH, "unknown", "s_axis_tready unknown");
      if ($isunknown({dac_valid, dac_first}))
        fail(RULE_BENCH, "unknown", "dac_valid or dac_first unknown");
      if (dac_valid === 1'b1 && $isunknown(dac_data))
        fail(RULE_BENCH, "unknown", "dac_data unknown with dac_valid high");
      if (dac_valid === 1'b0 && dac_data !== '0)
        fail(RULE_BENCH, "dac idle", $sformatf("dac_data %h while dac_valid is low", dac_data));
    end

    if (core_judged && dac_valid === 1'b1) begin
      beats_sent++;
      if (dac_data !== '0)
        beats_nonzero++;
    end

    // The landing of a set is seen by name, as cfg_ready (interface
    // datasheet, section 7.2).
    if (stream_window || stream_resume) begin
      if (dut.cfg_ready === 1'b0)
        stream_cfg_low = 1'b1;
      else if (stream_cfg_low && dut.cfg_ready === 1'b1)
        stream_cfg_back = 1'b1;
    end

    if (stream_window) begin
      edges_after_fall++;
      if (core_risen)
        edges_after_rise++;
      if (s_axis_tready !== 1'b0)
        fail(RULE_STREAM, "edge", $sformatf("s_axis_tready %b%s at clk_core edge %0d after the fall of rst_core_n%s, %s",
                                    s_axis_tready, last_edge_take ? ", word taken," : "", edges_after_fall,
                                    core_risen ? $sformatf(" (edge %0d after the rise)", edges_after_rise) : "",
                                    stream_trial));
      if (core_risen && edges_after_rise >= STREAM_CLOSED) begin
        stream_window = 1'b0;
        stream_resume = 1'b1;
      end
    end else if (stream_resume) begin
      edges_after_rise++;
      if (s_axis_tready === 1'b1 && !stream_cfg_back)
        fail(RULE_STREAM, "edge", $sformatf("s_axis_tready high at clk_core edge %0d after the rise of rst_core_n, before cfg_ready%s, %s",
                                    edges_after_rise, stream_cfg_low ? " rose again" : " fell", stream_trial));
      if (last_edge_take) begin
        stream_resume = 1'b0;
        if (edges_after_rise < resume_first)
          resume_first = edges_after_rise;
        if (edges_after_rise > resume_last)
          resume_last = edges_after_rise;
      end else if (edges_after_rise > STREAM_RESUME) begin
        stream_resume = 1'b0;
        fail(RULE_STREAM, "resume", $sformatf("no word taken within %0d clk_core edges after the rise of rst_core_n, %s",
                                    STREAM_RESUME, stream_trial));
      end
    end

    // A value sampled at an edge was set at the edge before.
    if (status_watch && status_fallen && !status_ready_seen) begin
      if (!status_low_seen && dut.cfg_ready === 1'b0) begin
        status_low_seen   = 1'b1;
        status_reset_time = $realtime - period_ns;
      end
      if (status_low_seen && dut.cfg_ready === 1'b1) begin
        status_ready_seen = 1'b1;
        status_ready_time = $realtime - period_ns;
      end
    end

    if (last_edge_take) begin
      words_taken++;
      -> word_taken;
    end
  end

  // ===========================================================================
  // Register-side monitor
  // ===========================================================================

  int     reg_low_edges     = 0;
  bit     reg_judged        = 1'b0;
  bit     ack_before        = 1'b0;

  // register reset trial of the register rule
  bit     reg_window        = 1'b0;
  bit     reg_window_held   = 1'b0;
  bit     reg_risen         = 1'b0;
  int     reg_after_fall    = 0;
  int     reg_after_rise    = 0;
  int     reg_acks          = 0;
  int     reg_ack_edge      = 0;
  string  reg_trial         = "";

  always @(posedge clk_reg) begin
    reg_low_edges = rst_reg_n ? 0 : reg_low_edges + 1;
    if (reg_low_edges > 4)
      reg_judged = 1'b1;

    if (reg_judged) begin
      if ($isunknown(reg_ack))
        fail(RULE_BENCH, "unknown", "reg_ack unknown");
      if (reg_ack === 1'b1 && ack_before)
        fail(RULE_BENCH, "protocol", "reg_ack high for more than one cycle");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail(RULE_BENCH, "unknown", "reg_rdata unknown at reg_ack");
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail(RULE_BENCH, "protocol", $sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
    ack_before = (reg_ack === 1'b1);
    if (status_watch)
      status_reg_edges.push_back($realtime);

    // reg_ack seen at edge n belongs to a transfer accepted at edge n - 1
    if (reg_window) begin
      reg_after_fall++;
      if (reg_risen)
        reg_after_rise++;
      if (reg_ack === 1'b1) begin
        reg_acks++;
        reg_ack_edge = reg_risen ? reg_after_rise - 1 : -1;
      end
      if (reg_ack === 1'b1 && !(reg_window_held && reg_risen && reg_after_rise - 1 >= REG_REOPEN))
        fail(RULE_REGISTER, "ack", $sformatf("transfer accepted at clk_reg edge %0d after the fall of rst_reg_n%s, %s",
                                      reg_after_fall - 1,
                                      reg_after_rise > 1 ? $sformatf(" (edge %0d after the rise)", reg_after_rise - 1)
                                                         : ", before its rise",
                                      reg_trial));
    end
  end

  // ===========================================================================
  // Register transfers
  // ===========================================================================

  // Called at a falling clk_reg edge. The request is withdrawn at the falling
  // edge after reg_ack, as the port allows.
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
        fail(RULE_BENCH, "time-out", $sformatf("no reg_ack for %s of %h", we ? "write" : "read", addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    reg_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  function automatic logic [15:0] tone_address(input int profile, input int tone);
    return ADDRESS_TONE + 16'(128 * profile + tone);
  endfunction

  function automatic int traffic_order(input int tone);
    return (tone == 0) ? 0 : 1 + tone % 6;
  endfunction

  // Polls PROFILE_STATUS until every bit under the mask matches.
  task automatic poll_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    int          waited;
    waited = 0;
    do begin
      reg_read(ADDRESS_PROFILE_STATUS, rdata);
      waited++;
    end while ((rdata & mask) !== (expected & mask) && waited < POLL_LIMIT);
    if ((rdata & mask) !== (expected & mask))
      fail(RULE_BENCH, "time-out", $sformatf("PROFILE_STATUS %h after %0d reads waiting for %s", rdata, waited, what));
  endtask

  // A PENDING_PROFILE write is taken once the previous one has landed, with
  // no profile active or no change outstanding. The new profile is then
  // polled until it has landed.
  task automatic switch_profile(input int profile);
    logic [31:0] rdata;
    int          waited;
    waited = 0;
    do begin
      reg_read(ADDRESS_PROFILE_STATUS, rdata);
      waited++;
    end while (!(rdata[BIT_READY] && (!rdata[BIT_CHANGE] || (rdata[BIT_LANDED] && !rdata[3])))
               && waited < POLL_LIMIT);
    reg_write(ADDRESS_PENDING_PROFILE, 32'(profile));
    poll_status(32'(1 << BIT_LANDED) | 32'(profile << 4), 32'(1 << BIT_LANDED) | 32'h70,
                $sformatf("profile %0d to land", profile));
  endtask

  task automatic wait_stream_empty();
    int waited;
    waited = 0;
    while (!stream_empty() && waited < CORE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!stream_empty())
      fail(RULE_BENCH, "time-out", $sformatf("stream stalled with %0d words queued", stream_queue.size()));
  endtask

  task automatic wait_beats(input longint target);
    int waited;
    waited = 0;
    while (beats_sent < target && waited < CORE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (beats_sent < target)
      fail(RULE_BENCH, "time-out", $sformatf("%0d DAC beats sent, waiting for %0d", beats_sent, target));
  endtask

  // ===========================================================================
  // Register rule: transfers requested as rst_reg_n falls
  // ===========================================================================

  int reg_trials      = 0;
  int held_first      = 1 << 30;
  int held_last       = 0;
  int tone_withdrawn  = 0;
  int tone_held       = 0;

  function automatic string register_name(input int kind);
    case (kind)
      0:       return "OUT_MUTE";
      1:       return "OUT_GAIN";
      2:       return "PENDING_PROFILE";
      default: return "TONE";
    endcase
  endfunction

  // The write is requested 50 ps after a clk_reg edge and rst_reg_n falls
  // at the given phase of that cycle. A withdrawn request is dropped just
  // after the first edge after the fall, a held one only at its reg_ack.
  task automatic register_trial(input int kind, input real phase, input real width, input bit held);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] rdata;
    real         request_at;
    int          waited;

    case (kind)
      0: begin
        addr     = ADDRESS_OUT_MUTE;
        data     = 32'h1;
        expected = held ? 32'h1 : 32'h0;
      end
      1: begin
        addr     = ADDRESS_OUT_GAIN;
        data     = held ? 32'h234 : 32'h123;
        expected = held ? 32'h234 : RESET_OUT_GAIN;
      end
      2: begin
        addr     = ADDRESS_PENDING_PROFILE;
        data     = held ? 32'h5 : 32'h6;
        expected = held ? 32'h5 : 32'h0;
      end
      default: begin
        if (held) begin
          addr = tone_address(PROFILE_HELD, 1 + tone_held % 127);
          tone_held++;
        end else begin
          addr = tone_address(PROFILE_WITHDRAWN, 1 + tone_withdrawn % 127);
          tone_withdrawn++;
        end
        data     = TRIAL_TONE;
        expected = '0;
      end
    endcase

    reg_trials++;
    reg_trial = $sformatf("%s write %s, requested 0.050 ns and rst_reg_n falling %0.3f ns after a clk_reg edge, low for %0.3f ns",
                          register_name(kind), held ? "held" : "withdrawn", phase, width);
    if (trace)
      $display("%0.3f ns: register trial: %s", $realtime, reg_trial);

    @(posedge clk_reg);
    request_at = 0.05;
    if (phase < request_at) begin
      #(phase);
      rst_reg_n = 1'b0;
      #(request_at - phase);
    end else begin
      #(request_at);
    end
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    if (phase >= request_at) begin
      #(phase - request_at);
      rst_reg_n = 1'b0;
    end
    reg_after_fall  = 0;
    reg_after_rise  = 0;
    reg_acks        = 0;
    reg_risen       = 1'b0;
    reg_window_held = held;
    reg_window      = 1'b1;
    fork
      begin
        #(width);
        rst_reg_n = 1'b1;
        reg_risen = 1'b1;
      end
    join_none

    if (held) begin
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
      end while (reg_acks == 0 && waited < REG_LIMIT);
      reg_req = 1'b0;
      if (reg_acks == 0) begin
        fail(RULE_REGISTER, "held", $sformatf("held request never accepted, %s", reg_trial));
      end else if (reg_ack_edge < 1) begin
        fail(RULE_REGISTER, "held", $sformatf("held request accepted before the rise of rst_reg_n, %s", reg_trial));
      end else if (reg_ack_edge > REG_REOPEN_LAST) begin
        fail(RULE_REGISTER, "held", $sformatf("held request accepted at clk_reg edge %0d after the rise, %s",
                                      reg_ack_edge, reg_trial));
      end else if (reg_ack_edge >= REG_REOPEN) begin
        if (reg_ack_edge < held_first)
          held_first = reg_ack_edge;
        if (reg_ack_edge > held_last)
          held_last = reg_ack_edge;
      end
    end else begin
      @(posedge clk_reg);
      #(0.05);
      reg_req = 1'b0;
    end

    wait (reg_risen);
    while (reg_after_rise < REG_SETTLE)
      @(negedge clk_reg);
    reg_window = 1'b0;
    @(negedge clk_reg);

    // read-back of the register that the write addressed
    if (kind < 3) begin
      reg_read(addr, rdata);
      if (rdata !== expected)
        fail(RULE_REGISTER, "read-back", $sformatf("%s reads %h after the trial, expected %h, %s",
                                      register_name(kind), rdata, expected, reg_trial));
    end
    if (kind == 2 && held) begin
      reg_read(ADDRESS_STATUS, rdata);
      if (rdata[0] !== 1'b0)
        fail(RULE_REGISTER, "refusal", $sformatf("held PENDING_PROFILE write refused (STATUS %h), %s", rdata, reg_trial));
    end
    repeat (16) @(negedge clk_reg);
  endtask

  // Profile 3 took only withdrawn TONE writes and must map no tone, so its
  // pair is all zero. Profile 4 took the held ones and must not be.
  task automatic check_tone_table();
    longint sent_before;
    longint nonzero_before;

    switch_profile(PROFILE_WITHDRAWN);
    sent_before    = beats_sent;
    nonzero_before = beats_nonzero;
    push_random_symbol(1, 1'b1);
    push_random_symbol(1, 1'b0);
    wait_beats(sent_before + PAIR_BEATS);
    if (beats_nonzero != nonzero_before)
      fail(RULE_REGISTER, "withdrawn tone", $sformatf("profile %0d sends %0d non-zero beats: a withdrawn TONE write reached the table",
                                    PROFILE_WITHDRAWN, beats_nonzero - nonzero_before));

    switch_profile(PROFILE_HELD);
    sent_before    = beats_sent;
    nonzero_before = beats_nonzero;
    push_random_symbol(1, 1'b1);
    push_random_symbol(1, 1'b0);
    wait_beats(sent_before + PAIR_BEATS);
    if (tone_held > 0 && beats_nonzero == nonzero_before)
      fail(RULE_REGISTER, "held tone", $sformatf("profile %0d sends only zero beats: no held TONE write reached the table",
                                    PROFILE_HELD));
    wait_stream_empty();
  endtask

  task automatic register_rule();
    real phases [5];
    real phase;
    real widths [3];
    phases = '{0.02, 2.5, 5.0, 7.5, 9.9};
    for (int held = 0; held < 2; held++)
      for (int kind = 0; kind < 4; kind++)
        for (int p = 0; p < 5; p++) begin
          phase  = phases[p];
          // no clk_reg edge, one edge, three or four edges
          widths = '{(reg_period_ns - phase) / 2.0, reg_period_ns, 3.5 * reg_period_ns};
          for (int w = 0; w < 3; w++)
            register_trial(kind, phase, widths[w], held[0]);
        end
    check_tone_table();
    $display("register rule: %0d trials, held requests accepted at clk_reg edges %s after the rise",
             reg_trials, span(held_first, held_last));
  endtask

  // ===========================================================================
  // Stream rule: core resets in sustained traffic
  // ===========================================================================

  // The fall comes at the given phase after a clk_core edge that either
  // took a word or left s_axis_tready high with a word waiting, so that the
  // next edge would take it.
  task automatic stream_trial_run(input bit after_take, input real phase, input real width);
    int waited;
    stream_trials++;
    stream_trial = $sformatf("rst_core_n falling %0.3f ns after a clk_core edge %s, low for %0.3f ns",
                             phase, after_take ? "that took a word" : "that left s_axis_tready high", width);
    if (trace)
      $display("%0.3f ns: stream trial: %s", $realtime, stream_trial);

    if (after_take) begin
      @(word_taken);
      #(phase);
    end else begin
      waited = 0;
      do begin
        @(posedge clk_core);
        #(0.001);
        waited++;
      end while (!(s_axis_tvalid && s_axis_tready === 1'b1) && waited < CORE_LIMIT);
      #(phase - 0.001);
    end
    rst_core_n       = 1'b0;
    edges_after_fall = 0;
    edges_after_rise = 0;
    core_risen       = 1'b0;
    stream_cfg_low   = 1'b0;
    stream_cfg_back  = 1'b0;
    stream_resume    = 1'b0;
    stream_window    = 1'b1;
    fork
      begin
        #(width);
        rst_core_n = 1'b1;
        core_risen = 1'b1;
      end
    join_none

    #(0.01);
    if (s_axis_tready !== 1'b0)
      fail(RULE_STREAM, "fall", $sformatf("s_axis_tready %b 10 ps after the fall of rst_core_n, %s", s_axis_tready, stream_trial));

    waited = 0;
    while ((stream_window || stream_resume) && waited < CORE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (40) @(negedge clk_core);
  endtask

  task automatic stream_rule();
    real phases [10];
    real widths [7];
    int  words;

    words = 0;
    for (int tone = 1; tone < 128; tone++)
      words += traffic_order(tone);
    words = (words + 31) / 32;

    switch_profile(PROFILE_TRAFFIC);
    sustain_words = words;

    phases[0] = 0.002;
    for (int i = 1; i < 9; i++)
      phases[i] = period_ns * (real'(i) - 0.5) / 8.0;
    phases[9] = period_ns - 0.002;
    widths = '{0.15 * period_ns, 0.6 * period_ns, 1.0 * period_ns, 1.6 * period_ns,
               2.4 * period_ns, 3.0 * period_ns, 40.0 * period_ns};

    for (int after_take = 0; after_take < 2; after_take++)
      for (int w = 0; w < 7; w++)
        for (int p = 0; p < 10; p++)
          stream_trial_run(after_take[0], phases[p], widths[w]);

    sustain_words = 0;
    wait_stream_empty();
    $display("stream rule: %0d trials of %0d-word symbols, first word after the reset taken at clk_core edges %s after the rise",
             stream_trials, words, span(resume_first, resume_last));
  endtask

  // ===========================================================================
  // Status rule: a core reset after events
  // ===========================================================================

  int  status_trials   = 0;
  int  window_edges [4] = '{0, 0, 0, 0};
  real window_least     = 1.0e9;
  real window_most      = 0.0;

  // One event of each kind: a clipping pair, a short symbol and a long one.
  task automatic raise_events();
    logic [31:0] ones [$];
    longint      sent_before;
    ones = '{32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h7FFFFFFF};
    sent_before = beats_sent;
    push_symbol(ones, 1'b1);
    push_random_symbol(EVENT_WORDS, 1'b0);
    push_random_symbol(EVENT_WORDS - 1, 1'b1);
    push_random_symbol(EVENT_WORDS, 1'b0);
    push_random_symbol(EVENT_WORDS + 1, 1'b1);
    push_random_symbol(EVENT_WORDS, 1'b0);
    wait_stream_empty();
    wait_beats(sent_before + 3 * PAIR_BEATS);
    repeat (EVENT_SETTLE) @(negedge clk_reg);
  endtask

  // OUT_MUTE is written at edge E, and rst_core_n is pulsed from E + start,
  // so that the set sent at E + 1 can land just after the core leaves reset.
  task automatic status_trial(input real start, input real width);
    logic [31:0] rdata;
    string       trial;
    string       window;
    int          cycles;
    int          waited;
    int          edges_inside;

    status_trials++;
    trial = $sformatf("rst_core_n falling %0.3f ns after the clk_reg edge that took an OUT_MUTE write, low for %0.3f ns",
                      start, width);
    if (trace)
      $display("%0.3f ns: status trial: %s", $realtime, trial);

    switch_profile(PROFILE_EVENTS);
    raise_events();

    reg_read(ADDRESS_STATUS, rdata);
    if ((rdata & 32'h7F) !== (STATUS_SHORT | STATUS_LONG | STATUS_CLIP))
      fail(RULE_BENCH, "event traffic", $sformatf("STATUS %h after the event traffic, expected %h, before %s",
                                                  rdata, STATUS_SHORT | STATUS_LONG | STATUS_CLIP, trial));
    reg_write(ADDRESS_STATUS, 32'h7F);
    reg_read(ADDRESS_STATUS, rdata);
    if (rdata !== '0)
      fail(RULE_BENCH, "event traffic", $sformatf("STATUS %h after the clear, before %s", rdata, trial));

    status_fallen     = 1'b0;
    status_low_seen   = 1'b0;
    status_ready_seen = 1'b0;
    status_reg_edges.delete();
    status_watch      = 1'b1;

    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = ADDRESS_OUT_MUTE;
    reg_wdata = 32'h1;
    @(posedge clk_reg);
    fork
      begin
        #(start);
        rst_core_n    = 1'b0;
        status_fallen = 1'b1;
        #(width);
        rst_core_n    = 1'b1;
      end
    join_none
    #(0.001);
    if (reg_ack !== 1'b1)
      fail(RULE_BENCH, "trial timing", $sformatf("OUT_MUTE write not taken at the expected edge, %s", trial));
    @(negedge clk_reg);
    reg_req = 1'b0;

    // no traffic and no transfer until the reads below
    cycles = 0;
    waited = 0;
    while ((!status_fallen || !rst_core_n || waited < STATUS_SETTLE) && cycles < POLL_LIMIT) begin
      @(negedge clk_reg);
      cycles++;
      if (status_fallen && rst_core_n)
        waited++;
    end
    reg_read(ADDRESS_PROFILE_STATUS, rdata);
    if (!rdata[BIT_READY])
      fail(RULE_BENCH, "time-out", $sformatf("core not ready %0d clk_reg cycles after the rise, %s", waited, trial));
    status_watch = 1'b0;

    if (!status_ready_seen) begin
      window = "cfg_ready not seen to fall and rise";
      fail(RULE_BENCH, "time-out", $sformatf("%s %0d clk_reg cycles after the rise, %s", window, waited, trial));
    end else begin
      edges_inside = 0;
      foreach (status_reg_edges[i])
        if (status_reg_edges[i] > status_reset_time && status_reg_edges[i] < status_ready_time)
          edges_inside++;
      window = $sformatf("cfg_ready low for %0.3f ns over %0d clk_reg edges",
                         status_ready_time - status_reset_time, edges_inside);
      window_edges[edges_inside > 4 ? 3 : (edges_inside > 1 ? 2 : edges_inside)]++;
      if (trace)
        $display("%0.3f ns: %s, from %0.3f ns", $realtime, window, status_reset_time);
      if (status_ready_time - status_reset_time < window_least)
        window_least = status_ready_time - status_reset_time;
      if (status_ready_time - status_reset_time > window_most)
        window_most = status_ready_time - status_reset_time;
    end

    reg_read(ADDRESS_STATUS, rdata);
    if (rdata !== '0)
      fail(RULE_STATUS, "events", $sformatf("STATUS %h after a core reset with no traffic (%s), %s", rdata, window, trial));

    reg_write(ADDRESS_OUT_MUTE, 32'h0);
  endtask

  task automatic status_rule();
    real starts [14];
    real widths [7];

    // the previous rule ends between pairs, so a core reset restarts them
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(negedge clk_reg);
    rst_core_n = 1'b1;
    reg_write(ADDRESS_OUT_GAIN, EVENT_OUT_GAIN);
    reg_write(ADDRESS_STATUS, 32'h7F);

    starts = '{0.002, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 7.5, 8.0, 8.5, 9.0, 9.5, 10.3};
    widths = '{0.1, 0.3, 1.0, 2.785, 4.5, 7.0, 12.0};
    for (int s = 0; s < 14; s++)
      for (int w = 0; w < 7; w++)
        status_trial(starts[s], widths[w]);
    status_trial(0.002, 50.0 * reg_period_ns);

    $display("status rule: %0d trials, cfg_ready low for %0.3f to %0.3f ns, over no clk_reg edge in %0d trials, one in %0d, two to four in %0d, more in %0d",
             status_trials, window_least, window_most, window_edges[0], window_edges[1], window_edges[2], window_edges[3]);
    // A short window always holds the clk_reg edge that sent the set ending
    // it, so no trial gives a window over no edge.
    if (window_edges[1] == 0 || window_edges[3] == 0)
      fail(RULE_BENCH, "sweep", "the sweep did not reach windows of cfg_ready over one and over more than four clk_reg edges");
  endtask

  // ===========================================================================
  // Director
  // ===========================================================================

  initial begin : director
    real start_time;
    trace = $test$plusargs("trace");
    reg_req   = 1'b0;

    // power-up, register side released first
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_reg);

    // tone tables of the four profiles
    for (int tone = 0; tone < 128; tone++) begin
      reg_write(tone_address(PROFILE_EVENTS, tone), (tone == 0) ? 32'h0 : ((32'h1 << 12) | EVENT_TONE_GAIN));
      reg_write(tone_address(PROFILE_TRAFFIC, tone), 32'((traffic_order(tone) << 12) | TRAFFIC_GAIN));
      reg_write(tone_address(PROFILE_WITHDRAWN, tone), 32'h0);
      reg_write(tone_address(PROFILE_HELD, tone), 32'h0);
    end
    $display("%0.3f ns: tone tables written", $realtime);

    start_time = $realtime;
    register_rule();
    $display("%0.3f ns: register rule done in %0.1f us", $realtime, ($realtime - start_time) / 1000.0);

    start_time = $realtime;
    stream_rule();
    $display("%0.3f ns: stream rule done in %0.1f us", $realtime, ($realtime - start_time) / 1000.0);

    start_time = $realtime;
    status_rule();
    $display("%0.3f ns: status rule done in %0.1f us", $realtime, ($realtime - start_time) / 1000.0);

    $display("points %0d, core period %0.4f ns, words taken %0d, DAC beats %0d, core edges %0d",
             POINTS, period_ns, words_taken, beats_sent, core_edge);
    if (errors != 0) begin
      foreach (check_errors[check])
        $display("check %s: %0d failures", check, check_errors[check]);
      $display("BENCH FAIL: %0d errors (stream %0d, register %0d, status %0d, bench %0d)", errors,
               rule_errors[RULE_STREAM], rule_errors[RULE_REGISTER], rule_errors[RULE_STATUS],
               rule_errors[RULE_BENCH]);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog, run did not finish");
    $fatal(1, "watchdog");
  end

endmodule
