// ============================================================================
// dmttx_pass1.sv    IFFT pass 1, PAIR banks to MID banks
// ============================================================================

module dmttx_pass1 #(
  parameter int POINTS = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              pair_start,
  input  logic              pair_frame,
  input  logic [4:0]        pair_final_a,
  input  logic [4:0]        pair_final_b,

  output logic [3:0]        pair_rd_en,
  output logic [3:0][5:0]   pair_rd_addr,
  input  logic [3:0][63:0]  pair_rd_data,

  output logic [3:0]        mid_wr_en,
  output logic [3:0][5:0]   mid_wr_addr,
  output logic [3:0][63:0]  mid_wr_data,
  output logic [3:0][63:0]  mid_wr_mask,

  output logic              done,
  output logic              done_frame,
  output logic              ev_sat
);

  import dmttx_pkg::*;

  localparam int X_BITS      = ZIN_BITS;
  localparam int Y_BITS      = ZIN_BITS + 5;
  localparam int START_DELAY = PASS1_START - 2;
  localparam int FETCH_DELAY = 4;

  // A group of 16 points takes BEATS cycles
  localparam int BEATS      = 16 / POINTS;
  localparam int BEAT_BITS  = $clog2(BEATS);
  localparam int LANE_BITS  = $clog2(POINTS);
  localparam int COUNT_BITS = 4 + BEAT_BITS;

  // Output lane b of beat {a, h} holds n2 = a + 4 (b BEATS/4 + h), where
  // h is absent at four points
  function automatic logic [3:0] lane_n(input int lane, input logic [BEAT_BITS-1:0] beat);
    int a;
    int h;
    a = int'(beat) / (BEATS / 4);
    h = int'(beat) % (BEATS / 4);
    return 4'(a + 4 * (lane * (BEATS / 4) + h));
  endfunction

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  logic [START_DELAY-1:0] start_pipe;
  logic                   frame_hold;
  logic                   read_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[START_DELAY-2:0], pair_start};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_hold <= 1'b0;
    end else if (pair_start) begin
      frame_hold <= pair_frame;
    end
  end

  assign read_go = start_pipe[START_DELAY-1];

  logic                  read_active;
  logic [COUNT_BITS-1:0] read_count;
  logic                  read_frame;
  logic [4:0]            read_final_a;
  logic [4:0]            read_final_b;
  logic [3:0]            read_k1;
  logic [BEAT_BITS-1:0]  read_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count  <= '0;
    end else if (read_go) begin
      read_active <= 1'b1;
      read_count  <= '0;
    end else if (read_active) begin
      read_active <= read_count != '1;
      read_count  <= read_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_frame <= 1'b0;
    end else if (read_go) begin
      read_frame <= frame_hold;
    end
  end

  // The mapper holds the final groups of the pair until its next pair start
  always_ff @(posedge clk) begin
    if (read_go) begin
      read_final_a <= pair_final_a;
      read_final_b <= pair_final_b;
    end
  end

  assign read_k1   = read_count[COUNT_BITS-1 -: 4];
  assign read_beat = read_count[BEAT_BITS-1:0];

  // ---------------------------------------------------------------------------
  // PAIR requests
  // ---------------------------------------------------------------------------

  // Lane r reads Z[k1 + 16 k2] with k2 = POINTS beat + r. Above 128 the
  // word of 256 - i is read and mirrored. Index 128 is not read and gives
  // zero. A symbol's tones after its final group were not written for this
  // pair and give zero too.
  logic [POINTS-1:0][1:0] lane_bank;
  logic [POINTS-1:0][4:0] lane_addr;
  logic [POINTS-1:0]      lane_zero;
  logic [POINTS-1:0]      lane_zero_a;
  logic [POINTS-1:0]      lane_zero_b;
  logic                   lane_mirror;

  for (genvar r = 0; r < POINTS; r++) begin : g_request
    logic [7:0] index;
    logic [6:0] folded;

    assign index        = {read_beat, LANE_BITS'(r), read_k1};
    assign folded       = index[7] ? 7'd0 - index[6:0] : index[6:0];
    assign lane_zero[r] = index == 8'd128;
    assign lane_zero_a[r] = folded[6:2] > read_final_a;
    assign lane_zero_b[r] = folded[6:2] > read_final_b;
    assign lane_bank[r] = pair_bank(folded);
    assign lane_addr[r] = pair_addr(folded);
  end

  assign lane_mirror = read_beat[BEAT_BITS-1];

  logic [3:0]      request_en;
  logic [3:0][5:0] request_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request_en[b]   = 1'b0;
      request_addr[b] = '0;
      for (int r = 0; r < POINTS; r++) begin
        if (lane_bank[r] == 2'(b) && !lane_zero[r]) begin
          request_en[b]   = read_active;
          request_addr[b] = {read_frame, lane_addr[r]};
        end
      end
    end
  end

  // Bus register towards the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_rd_en <= '0;
    end else begin
      pair_rd_en <= request_en;
    end
  end

  always_ff @(posedge clk) begin
    pair_rd_addr <= request_addr;
  end

  // ---------------------------------------------------------------------------
  // Request tags, aligned with the returning data
  // ---------------------------------------------------------------------------

  logic                   fetch_valid  [FETCH_DELAY+1];
  logic [3:0]             fetch_k1     [FETCH_DELAY+1];
  logic [BEAT_BITS-1:0]   fetch_beat   [FETCH_DELAY+1];
  logic                   fetch_frame  [FETCH_DELAY+1];
  logic                   fetch_mirror [FETCH_DELAY+1];
  logic [POINTS-1:0]      fetch_zero   [FETCH_DELAY+1];
  logic [POINTS-1:0]      fetch_zero_a [FETCH_DELAY+1];
  logic [POINTS-1:0]      fetch_zero_b [FETCH_DELAY+1];
  logic [POINTS-1:0][1:0] fetch_bank   [FETCH_DELAY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i <= FETCH_DELAY; i++) begin
        fetch_valid[i] <= 1'b0;
      end
    end else begin
      fetch_valid[0] <= read_active;
      for (int i = 1; i <= FETCH_DELAY; i++) begin
        fetch_valid[i] <= fetch_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_k1[0]     <= read_k1;
    fetch_beat[0]   <= read_beat;
    fetch_frame[0]  <= read_frame;
    fetch_mirror[0] <= lane_mirror;
    fetch_zero[0]   <= lane_zero;
    fetch_zero_a[0] <= lane_zero_a;
    fetch_zero_b[0] <= lane_zero_b;
    fetch_bank[0]   <= lane_bank;
    for (int i = 1; i <= FETCH_DELAY; i++) begin
      fetch_k1[i]     <= fetch_k1[i-1];
      fetch_beat[i]   <= fetch_beat[i-1];
      fetch_frame[i]  <= fetch_frame[i-1];
      fetch_mirror[i] <= fetch_mirror[i-1];
      fetch_zero[i]   <= fetch_zero[i-1];
      fetch_zero_a[i] <= fetch_zero_a[i-1];
      fetch_zero_b[i] <= fetch_zero_b[i-1];
      fetch_bank[i]   <= fetch_bank[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Bus register from the banks
  // ---------------------------------------------------------------------------

  // At two points only two banks return data in a cycle, so each lane picks
  // its bank before the register and the bus is half as wide.
  logic [POINTS-1:0][55:0] lane_word;

  if (POINTS == 4) begin : g_bus
    logic [3:0][55:0] pair_word;

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        pair_word[b] <= pair_rd_data[b][55:0];
      end
    end

    for (genvar r = 0; r < 4; r++) begin : g_lane
      assign lane_word[r] = pair_word[fetch_bank[FETCH_DELAY][r]];
    end
  end else begin : g_bus
    always_ff @(posedge clk) begin
      for (int r = 0; r < POINTS; r++) begin
        lane_word[r] <= pair_rd_data[fetch_bank[FETCH_DELAY-1][r]][55:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hermitian packing
  // ---------------------------------------------------------------------------

  logic [POINTS-1:0][X_BITS-1:0] point_re;
  logic [POINTS-1:0][X_BITS-1:0] point_im;
  logic                          point_valid;
  logic [BEAT_BITS-1:0]          point_beat;
  logic [4:0]                    point_tag;

  for (genvar r = 0; r < POINTS; r++) begin : g_pack
    logic [55:0]              word;
    logic signed [X_BITS-1:0] a_re;
    logic signed [X_BITS-1:0] a_im;
    logic signed [X_BITS-1:0] b_re;
    logic signed [X_BITS-1:0] b_im;

    assign word = lane_word[r] & {{28{~fetch_zero_b[FETCH_DELAY][r]}}, {28{~fetch_zero_a[FETCH_DELAY][r]}}};
    assign a_re = X_BITS'(signed'(word[13:0]));
    assign a_im = X_BITS'(signed'(word[27:14]));
    assign b_re = X_BITS'(signed'(word[41:28]));
    assign b_im = X_BITS'(signed'(word[55:42]));

    always_ff @(posedge clk) begin
      if (fetch_zero[FETCH_DELAY][r]) begin
        point_re[r] <= '0;
        point_im[r] <= '0;
      end else if (fetch_mirror[FETCH_DELAY]) begin
        point_re[r] <= a_re + b_im;
        point_im[r] <= b_re - a_im;
      end else begin
        point_re[r] <= a_re - b_im;
        point_im[r] <= a_im + b_re;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= fetch_valid[FETCH_DELAY];
    end
  end

  always_ff @(posedge clk) begin
    point_beat <= fetch_beat[FETCH_DELAY];
    point_tag  <= {fetch_frame[FETCH_DELAY], fetch_k1[FETCH_DELAY]};
  end

  // ---------------------------------------------------------------------------
  // 16-point transforms over k2
  // ---------------------------------------------------------------------------

  logic                          early_valid;
  logic [BEAT_BITS-1:0]          early_beat;
  logic [4:0]                    early_tag;
  logic                          y_valid;
  logic [BEAT_BITS-1:0]          y_beat;
  logic [4:0]                    y_tag;
  logic [POINTS-1:0][Y_BITS-1:0] y_re;
  logic [POINTS-1:0][Y_BITS-1:0] y_im;

  if (POINTS == 4) begin : g_engine
    dmttx_radix16 #(
      .IN_BITS  (X_BITS),
      .TAG_BITS (5)
    ) u_engine (
      .clk         (clk),
      .rst         (rst),
      .in_valid    (point_valid),
      .in_q        (point_beat),
      .in_tag      (point_tag),
      .in_re       (point_re),
      .in_im       (point_im),
      .early_valid (early_valid),
      .early_a     (early_beat),
      .early_tag   (early_tag),
      .out_valid   (y_valid),
      .out_a       (y_beat),
      .out_tag     (y_tag),
      .out_re      (y_re),
      .out_im      (y_im)
    );
  end else begin : g_engine
    dmttx_ifft_radix16_narrow #(
      .IN_BITS  (X_BITS),
      .TAG_BITS (5)
    ) u_engine (
      .clk         (clk),
      .rst         (rst),
      .in_valid    (point_valid),
      .in_beat     (point_beat),
      .in_tag      (point_tag),
      .in_re       (point_re),
      .in_im       (point_im),
      .early_valid (early_valid),
      .early_beat  (early_beat),
      .early_tag   (early_tag),
      .out_valid   (y_valid),
      .out_beat    (y_beat),
      .out_tag     (y_tag),
      .out_re      (y_re),
      .out_im      (y_im)
    );
  end

  // ---------------------------------------------------------------------------
  // Inter-pass twiddles W256^(n2 k1) and scaling
  // ---------------------------------------------------------------------------

  logic [POINTS-1:0]                 product_clamp;
  logic [POINTS-1:0][POINT_BITS-1:0] product_re;
  logic [POINTS-1:0][POINT_BITS-1:0] product_im;

  for (genvar b = 0; b < POINTS; b++) begin : g_twiddle
    logic [7:0]        twiddle_index;
    logic signed [14:0] table_re;
    logic signed [14:0] table_im;
    logic signed [14:0] coef_re;
    logic signed [14:0] coef_im;

    // n2 k1 stays below 256
    always_ff @(posedge clk) begin
      if (early_valid) begin
        twiddle_index <= lane_n(b, early_beat) * early_tag[3:0];
      end
    end

    dmttx_twiddle u_table (
      .index    (twiddle_index),
      .cos_part (table_re),
      .sin_part (table_im)
    );

    always_ff @(posedge clk) begin
      coef_re <= table_re;
      coef_im <= table_im;
    end

    dmttx_cmul #(
      .A_BITS   (Y_BITS),
      .SHIFT    (16),
      .OUT_BITS (POINT_BITS)
    ) u_cmul (
      .clk     (clk),
      .a_re    (signed'(y_re[b])),
      .a_im    (signed'(y_im[b])),
      .c_re    (coef_re),
      .c_im    (coef_im),
      .p_re    (product_re[b]),
      .p_im    (product_im[b]),
      .clamped (product_clamp[b])
    );
  end

  // Tags follow the multiplier
  logic                 product_valid [1:4];
  logic [BEAT_BITS-1:0] product_beat  [1:4];
  logic [4:0]           product_tag   [1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 4; i++) begin
        product_valid[i] <= 1'b0;
      end
    end else begin
      product_valid[1] <= y_valid;
      for (int i = 2; i <= 4; i++) begin
        product_valid[i] <= product_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    product_beat[1] <= y_beat;
    product_tag[1]  <= y_tag;
    for (int i = 2; i <= 4; i++) begin
      product_beat[i] <= product_beat[i-1];
      product_tag[i]  <= product_tag[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // MID writes
  // ---------------------------------------------------------------------------

  logic                 last_valid;
  logic [BEAT_BITS-1:0] last_beat;
  logic [3:0]           last_k1;
  logic                 last_frame;

  assign last_valid = product_valid[4];
  assign last_beat  = product_beat[4];
  assign last_k1    = product_tag[4][3:0];
  assign last_frame = product_tag[4][4];

  logic [POINTS-1:0][1:0] store_bank;
  logic [POINTS-1:0][4:0] store_addr;

  for (genvar b = 0; b < POINTS; b++) begin : g_store
    assign store_bank[b] = mid_bank(last_k1, lane_n(b, last_beat));
    assign store_addr[b] = mid_addr(last_k1, lane_n(b, last_beat));
  end

  logic [3:0][5:0]  write_addr;
  logic [3:0][27:0] write_word;
  logic [3:0]       write_low;
  logic [3:0]       write_high;
  logic [3:0]       write_en;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < POINTS; b++) begin
        if (store_bank[b] == 2'(j)) begin
          write_addr[j] <= {last_frame, store_addr[b]};
          write_word[j] <= {product_im[b], product_re[b]};
        end
      end
      write_low[j]  <= !last_k1[3];
      write_high[j] <= last_k1[3];
    end
  end

  // Every bank takes a write in each cycle at four points, two of them at two
  if (POINTS == 4) begin : g_write_en
    assign write_en = {4{last_valid}};
  end else begin : g_write_en
    always_comb begin
      write_en = '0;
      for (int b = 0; b < POINTS; b++) begin
        write_en[store_bank[b]] = last_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_wr_en <= '0;
    end else begin
      mid_wr_en <= write_en;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_mid_port
    assign mid_wr_addr[j] = write_addr[j];
    assign mid_wr_data[j] = {8'd0, write_word[j], write_word[j]};
    assign mid_wr_mask[j] = {8'd0, {28{write_high[j]}}, {28{write_low[j]}}};
  end

  // ---------------------------------------------------------------------------
  // Hand-over and events
  // ---------------------------------------------------------------------------

  // done leads the last MID write by one cycle
  assign done       = last_valid && last_k1 == 4'd15 && last_beat == '1;
  assign done_frame = last_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_sat <= 1'b0;
    end else begin
      ev_sat <= last_valid && |product_clamp;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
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

  a_restart: assert property (@(posedge clk) disable iff (rst || !reset_seen) read_go |-> !read_active);

  for (genvar r = 0; r < POINTS; r++) begin : g_check_lane
    for (genvar s = r + 1; s < POINTS; s++) begin : g_check_pair
      a_pair_banks: assert property (@(posedge clk) disable iff (rst || !reset_seen)
        read_active && !lane_zero[r] && !lane_zero[s] |-> lane_bank[r] != lane_bank[s]);
      a_mid_banks: assert property (@(posedge clk) disable iff (rst || !reset_seen)
        last_valid |-> store_bank[r] != store_bank[s]);
    end
  end

endmodule
