// 32-bit event counter that stops at its maximum.
module rmp_saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  rmp_clock_gate u_gate (
    .clk        (clk),
    .enable     ((increment & (count != '1)) | !rst_n),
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
