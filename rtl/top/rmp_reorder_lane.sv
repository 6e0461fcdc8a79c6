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
  input  logic [3:0]       unit_valid,      // write-backs presented in this cycle by the west lane,
  input  logic [3:0][56:0] unit_entry,      // the east lane, the abort and the open
  input  logic [3:0][1:0]  unit_next_channel,  // the units' channel and peer in the next cycle
  input  logic [3:0][5:0]  unit_next_peer,
  input  logic [3:0]       now_valid,       // write-backs presented in this cycle, by channel
  input  logic [3:0][5:0]  now_peer,
  input  logic [3:0][56:0] recent_entry,    // presented one cycle ago, by channel
  input  logic [3:0][4:0]  bank_run,        // held run behind expected of each row above
  input  logic [3:0][4:0]  unit_run,
  input  logic [3:0][4:0]  recent_run,

  // DECISION RESOURCES
  input  logic             idle_available,  // the tag offered when the other lane needs none
  input  logic [5:0]       idle_index,
  input  logic             busy_available,  // and when it needs one too
  input  logic [5:0]       busy_index,
  input  logic             other_needing,
  output logic [3:0][1:0]  pending,         // operations of each channel in this lane, for list room
  output logic             needing,         // the decision of this cycle holds if a tag is offered
  output logic [1:0]       deciding_channel,
  output logic [5:0]       deciding_peer,

  // OUTCOME
  output logic [3:0]       active_select,   // one-hot copy of the outcome's channel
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
  output logic             written,         // payload goes to the macros
  output logic             tag_write,
  output logic             holding,         // the outcome of this cycle can write a tag
  output logic [5:0]       tag_written,
  output logic             owed,
  output logic             drop,
  output logic [5:0]       advance
);

  // FIRST STAGE
  // The forwarding compares are made against the write-back sources of the
  // next cycle and registered with the pick, so the first stage starts its
  // entry select from flops.
  logic        first_valid;
  logic        active;          // an outcome is presented
  logic [1:0]  first_channel;
  logic [3:0]  first_select;    // one-hot copy of the channel for the row selects
  logic [3:0]  unit_same;
  logic        recent_same;
  logic [5:0]  first_peer;
  logic [15:0] first_sequence;
  logic [4:0][15:0] sequence_copy;  // one per bank row, one for the write-backs
  logic [7:0]  first_session;
  logic        first_store;
  logic        first_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= pick_valid;
  end

  // The sequence feeds nine subtractors, so the bank rows and the write-backs
  // take their own kept copies
  (* keep *)
  always_ff @(posedge clk) begin
    sequence_copy <= {5{pick_sequence}};
  end

  always_ff @(posedge clk) begin
    first_channel  <= pick_channel;
    first_select   <= 4'd1 << pick_channel;
    recent_same    <= now_valid[pick_channel] & (now_peer[pick_channel] == pick_peer);
    first_peer     <= pick_peer;
    first_sequence <= pick_sequence;
    first_session  <= pick_session;
    first_store    <= pick_store;
    first_error    <= pick_error;
  end

  // FORWARDED ENTRY
  // The arbiters never pick a peer whose previous operation on the channel
  // reads its bank one cycle earlier, so every write-back that this operation
  // must see has been presented by now: in the bank, or in the write-backs
  // of this cycle and the one before.
  logic [56:0]      bank_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0]      recent_row;  // only expected is compared here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [56:0]      unit_row;
  logic [3:0]       unit_match;
  logic [3:0][15:0] unit_distance;
  logic             recent_match;
  logic [56:0]      found;
  logic [15:0]      found_distance;
  logic [4:0]       found_run;

  logic [3:0][15:0] bank_distance;

  // Sequence distance, with the upper byte taken for both borrows of the
  // lower one, which halves the borrow chain.
  function automatic logic [15:0] difference(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [8:0] low;
    logic [7:0] high;
    logic [7:0] high_borrow;
    low         = {1'b0, minuend[7:0]} - {1'b0, subtrahend[7:0]};
    high        = minuend[15:8] - subtrahend[15:8];
    high_borrow = minuend[15:8] + ~subtrahend[15:8];
    difference  = {low[8] ? high_borrow : high, low[7:0]};
  endfunction

  for (genvar unit = 0; unit < 4; unit++) begin : g_same
    always_ff @(posedge clk) begin
      unit_same[unit] <= (unit_next_channel[unit] == pick_channel) & (unit_next_peer[unit] == pick_peer);
    end
  end

  logic [15:0] bank_distance_row;
  logic [15:0] recent_distance_row;
  logic [15:0] unit_distance_row;
  logic [4:0]  bank_run_row;
  logic [4:0]  recent_run_row;
  logic [4:0]  unit_run_row;

  always_comb begin
    bank_row            = 57'd0;
    recent_row          = 57'd0;
    bank_distance_row   = 16'd0;
    bank_run_row        = 5'd0;
    recent_run_row      = 5'd0;
    for (int index = 0; index < 4; index++) begin
      bank_row            = bank_row | (bank_data[index] & {57{first_select[index]}});
      recent_row          = recent_row | (recent_entry[index] & {57{first_select[index]}});
      bank_distance_row   = bank_distance_row | (bank_distance[index] & {16{first_select[index]}});
      bank_run_row        = bank_run_row | (bank_run[index] & {5{first_select[index]}});
      recent_run_row      = recent_run_row | (recent_run[index] & {5{first_select[index]}});
    end
  end

  assign recent_match = recent_same;

  // The distances to the bank's rows and to the write-backs are taken
  // against every row and then selected, because the macro data and the
  // matches come late. The recent write-backs come from flops, so their row
  // is selected first and subtracted once. The runs do not depend on the
  // frame, so both lanes share them.
  for (genvar index = 0; index < 4; index++) begin : g_distance
    /* verilator lint_off UNUSEDSIGNAL */
    logic [56:0] bank_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign bank_entry           = bank_data[index];
    assign bank_distance[index] = difference(sequence_copy[index], bank_entry[15:0]);
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [56:0] row;
    /* verilator lint_on UNUSEDSIGNAL */

    assign row                 = unit_entry[unit];
    assign unit_match[unit]    = unit_valid[unit] & unit_same[unit];
    assign unit_distance[unit] = difference(sequence_copy[4], row[15:0]);
  end

  // At most one unit writes a channel in a cycle, so the matches are one-hot.
  always_comb begin
    unit_row          = 57'd0;
    unit_distance_row = 16'd0;
    unit_run_row      = 5'd0;
    for (int unit = 0; unit < 4; unit++) begin
      unit_row          = unit_row | (unit_entry[unit] & {57{unit_match[unit]}});
      unit_distance_row = unit_distance_row | (unit_distance[unit] & {16{unit_match[unit]}});
      unit_run_row      = unit_run_row | (unit_run[unit] & {5{unit_match[unit]}});
    end
  end

  assign recent_distance_row = difference(sequence_copy[4], recent_row[15:0]);

  always_comb begin
    if (|unit_match) begin
      found          = unit_row;
      found_distance = unit_distance_row;
      found_run      = unit_run_row;
    end else if (recent_match) begin
      found          = recent_row;
      found_distance = recent_distance_row;
      found_run      = recent_run_row;
    end else begin
      found          = bank_row;
      found_distance = bank_distance_row;
      found_run      = bank_run_row;
    end
  end

  // SECOND STAGE
  logic        second_valid;
  logic [1:0]  second_channel;
  logic [5:0]  second_peer;
  logic [15:0] second_sequence;
  logic [7:0]  frame_session;
  logic        second_store;
  logic        second_error;
  logic [56:0] entry;
  logic [15:0] distance;
  logic [4:0]  held_run;
  logic [15:0] next_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    second_channel  <= first_channel;
    second_peer     <= first_peer;
    second_sequence <= first_sequence;
    frame_session   <= first_session;
    second_store    <= first_store;
    second_error    <= first_error;
    entry           <= found;
    distance        <= found_distance;
    held_run        <= found_run;
    next_sequence   <= first_sequence + 16'd1;
  end

  assign deciding_channel = second_channel;
  assign deciding_peer    = second_peer;

  for (genvar index = 0; index < 4; index++) begin : g_pending
    assign pending[index] = 2'(first_valid & (first_channel == 2'(index))) + 2'(second_valid & (second_channel == 2'(index))) + 2'(active & (channel == 2'(index)));
  end

  // POSITION IN THE WINDOW
  logic        entry_open;
  logic [7:0]  entry_session;
  logic [31:0] entry_map;
  logic [15:0] entry_expected;
  logic        in_order;
  logic        ahead;
  logic        behind;
  logic [4:0]  offset;
  logic        held;
  logic        usable;
  logic        payload;

  assign entry_expected = entry[15:0];
  assign entry_map      = entry[47:16];
  assign entry_session  = entry[55:48];
  assign entry_open     = entry[56];

  assign in_order = distance == 16'd0;
  assign ahead    = (distance != 16'd0) & (distance < 16'd32);
  assign behind   = distance[15];
  assign offset   = distance[4:0] - 5'd1;
  assign held     = entry_map[offset];
  assign usable   = second_valid & entry_open & (frame_session == entry_session);
  assign payload  = ~second_store & ~second_error;

  logic [5:0]  step;
  logic [31:0] run_map;
  logic [15:0] run_expected;

  assign step         = {1'b0, held_run} + 6'd1;
  assign run_map      = entry_map >> step;
  assign run_expected = next_sequence + {11'd0, held_run};

  // DECISION
  logic decide_duplicate;
  logic decide_deliver;
  logic decide_hold;
  logic decide_drop;

  assign decide_duplicate = usable & (behind | (ahead & held));
  assign decide_deliver   = usable & in_order;
  logic       tag_available;
  logic [5:0] tag_index;

  assign tag_available    = other_needing ? busy_available : idle_available;
  assign tag_index        = other_needing ? busy_index : idle_index;
  assign needing          = usable & ahead & ~held;
  assign decide_hold      = needing & tag_available;
  assign decide_drop      = usable & ~in_order & ~behind & ~(ahead & held) & ~decide_hold;
  // The spill choice reads only whether this outcome can write a tag, which
  // leaves the map lookup and the tag count off its path. A duplicate ahead
  // of the gap then also defers a spill by a cycle.
  assign holding          = usable & ahead;

  // OUTCOME REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      active_select <= 4'd0;
      write     <= 1'b0;
      deliver   <= 1'b0;
      kept      <= 1'b0;
      written   <= 1'b0;
      tag_write <= 1'b0;
      owed      <= 1'b0;
      drop      <= 1'b0;
      advance   <= 6'd0;
    end else begin
      active        <= second_valid;
      active_select <= second_valid ? (4'd1 << second_channel) : 4'd0;
      write     <= decide_deliver | decide_hold;
      deliver   <= decide_deliver;
      kept      <= decide_deliver & payload;
      written   <= decide_hold & payload;
      tag_write <= decide_hold;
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

  // OUTCOME CHECKS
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
      assert (active || !(write || deliver || tag_write || drop || owed))
        else $error("lane outcome without an active decision");
      assert (!second_valid || distance == second_sequence - entry[15:0])
        else $error("split distance differs from the sequence difference");
    end
  end
`endif

endmodule
