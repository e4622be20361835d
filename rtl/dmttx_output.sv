// ============================================================================
// dmttx_output.sv    OUT reads, cyclic prefix and DAC port
// ============================================================================

module dmttx_output #(
  parameter int POINTS = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             out_start,
  input  logic             out_frame,
  output logic [3:0]       out_rd_en,
  output logic [3:0][5:0]  out_rd_addr,
  input  logic [3:0][63:0] out_rd_data,

  input  logic [11:0]      cfg_out_gain,
  input  logic             cfg_out_mute,

  output logic [63:0]      dac_data,
  output logic             dac_valid,
  output logic             dac_first,
  output logic             ev_clip
);

  if ((POINTS != 4) && (POINTS != 2)) begin : g_points_check
    $error("dmttx_output supports POINTS = 4 and POINTS = 2 only");
  end

  // A symbol is 34 reads of four words: prefix groups 30 and 31, then groups
  // 0 to 31. A beat goes every 4/POINTS cycles.
  localparam int SYMBOL_READS = 34;
  localparam int STEP         = 4 / POINTS;

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------

  logic       reading;
  logic       frame;
  logic       symbol_b;
  logic [5:0] read_index;
  logic       phase;
  logic       read_now;
  logic [5:0] index_now;
  logic       b_now;
  logic       frame_now;
  logic [4:0] group_now;

  // The first read goes out in the out_start cycle itself, which keeps the
  // first beat six cycles after it.
  assign read_now  = out_start | (reading & phase);
  assign index_now = out_start ? 6'd0 : read_index;
  assign b_now     = out_start ? 1'b0 : symbol_b;
  assign frame_now = out_start ? out_frame : frame;
  assign group_now = (index_now < 6'd2) ? 5'(index_now) + 5'd30 : 5'(index_now - 6'd2);

  if (STEP == 1) begin : g_full_rate
    assign phase = 1'b1;
  end else begin : g_half_rate
    logic toggle;
    always_ff @(posedge clk) begin
      if (rst | out_start) begin
        toggle <= 1'b0;
      end else begin
        toggle <= ~toggle;
      end
    end
    assign phase = toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      frame      <= 1'b0;
      symbol_b   <= 1'b0;
      read_index <= '0;
    end else if (read_now) begin
      reading  <= ~(b_now & (index_now == 6'(SYMBOL_READS - 1)));
      frame    <= frame_now;
      if (index_now == 6'(SYMBOL_READS - 1)) begin
        read_index <= '0;
        symbol_b   <= ~b_now;
      end else begin
        read_index <= index_now + 6'd1;
        symbol_b   <= b_now;
      end
    end
  end

  assign out_rd_en = {4{read_now}};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      out_rd_addr[b] = {frame_now, group_now};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data tags
  // ---------------------------------------------------------------------------

  // Data of a read presented in cycle c arrives in cycle c + 3
  logic [3:1]      tag_valid;
  logic [3:1]      tag_first;
  logic [3:1]      tag_b;
  logic [3:1][1:0] tag_skew;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], read_now};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[2:1], index_now == '0};
    tag_b     <= {tag_b[2:1], b_now};
    tag_skew  <= {tag_skew[2:1], group_now[4:3]};
  end

  // ---------------------------------------------------------------------------
  // Sample select
  // ---------------------------------------------------------------------------

  // Word w of the group sits in bank w + group[4:3]. Symbol A takes bits
  // [13:0] and [41:28] of each word, symbol B bits [27:14] and [55:42].
  logic [7:0][13:0] sample;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [63:0] word;
      word = out_rd_data[2'(w) + tag_skew[3]];
      sample[2*w]   = tag_b[3] ? word[27:14] : word[13:0];
      sample[2*w+1] = tag_b[3] ? word[55:42] : word[41:28];
    end
  end

  // ---------------------------------------------------------------------------
  // Gain copies
  // ---------------------------------------------------------------------------

  // OUT_GAIN is taken with the first data of each symbol and held for it. Each
  // pair of lanes has its own copy of the gain and of the strobe that loads
  // it, because one register for all eight lanes drove about 40 loads a bit
  // on a near-critical path. The strobe is tag_valid[3] & tag_first[3].
  localparam int GAIN_COPIES = 4;

  logic [GAIN_COPIES-1:0]       gain_take;
  logic [GAIN_COPIES-1:0][11:0] gain_held;
  logic [GAIN_COPIES-1:0][11:0] gain_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_take <= '0;
    end else begin
      gain_take <= {GAIN_COPIES{tag_valid[2] & tag_first[2]}};
    end
  end

  for (genvar c = 0; c < GAIN_COPIES; c++) begin : g_gain
    assign gain_now[c] = gain_take[c] ? cfg_out_gain : gain_held[c];

    always_ff @(posedge clk) begin
      gain_held[c] <= gain_now[c];
    end
  end

  // ---------------------------------------------------------------------------
  // Mute
  // ---------------------------------------------------------------------------

  // The mute is taken with the gain and held for the symbol. A muted beat
  // reaches the DAC registers as no beat, which also keeps it from CLIP.
  logic mute_held;
  logic mute_now;

  assign mute_now = gain_take[0] ? cfg_out_mute : mute_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      mute_held <= 1'b0;
    end else begin
      mute_held <= mute_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling
  // ---------------------------------------------------------------------------

  logic [7:0][7:0] level;
  logic [7:0]      clipped;

  for (genvar i = 0; i < 8; i++) begin : g_scale
    dmttx_output_scale u_scale (
      .clk     (clk),
      .sample  (sample[i]),
      .gain    (gain_now[i / 2]),
      .level   (level[i]),
      .clipped (clipped[i])
    );
  end

  logic [5:4] beat_valid;
  logic [5:4] beat_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
      beat_first <= '0;
    end else begin
      beat_valid <= {beat_valid[4], tag_valid[3] & ~mute_now};
      beat_first <= {beat_first[4], tag_valid[3] & tag_first[3] & ~mute_now};
    end
  end

  // ---------------------------------------------------------------------------
  // DAC port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      dac_data  <= '0;
      dac_valid <= 1'b0;
      dac_first <= 1'b0;
      ev_clip   <= 1'b0;
    end else begin
      dac_data  <= beat_valid[5] ? level : '0;
      dac_valid <= beat_valid[5];
      dac_first <= beat_first[5];
      ev_clip   <= beat_valid[5] & (|clipped);
    end
  end

  // ---------------------------------------------------------------------------
  // Read assertions
  // ---------------------------------------------------------------------------

  // The assertions hold from the first reset on: under a random start state
  // the schedule registers are arbitrary until an edge has sampled the reset
  // high. The flag is set by the pass action of an assertion, so that
  // synthesis, which reads no assertion, sees no register for it.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge clk) 1'b1) begin
    if ($sampled(rst))
      reset_seen = 1'b1;
  end

  // Reads happen only inside the window that out_start opens, a window never
  // restarts while it is open, and it closes after 68 reads.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (|out_rd_en) |-> out_start || reading);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) out_start |-> !reading);
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $past(out_start, 2 * SYMBOL_READS * STEP) |-> !reading || out_start);

endmodule
