// Loss detection: a slot is missing when a later frame of its peer sent on this port is acked.
module rmp_loss_detect #(
  parameter int SLOTS = 102
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  record_valid,
  input  logic [SLOTS-1:0]      hit,
  input  logic [SLOTS-1:0]      candidate,
  input  logic [SLOTS-1:0]      first,
  input  logic [4:0]            record_ack_low,
  input  logic [SLOTS-1:0][4:0] slot_seq_low,
  output logic [SLOTS-1:0]      set_missing
);

  // Only slots never resent are candidates. For them a higher sequence on this
  // port means a later send, so the test reduces to comparing each candidate's
  // map position with the highest position acked by the map among this port's
  // slots. A resent slot is left to its timeout, which never resends a frame
  // that is still in flight.

  // MATCH RESULTS
  logic             stage1_valid;
  logic [SLOTS-1:0] stage1_hit;
  logic [SLOTS-1:0] stage1_candidate;
  logic [SLOTS-1:0] stage1_first;
  logic [4:0]       stage1_ack_low;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= record_valid;
  end

  always_ff @(posedge clk) begin
    stage1_hit       <= hit;
    stage1_candidate <= candidate;
    stage1_first     <= first;
    stage1_ack_low   <= record_ack_low;
  end

  // HIGHEST HIT, UPPER BITS
  // The sequences do not change in this cycle: a slot freed by the record
  // is taken again at the earliest three cycles later.
  logic [SLOTS-1:0][4:0] position;
  logic [SLOTS-1:0]      alive1;
  logic [4:2]            highest_upper;

  always_comb begin
    alive1 = stage1_hit;
    for (int slot = 0; slot < SLOTS; slot++)
      position[slot] = slot_seq_low[slot] + ~stage1_ack_low;
    for (int bit_index = 4; bit_index >= 2; bit_index--) begin
      logic [SLOTS-1:0] with_bit;
      for (int slot = 0; slot < SLOTS; slot++)
        with_bit[slot] = alive1[slot] & position[slot][bit_index];
      highest_upper[bit_index] = |with_bit;
      if (|with_bit)
        alive1 = with_bit;
    end
  end

  logic                  stage2_valid;
  logic [SLOTS-1:0]      stage2_alive;
  logic [SLOTS-1:0]      stage2_candidate;
  logic [SLOTS-1:0]      stage2_first;
  logic [SLOTS-1:0][4:0] stage2_position;
  logic [4:2]            stage2_highest;
  logic                  stage2_any;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_alive     <= alive1;
    stage2_candidate <= stage1_candidate;
    stage2_first     <= stage1_first;
    stage2_position  <= position;
    stage2_highest   <= highest_upper;
    stage2_any       <= |stage1_hit;
  end

  // HIGHEST HIT, LOWER BITS, AND COMPARE
  logic [SLOTS-1:0] alive2;
  logic [1:0]       highest_lower;
  logic [4:0]       highest;
  logic [SLOTS-1:0] missing;

  always_comb begin
    alive2 = stage2_alive;
    for (int bit_index = 1; bit_index >= 0; bit_index--) begin
      logic [SLOTS-1:0] with_bit;
      for (int slot = 0; slot < SLOTS; slot++)
        with_bit[slot] = alive2[slot] & stage2_position[slot][bit_index];
      highest_lower[bit_index] = |with_bit;
      if (|with_bit)
        alive2 = with_bit;
    end
  end

  assign highest = {stage2_highest, highest_lower};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_compare
    assign missing[slot] = stage2_valid & stage2_any & stage2_candidate[slot]
                         & (stage2_first[slot] | (stage2_position[slot] < highest));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      set_missing <= '0;
    else
      set_missing <= missing;
  end

endmodule
