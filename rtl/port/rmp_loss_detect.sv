// Loss detection: the frame a peer waits for is missing once a later frame on this port is acked.
module rmp_loss_detect #(
  parameter int SLOTS = 102
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [SLOTS-1:0] hit,
  input  logic [SLOTS-1:0] first,
  output logic [SLOTS-1:0] set_missing
);

  // A record marks at most one slot: the one holding the frame at its
  // cumulative ack, when that frame was sent once and the record acks any
  // frame of the peer on this port through its map. Such a frame was sent
  // after it on the same in-order link, so the first frame was lost. Later
  // losses of a burst are found one per round trip, or by their timeouts;
  // comparing every slot with the highest map hit cost about 4,700 cells.

  // MATCH RESULTS
  logic [SLOTS-1:0] stage_hit;
  logic [SLOTS-1:0] stage_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hit   <= '0;
      stage_first <= '0;
    end else begin
      stage_hit   <= hit;
      stage_first <= first;
    end
  end

  // The tags module applies this only to a slot still in use and never resent
  assign set_missing = (|stage_hit) ? stage_first : '0;

endmodule
