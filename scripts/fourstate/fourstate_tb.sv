`timescale 1ns/1fs

module fourstate_tb;

  localparam int  PORTS             = 8;
  localparam int  CHANNELS          = 4;
  localparam real CORE_PERIOD       = 0.96;
  localparam real RX_PERIOD         = 0.9599;
  localparam real REG_PERIOD        = 10.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RX_RESET_CYCLES   = 16;  // counted in core cycles
  localparam int  REG_RESET_CYCLES  = 8;
  localparam int  SWEEP_WAIT        = 400;  // core cycles allowed for the sweep after release
  localparam int  REPLY_WAIT        = 300;
  localparam logic [31:0] ID_VALUE  = 32'h524D_5001;

  // CLOCKS
  logic       core_clk = 1'b0;
  logic       tx_clk   = 1'b0;
  logic       reg_clk  = 1'b0;
  logic       scan_clk = 1'b0;
  logic [7:0] rx_clk   = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CORE_PERIOD / 2) tx_clk = ~tx_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  always #(REG_PERIOD / 2) scan_clk = ~scan_clk;

  // Each recovered clock starts at its own phase
  for (genvar port = 0; port < PORTS; port++) begin : g_rx_clock
    initial begin
      #(0.11 * port);
      forever #(RX_PERIOD / 2) rx_clk[port] = ~rx_clk[port];
    end
  end

  // INPUTS
  logic          core_rst_n = 1'b0;
  logic          tx_rst_n   = 1'b0;
  logic [7:0]    rx_rst_n   = '0;
  logic          reg_rst_n  = 1'b0;
  logic [3:0]    noc_req_valid  = '0;
  logic [1023:0] noc_req_data   = '0;
  logic [3:0]    noc_rsp_credit = '0;
  logic          reg_req   = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr  = '0;
  logic [31:0]   reg_wdata = '0;
  logic          scan_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [39:0]   scan_in   = '0;
  logic [191:0]  mac_rx_data [PORTS];
  logic [1:0]    mac_rx_tag [PORTS];
  logic [7:0]    mac_rx_error = '0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      mac_rx_data[port] = '0;
      mac_rx_tag[port]  = 2'd0;
    end
  end

  // OUTPUTS
  logic [3:0]    noc_req_ready;
  logic [3:0]    noc_req_credit;
  logic [3:0]    noc_rsp_valid;
  logic [1023:0] noc_rsp_data;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [39:0]   scan_out;
  logic [191:0]  mac_tx_data [PORTS];
  logic [1:0]    mac_tx_tag [PORTS];

  // DESIGN
  vettore_rmp dut (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_clk7        (rx_clk[7]),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_rst_n7      (rx_rst_n[7]),
    .reg_rst_n      (reg_rst_n),
    .noc_req_valid  (noc_req_valid),
    .noc_req_data   (noc_req_data),
    .noc_req_ready  (noc_req_ready),
    .noc_req_credit (noc_req_credit),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_data   (noc_rsp_data),
    .noc_rsp_credit (noc_rsp_credit),
    .mac0_tx_data   (mac_tx_data[0]),
    .mac0_tx_tag    (mac_tx_tag[0]),
    .mac0_rx_data   (mac_rx_data[0]),
    .mac0_rx_tag    (mac_rx_tag[0]),
    .mac0_rx_error  (mac_rx_error[0]),
    .mac1_tx_data   (mac_tx_data[1]),
    .mac1_tx_tag    (mac_tx_tag[1]),
    .mac1_rx_data   (mac_rx_data[1]),
    .mac1_rx_tag    (mac_rx_tag[1]),
    .mac1_rx_error  (mac_rx_error[1]),
    .mac2_tx_data   (mac_tx_data[2]),
    .mac2_tx_tag    (mac_tx_tag[2]),
    .mac2_rx_data   (mac_rx_data[2]),
    .mac2_rx_tag    (mac_rx_tag[2]),
    .mac2_rx_error  (mac_rx_error[2]),
    .mac3_tx_data   (mac_tx_data[3]),
    .mac3_tx_tag    (mac_tx_tag[3]),
    .mac3_rx_data   (mac_rx_data[3]),
    .mac3_rx_tag    (mac_rx_tag[3]),
    .mac3_rx_error  (mac_rx_error[3]),
    .mac4_tx_data   (mac_tx_data[4]),
    .mac4_tx_tag    (mac_tx_tag[4]),
    .mac4_rx_data   (mac_rx_data[4]),
    .mac4_rx_tag    (mac_rx_tag[4]),
    .mac4_rx_error  (mac_rx_error[4]),
    .mac5_tx_data   (mac_tx_data[5]),
    .mac5_tx_tag    (mac_tx_tag[5]),
    .mac5_rx_data   (mac_rx_data[5]),
    .mac5_rx_tag    (mac_rx_tag[5]),
    .mac5_rx_error  (mac_rx_error[5]),
    .mac6_tx_data   (mac_tx_data[6]),
    .mac6_tx_tag    (mac_tx_tag[6]),
    .mac6_rx_data   (mac_rx_data[6]),
    .mac6_rx_tag    (mac_rx_tag[6]),
    .mac6_rx_error  (mac_rx_error[6]),
    .mac7_tx_data   (mac_tx_data[7]),
    .mac7_tx_tag    (mac_tx_tag[7]),
    .mac7_rx_data   (mac_rx_data[7]),
    .mac7_rx_tag    (mac_rx_tag[7]),
    .mac7_rx_error  (mac_rx_error[7]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Checks 0 to 2 are the NoC outputs, 3 to 10 the transmit tags, 11 reg_ack.
  localparam int CHECKS = 15;

  string    check_name [CHECKS];
  int       unknown_seen [CHECKS];
  realtime  unknown_time [CHECKS];
  logic     core_running;
  logic     register_running;

  initial begin
    check_name[0] = "noc_req_ready known after reset";
    check_name[1] = "noc_req_credit known after reset";
    check_name[2] = "noc_rsp_valid known after reset";
    for (int port = 0; port < PORTS; port++)
      check_name[3 + port] = $sformatf("mac%0d_tx_tag known after reset", port);
    check_name[11] = "reg_ack known after reset";
    check_name[12] = "noc_req_ready high on every channel after the sweep";
    check_name[13] = "register read of ID answered with 0x524D5001";
    check_name[14] = "a request to a closed peer answered on every channel";
    for (int check = 0; check < CHECKS; check++)
      unknown_seen[check] = 0;
  end

  task note_unknown(input int check, input logic unknown);
    if (unknown && unknown_seen[check] == 0)
      unknown_time[check] = $realtime;
    if (unknown)
      unknown_seen[check] = unknown_seen[check] + 1;
  endtask

  // The core and transmit resets act as one, so both domains start together
  assign core_running     = core_rst_n & tx_rst_n;
  assign register_running = reg_rst_n;

  always @(posedge core_clk) begin
    if (core_running) begin
      note_unknown(0, $isunknown(noc_req_ready));
      note_unknown(1, $isunknown(noc_req_credit));
      note_unknown(2, $isunknown(noc_rsp_valid));
    end
  end

  always @(posedge tx_clk) begin
    if (core_running) begin
      for (int port = 0; port < PORTS; port++)
        note_unknown(3 + port, $isunknown(mac_tx_tag[port]));
    end
  end

  always @(posedge reg_clk) begin
    if (register_running)
      note_unknown(11, $isunknown(reg_ack));
  end

  // RESETS FROM POWER-UP
  // Every reset is low from time zero and held for exactly its minimum length.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge tx_clk);
    #(CORE_PERIOD / 4);
    tx_rst_n = 1'b1;
  end

  initial begin
    repeat (RX_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 8);
    rx_rst_n = '1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD / 4);
    reg_rst_n = 1'b1;
  end

  // RESPONSE CREDITS
  // Every response beat is returned as a credit in the next cycle.
  int response_beats [CHANNELS];

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++)
      response_beats[channel] = 0;
  end

  always @(posedge core_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (noc_rsp_valid[channel] === 1'b1)
        response_beats[channel] = response_beats[channel] + 1;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      noc_rsp_credit[channel] <= core_running && noc_rsp_valid[channel] === 1'b1;
  end

  // TRAFFIC AFTER THE SWEEP
  int  cycles;
  int  channels_answered;
  bit  sweep_ended;
  bit  read_answered;
  logic [31:0] read_value;

  initial begin
    sweep_ended   = 1'b0;
    read_answered = 1'b0;
    read_value    = 'x;
    wait (core_running && register_running);

    cycles = 0;
    while (noc_req_ready !== 4'hF && cycles < SWEEP_WAIT) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    sweep_ended = noc_req_ready === 4'hF;

    // One read of ID through the configuration ring
    @(posedge reg_clk);
    #(REG_PERIOD / 4);
    reg_addr  = 16'h0000;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < REPLY_WAIT) begin
      @(posedge reg_clk);
      cycles = cycles + 1;
    end
    #(REG_PERIOD / 4);
    read_answered = reg_ack === 1'b1;
    read_value    = reg_rdata;
    reg_req = 1'b0;

    // One read request for peer 1 of each channel, closed since the reset
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      noc_req_valid[channel] = noc_req_ready[channel] === 1'b1;
      noc_req_data[256 * channel +: 256] = {206'd0, 40'h12_3456_7800, 6'd1, 2'(channel), 2'd0};
    end
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    noc_req_valid = '0;
    noc_req_data  = '0;

    cycles = 0;
    channels_answered = 0;
    while (channels_answered < CHANNELS && cycles < REPLY_WAIT) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      channels_answered = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (response_beats[channel] > 0)
          channels_answered = channels_answered + 1;
      end
    end

    repeat (100) @(posedge core_clk);
    report();
  end

  // Power-up can hang in a design with unknown state, so the run has a bound
  bit bound_reached = 1'b0;

  initial begin
    #20000;
    bound_reached = 1'b1;
    report();
  end

  // REPORT
  int passed;
  int failed;

  task report();
    note_unknown(12, !sweep_ended);
    note_unknown(13, !(read_answered && read_value === ID_VALUE));
    note_unknown(14, channels_answered != CHANNELS);

    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (unknown_seen[check] == 0) begin
        $display("PASS %s", check_name[check]);
        passed = passed + 1;
      end else if (check < 12) begin
        $display("FAIL %s: unknown at %0d clock edges, first at %0.3f ns", check_name[check], unknown_seen[check], unknown_time[check]);
        failed = failed + 1;
      end else begin
        $display("FAIL %s", check_name[check]);
        failed = failed + 1;
      end
    end
    if (bound_reached) begin
      $display("FAIL run ended by its time bound at %0.3f ns", $realtime);
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
