// One arrival lane of the reorder window, from the pick to the registered outcome of its decision.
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

  // BANK STATE, BY CHANNEL
  input  logic [3:0][56:0] bank_data,       // macro read data, in the cycle after the read
  input  logic [3:0]       ahead_valid,     // the operation deciding in this cycle
  input  logic [3:0][5:0]  ahead_peer,
  input  logic [3:0][15:0] ahead_sequence,
  input  logic [3:0][15:0] ahead_expected,  // its expected sequence unless it delivers
  input  logic [3:0]       now_valid,       // write-back presented in this cycle
  input  logic [3:0][5:0]  now_peer,
  input  logic [3:0][56:0] now_entry,
  input  logic [3:0]       now_delivered,
  input  logic [3:0][4:0]  now_run,
  input  logic [3:0]       recent_valid,    // presented one cycle ago
  input  logic [3:0][5:0]  recent_peer,
  input  logic [3:0][56:0] recent_entry,
  input  logic [3:0][56:0] previous_entry,  // presented two cycles ago

  // DECISION RESOURCES
  input  logic             tag_available,
  input  logic [5:0]       tag_index,
  input  logic [3:0]       crowded,         // the port of this half holds a whole frame behind the picked one

  // DECIDING OPERATION
  output logic [3:0][1:0]  pending,         // operations of each channel in this lane, for list room
  output logic             deciding,
  output logic [1:0]       deciding_channel,
  output logic [5:0]       deciding_peer,
  output logic [15:0]      deciding_sequence,
  output logic [15:0]      deciding_expected,

  // OUTCOME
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
  output logic             kept,            // payload stays in its frame register for the walker
  output logic             written,         // payload goes to the macros: held, or spilled at once
  output logic             tag_write,
  output logic [5:0]       tag_written,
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

  // DISTANCES
  // The distance to expected is formed here against every entry that the
  // decision may forward from, so the decision only selects one. Against
  // the operation deciding now, both of its outcomes are prepared: expected
  // unchanged, or moved past a delivered frame and its held run.
  logic [15:0] bank_distance;
  logic [15:0] recent_distance;
  logic [15:0] previous_distance;
  logic [15:0] ahead_distance;
  logic [15:0] after_distance;
  logic [56:0] bank_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] now_row;     // only expected is compared here
  logic [56:0] recent_row;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bank_row          = bank_data[first_channel];
  assign now_row           = now_entry[first_channel];
  assign recent_row        = recent_entry[first_channel];
  assign bank_distance     = first_sequence - bank_row[15:0];
  assign recent_distance   = first_sequence - now_row[15:0];
  assign previous_distance = first_sequence - recent_row[15:0];
  assign ahead_distance    = first_sequence - ahead_expected[first_channel];
  assign after_distance    = first_sequence - ahead_sequence[first_channel] - 16'd1;

  // SECOND STAGE
  logic        match_ahead;
  logic        match_recent;
  logic        match_previous;
  logic [56:0] bank_entry;
  logic [15:0] distance_bank;
  logic [15:0] distance_recent;
  logic [15:0] distance_previous;
  logic [15:0] distance_ahead;
  logic [15:0] distance_after;
  logic [15:0] next_sequence;
  logic [7:0]  frame_session;
  logic        second_valid;
  logic [1:0]  second_channel;
  logic [5:0]  second_peer;
  logic [15:0] second_sequence;
  logic        second_store;
  logic        second_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    match_ahead       <= ahead_valid[first_channel] & (ahead_peer[first_channel] == first_peer);
    match_recent      <= now_valid[first_channel] & (now_peer[first_channel] == first_peer);
    match_previous    <= recent_valid[first_channel] & (recent_peer[first_channel] == first_peer);
    bank_entry        <= bank_row;
    distance_bank     <= bank_distance;
    distance_recent   <= recent_distance;
    distance_previous <= previous_distance;
    distance_ahead    <= ahead_distance;
    distance_after    <= after_distance;
    next_sequence     <= first_sequence + 16'd1;
    second_channel    <= first_channel;
    second_peer       <= first_peer;
    second_sequence   <= first_sequence;
    frame_session     <= first_session;
    second_store      <= first_store;
    second_error      <= first_error;
  end

  // FORWARDED ENTRY
  logic        use_now;
  logic [56:0] entry;
  logic        entry_open;
  logic [7:0]  entry_session;
  logic [31:0] entry_map;
  logic [15:0] entry_expected;
  logic [15:0] distance;

  assign use_now = match_ahead & now_valid[second_channel];

  always_comb begin
    if (use_now) begin
      entry    = now_entry[second_channel];
      distance = now_delivered[second_channel] ? distance_after - {11'd0, now_run[second_channel]} : distance_ahead;
    end else if (match_recent) begin
      entry    = recent_entry[second_channel];
      distance = distance_recent;
    end else if (match_previous) begin
      entry    = previous_entry[second_channel];
      distance = distance_previous;
    end else begin
      entry    = bank_entry;
      distance = distance_bank;
    end
  end

  assign entry_expected = entry[15:0];
  assign entry_map      = entry[47:16];
  assign entry_session  = entry[55:48];
  assign entry_open     = entry[56];

  for (genvar index = 0; index < 4; index++) begin : g_pending
    assign pending[index] = 2'(first_valid & (first_channel == 2'(index))) + 2'(second_valid & (second_channel == 2'(index))) + 2'(active & (channel == 2'(index)));
  end

  assign deciding          = second_valid;
  assign deciding_channel  = second_channel;
  assign deciding_peer     = second_peer;
  assign deciding_sequence = second_sequence;
  assign deciding_expected = entry_expected;

  // POSITION IN THE WINDOW
  logic       in_order;
  logic       ahead;
  logic       behind;
  logic [4:0] offset;
  logic       held;
  logic       usable;
  logic       payload;

  assign in_order = distance == 16'd0;
  assign ahead    = (distance != 16'd0) & (distance < 16'd32);
  assign behind   = distance[15];
  assign offset   = distance[4:0] - 5'd1;
  assign held     = entry_map[offset];
  assign usable   = second_valid & entry_open & (frame_session == entry_session);
  assign payload  = ~second_store & ~second_error;

  // HELD RUN
  logic [4:0]  held_run;
  logic [5:0]  step;
  logic [31:0] run_map;
  logic [15:0] run_expected;

  always_comb begin
    held_run = 5'd31;
    for (int position = 30; position >= 0; position--) begin
      if (!entry_map[position])
        held_run = 5'(position);
    end
  end

  assign step         = {1'b0, held_run} + 6'd1;
  assign run_map      = entry_map >> step;
  assign run_expected = next_sequence + {11'd0, held_run};

  // DECISION
  logic decide_duplicate;
  logic decide_deliver;
  logic decide_hold;
  logic decide_drop;
  logic decide_spill;

  assign decide_duplicate = usable & (behind | (ahead & held));
  assign decide_deliver   = usable & in_order;
  assign decide_hold      = usable & ahead & ~held & tag_available;
  assign decide_drop      = usable & ~in_order & ~behind & ~(ahead & held) & ~decide_hold;
  assign decide_spill     = decide_deliver & payload & crowded[second_channel] & tag_available;

  // OUTCOME REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      write     <= 1'b0;
      deliver   <= 1'b0;
      kept      <= 1'b0;
      written   <= 1'b0;
      tag_write <= 1'b0;
      owed      <= 1'b0;
      drop      <= 1'b0;
      advance   <= 6'd0;
    end else begin
      active    <= second_valid;
      write     <= decide_deliver | decide_hold;
      deliver   <= decide_deliver;
      kept      <= decide_deliver & payload & ~decide_spill;
      written   <= (decide_hold & payload) | decide_spill;
      tag_write <= decide_hold | decide_spill;
      owed      <= decide_duplicate | decide_deliver | decide_hold;
      drop      <= decide_drop;
      advance   <= decide_deliver ? step : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    channel        <= second_channel;
    peer           <= second_peer;
    frame_sequence <= second_sequence;
    store          <= second_store;
    error          <= second_error;
    run            <= held_run;
    tag_written    <= tag_index;
    if (decide_deliver)
      write_entry <= {entry_open, entry_session, run_map, run_expected};
    else
      write_entry <= {entry_open, entry_session, entry_map | (32'd1 << offset), entry_expected};
  end

endmodule
