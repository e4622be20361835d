// ============================================================================
// dmttx_mapper.sv    bit fields to PAIR words, pair schedule
// ============================================================================

module dmttx_mapper
  import dmttx_pkg::*;
#(
  parameter int POINTS = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             entry_valid,
  input  logic             next_valid,
  input  logic [4:0]       entry_group,
  input  logic [2:0]       entry_profile,
  input  logic [4:0]       entry_final,
  input  logic             entry_last,
  input  logic             entry_before_last,
  input  logic [3:0][2:0]  entry_order,
  input  logic [4:0][4:0]  entry_offset,
  input  logic [3:0][11:0] entry_gain,
  output logic             take,
  output logic             restart,
  output logic [2:0]       restart_profile,
  output logic [4:0]       restart_final,

  input  logic [23:0]      window,
  input  logic [7:0]       avail,
  input  logic             complete,
  input  logic             symbol_open,
  input  logic             symbol_mark,
  input  logic             last_unknown,
  output logic             finish,
  output logic             finish_soon,
  output logic             symbol_b,
  output logic             last_needed,
  output logic [4:0]       consume,
  output logic             exhaust,

  input  logic [2:0]       active_profile,
  input  logic [6:0]       active_last,
  input  logic [4:0]       active_final,
  input  logic [2:0]       pending_profile,
  input  logic [6:0]       pending_last,
  input  logic [4:0]       pending_final,
  output logic             mark_apply,
  output logic             learn,
  output logic [9:0]       learn_bits,

  output logic [3:0]       pair_wr_en,
  output logic [3:0][5:0]  pair_wr_addr,
  output logic [3:0][63:0] pair_wr_data,
  output logic [3:0][63:0] pair_wr_mask,
  output logic             pair_start,
  output logic             pair_frame,
  output logic [4:0]       pair_final_a,
  output logic [4:0]       pair_final_b,

  output logic             ev_short
);

  // A pair holds the output for SLOT cycles, and pass 1 reads a frame from
  // t0 + PASS1_START for 256/POINTS cycles.
  localparam int SLOT       = 272 / POINTS;
  localparam int PASS1_LAST = PASS1_START + 256 / POINTS - 1;
  localparam int STEP       = 4 / POINTS;
  localparam int WRITE_GAP  = (PASS1_LAST + 1 > SLOT) ? PASS1_LAST + 1 - SLOT : 0;

  // ---------------------------------------------------------------------------
  // Tone rate
  // ---------------------------------------------------------------------------

  logic pace;
  logic pace_next;

  if (STEP == 1) begin : g_full_rate
    assign pace      = 1'b1;
    assign pace_next = 1'b1;
  end else begin : g_half_rate
    logic phase;
    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end
    assign pace      = phase;
    assign pace_next = ~phase;
  end

  // ---------------------------------------------------------------------------
  // Pair slot
  // ---------------------------------------------------------------------------

  logic [7:0] slot_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 8'(SLOT);
    end else if (pair_start) begin
      slot_count <= 8'd1;
    end else if (slot_count < 8'(SLOT)) begin
      slot_count <= slot_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Group issue
  // ---------------------------------------------------------------------------

  logic       group_first;
  logic       group_last;
  logic [2:0] symbol_profile;
  logic [4:0] symbol_final;
  logic       mismatch;
  logic       reads_early;
  logic       bits_ok;
  logic       bits_ok_two;
  logic       fire;

  assign group_first    = (entry_group == 5'd0);
  assign group_last     = entry_last;
  assign symbol_profile = symbol_mark ? pending_profile : active_profile;
  assign symbol_final   = symbol_mark ? pending_final : active_final;
  assign mismatch       = group_first & ((entry_profile != symbol_profile) | (entry_final != symbol_final) | reads_early);
  assign bits_ok        = complete | (avail >= 8'd24);
  assign bits_ok_two    = complete | (avail >= 8'd48);

  // Reads issued after a reset, before any mark, are not covered by the
  // tone-write refusals, so the first marked symbol restarts them.
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_early <= 1'b1;
    end else if (restart) begin
      reads_early <= 1'b0;
    end
  end

  // The final group goes only in the cycle booked one cycle ahead, which is
  // also the cycle in which the held last word is accepted. Reads stop there,
  // and pass 1 takes the tones of later groups as zero.
  // When group 1 ends a symbol B it may carry no bits, so group 0 waits for
  // the output slot as well, up to the last tone step before the finish can
  // be booked, and the pair never waits after its last bit has been read.
  logic slot_due;
  logic slot_wait;

  assign slot_due  = slot_count >= 8'(SLOT - 1);
  assign slot_wait = symbol_b & group_first & entry_before_last & (slot_count < 8'(SLOT - STEP));

  always_comb begin
    if (~entry_valid | ~symbol_open | ~pace) begin
      fire = 1'b0;
    end else if (group_last) begin
      fire = finish;
    end else begin
      fire = bits_ok & ~mismatch & ~slot_wait;
    end
  end

  assign take            = fire;
  assign restart         = entry_valid & symbol_open & mismatch;
  assign restart_profile = symbol_profile;
  assign restart_final   = symbol_final;

  // A held last word that the mapper may not reach keeps the finish from
  // being booked at the group before the final one, because only the final
  // group's own offsets tell whether that word carries bits.
  always_comb begin
    finish_soon = 1'b0;
    if (entry_valid & symbol_open & ~finish & pace_next & (~symbol_b | slot_due)) begin
      if (group_last) begin
        finish_soon = bits_ok;
      end else if (entry_before_last) begin
        finish_soon = fire & next_valid & bits_ok_two & ~last_unknown;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
    end else begin
      finish <= finish_soon;
    end
  end

  assign mark_apply = fire & group_first & symbol_mark;

  // ---------------------------------------------------------------------------
  // Field extraction
  // ---------------------------------------------------------------------------

  logic [6:0]  last_tone;
  logic [36:0] window_wide;
  logic [3:0]  tone_on;
  logic [3:0]  tone_ok;
  logic [4:0]  total;
  logic        exhausted;
  logic        short_now;

  assign last_tone   = (group_first & symbol_mark) ? pending_last : active_last;
  assign window_wide = 37'(window);

  // Tones above the last tone are zero, and a tone whose bits are missing
  // from a complete symbol zeroes it and every later tone.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tone_on[t] = ({entry_group, 2'(t)} <= last_tone);
      tone_ok[t] = tone_on[t] & ~exhausted & (~complete | (8'(entry_offset[t+1]) <= avail));
    end
  end

  always_comb begin
    total = '0;
    for (int t = 0; t < 4; t++) begin
      if (tone_on[t]) begin
        total = entry_offset[t+1];
      end
    end
  end

  always_comb begin
    short_now = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (tone_on[t] & (entry_order[t] != '0) & ~tone_ok[t] & ~exhausted) begin
        short_now = 1'b1;
      end
    end
  end

  assign exhaust = fire & short_now;

  // The final group reaches the last loaded word when its bits run past the
  // words before it.
  assign last_needed = ~last_unknown | short_now | ({1'b0, avail} < ({4'd0, total} + 9'd32));

  assign consume = (fire & ~exhausted & ~short_now) ? total : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      exhausted <= 1'b0;
      ev_short  <= 1'b0;
    end else begin
      ev_short <= exhaust;
      if (finish) begin
        exhausted <= 1'b0;
      end else if (exhaust) begin
        exhausted <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol bookkeeping
  // ---------------------------------------------------------------------------

  logic [9:0] symbol_bits;

  // Final groups of the pair, for pass 1
  logic [4:0] final_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_a      <= 5'd31;
      pair_final_a <= 5'd31;
      pair_final_b <= 5'd31;
    end else if (finish) begin
      if (symbol_b) begin
        pair_final_a <= final_a;
        pair_final_b <= entry_group;
      end else begin
        final_a <= entry_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_b   <= 1'b0;
      pair_frame <= 1'b0;
      pair_start <= 1'b0;
      learn      <= 1'b0;
    end else begin
      pair_start <= finish_soon & symbol_b;
      learn      <= finish;
      if (finish) begin
        symbol_b <= ~symbol_b;
      end
      if (pair_start) begin
        pair_frame <= ~pair_frame;
      end
    end
  end

  // The sum counts every loaded tone, so a short symbol still teaches the
  // profile's word count.
  always_ff @(posedge clk) begin
    if (fire) begin
      symbol_bits <= (group_first ? 10'd0 : symbol_bits) + 10'(total);
    end
  end

  assign learn_bits = symbol_bits;

  // ---------------------------------------------------------------------------
  // Pipeline: fields
  // ---------------------------------------------------------------------------

  logic             field_valid;
  logic [4:0]       field_group;
  logic             field_b;
  logic             field_frame;
  logic [3:0][2:0]  field_order;
  logic [3:0][5:0]  field_bits;
  logic [3:0][11:0] field_gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      field_group <= entry_group;
      field_b     <= symbol_b;
      field_frame <= pair_frame;
      field_gain  <= entry_gain;
      for (int t = 0; t < 4; t++) begin
        field_order[t] <= tone_ok[t] ? entry_order[t] : 3'd0;
        field_bits[t]  <= window_wide[entry_offset[t] +: 6];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline: products
  // ---------------------------------------------------------------------------

  logic                    product_valid;
  logic [4:0]              product_group;
  logic                    product_b;
  logic                    product_frame;
  logic [3:0][16:0]        product_i;
  logic [3:0][16:0]        product_q;
  logic [3:0][16:0]        point_i;
  logic [3:0][16:0]        point_q;

  for (genvar t = 0; t < 4; t++) begin : g_point
    dmttx_mapper_point u_point (
      .order     (field_order[t]),
      .field     (field_bits[t]),
      .gain      (field_gain[t]),
      .product_i (point_i[t]),
      .product_q (point_q[t])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (field_valid) begin
      product_group <= field_group;
      product_b     <= field_b;
      product_frame <= field_frame;
      product_i     <= point_i;
      product_q     <= point_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline: rounding and PAIR writes
  // ---------------------------------------------------------------------------

  logic [3:0][27:0] tone_word;

  for (genvar t = 0; t < 4; t++) begin : g_round
    logic [13:0] real_part;
    logic [13:0] imag_part;

    dmttx_round #(
      .IN_BITS  (17),
      .SHIFT    (2),
      .OUT_BITS (POINT_BITS)
    ) u_round_i (
      .value   (product_i[t]),
      .result  (real_part),
      .clamped ()
    );

    dmttx_round #(
      .IN_BITS  (17),
      .SHIFT    (2),
      .OUT_BITS (POINT_BITS)
    ) u_round_q (
      .value   (product_q[t]),
      .result  (imag_part),
      .clamped ()
    );

    assign tone_word[t] = {imag_part, real_part};
  end

  // Tone t of group c goes to bank t + c[3:2], so each bank port takes the
  // tone rotated back by that amount.
  logic [1:0]       skew;
  logic             write_valid;
  logic [5:0]       write_addr;
  logic             write_b;
  logic [3:0][27:0] bank_word;

  assign skew = product_group[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      write_addr <= {product_frame, product_group};
      write_b    <= product_b;
      for (int b = 0; b < 4; b++) begin
        bank_word[b] <= tone_word[2'(b) - skew];
      end
    end
  end

  // Symbol A fills bits [27:0] and symbol B bits [55:28]
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pair_wr_en[b]   = write_valid;
      pair_wr_addr[b] = write_addr;
      pair_wr_data[b] = {8'd0, bank_word[b], bank_word[b]};
      pair_wr_mask[b] = {8'd0, {28{write_b}}, {28{~write_b}}};
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule assertions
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

  logic write_any;
  logic write_frame;

  assign write_any   = |pair_wr_en;
  assign write_frame = pair_wr_addr[0][5];

  // Pair starts are at least one slot apart, counted from the last one since
  // the reset, because a core reset clears every stage after the mapper.
  int start_gap = SLOT;

  a_start_gap: assert property (@(posedge clk) 1'b1) begin
    if ($sampled(rst))
      start_gap = SLOT;
    else if ($sampled(pair_start))
      start_gap = 0;
    else if (start_gap < SLOT)
      start_gap++;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) pair_start |-> (start_gap >= SLOT - 1));

  // Writes to the frame of the pair that started last end by t0 + 6
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    write_any && (write_frame != pair_frame) |-> (slot_count <= 8'(PAIR_WRITE_TAIL)));

  // Writes of the open pair start at least WRITE_GAP cycles after the last
  // pair start, which with the slot spacing keeps them clear of the pass 1
  // reads of the pair before it, up to t0 + PASS1_LAST.
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    write_any && (write_frame == pair_frame) |-> (slot_count >= 8'(WRITE_GAP)));

  // Four writes of a cycle go to four banks, all at one address
  logic [3:0] bank_hit;

  always_comb begin
    bank_hit = '0;
    for (int t = 0; t < 4; t++) begin
      bank_hit[pair_bank({product_group, 2'(t)})] = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) product_valid |-> (bank_hit == 4'b1111));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) write_any |-> (pair_wr_en == 4'b1111));
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    write_any |-> (pair_wr_addr[1] == pair_wr_addr[0]) && (pair_wr_addr[2] == pair_wr_addr[0]) && (pair_wr_addr[3] == pair_wr_addr[0]));

endmodule
