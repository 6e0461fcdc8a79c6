// One arrival lane of the reorder window, from the pick to the decision two cycles later.
module rmp_reorder_lane (
  input  logic             clk,
  input  logic             rst_n,

  // PICK
  input  logic             pick_valid,
  input  logic [1:0]       pick_channel,
  input  logic [5:0]       pick_peer,
  input  logic [15:0]      pick_sequence,
  input  logic [7:0]       pick_session,
  input  logic             pick_store,
  input  logic             pick_error,

  // BANK STATE
  input  logic [3:0][5:0]  candidate_peer,  // peer of each channel's write-back this cycle, if any
  input  logic [3:0]       recent_valid,    // write-back presented in the previous cycle
  input  logic [3:0][5:0]  recent_peer,
  input  logic [3:0][56:0] recent_entry,
  input  logic [3:0][56:0] previous_entry,  // write-back presented two cycles ago
  input  logic [3:0][56:0] bank_entry,      // bank data registered in the cycle after the read
  input  logic             tag_available,

  // DECISION
  output logic             active,
  output logic [1:0]       channel,
  output logic [5:0]       peer,
  output logic [15:0]      frame_sequence,
  output logic             store,
  output logic             error,
  output logic             write,
  output logic [56:0]      write_entry,
  output logic             deliver,
  output logic [4:0]       run,
  output logic             payload,
  output logic             hold,
  output logic             owed,
  output logic             drop,
  output logic [5:0]       advance
);

  // FIRST STAGE
  logic        first_valid;
  logic [1:0]  first_channel;
  logic [5:0]  first_peer;
  logic [15:0] first_sequence;
  logic [7:0]  first_session;
  logic        first_store;
  logic        first_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    first_channel  <= pick_channel;
    first_peer     <= pick_peer;
    first_sequence <= pick_sequence;
    first_session  <= pick_session;
    first_store    <= pick_store;
    first_error    <= pick_error;
  end

  // FORWARDING SELECTS
  // The peer of a write-back is known a cycle before the write itself, so the
  // compares are made here and only the write's valid is left for the decision.
  logic match_recent;
  logic match_previous;

  always_ff @(posedge clk) begin
    match_recent   <= first_peer == candidate_peer[first_channel];
    match_previous <= recent_valid[first_channel] & (first_peer == recent_peer[first_channel]);
  end

  // SECOND STAGE
  logic [7:0] frame_session;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else
      active <= first_valid;
  end

  always_ff @(posedge clk) begin
    channel        <= first_channel;
    peer           <= first_peer;
    frame_sequence <= first_sequence;
    frame_session  <= first_session;
    store          <= first_store;
    error          <= first_error;
  end

  // FORWARDED ENTRY
  logic [56:0] entry;
  logic        entry_open;
  logic [7:0]  entry_session;
  logic [31:0] entry_map;
  logic [15:0] entry_expected;

  always_comb begin
    if (match_recent & recent_valid[channel])
      entry = recent_entry[channel];
    else if (match_previous)
      entry = previous_entry[channel];
    else
      entry = bank_entry[channel];
  end

  assign entry_expected = entry[15:0];
  assign entry_map      = entry[47:16];
  assign entry_session  = entry[55:48];
  assign entry_open     = entry[56];

  // POSITION IN THE WINDOW
  logic [15:0] distance;
  logic        in_order;
  logic        ahead;
  logic        behind;
  logic [4:0]  offset;
  logic        held;
  logic        usable;

  assign distance = frame_sequence - entry_expected;
  assign in_order = distance == 16'd0;
  assign ahead    = (distance != 16'd0) & (distance < 16'd32);
  assign behind   = distance[15];
  assign offset   = distance[4:0] - 5'd1;
  assign held     = entry_map[offset];
  assign usable   = active & entry_open & (frame_session == entry_session);
  assign payload  = ~store & ~error;

  // HELD RUN
  always_comb begin
    run = 5'd31;
    for (int position = 30; position >= 0; position--) begin
      if (!entry_map[position])
        run = 5'(position);
    end
  end

  logic [5:0]  step;
  logic [31:0] run_map;
  logic [15:0] run_expected;

  assign step         = {1'b0, run} + 6'd1;
  assign run_map      = entry_map >> step;
  assign run_expected = frame_sequence + 16'(step);

  // OUTCOME
  logic duplicate;

  assign duplicate  = usable & (behind | (ahead & held));
  assign deliver    = usable & in_order;
  assign hold       = usable & ahead & ~held & tag_available;
  assign drop       = usable & ~in_order & ~behind & ~(ahead & held) & ~hold;
  assign write      = deliver | hold;
  assign owed       = duplicate | deliver | hold;
  assign advance    = deliver ? step : 6'd0;

  always_comb begin
    if (deliver)
      write_entry = {entry_open, entry_session, run_map, run_expected};
    else
      write_entry = {entry_open, entry_session, entry_map | (32'd1 << offset), entry_expected};
  end

endmodule
