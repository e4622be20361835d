// ============================================================================
// dmttx_ingress.sv    stream slave, word pacing and bit ring
// ============================================================================

module dmttx_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_pending,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  input  logic        cfg_ready,
  input  logic        mark_noop,
  input  logic        words_known,
  input  logic [4:0]  words,

  input  logic        finish,
  input  logic        finish_soon,
  input  logic        symbol_b,
  input  logic        last_needed,
  input  logic [4:0]  consume,
  input  logic        exhaust,

  output logic [23:0] window,
  output logic [7:0]  avail,
  output logic        complete,
  output logic        symbol_open,
  output logic        symbol_mark,
  output logic        last_unknown,
  output logic        ev_long
);

  // ---------------------------------------------------------------------------
  // Word states
  // ---------------------------------------------------------------------------

  // DROP   words before the first marked word after a reset
  // NEXT   waiting for the first word of a symbol
  // RUN    loading the words of a symbol
  // TRAIL  words after the last bits of a symbol, accepted and dropped
  //        (for symbol B only once the mapper has finished it)
  // WAIT   last word accepted early, waiting for the mapper to finish
  typedef enum logic [2:0] {
    DROP,
    NEXT,
    RUN,
    TRAIL,
    WAIT
  } state_t;

  state_t      state;
  logic        ready;
  logic        held;
  logic        held_last;
  logic        last_loaded;
  logic [4:0]  word_count;
  logic        symbol_fast;
  logic [4:0]  symbol_words;

  logic [3:0][31:0] ring;
  logic [2:0]  write_slot;
  logic [7:0]  read_bit;
  logic [2:0]  occupied;
  logic        room;
  logic        room_after_load;

  // The flop takes the core reset only at the third edge after the pin falls,
  // so the pending state closes the port from the fall itself.
  assign s_axis_tready = ready & ~rst_pending;

  // ---------------------------------------------------------------------------
  // Ring occupancy
  // ---------------------------------------------------------------------------

  // Occupancy counts a partly read word as full and ignores this cycle's
  // reads, which keeps the ready decision off the mapper's paths.
  assign occupied        = write_slot - read_bit[7:5];
  assign room            = (occupied <= 3'd3);
  assign room_after_load = (occupied <= 3'd2);
  assign avail           = {write_slot, 5'd0} - read_bit;

  assign complete = held_last | (state == TRAIL) | (state == WAIT);

  // ---------------------------------------------------------------------------
  // Load and handshake
  // ---------------------------------------------------------------------------

  logic handshake;
  logic load_state;
  logic can_load;
  logic load;
  logic load_open;
  logic observe;

  assign handshake  = ready & s_axis_tvalid;
  assign load_state = (state == DROP) | (state == NEXT) | (state == RUN);
  assign can_load   = cfg_ready & ~held & room & ~finish & load_state;
  assign load       = s_axis_tvalid & can_load & ((state != DROP) | s_axis_tuser);
  assign load_open  = load & (state != RUN);
  assign observe    = load & ~ready;

  // ---------------------------------------------------------------------------
  // Ready decision
  // ---------------------------------------------------------------------------

  // A word is accepted unseen only when the profile's word count says that it
  // cannot be the last one, because s_axis_tready comes from a flop and the
  // last word must stay on the bus until the mapper finishes the symbol. Every
  // other word is loaded while it waits and accepted in a later cycle. The
  // first word of a symbol is always seen first, so that a one-word symbol
  // is held even when the profile has more words.
  logic blind_now;
  logic blind_next;
  logic busy_after;
  logic ready_idle;
  logic ready_word;

  assign blind_now  = symbol_fast & ((word_count + 5'd1) < symbol_words);
  assign blind_next = symbol_fast & ((word_count + 5'd2) < symbol_words);
  assign busy_after = symbol_open & ~finish;

  // The dropped words of a long symbol B are taken only after t0, the cycle in
  // which the mapper finishes B. When B's length is not known, a word after
  // the first one is taken only once the mapper has begun on its bits, so
  // that a word which turns out to be dropped is still on the bus at t0.
  logic trail_open;
  logic word_unsure;
  logic load_unsure;
  logic word_entered;

  assign trail_open   = ~(symbol_b & busy_after);
  assign word_unsure  = symbol_b & ~symbol_fast & (word_count != 5'd1);
  assign load_unsure  = symbol_b & ~symbol_fast & ~load_open;
  assign word_entered = (avail < 8'd32);
  assign last_unknown = held_last & word_unsure & ~word_entered;

  always_comb begin
    case (state)
      DROP:    ready_idle = s_axis_tvalid & ~s_axis_tuser;
      RUN:     ready_idle = blind_now & room;
      TRAIL:   ready_idle = trail_open;
      default: ready_idle = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      RUN:     ready_word = held ? (blind_now & room) : (blind_next & room_after_load);
      TRAIL:   ready_word = trail_open;
      default: ready_word = 1'b0;
    endcase
  end

  // A held last word that the mapper did not take at its finish is dropped and
  // is taken in the next cycle. This includes a last word loaded in the cycle
  // in which the finish was booked, which would otherwise wait forever.
  logic ready_held;
  logic ready_last;
  logic ready_other;

  assign ready_last  = (finish_soon & last_needed) | ~busy_after;
  assign ready_other = ~word_unsure | word_entered | ~busy_after;
  assign ready_held  = held_last ? ready_last : ready_other;

  always_ff @(posedge clk) begin
    if (rst | ~cfg_ready) begin
      ready <= 1'b0;
    end else if (handshake) begin
      ready <= ~s_axis_tlast & ready_word;
    end else if (held) begin
      ready <= ready_held;
    end else if (observe) begin
      ready <= ~s_axis_tlast & ~load_unsure;
    end else begin
      ready <= ready_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol control
  // ---------------------------------------------------------------------------

  logic expected_last;

  assign expected_last = symbol_fast & ((word_count + 5'd1) == symbol_words);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= DROP;
      held         <= 1'b0;
      held_last    <= 1'b0;
      last_loaded  <= 1'b0;
      word_count   <= '0;
      symbol_fast  <= 1'b0;
      symbol_words <= 5'd1;
      symbol_open  <= 1'b0;
      symbol_mark  <= 1'b0;
    end else begin
      held      <= (held | observe) & ~handshake;
      held_last <= held ? (held_last & ~handshake) : (observe & s_axis_tlast);

      if (load) begin
        last_loaded <= s_axis_tlast | (last_loaded & ~load_open);
        word_count  <= load_open ? 5'd1 : word_count + 5'd1;
      end

      if (load_open) begin
        symbol_open  <= 1'b1;
        symbol_mark  <= (state == DROP) | s_axis_tuser;
        symbol_fast  <= words_known & (state == NEXT) & (mark_noop | ~s_axis_tuser);
        symbol_words <= words;
      end else if (finish) begin
        symbol_open <= 1'b0;
      end

      case (state)
        DROP, NEXT: begin
          if (load) begin
            if (handshake & s_axis_tlast) begin
              state <= WAIT;
            end else if (~s_axis_tlast & words_known & (words == 5'd1) & (state == NEXT) & (mark_noop | ~s_axis_tuser)) begin
              state <= TRAIL;
            end else begin
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (finish) begin
            state <= held_last ? NEXT : TRAIL;
          end else if (load & handshake & s_axis_tlast) begin
            state <= WAIT;
          end else if (load & ~s_axis_tlast & expected_last) begin
            state <= TRAIL;
          end
        end
        TRAIL: begin
          if (handshake & s_axis_tlast) begin
            state <= busy_after ? WAIT : NEXT;
          end
        end
        default: begin
          if (finish) begin
            state <= NEXT;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bit ring
  // ---------------------------------------------------------------------------

  // The free slot samples the bus in every cycle and keeps the word when the
  // control loads it, so the stream data sees one multiplexer before a flop.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (room & (write_slot[1:0] == 2'(slot))) begin
        ring[slot] <= s_axis_tdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_bit   <= '0;
    end else begin
      if (load) begin
        write_slot <= write_slot + 3'd1;
      end

      if (finish | exhaust) begin
        read_bit <= {write_slot, 5'd0};
      end else begin
        read_bit <= read_bit + 8'(consume);
      end
    end
  end

  logic [255:0] ring_twice;

  assign ring_twice = {ring, ring};
  assign window     = ring_twice[{1'b0, read_bit[6:0]} +: 24];

  // ---------------------------------------------------------------------------
  // Long symbol
  // ---------------------------------------------------------------------------

  // A symbol is long when its last word had not arrived when the mapper
  // finished it, or when a whole loaded word was left unread.
  logic [7:0] avail_after;

  assign avail_after = avail - 8'(consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_long <= 1'b0;
    end else begin
      ev_long <= finish & (~last_loaded | ((word_count >= 5'd2) & (avail_after >= 8'd32)));
    end
  end

endmodule
