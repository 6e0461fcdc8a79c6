// Clock multiplexer from kit cells; select high passes clk1.
module rmp_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Fixed cells keep the mux whole, so the constraints can name its output pin
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
