// ============================================================================
// dmttx_pass2.sv    IFFT pass 2, MID banks to OUT banks
// ============================================================================

module dmttx_pass2 #(
  parameter int POINTS = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic              start_frame,

  output logic [3:0]        mid_rd_en,
  output logic [3:0][5:0]   mid_rd_addr,
  input  logic [3:0][63:0]  mid_rd_data,

  output logic [3:0]        out_wr_en,
  output logic [3:0][5:0]   out_wr_addr,
  output logic [3:0][63:0]  out_wr_data,
  output logic [3:0][63:0]  out_wr_mask,

  output logic              out_start,
  output logic              out_frame,
  output logic              ev_sat
);

  import dmttx_pkg::*;

  localparam int X_BITS      = POINT_BITS;
  localparam int Y_BITS      = POINT_BITS + 5;
  localparam int FETCH_DELAY = 4;

  // A group of 16 points takes BEATS cycles
  localparam int BEATS      = 16 / POINTS;
  localparam int BEAT_BITS  = $clog2(BEATS);
  localparam int LANE_BITS  = $clog2(POINTS);
  localparam int COUNT_BITS = 4 + BEAT_BITS;

  // Output lane b of beat {a, h} holds n1 = a + 4 (b BEATS/4 + h), where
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

  logic                  read_active;
  logic [COUNT_BITS-1:0] read_count;
  logic                  read_frame;
  logic [3:0]            read_n2;
  logic [BEAT_BITS-1:0]  read_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count  <= '0;
    end else if (start) begin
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
    end else if (start) begin
      read_frame <= start_frame;
    end
  end

  assign read_n2   = read_count[COUNT_BITS-1 -: 4];
  assign read_beat = read_count[BEAT_BITS-1:0];

  // ---------------------------------------------------------------------------
  // MID requests
  // ---------------------------------------------------------------------------

  // Lane r reads Y[k1][n2] with k1 = POINTS beat + r
  logic [POINTS-1:0][1:0] lane_bank;
  logic [POINTS-1:0][4:0] lane_addr;

  for (genvar r = 0; r < POINTS; r++) begin : g_request
    assign lane_bank[r] = mid_bank({read_beat, LANE_BITS'(r)}, read_n2);
    assign lane_addr[r] = mid_addr({read_beat, LANE_BITS'(r)}, read_n2);
  end

  logic [3:0][5:0] request_addr;
  logic [3:0]      request_en;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request_addr[b] = '0;
      for (int r = 0; r < POINTS; r++) begin
        if (lane_bank[r] == 2'(b)) begin
          request_addr[b] = {read_frame, lane_addr[r]};
        end
      end
    end
  end

  // Every bank is read in each cycle at four points, two of them at two
  if (POINTS == 4) begin : g_request_en
    assign request_en = {4{read_active}};
  end else begin : g_request_en
    always_comb begin
      request_en = '0;
      for (int r = 0; r < POINTS; r++) begin
        request_en[lane_bank[r]] = read_active;
      end
    end
  end

  // Bus register towards the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      mid_rd_en <= '0;
    end else begin
      mid_rd_en <= request_en;
    end
  end

  always_ff @(posedge clk) begin
    mid_rd_addr <= request_addr;
  end

  // ---------------------------------------------------------------------------
  // Request tags, aligned with the returning data
  // ---------------------------------------------------------------------------

  logic                   fetch_valid [FETCH_DELAY+1];
  logic [3:0]             fetch_n2    [FETCH_DELAY+1];
  logic [BEAT_BITS-1:0]   fetch_beat  [FETCH_DELAY+1];
  logic                   fetch_frame [FETCH_DELAY+1];
  logic [POINTS-1:0][1:0] fetch_bank  [FETCH_DELAY+1];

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
    fetch_n2[0]    <= read_n2;
    fetch_beat[0]  <= read_beat;
    fetch_frame[0] <= read_frame;
    fetch_bank[0]  <= lane_bank;
    for (int i = 1; i <= FETCH_DELAY; i++) begin
      fetch_n2[i]    <= fetch_n2[i-1];
      fetch_beat[i]  <= fetch_beat[i-1];
      fetch_frame[i] <= fetch_frame[i-1];
      fetch_bank[i]  <= fetch_bank[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Bus register from the banks
  // ---------------------------------------------------------------------------

  // At two points each lane picks its bank before the register, as in pass 1
  logic [POINTS-1:0][55:0] lane_word;

  if (POINTS == 4) begin : g_bus
    logic [3:0][55:0] mid_word;

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        mid_word[b] <= mid_rd_data[b][55:0];
      end
    end

    for (genvar r = 0; r < 4; r++) begin : g_lane
      assign lane_word[r] = mid_word[fetch_bank[FETCH_DELAY][r]];
    end
  end else begin : g_bus
    always_ff @(posedge clk) begin
      for (int r = 0; r < POINTS; r++) begin
        lane_word[r] <= mid_rd_data[fetch_bank[FETCH_DELAY-1][r]][55:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane select
  // ---------------------------------------------------------------------------

  logic [POINTS-1:0][X_BITS-1:0] point_re;
  logic [POINTS-1:0][X_BITS-1:0] point_im;
  logic                          point_valid;
  logic [BEAT_BITS-1:0]          point_beat;
  logic [4:0]                    point_tag;

  // k1 sits in the upper half for k1 >= 8
  for (genvar r = 0; r < POINTS; r++) begin : g_select
    logic [55:0] word;
    logic [27:0] half;

    assign word = lane_word[r];
    assign half = fetch_beat[FETCH_DELAY][BEAT_BITS-1] ? word[55:28] : word[27:0];

    always_ff @(posedge clk) begin
      point_re[r] <= half[13:0];
      point_im[r] <= half[27:14];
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
    point_tag  <= {fetch_frame[FETCH_DELAY], fetch_n2[FETCH_DELAY]};
  end

  // ---------------------------------------------------------------------------
  // 16-point transforms over k1
  // ---------------------------------------------------------------------------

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
      .early_valid (),
      .early_a     (),
      .early_tag   (),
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
      .early_valid (),
      .early_beat  (),
      .early_tag   (),
      .out_valid   (y_valid),
      .out_beat    (y_beat),
      .out_tag     (y_tag),
      .out_re      (y_re),
      .out_im      (y_im)
    );
  end

  // ---------------------------------------------------------------------------
  // Scaling
  // ---------------------------------------------------------------------------

  logic [POINTS-1:0][SAMPLE_BITS-1:0] sample_re;
  logic [POINTS-1:0][SAMPLE_BITS-1:0] sample_im;
  logic [POINTS-1:0]                  sample_clamp;
  logic                               sample_valid;
  logic [BEAT_BITS-1:0]               sample_beat;
  logic [3:0]                         sample_n2;
  logic                               sample_frame;

  for (genvar b = 0; b < POINTS; b++) begin : g_scale
    logic signed [SAMPLE_BITS-1:0] round_re;
    logic signed [SAMPLE_BITS-1:0] round_im;
    logic                          clamp_re;
    logic                          clamp_im;

    dmttx_round #(
      .IN_BITS  (Y_BITS),
      .SHIFT    (2),
      .OUT_BITS (SAMPLE_BITS)
    ) u_round_re (
      .value   (signed'(y_re[b])),
      .result  (round_re),
      .clamped (clamp_re)
    );

    dmttx_round #(
      .IN_BITS  (Y_BITS),
      .SHIFT    (2),
      .OUT_BITS (SAMPLE_BITS)
    ) u_round_im (
      .value   (signed'(y_im[b])),
      .result  (round_im),
      .clamped (clamp_im)
    );

    always_ff @(posedge clk) begin
      sample_re[b]    <= round_re;
      sample_im[b]    <= round_im;
      sample_clamp[b] <= clamp_re | clamp_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_beat  <= y_beat;
    sample_n2    <= y_tag[3:0];
    sample_frame <= y_tag[4];
  end

  // ---------------------------------------------------------------------------
  // OUT writes
  // ---------------------------------------------------------------------------

  // Lane b holds z[16 n1 + n2], in word m = n >> 1
  logic [POINTS-1:0][1:0] store_bank;
  logic [POINTS-1:0][4:0] store_addr;

  for (genvar b = 0; b < POINTS; b++) begin : g_store
    logic [6:0] word_index;

    assign word_index    = {lane_n(b, sample_beat), sample_n2[3:1]};
    assign store_bank[b] = out_bank(word_index);
    assign store_addr[b] = out_addr(word_index);
  end

  logic [3:0][5:0]  write_addr;
  logic [3:0][27:0] write_word;
  logic [3:0]       write_low;
  logic [3:0]       write_high;
  logic [3:0]       write_en;
  logic             write_last;
  logic             write_frame;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < POINTS; b++) begin
        if (store_bank[b] == 2'(j)) begin
          write_addr[j] <= {sample_frame, store_addr[b]};
          write_word[j] <= {sample_im[b], sample_re[b]};
        end
      end
      write_low[j]  <= !sample_n2[0];
      write_high[j] <= sample_n2[0];
    end
    write_frame <= sample_frame;
  end

  // Every bank takes a write in each cycle at four points, two of them at two
  if (POINTS == 4) begin : g_write_en
    assign write_en = {4{sample_valid}};
  end else begin : g_write_en
    always_comb begin
      write_en = '0;
      for (int b = 0; b < POINTS; b++) begin
        write_en[store_bank[b]] = sample_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_wr_en  <= '0;
      write_last <= 1'b0;
    end else begin
      out_wr_en  <= write_en;
      write_last <= sample_valid && sample_n2 == 4'd15 && sample_beat == '1;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_out_port
    assign out_wr_addr[j] = write_addr[j];
    assign out_wr_data[j] = {8'd0, write_word[j], write_word[j]};
    assign out_wr_mask[j] = {8'd0, {28{write_high[j]}}, {28{write_low[j]}}};
  end

  // ---------------------------------------------------------------------------
  // Hand-over and events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_start <= 1'b0;
      ev_sat    <= 1'b0;
    end else begin
      out_start <= write_last;
      ev_sat    <= sample_valid && |sample_clamp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_frame <= 1'b0;
    end else if (write_last) begin
      out_frame <= write_frame;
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

  a_restart: assert property (@(posedge clk) disable iff (rst || !reset_seen) start |-> !read_active);

  for (genvar r = 0; r < POINTS; r++) begin : g_check_lane
    for (genvar s = r + 1; s < POINTS; s++) begin : g_check_pair
      a_mid_banks: assert property (@(posedge clk) disable iff (rst || !reset_seen)
        read_active |-> lane_bank[r] != lane_bank[s]);
      a_out_banks: assert property (@(posedge clk) disable iff (rst || !reset_seen)
        sample_valid |-> store_bank[r] != store_bank[s]);
    end
  end

endmodule
