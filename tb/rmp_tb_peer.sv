`timescale 1ns/1ps

module rmp_tb_peer #(
  parameter int CHANNEL = 0
) (
  input  logic         tx_clk,
  input  logic [191:0] west_tx_data,
  input  logic [1:0]   west_tx_tag,
  input  logic [191:0] east_tx_data,
  input  logic [1:0]   east_tx_tag,
  input  logic         west_rx_clk,
  input  logic         east_rx_clk,
  output logic [191:0] west_rx_data,
  output logic [1:0]   west_rx_tag,
  output logic         west_rx_error,
  output logic [191:0] east_rx_data,
  output logic [1:0]   east_rx_tag,
  output logic         east_rx_error,
  output logic         west_rx_reset_n,
  output logic         east_rx_reset_n
);

  import rmp_tb_pkg::*;
  import rmp_tb_peer_pkg::*;

  rmp_tb_peer_model model;

  // The model is built here and not in its declaration, because its constructor reads the package's
  // loop bounds, which a declaration's initializer can see before they are set.
  initial begin
    model = new(CHANNEL);
    west_rx_data = '0;
    west_rx_tag = TAG_IDLE;
    west_rx_error = 0;
    east_rx_data = '0;
    east_rx_tag = TAG_IDLE;
    east_rx_error = 0;
    west_rx_reset_n = 1;
    east_rx_reset_n = 1;
  end

  always @(posedge tx_clk) model.core_step(west_tx_data, west_tx_tag, east_tx_data, east_tx_tag);

  always @(posedge west_rx_clk) begin
    line_entry_t out;
    out = model.transmit_step(0);
    west_rx_data <= out.data;
    west_rx_tag <= out.tag;
    west_rx_error <= out.tag == TAG_END && out.bad;
    west_rx_reset_n <= model.reset_step(0, out);
  end

  always @(posedge east_rx_clk) begin
    line_entry_t out;
    out = model.transmit_step(1);
    east_rx_data <= out.data;
    east_rx_tag <= out.tag;
    east_rx_error <= out.tag == TAG_END && out.bad;
    east_rx_reset_n <= model.reset_step(1, out);
  end

endmodule
