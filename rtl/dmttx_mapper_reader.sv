// ============================================================================
// dmttx_mapper_reader.sv    tone table reads ahead of the mapper
// ============================================================================

module dmttx_mapper_reader #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             restart,
  input  logic [2:0]       restart_profile,
  input  logic [4:0]       restart_final,
  input  logic             take,

  output logic [1:0]       tt_rd_en,
  output logic [6:0]       tt_rd_addr,
  input  logic [1:0][63:0] tt_rd_data,

  output logic             entry_valid,
  output logic             next_valid,
  output logic [4:0]       entry_group,
  output logic [2:0]       entry_profile,
  output logic [4:0]       entry_final,
  output logic             entry_last,
  output logic             entry_before_last,
  output logic [3:0][2:0]  entry_order,
  output logic [4:0][4:0]  entry_offset,
  output logic [3:0][11:0] entry_gain
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // Reads run up to DEPTH groups ahead and cross into the next symbol, after
  // the final group, on the profile of the symbol before it. A marked symbol
  // on another profile or final group restarts them, and so does the first
  // marked symbol after a reset.
  logic [4:0]          issue_group;
  logic [2:0]          issue_profile;
  logic [4:0]          issue_final;
  logic [2:0]          profile_now;
  logic [4:0]          final_now;
  logic                fixed;
  logic [2:0]          fixed_profile;
  logic [4:0]          fixed_final;
  logic [PTR_BITS:0]   credit;
  logic                issue;
  logic                pop;

  assign profile_now = fixed ? fixed_profile : issue_profile;
  assign final_now   = fixed ? fixed_final : issue_final;
  assign issue       = ~restart & (credit < (PTR_BITS+1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_group   <= '0;
      issue_profile <= '0;
      issue_final   <= 5'd1;
      fixed         <= 1'b0;
      fixed_profile <= '0;
      fixed_final   <= 5'd1;
      credit        <= '0;
      tt_rd_en      <= '0;
      tt_rd_addr    <= '0;
    end else if (restart) begin
      issue_group   <= '0;
      fixed         <= 1'b1;
      fixed_profile <= restart_profile;
      fixed_final   <= restart_final;
      credit        <= '0;
      tt_rd_en      <= '0;
    end else begin
      credit   <= credit + (PTR_BITS+1)'(issue) - (PTR_BITS+1)'(pop);
      tt_rd_en <= '0;
      if (issue) begin
        issue_group   <= (issue_group == final_now) ? 5'd0 : issue_group + 5'd1;
        issue_profile <= profile_now;
        issue_final   <= final_now;
        tt_rd_en      <= profile_now[2] ? 2'b10 : 2'b01;
        tt_rd_addr    <= {profile_now[1:0], issue_group};
        if (issue_group == '0) begin
          fixed <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads in flight
  // ---------------------------------------------------------------------------

  logic [3:1]      flight_valid;
  logic [3:1][4:0] flight_group;
  logic [3:1][2:0] flight_profile;
  logic [3:1][4:0] flight_final;
  logic [4:0]      read_final;

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[2:1], |tt_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    flight_group   <= {flight_group[2:1], tt_rd_addr[4:0]};
    flight_profile <= {flight_profile[2:1], {tt_rd_en[1], tt_rd_addr[6:5]}};
    flight_final   <= {flight_final[2:1], read_final};
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_final <= final_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry queue
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][59:0] queue_word;
  logic [DEPTH-1:0][4:0]  queue_group;
  logic [DEPTH-1:0][2:0]  queue_profile;
  logic [DEPTH-1:0][4:0]  queue_final;
  logic [PTR_BITS:0]      write_ptr;
  logic [PTR_BITS:0]      read_ptr;
  logic                   queue_empty;
  logic [59:0]            return_word;

  assign return_word = tt_rd_data[flight_profile[3][2]][59:0];
  assign queue_empty = (write_ptr == read_ptr);
  assign next_valid  = ~queue_empty;

  always_ff @(posedge clk) begin
    if (flight_valid[3]) begin
      queue_word[write_ptr[PTR_BITS-1:0]]    <= return_word;
      queue_group[write_ptr[PTR_BITS-1:0]]   <= flight_group[3];
      queue_profile[write_ptr[PTR_BITS-1:0]] <= flight_profile[3];
      queue_final[write_ptr[PTR_BITS-1:0]]   <= flight_final[3];
    end
  end

  assign pop = ~queue_empty & (~entry_valid | take);

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (flight_valid[3]) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry decode
  // ---------------------------------------------------------------------------

  logic [59:0]      head_word;
  logic [4:0]       head_group;
  logic [4:0]       head_final;
  logic [3:0][2:0]  head_order;
  logic [4:0][4:0]  head_offset;

  assign head_word  = queue_word[read_ptr[PTR_BITS-1:0]];
  assign head_group = queue_group[read_ptr[PTR_BITS-1:0]];
  assign head_final = queue_final[read_ptr[PTR_BITS-1:0]];

  // Order code 7 maps as 0, and tone 0 carries no bits
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      head_order[t] = head_word[15*t+12 +: 3];
      if ((head_order[t] == 3'd7) | ((t == 0) & (head_group == '0))) begin
        head_order[t] = 3'd0;
      end
    end
  end

  assign head_offset[0] = '0;
  assign head_offset[1] = 5'(head_order[0]);
  assign head_offset[2] = head_offset[1] + 5'(head_order[1]);
  assign head_offset[3] = head_offset[2] + 5'(head_order[2]);
  assign head_offset[4] = head_offset[3] + 5'(head_order[3]);

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      entry_valid <= 1'b0;
    end else if (pop) begin
      entry_valid <= 1'b1;
    end else if (take) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_group       <= head_group;
      entry_profile     <= queue_profile[read_ptr[PTR_BITS-1:0]];
      entry_final       <= head_final;
      entry_last        <= head_group == head_final;
      entry_before_last <= head_group + 5'd1 == head_final;
      entry_order       <= head_order;
      entry_offset      <= head_offset;
      for (int t = 0; t < 4; t++) begin
        entry_gain[t] <= head_word[15*t +: 12];
      end
    end
  end

endmodule
