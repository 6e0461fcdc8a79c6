// Abort of one peer: closing write-back and the run of errors for its outstanding requests.
module rmp_reorder_abort (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SEQUENCER
  input  logic             abort_valid,
  input  logic [1:0]       abort_channel,
  input  logic [5:0]       abort_peer,
  input  logic [15:0]      abort_end,
  output logic             abort_done,
  output logic             accepted,

  // BANK READ
  output logic             read_request,
  output logic [3:0]       read_blocking,   // one-hot copy of the request and its channel
  output logic [5:0]       read_peer,
  input  logic             read_grant,

  // BANK STATE, BY CHANNEL
  input  logic [3:0][56:0] bank_data,
  input  logic [3:0]       unit_valid,      // write-backs presented in this cycle, by source
  input  logic [3:0][1:0]  unit_channel,
  input  logic [3:0][5:0]  unit_peer,
  input  logic [3:0][56:0] unit_entry,
  input  logic [3:0]       now_valid,       // and by channel
  input  logic [3:0][5:0]  now_peer,
  input  logic [3:0]       recent_valid,
  input  logic [3:0][5:0]  recent_peer,
  input  logic [3:0][56:0] recent_entry,
  input  logic [3:0][56:0] previous_entry,

  // DECIDING OPERATION
  output logic             busy,            // between the bank read and the outcome

  // OUTCOME
  output logic             active,
  output logic [3:0]       active_select,   // one-hot copy of active and channel
  output logic [1:0]       channel,
  output logic [5:0]       peer,
  output logic [56:0]      write_entry,
  output logic [15:0]      first_sequence,
  output logic [5:0]       error_count,

  // WALKER
  input  logic             finished
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FIRST,
    SECOND,
    WAIT
  } step_t;

  step_t       step;
  logic [15:0] end_sequence;

  // SEQUENCE
  // The request is held until abort_done, so it is not taken again in the
  // cycle of the done pulse.
  assign accepted = (step == IDLE) & abort_valid & ~abort_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step       <= IDLE;
      abort_done <= 1'b0;
    end else begin
      abort_done <= (step == WAIT) & finished;
      case (step)
        IDLE:    if (accepted) step <= READ;
        READ:    if (read_grant) step <= FIRST;
        FIRST:   step <= SECOND;
        SECOND:  step <= WAIT;
        WAIT:    if (finished) step <= IDLE;
        default: step <= IDLE;
      endcase
    end
  end

  logic request_clock;

  rmp_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (accepted),
    .test_enable(scan_en),
    .gated_clk  (request_clock)
  );

  always_ff @(posedge request_clock) begin
    channel      <= abort_channel;
    peer         <= abort_peer;
    end_sequence <= abort_end;
  end

  // The read request is also kept one-hot by channel, so the arbiters'
  // spacing takes it from flops.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_blocking <= 4'd0;
    else if (accepted)
      read_blocking <= 4'd1 << abort_channel;
    else if (read_grant)
      read_blocking <= 4'd0;
  end

  assign read_request = step == READ;
  assign read_peer    = peer;
  assign busy         = (step == FIRST) | (step == SECOND) | active;

  // FORWARDING SELECTS
  logic        match_recent;
  logic        match_previous;
  logic [56:0] bank_entry;

  always_ff @(posedge clk) begin
    match_recent   <= now_valid[channel] & (now_peer[channel] == peer);
    match_previous <= recent_valid[channel] & (recent_peer[channel] == peer);
    bank_entry     <= bank_data[channel];
  end

  // DECISION
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] entry;  // only expected and session are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] outstanding;

  logic [3:0] unit_match;

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    assign unit_match[unit] = unit_valid[unit] & (unit_channel[unit] == channel) & (unit_peer[unit] == peer);
  end

  always_comb begin
    if (|unit_match) begin
      entry = 57'd0;
      for (int unit = 0; unit < 4; unit++)
        entry = entry | (unit_entry[unit] & {57{unit_match[unit]}});
    end else if (match_recent)
      entry = recent_entry[channel];
    else if (match_previous)
      entry = previous_entry[channel];
    else
      entry = bank_entry;
  end

  // OUTCOME
  // The entry found is registered, and the errors are counted from it.
  logic [7:0] session;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      active_select <= 4'd0;
    end else begin
      active        <= step == SECOND;
      active_select <= (step == SECOND) ? (4'd1 << channel) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    first_sequence <= entry[15:0];
    session        <= entry[55:48];
  end

  assign outstanding = end_sequence - first_sequence;
  assign error_count = (outstanding <= 16'd32) ? outstanding[5:0] : 6'd0;
  assign write_entry = {1'b0, session, 32'd0, end_sequence};

  // READ REQUEST CHECK
`ifndef SYNTHESIS
  logic [7:0] reset_history = '1;
  logic       reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (read_blocking == ((step == READ) ? (4'd1 << channel) : 4'd0))
        else $error("one-hot abort read request differs from its step");
  end
`endif

endmodule
