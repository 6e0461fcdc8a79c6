// One register stage on a partition bus in the band.
module rmp_band_stage #(
  parameter int WIDTH       = 1,
  parameter int RESET_WIDTH = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // LOCAL RESET
  // The core reset is registered here, beside the stage, so that the
  // synchronizer in the centre drives one flop per stage across the band.
  // The flop is kept, since synthesis would otherwise merge every copy.
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CONTROL BITS, RESET
  always_ff @(posedge clk) begin
    if (!reset_n)
      q[RESET_WIDTH-1:0] <= '0;
    else
      q[RESET_WIDTH-1:0] <= d[RESET_WIDTH-1:0];
  end

  // DATA BITS
  // Their valid bits, in the low RESET_WIDTH, guard them, so they carry no reset
  if (RESET_WIDTH < WIDTH) begin : data
    always_ff @(posedge clk) begin
      q[WIDTH-1:RESET_WIDTH] <= d[WIDTH-1:RESET_WIDTH];
    end
  end

endmodule
