// One register stage on a partition bus in the band.
module rmp_band_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      q <= '0;
    else
      q <= d;
  end

endmodule
