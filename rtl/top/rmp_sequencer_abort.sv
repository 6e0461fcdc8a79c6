// Abort unit: ends one aborting peer at a time in the reorder window and both of its ports.
module rmp_sequencer_abort #(
  parameter int GUARD_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CHANNELS
  input  logic [3:0]  pending_valid,
  input  logic [23:0] pending_peer,
  output logic [3:0]  pending_clear,
  output logic [3:0]  unit_valid,
  output logic        unit_close,
  input  logic [3:0]  unit_done,
  input  logic [63:0] unit_send,
  input  logic [31:0] unit_session,
  output logic [3:0]  drain_active,
  input  logic [3:0]  drain_clear,
  output logic [3:0]  release_valid,
  output logic [7:0]  release_session,

  // REORDER WINDOW
  output logic        abort_valid,
  output logic [1:0]  abort_channel,
  output logic [5:0]  abort_peer,
  output logic [15:0] abort_end,
  input  logic        abort_done,

  // PARTITIONS
  output logic [7:0]  notify_valid,
  output logic [47:0] notify_peer,
  output logic [63:0] notify_session
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    REORDER,
    DRAIN,
    GUARD,
    CLOSE
  } step_t;

  step_t       step;
  logic [1:0]  channel;
  logic [5:0]  unit_peer;
  logic [3:0]  channel_select;
  logic [7:0]  session;
  logic [4:0]  guard_count;
  logic        pick;
  logic [1:0]  pick_channel;
  logic        record_clock;

  // PICK
  always_comb begin
    pick_channel = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (pending_valid[index])
        pick_channel = 2'(index);
    end
  end

  assign pick           = (step == IDLE) & |pending_valid;
  assign pending_clear  = {3'd0, pick} << pick_channel;
  assign channel_select = 4'd1 << channel;

  // SEQUENCE
  // The peer's state is read once it is aborting, so its send sequence is
  // final. Its frame being sent on this side finishes, and a frame still
  // waiting for a credit is dropped, before dn_abort goes out. The guard lets
  // any retry-limit report raised before dn_abort come back and be filtered
  // before the peer can be opened again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step        <= IDLE;
      guard_count <= '0;
    end else begin
      case (step)
        IDLE:    if (pick) step <= READ;
        READ:    if (unit_done[channel]) step <= REORDER;
        REORDER: if (abort_done) step <= DRAIN;
        DRAIN:   if (drain_clear[channel]) step <= GUARD;
        GUARD:   if (guard_count == 5'(GUARD_CYCLES - 1)) step <= CLOSE;
        CLOSE:   if (unit_done[channel]) step <= IDLE;
        default: step <= IDLE;
      endcase
      guard_count <= (step == GUARD) ? guard_count + 5'd1 : 5'd0;
    end
  end

  rmp_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (pick | ((step == READ) & unit_done[channel])),
    .test_enable(scan_en),
    .gated_clk  (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (step == IDLE) begin
      channel   <= pick_channel;
      unit_peer <= pending_peer[6*pick_channel +: 6];
    end else begin
      abort_end <= unit_send[16*channel +: 16];
      session   <= unit_session[8*channel +: 8];
    end
  end

  // unit_valid and unit_close are set on the way into READ and CLOSE, like
  // drain_active, because they lead the channels' issue choice
  logic closing;

  assign closing = (step == GUARD) & (guard_count == 5'(GUARD_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= '0;
      unit_close <= 1'b0;
    end else if (pick) begin
      unit_valid <= pending_clear;
      unit_close <= 1'b0;
    end else if (((step == READ) || (step == CLOSE)) && !unit_done[channel]) begin
      unit_valid <= channel_select;
      unit_close <= step == CLOSE;
    end else if (closing) begin
      unit_valid <= channel_select;
      unit_close <= 1'b1;
    end else begin
      unit_valid <= '0;
      unit_close <= 1'b0;
    end
  end

  // REORDER WINDOW
  assign abort_valid   = step == REORDER;
  assign abort_channel = channel;
  assign abort_peer    = unit_peer;

  // PARTITIONS
  logic drained;

  assign drained = (step == DRAIN) & drain_clear[channel];

  // drain_active is held in its own register, set on the way into DRAIN,
  // because it gates the ports' frame start on its way to the band stages
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_active <= '0;
    else if (((step == REORDER) && abort_done) || ((step == DRAIN) && !drain_clear[channel]))
      drain_active <= channel_select;
    else
      drain_active <= '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      notify_valid <= '0;
    else
      notify_valid <= drained ? {channel_select, channel_select} : 8'd0;
  end

  // One copy per port, kept apart, so each drives a single band stage
  (* keep *)
  always_ff @(posedge clk) begin
    notify_peer    <= {8{unit_peer}};
    notify_session <= {8{session}};
  end

`ifndef SYNTHESIS
  logic [7:0] reset_history = '1;
  logic       reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (drain_active == ((step == DRAIN) ? channel_select : 4'd0))
        else $error("drain register out of step with the abort unit");
      assert (unit_valid == (((step == READ) || (step == CLOSE)) ? channel_select : 4'd0) && unit_close == (step == CLOSE))
        else $error("unit registers out of step with the abort unit");
    end
  end
`endif

  assign release_valid   = closing ? channel_select : 4'd0;
  assign release_session = session;

endmodule
