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
  input  logic [SLOTS-1:0][15:0] slot_seq,
  input  logic [SLOTS-1:0]       slot_resent,
  input  logic [SLOTS-1:0]       slot_exhausted,
  output logic [SLOTS-1:0]       release_slots,
  output logic [SLOTS-1:0]       hit,
  output logic [SLOTS-1:0]       first
);

  // ROTATED MAP
  // Map bit i stands for frame ack+1+i. Rotating it once by ack+1 lets each
  // slot pick its bit with its own sequence bits as the select, which are
  // ready at the start of the cycle.
  logic [4:0]  rotation;
  logic [31:0] rotated;

  assign rotation = record_ack[4:0] + 5'd1;

  always_comb begin
    for (int position = 0; position < 32; position++)
      rotated[position] = record_map[5'(position - int'(rotation))];
  end

  // WINDOW
  // A live slot is never more than 32 frames behind any ack of its peer and
  // session, since the sequencer stalls a peer at 32 unacknowledged frames. So
  // only distances from -32 to 32 need telling apart: a slot further behind
  // cannot occur, and one further ahead belongs to a stale record and is left
  // alone. The distance plus 32 is taken from the low six bits, once the high
  // bits match those of ack-32 or the next value.
  logic [15:0] base;
  logic [9:0]  base_next;

  assign base      = record_ack - 16'd32;
  assign base_next = base[15:6] + 10'd1;

  // PER SLOT
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       tag_match;
    logic       same;
    logic       next;
    logic [6:0] low;
    logic       window;
    logic       top;
    logic       behind;
    logic       reach;
    logic       expected;
    logic       map_bit;
    logic       map_ack;

    assign tag_match = record_valid & slot_valid[slot]
                     & (slot_peer[slot] == record_peer) & (slot_session[slot] == record_session);
    assign same      = slot_seq[slot][15:6] == base[15:6];
    assign next      = slot_seq[slot][15:6] == base_next;
    assign low       = {1'b0, slot_seq[slot][5:0]} - {1'b0, base[5:0]};
    assign window    = (same & !low[6]) | (next & low[6]);
    assign top       = next & (low == 7'd0);
    assign behind    = window & !low[5];
    assign expected  = window & (low[5:0] == 6'd32);
    assign reach     = (window & low[5]) | top;
    assign map_bit   = rotated[slot_seq[slot][4:0]];
    assign map_ack   = reach & !expected & map_bit;

    assign release_slots[slot] = tag_match & (behind | map_ack);
    assign hit[slot]           = tag_match & map_ack;
    assign first[slot]         = tag_match & expected & !slot_resent[slot] & !slot_exhausted[slot];

`ifndef SYNTHESIS
    logic [15:0] distance;

    assign distance = slot_seq[slot] - record_ack;

    always @* begin
      if (tag_match)
        assert (!distance[15] || distance >= 16'hFFE0)
          else $error("slot %0d is more than 32 frames behind an ack of its peer", slot);
    end
`endif
  end

endmodule
