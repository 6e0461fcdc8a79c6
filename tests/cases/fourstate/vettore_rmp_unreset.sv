// Stand-in top for the four-state check whose mac3_tx_tag register has no reset.
module vettore_rmp (
  input  logic           core_clk,
  input  logic           tx_clk,
  input  logic           rx_clk0,
  input  logic           rx_clk1,
  input  logic           rx_clk2,
  input  logic           rx_clk3,
  input  logic           rx_clk4,
  input  logic           rx_clk5,
  input  logic           rx_clk6,
  input  logic           rx_clk7,
  input  logic           reg_clk,
  input  logic           scan_clk,
  input  logic           core_rst_n,
  input  logic           tx_rst_n,
  input  logic           rx_rst_n0,
  input  logic           rx_rst_n1,
  input  logic           rx_rst_n2,
  input  logic           rx_rst_n3,
  input  logic           rx_rst_n4,
  input  logic           rx_rst_n5,
  input  logic           rx_rst_n6,
  input  logic           rx_rst_n7,
  input  logic           reg_rst_n,
  input  logic [3:0]     noc_req_valid,
  input  logic [1023:0]  noc_req_data,
  output logic [3:0]     noc_req_ready,
  output logic [3:0]     noc_req_credit,
  output logic [3:0]     noc_rsp_valid,
  output logic [1023:0]  noc_rsp_data,
  input  logic [3:0]     noc_rsp_credit,
  output logic [191:0]   mac0_tx_data,
  output logic [1:0]     mac0_tx_tag,
  input  logic [191:0]   mac0_rx_data,
  input  logic [1:0]     mac0_rx_tag,
  input  logic           mac0_rx_error,
  output logic [191:0]   mac1_tx_data,
  output logic [1:0]     mac1_tx_tag,
  input  logic [191:0]   mac1_rx_data,
  input  logic [1:0]     mac1_rx_tag,
  input  logic           mac1_rx_error,
  output logic [191:0]   mac2_tx_data,
  output logic [1:0]     mac2_tx_tag,
  input  logic [191:0]   mac2_rx_data,
  input  logic [1:0]     mac2_rx_tag,
  input  logic           mac2_rx_error,
  output logic [191:0]   mac3_tx_data,
  output logic [1:0]     mac3_tx_tag,
  input  logic [191:0]   mac3_rx_data,
  input  logic [1:0]     mac3_rx_tag,
  input  logic           mac3_rx_error,
  output logic [191:0]   mac4_tx_data,
  output logic [1:0]     mac4_tx_tag,
  input  logic [191:0]   mac4_rx_data,
  input  logic [1:0]     mac4_rx_tag,
  input  logic           mac4_rx_error,
  output logic [191:0]   mac5_tx_data,
  output logic [1:0]     mac5_tx_tag,
  input  logic [191:0]   mac5_rx_data,
  input  logic [1:0]     mac5_rx_tag,
  input  logic           mac5_rx_error,
  output logic [191:0]   mac6_tx_data,
  output logic [1:0]     mac6_tx_tag,
  input  logic [191:0]   mac6_rx_data,
  input  logic [1:0]     mac6_rx_tag,
  input  logic           mac6_rx_error,
  output logic [191:0]   mac7_tx_data,
  output logic [1:0]     mac7_tx_tag,
  input  logic [191:0]   mac7_rx_data,
  input  logic [1:0]     mac7_rx_tag,
  input  logic           mac7_rx_error,
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [39:0]    scan_in,
  output logic [39:0]    scan_out
);

  // RESETS
  logic core_side_rst_n;
  logic reg_side_rst_n;

  rmp_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n & tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_side_rst_n)
  );

  rmp_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reg_side_rst_n)
  );

  // HOST CHANNELS
  // Every request beat is answered with one error header beat.
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      noc_req_ready  <= '0;
      noc_req_credit <= '0;
      noc_rsp_valid  <= '0;
    end else begin
      noc_req_ready  <= '1;
      noc_req_credit <= noc_req_valid & noc_req_ready;
      noc_rsp_valid  <= noc_req_valid & noc_req_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int channel = 0; channel < 4; channel++)
      noc_rsp_data[256 * channel +: 256] <= {254'd0, 2'd2};
  end

  // REGISTER PORT
  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= reg_req ? 32'h524D_5001 : 32'd0;
    end
  end

  // TRANSMIT TAGS
  // The faulty register: loaded only at a frame start, which never comes, and never reset.
  logic [1:0] port3_tag;

  always_ff @(posedge tx_clk) begin
    if (mac3_rx_tag == 2'd1)
      port3_tag <= 2'd1;
  end

  assign mac0_tx_tag  = 2'd0;
  assign mac1_tx_tag  = 2'd0;
  assign mac2_tx_tag  = 2'd0;
  assign mac3_tx_tag  = port3_tag;
  assign mac4_tx_tag  = 2'd0;
  assign mac5_tx_tag  = 2'd0;
  assign mac6_tx_tag  = 2'd0;
  assign mac7_tx_tag  = 2'd0;
  assign mac0_tx_data = '0;
  assign mac1_tx_data = '0;
  assign mac2_tx_data = '0;
  assign mac3_tx_data = '0;
  assign mac4_tx_data = '0;
  assign mac5_tx_data = '0;
  assign mac6_tx_data = '0;
  assign mac7_tx_data = '0;
  assign scan_out     = '0;

endmodule
