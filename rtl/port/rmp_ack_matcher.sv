// Match of one ack record against every replay slot tag, within one cycle.
module rmp_ack_matcher #(
  parameter int SLOTS = 102
) (
  input  logic                   record_valid,
  input  logic [5:0]             record_peer,
  input  logic [7:0]             record_session,
  input  logic [15:0]            record_ack,
  input  logic [31:0]            record_map,
  input  logic [SLOTS-1:0]       slot_valid,
  input  logic [SLOTS-1:0][5:0]  slot_peer,
  input  logic [SLOTS-1:0][7:0]  slot_session,
  input  logic [SLOTS-1:0][15:0] slot_window,
  input  logic [SLOTS-1:0]       slot_resent,
  input  logic [SLOTS-1:0]       slot_exhausted,
  output logic [SLOTS-1:0]       release_slots,
  output logic [SLOTS-1:0]       hit,
  output logic [SLOTS-1:0]       first,
  output logic [31:0]            rotated_map   // map bit of each value of sequence bits 4:0
);

  // ROTATED MAP
  // Map bit i stands for frame ack+1+i. Rotating it once by ack+1 lets each
  // slot pick its bit with its own sequence bits as the select, which are
  // ready at the start of the cycle. The +1 is a fixed rotation.
  logic [31:0] shifted;
  logic [4:0]  rotation;
  logic [31:0] rotated;

  assign shifted  = {record_map[30:0], record_map[31]};
  assign rotation = record_ack[4:0];

  always_comb begin
    for (int position = 0; position < 32; position++)
      rotated[position] = shifted[5'(position) - rotation];
  end

  assign rotated_map = rotated;

  // WINDOW
  // A live slot is never more than 32 frames behind any ack of its peer and
  // session, since the sequencer stalls a peer at 32 unacknowledged frames. So
  // only distances from -32 to 32 need telling apart: a slot further behind
  // cannot occur, and one further ahead belongs to a stale record and is left
  // alone. Each slot keeps its sequence plus 32 (slot_window), so the distance
  // plus 32 is the low six bits of slot_window - ack once the high bits match
  // those of the ack or exceed them by one. Both high-bit terms are formed on
  // the slot side, which is ready early, so the ack reaches the compares
  // through its fanout alone.
  logic [9:0] ack_high;
  logic [5:0] ack_low;

  assign ack_high = record_ack[15:6];
  assign ack_low  = record_ack[5:0];

  // PER SLOT
  // Only the compares with the ack are late, so they enter the last two
  // gates before release.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       tag_match;
    logic [9:0] window_high;
    logic [9:0] window_high_down;
    logic       same;
    logic       next;
    logic [6:0] low;
    logic       map_bit;
    logic       low_zero;
    logic       low_mapped;
    logic       acked_in_window;
    logic       same_acked;
    logic       next_acked;
    logic       same_hit;
    logic       next_hit;

    assign tag_match = record_valid & slot_valid[slot]
                     & (slot_peer[slot] == record_peer) & (slot_session[slot] == record_session);
    assign window_high      = slot_window[slot][15:6];
    assign window_high_down = window_high - 10'd1;
    assign same             = window_high == ack_high;
    assign next             = window_high_down == ack_high;
    assign low              = {1'b0, slot_window[slot][5:0]} - {1'b0, ack_low};
    assign map_bit          = rotated[slot_window[slot][4:0]];

    // Within the window the distance plus 32 is low[5:0]: below 32 is behind
    // the cumulative ack, 32 is the expected frame, above 32 is in the map.
    // Distance 32 itself shows as next with low zero.
    assign low_zero        = low == 7'd0;
    assign low_mapped      = low[5] & (low[4:0] != 5'd0) & map_bit;
    assign acked_in_window = !low[5] | low_mapped;
    assign same_acked      = !low[6] & acked_in_window;
    assign next_acked      = (low[6] & acked_in_window) | (low_zero & map_bit);
    assign same_hit        = !low[6] & low_mapped;
    assign next_hit        = (low[6] & low_mapped) | (low_zero & map_bit);

    assign release_slots[slot] = tag_match & ((same & same_acked) | (next & next_acked));
    assign hit[slot]           = tag_match & ((same & same_hit) | (next & next_hit));
    assign first[slot]         = tag_match & !slot_resent[slot] & !slot_exhausted[slot] & (low[5:0] == 6'd32)
                               & ((same & !low[6]) | (next & low[6]));

`ifndef SYNTHESIS
    logic [15:0] distance;

    assign distance = slot_window[slot] - 16'd32 - record_ack;

    always @* begin
      if (tag_match)
        assert (!distance[15] || distance >= 16'hFFE0)
          else $error("slot %0d is more than 32 frames behind an ack of its peer", slot);
    end
`endif
  end

endmodule
