// Loss detection: the frame a peer waits for is missing once a later frame on this port is acked.
module rmp_loss_detect #(
  parameter int SLOTS = 102,
  parameter int PEERS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  record_valid,
  input  logic [5:0]            record_peer,
  input  logic [6:0]            record_ack,
  input  logic [31:0]           rotated_map,    // map bit of each value of sequence bits 4:0
  input  logic [SLOTS-1:0]      hit,
  input  logic [SLOTS-1:0]      first,
  input  logic [SLOTS-1:0][4:0] slot_sequence,  // sequence bits 4:0 of each slot tag
  input  logic                  abort_valid,
  input  logic [5:0]            abort_peer,
  output logic [SLOTS-1:0]      set_missing
);

  // A record marks at most one slot: the one holding the frame at its
  // cumulative ack, when that frame was sent once and the record's map acks a
  // later frame of the peer sent on this port. Such a frame was sent after it
  // on the same in-order link, so the first frame was lost. A later frame that
  // an earlier record acked through its map has lost its slot by then, so each
  // peer keeps the highest sequence on this port that a map has acked, and the
  // record's map bit for that sequence counts as a hit. Each further loss of
  // a burst is found by a record that has it at the cumulative ack, or by its
  // timeout.

  // MATCH RESULTS
  logic             stage_valid;
  logic [5:0]       stage_peer;
  logic [6:0]       stage_ack;
  logic [31:0]      stage_rotated;
  logic [SLOTS-1:0] stage_hit;
  logic [SLOTS-1:0] stage_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_hit   <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= record_valid;
      stage_hit   <= hit;
      stage_first <= first;
    end
  end

  always_ff @(posedge clk) begin
    stage_peer    <= record_peer;
    stage_ack     <= record_ack;
    stage_rotated <= rotated_map;
  end

  logic stage_any_hit;

  assign stage_any_hit = |stage_hit;

  // HIGHEST HIT, UPPER BITS
  // Every hit lies within ack+1 to ack+32. A hit whose sequence bits 4:0 are
  // at or below those of the ack has wrapped into the next 32 sequences, so
  // {wrap, bits 4:0} orders the hits by sequence. The slot tags still hold
  // the hits two cycles after the match, since a released slot is taken
  // again at the earliest three cycles after its release.
  logic [4:3][SLOTS-1:0] sequence_bit;
  logic [SLOTS-1:0]      wrap;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar bit_index = 3; bit_index < 5; bit_index++) begin : g_bit
      assign sequence_bit[bit_index][slot] = slot_sequence[slot][bit_index];
    end

    assign wrap[slot] = slot_sequence[slot] <= stage_ack[4:0];
  end

  logic [SLOTS-1:0] wrap_hit;
  logic [SLOTS-1:0] wrap_alive;
  logic [SLOTS-1:0] bit4_hit;
  logic [SLOTS-1:0] bit4_alive;
  logic [SLOTS-1:0] bit3_hit;
  logic [SLOTS-1:0] upper_alive;
  logic [2:0]       upper_bits;

  assign wrap_hit      = stage_hit & wrap;
  assign upper_bits[2] = |wrap_hit;
  assign wrap_alive    = upper_bits[2] ? wrap_hit : stage_hit;

  assign bit4_hit      = wrap_alive & sequence_bit[4];
  assign upper_bits[1] = |bit4_hit;
  assign bit4_alive    = upper_bits[1] ? bit4_hit : wrap_alive;

  assign bit3_hit      = bit4_alive & sequence_bit[3];
  assign upper_bits[0] = |bit3_hit;
  assign upper_alive   = upper_bits[0] ? bit3_hit : bit4_alive;

  // ABORTS IN FLIGHT
  // A record matched up to the cycle of an abort can still hit the aborted
  // slots, so its peer's entry is not written and the abort clears it.
  logic       abort_last_valid;
  logic [5:0] abort_last_peer;
  logic       stage_aborted;

  always_ff @(posedge clk) begin
    if (!rst_n)
      abort_last_valid <= 1'b0;
    else
      abort_last_valid <= abort_valid;
  end

  always_ff @(posedge clk) begin
    abort_last_peer <= abort_peer;
  end

  assign stage_aborted = (abort_valid & (abort_peer == stage_peer))
                       | (abort_last_valid & (abort_last_peer == stage_peer));

  // CHECK STAGE
  logic             check_valid;
  logic [5:0]       check_peer;
  logic [6:0]       check_ack;
  logic [31:0]      check_rotated;
  logic [SLOTS-1:0] check_first;
  logic [SLOTS-1:0] check_alive;
  logic [2:0]       check_upper;
  logic             check_hit;
  logic             check_aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_first <= '0;
      check_hit   <= 1'b0;
    end else begin
      check_valid <= stage_valid;
      check_first <= stage_first;
      check_hit   <= stage_any_hit;
    end
  end

  always_ff @(posedge clk) begin
    check_peer    <= stage_peer;
    check_ack     <= stage_ack;
    check_rotated <= stage_rotated;
    check_alive   <= upper_alive;
    check_upper   <= upper_bits;
    check_aborted <= stage_aborted;
  end

  // HIGHEST HIT, LOWER BITS
  // The remaining hits share bits 5:3, so the highest value of bits 2:0 among
  // them is found at once from eight groups, which leaves time for the new
  // entry in this cycle.
  logic [7:0][SLOTS-1:0] group_hit;
  logic [7:0]            group_found;
  logic [2:0]            lower_bits;
  logic [6:0]            hit_sequence;  // sequence bits 6:0 of the highest hit

  for (genvar group = 0; group < 8; group++) begin : g_group
    localparam logic [2:0] LOW = group;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign group_hit[group][slot] = check_alive[slot] & (slot_sequence[slot][2:0] == LOW);
    end

    assign group_found[group] = |group_hit[group];
  end

  always_comb begin
    lower_bits = '0;
    for (int group = 0; group < 8; group++) begin
      if (group_found[group])
        lower_bits = 3'(group);
    end
  end

  assign hit_sequence = {check_ack[6:5] + {1'b0, check_upper[2]}, check_upper[1:0], lower_bits};

  // HIGHEST ACKED FRAME PER PEER
  // Seven sequence bits are enough, because an entry is dropped by the first
  // record whose cumulative ack passes it, and the 32-frame stall keeps that
  // ack within 32 of the entry. A record with hits gives its peer's entry the
  // higher of the entry and its highest hit. That value is registered first
  // and written a cycle later, so the 64 entries load from a flop. They load
  // from a copy of their own, which leaves the forward below a light load.
  logic [PEERS-1:0]      highest_valid;
  wire  [PEERS-1:0][6:0] highest;
  logic                  commit;
  logic                  forget;
  logic [6:0]            new_entry;
  logic                  written;
  logic                  data_clk;
  logic [5:0]            data_peer;
  logic [6:0]            data_entry;

  rmp_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (commit),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_peer  <= check_peer;
    data_entry <= new_entry;
  end

  for (genvar peer = 0; peer < PEERS; peer++) begin : g_peer
    localparam logic [5:0] INDEX = peer;

    logic       write;
    logic       clear;
    logic       entry_clk;
    logic       stored_valid;
    logic [6:0] stored;

    assign write = written & (data_peer == INDEX);
    assign clear = (abort_valid & (abort_peer == INDEX)) | (forget & (check_peer == INDEX));

    rmp_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= data_entry;
    end

    // A clear comes from a later record than the write of the same cycle
    always_ff @(posedge clk) begin
      stored_valid <= rst_n & !clear & (stored_valid | write);
    end

    assign highest_valid[peer] = stored_valid;
    assign highest[peer]       = stored;
  end

  // ENTRY READ
  // The entry is read a cycle ahead and registered, to keep the 64-way read
  // out of the check, and the record's map bit for it is found in that cycle
  // too. The two records before may still change the entry: the one before
  // through its pending write or its drop, the one before that through the
  // write that lands at the end of the read cycle. An abort in the read
  // cycle needs no forward, since its slots are free by the check and its
  // records write nothing.

  // The record's map acks an entry that lies 1 to 32 above its ack
  function automatic logic acks_entry(logic [6:0] value, logic [6:0] ack, logic [31:0] rotated);
    logic [6:0] offset;
    offset = value - ack;
    return (((offset[6:5] == 2'd0) & (offset != 7'd0)) | (offset == 7'd32)) & rotated[value[4:0]];
  endfunction

  logic       check_entry_valid;
  logic [6:0] check_entry;
  logic       check_entry_acked;
  logic       forgotten;
  logic [5:0] written_peer;
  logic [6:0] written_entry;
  logic       earlier;
  logic [5:0] earlier_peer;
  logic [6:0] earlier_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_entry_valid <= 1'b0;
      check_entry_acked <= 1'b0;
      written           <= 1'b0;
      forgotten         <= 1'b0;
      earlier           <= 1'b0;
    end else begin
      check_entry_valid <= highest_valid[stage_peer];
      check_entry_acked <= highest_valid[stage_peer] & acks_entry(highest[stage_peer], stage_ack, stage_rotated);
      written           <= commit;
      forgotten         <= forget;
      earlier           <= written;
    end
  end

  always_ff @(posedge clk) begin
    check_entry   <= highest[stage_peer];
    written_peer  <= check_peer;
    written_entry <= new_entry;
    earlier_peer  <= written_peer;
    earlier_entry <= written_entry;
  end

  logic       written_here;
  logic       forgotten_here;
  logic       earlier_here;
  logic       entry_valid;
  logic [6:0] entry;

  assign written_here   = written & (written_peer == check_peer);
  assign forgotten_here = forgotten & (written_peer == check_peer);
  assign earlier_here   = earlier & (earlier_peer == check_peer);
  assign entry_valid    = written_here | (!forgotten_here & (earlier_here | check_entry_valid));
  assign entry          = written_here ? written_entry : (earlier_here ? earlier_entry : check_entry);

  // CHECK
  logic [6:0] distance;
  logic       passed;
  logic       later_acked;

  assign distance    = entry - check_ack;
  assign passed      = distance[6] | (distance == 7'd0);
  assign later_acked = written_here ? acks_entry(written_entry, check_ack, check_rotated)
                     : !forgotten_here & (earlier_here ? acks_entry(earlier_entry, check_ack, check_rotated)
                                                       : check_entry_acked);
  assign commit      = check_valid & check_hit & !check_aborted & !(abort_valid & (abort_peer == check_peer));
  assign forget      = check_valid & !check_hit & entry_valid & passed;

  // NEW ENTRY
  // The hit is newer when it lies 1 to 63 sequences above the entry. Its
  // bits 6:3 are known at the start of the cycle, so the compare is split
  // and only bits 2:0 of the hit arrive late.
  logic [3:0] upper_step;
  logic       step_1_to_7;
  logic       step_1_to_8;
  logic       newer_lower;
  logic       newer;

  assign upper_step  = hit_sequence[6:3] - entry[6:3];
  assign step_1_to_7 = (upper_step != 4'd0) & !upper_step[3];
  assign step_1_to_8 = (upper_step != 4'd0) & (!upper_step[3] | (upper_step == 4'd8));

  always_comb begin
    if (lower_bits > entry[2:0])
      newer_lower = !upper_step[3];
    else if (lower_bits == entry[2:0])
      newer_lower = step_1_to_7;
    else
      newer_lower = step_1_to_8;
  end

  assign newer     = !entry_valid | passed | newer_lower;
  assign new_entry = newer ? hit_sequence : entry;

  // MARKING
  // A hit marks the slot a cycle after the match, an entry a cycle later. The
  // tags module applies either only to a slot still in use and never resent.
  logic [SLOTS-1:0] marked_by_hit;
  logic [SLOTS-1:0] marked_by_entry;

  assign marked_by_hit   = stage_any_hit ? stage_first : '0;
  assign marked_by_entry = later_acked ? check_first : '0;
  assign set_missing     = marked_by_hit | marked_by_entry;

endmodule
