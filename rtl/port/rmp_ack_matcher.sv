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
  output logic [SLOTS-1:0]       candidate,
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

  // PER SLOT
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        tag_match;
    logic [15:0] distance;
    logic        behind;
    logic        reach;
    logic        in_map;
    logic        map_bit;

    assign tag_match = record_valid & slot_valid[slot]
                     & (slot_peer[slot] == record_peer) & (slot_session[slot] == record_session);
    assign distance  = slot_seq[slot] - record_ack;
    assign behind    = distance[15];
    assign reach     = distance <= 16'd32;
    assign in_map    = reach & (distance != 16'd0);
    assign map_bit   = rotated[slot_seq[slot][4:0]];

    assign release_slots[slot] = tag_match & (behind | (in_map & map_bit));
    assign hit[slot]           = tag_match & in_map & map_bit;
    assign candidate[slot]     = tag_match & reach & !(in_map & map_bit) & !slot_resent[slot] & !slot_exhausted[slot];
    assign first[slot]         = distance == 16'd0;
  end

endmodule
