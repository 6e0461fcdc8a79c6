// The 64 held tags of the reorder window and their first-free allocation.
module rmp_reorder_tags (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ALLOCATION
  input  logic              low_needing,     // a lane's decision of this cycle holds if offered a tag
  input  logic              high_needing,
  output logic              low_available,   // the tag offered to the west lane
  output logic [5:0]        low_index,
  output logic              high_available,  // the tag offered to the east lane
  output logic [5:0]        high_index,
  output logic              low_own,         // the west lane's own tag, before any lending
  output logic [5:0]        low_own_index,
  output logic              high_own,
  output logic [5:0]        high_own_index,
  output logic              low_idle,        // the west lane's tag when the east lane needs none
  output logic [5:0]        low_idle_index,
  output logic              low_busy,        // and when the east lane needs one too
  output logic [5:0]        low_busy_index,
  output logic              high_idle,
  output logic [5:0]        high_idle_index,
  output logic              high_busy,
  output logic [5:0]        high_busy_index,

  // WRITES
  input  logic              low_write,
  input  logic [3:0][5:0]   low_written,     // one copy per 16 tags
  input  logic [3:0][23:0]  low_key,         // {channel, peer, sequence}, one copy per 16 tags
  input  logic              low_store,
  input  logic              low_error,
  input  logic              high_write,
  input  logic [3:0][5:0]   high_written,
  input  logic [3:0][23:0]  high_key,
  input  logic              high_store,
  input  logic              high_error,

  // FREES
  input  logic [3:0]        free_valid,
  input  logic [3:0][5:0]   free_index,
  input  logic              purge_valid,
  input  logic [7:0]        purge_peer,      // {channel, peer}

  // PAYLOADS IN THE MACROS
  input  logic              stored_valid,
  input  logic [5:0]        stored_index,
  output logic [63:0]       tag_stored,

  // LOOKUP FOR THE WALKERS
  input  logic [3:0]        lookup_request,
  input  logic [3:0][21:0]  lookup_key,      // {peer, sequence} of walker c's channel c
  output logic [3:0]        lookup_grant,
  output logic [3:0]        lookup_done,     // the answer, the cycle after the grant
  output logic [5:0]        lookup_index,
  output logic [63:0]       lookup_match,    // the same tag, one-hot
  output logic              lookup_store,
  output logic              lookup_error
);

  logic [63:0]       tag_valid;

  // PURGE
  // The purge of an aborted peer's tags is registered before it meets the 64
  // compares. No tag of that peer can be written in the meantime, because
  // its arrivals are discarded from the abort's write-back on. The purge is
  // kept in four copies, each for 16 tags.
  logic [3:0]      purging;
  logic [3:0][7:0] purging_peer;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      purging <= 4'd0;
    else
      purging <= {4{purge_valid}};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    purging_peer <= {4{purge_peer}};
  end

  // A tag keeps only the low bits of its sequence. The live tags of one
  // peer lie within the delivery list's 8 entries of up to 32 responses and
  // the 31 ahead of expected, so they are always less than 512 apart and the
  // shortened key never matches two of them.
  localparam int KEY_BITS = 17;  // {channel, peer, sequence[8:0]}

  logic [63:0][KEY_BITS-1:0] tag_key;
  logic [63:0]       tag_store;
  logic [63:0]       tag_error;

  // FIRST FREE
  // Each lane keeps the tag it was offered until it takes it, and holds a
  // spare tag for the cycle after a take. Whether a tag was taken is known
  // only a cycle later, from the tag write, so that write selects between
  // the kept tag and the spare here and the lanes still start from flops.
  // The kept and spare tags of both lanes are marked reserved and left out
  // of the candidates, which are found a cycle ahead.
  logic [63:0] vacant;
  logic [63:0] reserved;
  logic [63:0] freeing;
  logic [5:0]  low_next;
  logic [5:0]  high_next;
  logic        low_next_valid;
  logic        high_next_valid;

  // A tag freed in this cycle is already a candidate, so that it can be
  // offered in the next one.
  assign vacant = (~tag_valid | freeing) & ~reserved;

  // Both ends of the free set are found in two levels of eight, since a
  // single 64-way priority chain is far too deep for the cycle.
  logic [7:0]      group_vacant;
  logic [7:0][2:0] group_low;
  logic [7:0][2:0] group_high;

  logic [7:0]      group_pair;  // two or more vacant in the group

  for (genvar group = 0; group < 8; group++) begin : g_group
    assign group_vacant[group] = |vacant[8*group +: 8];
    assign group_pair[group]   = group_vacant[group] & (group_low[group] != group_high[group]);

    always_comb begin
      group_low[group]  = 3'd0;
      group_high[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (vacant[8*group + bit_index])
          group_low[group] = 3'(bit_index);
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (vacant[8*group + bit_index])
          group_high[group] = 3'(bit_index);
      end
    end
  end

  always_comb begin
    low_next  = 6'd0;
    high_next = 6'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_vacant[group])
        low_next = {3'(group), group_low[group]};
    end
    for (int group = 0; group < 8; group++) begin
      if (group_vacant[group])
        high_next = {3'(group), group_high[group]};
    end
  end

  assign low_next_valid  = |group_vacant;
  assign high_next_valid = (|group_pair) | (|(group_vacant & (group_vacant - 8'd1)));

  // OFFERS
  logic       low_kept;
  logic [5:0] low_kept_index;
  logic       high_kept;
  logic [5:0] high_kept_index;
  logic       low_spare;
  logic [5:0] low_spare_index;
  logic       high_spare;
  logic [5:0] high_spare_index;
  logic       low_from_spare;
  logic       high_from_spare;
  logic       to_high;
  logic       to_low;
  logic       borrow_high;
  logic       borrow_low;

  assign low_from_spare  = low_write | ~low_kept;
  assign high_from_spare = high_write | ~high_kept;
  assign low_own         = low_from_spare ? low_spare : low_kept;
  assign low_own_index   = low_from_spare ? low_spare_index : low_kept_index;
  assign high_own        = high_from_spare ? high_spare : high_kept;
  assign high_own_index  = high_from_spare ? high_spare_index : high_kept_index;

  // A lane left without a tag of its own takes the other lane's offer when
  // only it needs one in this cycle, or the other lane's spare when both
  // do. When both need one and one tag is free, the lane that holds it
  // keeps it.
  assign to_high     = ~high_own & high_needing & ~low_needing;
  assign to_low      = ~low_own & low_needing & ~high_needing;
  assign borrow_high = ~high_own & high_needing & low_needing & ~low_from_spare & low_spare;
  assign borrow_low  = ~low_own & low_needing & high_needing & ~high_from_spare & high_spare;

  // The same choice for each lane from flops alone, made for both cases of
  // the other lane's need. A lane selects between them with the other
  // lane's need, which keeps the decision off the path through this table.
  assign low_idle        = low_own | high_own;
  assign low_idle_index  = low_own ? low_own_index : high_own_index;
  assign low_busy        = low_own | (~high_from_spare & high_spare);
  assign low_busy_index  = low_own ? low_own_index : high_spare_index;
  assign high_idle       = high_own | low_own;
  assign high_idle_index = high_own ? high_own_index : low_own_index;
  assign high_busy       = high_own | (~low_from_spare & low_spare);
  assign high_busy_index = high_own ? high_own_index : low_spare_index;

  always_comb begin
    low_available  = low_own & ~to_high;
    low_index      = low_own_index;
    high_available = high_own & ~to_low;
    high_index     = high_own_index;
    if (to_low) begin
      low_available = high_own;
      low_index     = high_own_index;
    end
    if (borrow_low) begin
      low_available = 1'b1;
      low_index     = high_spare_index;
    end
    if (to_high) begin
      high_available = low_own;
      high_index     = low_own_index;
    end
    if (borrow_high) begin
      high_available = 1'b1;
      high_index     = low_spare_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_kept  <= 1'b0;
      high_kept <= 1'b0;
    end else begin
      low_kept  <= low_available;
      high_kept <= high_available;
    end
  end

  always_ff @(posedge clk) begin
    low_kept_index  <= low_index;
    high_kept_index <= high_index;
  end

  // SPARES
  // A spare is replaced once it has been offered to either lane, or while
  // it is empty. When both are replaced and one tag is vacant, it goes to
  // the west lane.
  logic       low_refill;
  logic       high_refill;
  logic       high_next_taken;
  logic       low_spare_clock;
  logic       high_spare_clock;
  logic [63:0] low_mark;
  logic [63:0] high_mark;
  logic [63:0] written_now;

  assign low_refill      = low_from_spare | ~low_spare | borrow_high;
  assign high_refill     = high_from_spare | ~high_spare | borrow_low;
  assign high_next_taken = low_refill ? high_next_valid : low_next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_spare  <= 1'b0;
      high_spare <= 1'b0;
    end else begin
      if (low_refill)
        low_spare <= low_next_valid;
      if (high_refill)
        high_spare <= high_next_taken;
    end
  end

  rmp_clock_gate u_low_spare_gate (
    .clk        (clk),
    .enable     (low_refill),
    .test_enable(scan_en),
    .gated_clk  (low_spare_clock)
  );

  rmp_clock_gate u_high_spare_gate (
    .clk        (clk),
    .enable     (high_refill),
    .test_enable(scan_en),
    .gated_clk  (high_spare_clock)
  );

  always_ff @(posedge low_spare_clock) begin
    low_spare_index <= low_next;
  end

  always_ff @(posedge high_spare_clock) begin
    high_spare_index <= high_next;
  end

  // RESERVED SET
  // A kept tag leaves the set when it is written, and a spare moves to the
  // kept tags when it is offered, so the set stays the four tags above.
  assign low_mark  = {63'd0, low_refill & low_next_valid} << low_next;
  assign high_mark = {63'd0, high_refill & high_next_taken} << high_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= 64'd0;
    else
      reserved <= (reserved & ~written_now) | low_mark | high_mark;
  end

  // ENTRIES
  for (genvar index = 0; index < 64; index++) begin : g_tag
    logic        low_hit;
    logic        high_hit;
    logic        freed;
    logic        entry_clock;
    logic [KEY_BITS-1:0] key;
    logic        store;
    logic        error;

    assign low_hit  = low_write & (low_written[index/16] == 6'(index));
    assign high_hit = high_write & (high_written[index/16] == 6'(index));
    assign written_now[index] = low_hit | high_hit;
    assign freeing[index]     = freed;

    always_comb begin
      freed = purging[index/16] & (tag_key[index][KEY_BITS-1:9] == purging_peer[index/16]);
      for (int walker = 0; walker < 4; walker++) begin
        if (free_valid[walker] && free_index[walker] == 6'(index))
          freed = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid[index]  <= 1'b0;
        tag_stored[index] <= 1'b0;
      end else begin
        tag_valid[index]  <= low_hit | high_hit | (tag_valid[index] & ~freed);
        tag_stored[index] <= (stored_valid & (stored_index == 6'(index))) | (tag_stored[index] & ~freed & ~low_hit & ~high_hit);
      end
    end

    rmp_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (low_hit | high_hit),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    // The two writes always take different tags, so the hits select by AND-OR
    always_ff @(posedge entry_clock) begin
      key   <= ({low_key[index/16][23:16], low_key[index/16][8:0]} & {KEY_BITS{low_hit}}) | ({high_key[index/16][23:16], high_key[index/16][8:0]} & {KEY_BITS{high_hit}});
      store <= (low_store & low_hit) | (high_store & high_hit);
      error <= (low_error & low_hit) | (high_error & high_hit);
    end

    assign tag_key[index]   = key;
    assign tag_store[index] = store;
    assign tag_error[index] = error;
  end

  // LOOKUP
  // One walker a cycle, round-robin from the channel after the last served.
  // The granted key is registered and matched in the next cycle. A walker
  // asks only for a frame it knows is held, so exactly one tag matches.
  logic [1:0]  last_lookup;
  logic [1:0]  lookup_channel;
  logic [63:0] match;
  logic        key_clock;

  // The key is held in four copies, one for each sixteen tags, which keeps
  // its load low. The keep attribute stops synthesis from merging them.
  logic [3:0][KEY_BITS-1:0] key;
  logic [21:0]              granted_key;

  assign granted_key = lookup_key[lookup_channel];

  always_comb begin
    lookup_channel = last_lookup;
    for (int step = 4; step >= 1; step--) begin
      if (lookup_request[2'(last_lookup + 2'(step))])
        lookup_channel = 2'(last_lookup + 2'(step));
    end
  end

  assign lookup_grant = (|lookup_request) ? (4'd1 << lookup_channel) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lookup <= 2'd0;
      lookup_done <= 4'd0;
    end else begin
      lookup_done <= lookup_grant;
      if (|lookup_request)
        last_lookup <= lookup_channel;
    end
  end

  rmp_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (|lookup_request),
    .test_enable(scan_en),
    .gated_clk  (key_clock)
  );

  for (genvar copy = 0; copy < 4; copy++) begin : g_key
    (* keep *) always_ff @(posedge key_clock) begin
      key[copy] <= {lookup_channel, granted_key[21:16], granted_key[8:0]};
    end
  end

  for (genvar index = 0; index < 64; index++) begin : g_match
    assign match[index] = tag_valid[index] & (tag_key[index] == key[index / 16]);
  end

  always_comb begin
    lookup_index = 6'd0;
    for (int index = 0; index < 64; index++) begin
      if (match[index])
        lookup_index = lookup_index | 6'(index);
    end
  end

  assign lookup_match  = match;
  assign lookup_store  = |(match & tag_store);
  assign lookup_error  = |(match & tag_error);

  // ALLOCATION AND LOOKUP CHECKS
`ifndef SYNTHESIS
  logic [7:0] reset_history = '1;
  logic       reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  // The full sequences, kept here only to check the shortened keys
  logic [63:0][15:0] full_sequence;
  logic [15:0]       lookup_sequence;

  always @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (low_write && low_written[0] == 6'(index))
        full_sequence[index] <= low_key[0][15:0];
      if (high_write && high_written[0] == 6'(index))
        full_sequence[index] <= high_key[0][15:0];
    end
    if (|lookup_request)
      lookup_sequence <= granted_key[15:0];
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(low_write && tag_valid[low_written[0]]) && !(high_write && tag_valid[high_written[0]]))
        else $error("tag written while in use");
      assert (!(low_write && high_write && low_written[0] == high_written[0]))
        else $error("both tag writes take one tag");
      assert (!(low_write && !(low_kept && low_kept_index == low_written[0])) && !(high_write && !(high_kept && high_kept_index == high_written[0])))
        else $error("tag written without an offer in the cycle before");
      assert (reserved == (({63'd0, low_kept} << low_kept_index) | ({63'd0, high_kept} << high_kept_index)
                           | ({63'd0, low_spare} << low_spare_index) | ({63'd0, high_spare} << high_spare_index)))
        else $error("reserved tags differ from the kept and spare tags");
      assert ($countones(reserved) == 32'(low_kept) + 32'(high_kept) + 32'(low_spare) + 32'(high_spare))
        else $error("kept and spare tags overlap");
      assert ((reserved & tag_valid) == 64'd0)
        else $error("reserved tag in use");
      assert (!(low_available && high_available && low_index == high_index))
        else $error("one tag offered to both lanes");
      assert (!(|lookup_done) || $onehot(match))
        else $error("walker lookup of key %h found %0d tags", key[0], $countones(match));
      assert (!(|lookup_done) || full_sequence[lookup_index] == lookup_sequence)
        else $error("shortened tag key matched sequence %h for %h", full_sequence[lookup_index], lookup_sequence);
    end
  end
`endif

endmodule
