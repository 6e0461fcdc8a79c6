// Replay buffer location of a slot: bank s/51, first beat at (s%51)*5.
module rmp_slot_address (
  input  logic [6:0] slot,
  output logic       bank,
  output logic [7:0] base
);

  localparam int BANK_SLOTS = 51;

  logic [6:0] bank_slot;

  assign bank      = slot >= 7'(BANK_SLOTS);
  assign bank_slot = bank ? slot - 7'(BANK_SLOTS) : slot;
  assign base      = 8'({bank_slot, 2'b00}) + 8'(bank_slot);

endmodule
