// Reset synchronizer: both assertion and release pass two flops of the domain.
module rmp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;
  logic held;

  // No reset of its own: the raw reset reaches only the first stage's D pin
  always_ff @(posedge clk) begin
    stage <= rst_n_in;
    held  <= stage;
  end

  assign rst_n_out = held | scan_mode;

endmodule
