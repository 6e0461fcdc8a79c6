// 32-bit event counter that stops at its maximum.
module rmp_saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  // The stop is kept in its own flop, set by the increment that reaches the
  // maximum, so the clock gate's enable sees no 32-bit compare.
  logic saturated;
  logic count_clk;

  always_ff @(posedge clk) begin
    saturated <= rst_n & (saturated | (increment & (count == 32'hFFFF_FFFE)));
  end

  rmp_clock_gate u_gate (
    .clk        (clk),
    .enable     ((increment & !saturated) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 32'd1;
  end

endmodule
