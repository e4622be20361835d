// ============================================================================
// dmttx_status_events.sv    core event toggles into the register domain
// ============================================================================

module dmttx_status_events #(
  parameter int COUNT = 5
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [COUNT-1:0] event_pulse,

  input  logic             clk,
  input  logic             core_reset_recent,
  output logic [COUNT-1:0] event_seen
);

  logic [COUNT-1:0] toggle;
  logic [COUNT-1:0] toggle_returned;
  logic [COUNT-1:0] toggle_seen;
  logic [COUNT-1:0] toggle_last;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // A toggle moves again only once the register side has returned its last
  // value. Pulses in between are kept in pending, because two flips inside
  // one register clock period would cancel.
  logic [COUNT-1:0] pending;
  logic [COUNT-1:0] send;

  assign send = (pending | event_pulse) & ~(toggle ^ toggle_returned);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      toggle  <= '0;
      pending <= '0;
    end else begin
      toggle  <= toggle ^ send;
      pending <= (pending | event_pulse) & ~send;
    end
  end

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------

  // A core reset returns every toggle to 0, so the only change it makes is a
  // fall, which is dropped while the register side sees the core reset. A
  // genuine event after the reset is a rise and is always taken, and a second
  // one cannot arrive before the window has closed. The last value is kept
  // through a register reset for the same reason.
  for (genvar e = 0; e < COUNT; e++) begin : g_event
    dmttx_sync #(
      .STAGES (3)
    ) u_sync (
      .clk      (clk),
      .data_in  (toggle[e]),
      .data_out (toggle_seen[e])
    );

    dmttx_sync u_return_sync (
      .clk      (core_clk),
      .data_in  (toggle_last[e]),
      .data_out (toggle_returned[e])
    );
  end

  always_ff @(posedge clk) begin
    toggle_last <= toggle_seen;
  end

  assign event_seen = (toggle_seen ^ toggle_last) & ~({COUNT{core_reset_recent}} & ~toggle_seen);

endmodule
