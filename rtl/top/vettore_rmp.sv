// VETTORE-RMP top level: host channels, sequencer, reorder window and the eight port partitions.
module vettore_rmp (
  // CLOCKS AND RESETS
  input  logic          core_clk,
  input  logic          tx_clk,
  input  logic          rx_clk0,
  input  logic          rx_clk1,
  input  logic          rx_clk2,
  input  logic          rx_clk3,
  input  logic          rx_clk4,
  input  logic          rx_clk5,
  input  logic          rx_clk6,
  input  logic          rx_clk7,
  input  logic          reg_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          tx_rst_n,
  input  logic          rx_rst_n0,
  input  logic          rx_rst_n1,
  input  logic          rx_rst_n2,
  input  logic          rx_rst_n3,
  input  logic          rx_rst_n4,
  input  logic          rx_rst_n5,
  input  logic          rx_rst_n6,
  input  logic          rx_rst_n7,
  input  logic          reg_rst_n,

  // HOST NOC
  input  logic [3:0]    noc_req_valid,
  input  logic [1023:0] noc_req_data,
  output logic [3:0]    noc_req_ready,
  output logic [3:0]    noc_req_credit,
  output logic [3:0]    noc_rsp_valid,
  output logic [1023:0] noc_rsp_data,
  input  logic [3:0]    noc_rsp_credit,

  // MAC PORTS
  output logic [191:0]  mac0_tx_data,
  output logic [1:0]    mac0_tx_tag,
  input  logic [191:0]  mac0_rx_data,
  input  logic [1:0]    mac0_rx_tag,
  input  logic          mac0_rx_error,
  output logic [191:0]  mac1_tx_data,
  output logic [1:0]    mac1_tx_tag,
  input  logic [191:0]  mac1_rx_data,
  input  logic [1:0]    mac1_rx_tag,
  input  logic          mac1_rx_error,
  output logic [191:0]  mac2_tx_data,
  output logic [1:0]    mac2_tx_tag,
  input  logic [191:0]  mac2_rx_data,
  input  logic [1:0]    mac2_rx_tag,
  input  logic          mac2_rx_error,
  output logic [191:0]  mac3_tx_data,
  output logic [1:0]    mac3_tx_tag,
  input  logic [191:0]  mac3_rx_data,
  input  logic [1:0]    mac3_rx_tag,
  input  logic          mac3_rx_error,
  output logic [191:0]  mac4_tx_data,
  output logic [1:0]    mac4_tx_tag,
  input  logic [191:0]  mac4_rx_data,
  input  logic [1:0]    mac4_rx_tag,
  input  logic          mac4_rx_error,
  output logic [191:0]  mac5_tx_data,
  output logic [1:0]    mac5_tx_tag,
  input  logic [191:0]  mac5_rx_data,
  input  logic [1:0]    mac5_rx_tag,
  input  logic          mac5_rx_error,
  output logic [191:0]  mac6_tx_data,
  output logic [1:0]    mac6_tx_tag,
  input  logic [191:0]  mac6_rx_data,
  input  logic [1:0]    mac6_rx_tag,
  input  logic          mac6_rx_error,
  output logic [191:0]  mac7_tx_data,
  output logic [1:0]    mac7_tx_tag,
  input  logic [191:0]  mac7_rx_data,
  input  logic [1:0]    mac7_rx_tag,
  input  logic          mac7_rx_error,

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,  // 39:32 reach the top's chains once they are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  // CLOCK MUXES
  // In shift every top clock is scan_clk. The partitions get the muxed core
  // and transmit clocks and pick their own receive clock.
  logic core_clock;
  logic tx_clock;
  logic reg_clock;

  rmp_clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(core_clock)
  );

  rmp_clock_mux u_tx_clock_mux (
    .clk0   (tx_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(tx_clock)
  );

  rmp_clock_mux u_reg_clock_mux (
    .clk0   (reg_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(reg_clock)
  );

  // CORE RESET
  // Either core_rst_n or tx_rst_n resets the core logic, because the replay
  // state that the top tracks spans both clocks. The host channels take the
  // synchronized reset directly, so noc_req_ready falls at the third edge.
  // Every other unit registers it once more where it stands, which spares a
  // tree across the band and delays those units by exactly one cycle.
  logic core_reset_n;

  rmp_reset_sync u_core_reset (
    .clk      (core_clock),
    .rst_n_in (core_rst_n & tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  // PORT ARRAYS
  logic [7:0]         rx_clk;
  logic [7:0]         rx_rst_n;
  logic [7:0][191:0]  port_tx_data;
  logic [7:0][1:0]    port_tx_tag;
  logic [7:0][191:0]  mac_tx_data;
  logic [7:0][1:0]    mac_tx_tag;
  logic [7:0][191:0]  mac_rx_data;
  logic [7:0][1:0]    mac_rx_tag;
  logic [7:0]         mac_rx_error;

  assign rx_clk       = {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n     = {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign mac_rx_data  = {mac7_rx_data, mac6_rx_data, mac5_rx_data, mac4_rx_data, mac3_rx_data, mac2_rx_data, mac1_rx_data, mac0_rx_data};
  assign mac_rx_tag   = {mac7_rx_tag, mac6_rx_tag, mac5_rx_tag, mac4_rx_tag, mac3_rx_tag, mac2_rx_tag, mac1_rx_tag, mac0_rx_tag};
  assign mac_rx_error = {mac7_rx_error, mac6_rx_error, mac5_rx_error, mac4_rx_error, mac3_rx_error, mac2_rx_error, mac1_rx_error, mac0_rx_error};

  // MAC TRANSMIT REGISTERS
  // Each MAC output leaves a top register on tx_clk beside its pin, a cycle after the
  // partition's own output register. Sign-off counts the 385 ps output budget from the mean
  // arrival of the top's tx_clk registers; the partitions' registers, behind their Liberty
  // views, do not count there. The tag needs no reset: the partition holds it idle for the
  // whole reset, which is longer than this one cycle.
  always_ff @(posedge tx_clock) begin
    mac_tx_data <= port_tx_data;
    mac_tx_tag  <= port_tx_tag;
  end

  assign mac0_tx_data = mac_tx_data[0];
  assign mac1_tx_data = mac_tx_data[1];
  assign mac2_tx_data = mac_tx_data[2];
  assign mac3_tx_data = mac_tx_data[3];
  assign mac4_tx_data = mac_tx_data[4];
  assign mac5_tx_data = mac_tx_data[5];
  assign mac6_tx_data = mac_tx_data[6];
  assign mac7_tx_data = mac_tx_data[7];
  assign mac0_tx_tag  = mac_tx_tag[0];
  assign mac1_tx_tag  = mac_tx_tag[1];
  assign mac2_tx_tag  = mac_tx_tag[2];
  assign mac3_tx_tag  = mac_tx_tag[3];
  assign mac4_tx_tag  = mac_tx_tag[4];
  assign mac5_tx_tag  = mac_tx_tag[5];
  assign mac6_tx_tag  = mac_tx_tag[6];
  assign mac7_tx_tag  = mac_tx_tag[7];

  // HOST CHANNELS
  logic          sweep_done;
  logic [3:0]    request_valid;
  logic [3:0]    request_ready;
  logic [7:0]    request_opcode;
  logic [7:0]    request_channel;
  logic [23:0]   request_peer;
  logic [159:0]  request_address;
  logic [2047:0] request_data;
  logic [3:0]    delivery_valid;
  logic [7:0]    delivery_open;
  logic [7:0]    delivery_kind;
  logic [23:0]   delivery_peer;
  logic [63:0]   delivery_sequence;
  logic [7:0]    delivery_cause;
  logic [3:0]    delivery_store;
  logic [2047:0] delivery_data;
  logic [3:0]    error_valid;
  logic [3:0]    error_ready;
  logic [7:0]    error_kind;
  logic [23:0]   error_peer;
  logic [63:0]   error_sequence;
  logic [7:0]    error_cause;
  logic [3:0]    error_store;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    rmp_req_ingress u_ingress (
      .clk            (core_clock),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .enable         (sweep_done),
      .noc_valid      (noc_req_valid[channel]),
      .noc_data       (noc_req_data[256*channel +: 256]),
      .noc_ready      (noc_req_ready[channel]),
      .noc_credit     (noc_req_credit[channel]),
      .request_valid  (request_valid[channel]),
      .request_ready  (request_ready[channel]),
      .request_opcode (request_opcode[2*channel +: 2]),
      .request_channel(request_channel[2*channel +: 2]),
      .request_peer   (request_peer[6*channel +: 6]),
      .request_address(request_address[40*channel +: 40]),
      .request_data   (request_data[512*channel +: 512])
    );

    rmp_rsp_egress #(
      .CHANNEL(channel)
    ) u_egress (
      .clk              (core_clock),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .noc_credit       (noc_rsp_credit[channel]),
      .noc_valid        (noc_rsp_valid[channel]),
      .noc_data         (noc_rsp_data[256*channel +: 256]),
      .delivery_valid   (delivery_valid[channel]),
      .delivery_open    (delivery_open[2*channel +: 2]),
      .delivery_kind    (delivery_kind[2*channel +: 2]),
      .delivery_peer    (delivery_peer[6*channel +: 6]),
      .delivery_sequence(delivery_sequence[16*channel +: 16]),
      .delivery_cause   (delivery_cause[2*channel +: 2]),
      .delivery_store   (delivery_store[channel]),
      .delivery_data    (delivery_data[512*channel +: 512]),
      .error_valid      (error_valid[channel]),
      .error_ready      (error_ready[channel]),
      .error_kind       (error_kind[2*channel +: 2]),
      .error_peer       (error_peer[6*channel +: 6]),
      .error_sequence   (error_sequence[16*channel +: 16]),
      .error_cause      (error_cause[2*channel +: 2]),
      .error_store      (error_store[channel])
    );
  end

  // PARTITION BUSES, TOP SIDE
  // Port p's buses sit in slice p. The dn_* side is what the top drives
  // before the band stage, the up_* side what it reads after it.
  logic [7:0]          dn_frame_valid;
  logic [7:0]          dn_frame_last;
  logic [1023:0]       dn_frame_data;
  logic [7:0]          dn_ack_valid;
  logic [47:0]         dn_ack_peer;
  logic [63:0]         dn_ack_session;
  logic [127:0]        dn_ack_seq;
  logic [255:0]        dn_ack_map;
  logic [7:0]          dn_abort_valid;
  logic [47:0]         dn_abort_peer;
  logic [63:0]         dn_abort_session;
  logic [7:0]          dn_cfg_valid;
  logic [7:0]          dn_cfg_write;
  logic [7:0][15:0]    dn_cfg_addr;
  logic [7:0][31:0]    dn_cfg_data;
  logic [7:0]          up_frame_valid;
  logic [7:0]          up_frame_last;
  logic [7:0]          up_frame_usable;
  logic [1023:0]       up_frame_data;
  logic [7:0]          up_tx_credit;
  logic [7:0]          up_slot_free;
  logic [7:0]          up_ack_valid;
  logic [47:0]         up_ack_peer;
  logic [63:0]         up_ack_session;
  logic [127:0]        up_ack_seq;
  logic [255:0]        up_ack_map;
  logic [7:0]          up_abort_valid;
  logic [47:0]         up_abort_peer;
  logic [63:0]         up_abort_session;
  logic [7:0]          up_cfg_valid;
  logic [7:0]          up_cfg_write;
  logic [7:0][15:0]    up_cfg_addr;
  logic [7:0][31:0]    up_cfg_data;

  // CONFIGURATION RING
  // rmp_regs, the sequencer, the reorder window, then u_port0 to u_port7 and back
  logic        regs_ring_valid;
  logic        regs_ring_write;
  logic [15:0] regs_ring_addr;
  logic [31:0] regs_ring_data;
  logic        sequencer_ring_valid;
  logic        sequencer_ring_write;
  logic [15:0] sequencer_ring_addr;
  logic [31:0] sequencer_ring_data;
  logic        reorder_ring_valid;
  logic        reorder_ring_write;
  logic [15:0] reorder_ring_addr;
  logic [31:0] reorder_ring_data;

  assign dn_cfg_valid[0] = reorder_ring_valid;
  assign dn_cfg_write[0] = reorder_ring_write;
  assign dn_cfg_addr[0]  = reorder_ring_addr;
  assign dn_cfg_data[0]  = reorder_ring_data;

  for (genvar port = 1; port < 8; port++) begin : g_ring
    assign dn_cfg_valid[port] = up_cfg_valid[port-1];
    assign dn_cfg_write[port] = up_cfg_write[port-1];
    assign dn_cfg_addr[port]  = up_cfg_addr[port-1];
    assign dn_cfg_data[port]  = up_cfg_data[port-1];
  end

  // RING RETURN
  // The ring comes back from u_port7 at the east end to rmp_regs at the west edge, about
  // 1.8 mm, so it passes two stages in the band on the way.
  logic [2:0][49:0] ring_return;

  assign ring_return[0] = {up_cfg_data[7], up_cfg_addr[7], up_cfg_write[7], up_cfg_valid[7]};

  for (genvar stage = 0; stage < 2; stage++) begin : g_ring_return
    rmp_band_stage #(
      .WIDTH      (50),
      .RESET_WIDTH(1)
    ) u_stage (
      .clk  (core_clock),
      .rst_n(core_reset_n),
      .d    (ring_return[stage]),
      .q    (ring_return[stage+1])
    );
  end

  rmp_regs u_regs (
    .reg_clk       (reg_clock),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .scan_mode     (scan_mode),
    .ring_out_valid(regs_ring_valid),
    .ring_out_write(regs_ring_write),
    .ring_out_addr (regs_ring_addr),
    .ring_out_data (regs_ring_data),
    .ring_in_valid (ring_return[2][0]),
    .ring_in_write (ring_return[2][1]),
    .ring_in_addr  (ring_return[2][17:2]),
    .ring_in_data  (ring_return[2][49:18])
  );

  // SEQUENCER AND REORDER WINDOW
  logic [3:0]   piggy_request;
  logic [23:0]  piggy_peer;
  logic [3:0]   piggy_free;
  logic [3:0]   piggy_valid;
  logic [63:0]  piggy_expected;
  logic [127:0] piggy_map;
  logic [31:0]  piggy_session;
  logic [3:0]   sent_valid;
  logic [23:0]  sent_peer;
  logic         open_valid;
  logic [1:0]   open_channel;
  logic [5:0]   open_peer;
  logic [15:0]  open_expected;
  logic [7:0]   open_session;
  logic         open_done;
  logic         abort_valid;
  logic [1:0]   abort_channel;
  logic [5:0]   abort_peer;
  logic [15:0]  abort_end;
  logic         abort_done;
  logic         timeout_valid;
  logic [1:0]   timeout_channel;
  logic [5:0]   timeout_peer;
  logic [3:0]   owed_valid;
  logic [23:0]  owed_peer;
  logic [7:0]   ack_valid;
  logic [47:0]  ack_peer;
  logic [63:0]  ack_session;
  logic [127:0] ack_seq;

  rmp_sequencer u_sequencer (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_opcode   (request_opcode),
    .request_channel  (request_channel),
    .request_peer     (request_peer),
    .request_address  (request_address),
    .request_data     (request_data),
    .sweep_done       (sweep_done),
    .error_valid      (error_valid),
    .error_ready      (error_ready),
    .error_kind       (error_kind),
    .error_peer       (error_peer),
    .error_sequence   (error_sequence),
    .error_cause      (error_cause),
    .error_store      (error_store),
    .piggy_request    (piggy_request),
    .piggy_peer       (piggy_peer),
    .piggy_free       (piggy_free),
    .piggy_valid      (piggy_valid),
    .piggy_expected   (piggy_expected),
    .piggy_map        (piggy_map),
    .piggy_session    (piggy_session),
    .sent_valid       (sent_valid),
    .sent_peer        (sent_peer),
    .open_valid       (open_valid),
    .open_channel     (open_channel),
    .open_peer        (open_peer),
    .open_expected    (open_expected),
    .open_session     (open_session),
    .open_done        (open_done),
    .abort_valid      (abort_valid),
    .abort_channel    (abort_channel),
    .abort_peer       (abort_peer),
    .abort_end        (abort_end),
    .abort_done       (abort_done),
    .timeout_valid    (timeout_valid),
    .timeout_channel  (timeout_channel),
    .timeout_peer     (timeout_peer),
    .owed_valid       (owed_valid),
    .owed_peer        (owed_peer),
    .ack_valid        (ack_valid),
    .ack_peer         (ack_peer),
    .ack_session      (ack_session),
    .ack_seq          (ack_seq),
    .out_frame_valid  (dn_frame_valid),
    .out_frame_last   (dn_frame_last),
    .out_frame_data   (dn_frame_data),
    .out_abort_valid  (dn_abort_valid),
    .out_abort_peer   (dn_abort_peer),
    .out_abort_session(dn_abort_session),
    .up_tx_credit     (up_tx_credit),
    .up_slot_free     (up_slot_free),
    .up_abort_valid   (up_abort_valid),
    .up_abort_peer    (up_abort_peer),
    .up_abort_session (up_abort_session),
    .ring_in_valid    (regs_ring_valid),
    .ring_in_write    (regs_ring_write),
    .ring_in_addr     (regs_ring_addr),
    .ring_in_data     (regs_ring_data),
    .ring_out_valid   (sequencer_ring_valid),
    .ring_out_write   (sequencer_ring_write),
    .ring_out_addr    (sequencer_ring_addr),
    .ring_out_data    (sequencer_ring_data)
  );

  logic reorder_reset_n;

  (* keep *)
  always_ff @(posedge core_clock) begin
    reorder_reset_n <= core_reset_n;
  end

  rmp_reorder u_reorder (
    .clk              (core_clock),
    .rst_n            (reorder_reset_n),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .in_frame_valid   (up_frame_valid),
    .in_frame_last    (up_frame_last),
    .in_frame_usable  (up_frame_usable),
    .in_frame_data    (up_frame_data),
    .delivery_valid   (delivery_valid),
    .delivery_open    (delivery_open),
    .delivery_kind    (delivery_kind),
    .delivery_peer    (delivery_peer),
    .delivery_sequence(delivery_sequence),
    .delivery_cause   (delivery_cause),
    .delivery_store   (delivery_store),
    .delivery_data    (delivery_data),
    .piggy_request    (piggy_request),
    .piggy_peer       (piggy_peer),
    .piggy_free       (piggy_free),
    .piggy_valid      (piggy_valid),
    .piggy_expected   (piggy_expected),
    .piggy_map        (piggy_map),
    .piggy_session    (piggy_session),
    .sent_valid       (sent_valid),
    .sent_peer        (sent_peer),
    .open_valid       (open_valid),
    .open_channel     (open_channel),
    .open_peer        (open_peer),
    .open_expected    (open_expected),
    .open_session     (open_session),
    .open_done        (open_done),
    .abort_valid      (abort_valid),
    .abort_channel    (abort_channel),
    .abort_peer       (abort_peer),
    .abort_end        (abort_end),
    .abort_done       (abort_done),
    .timeout_valid    (timeout_valid),
    .timeout_channel  (timeout_channel),
    .timeout_peer     (timeout_peer),
    .owed_valid       (owed_valid),
    .owed_peer        (owed_peer),
    .ring_in_valid    (sequencer_ring_valid),
    .ring_in_write    (sequencer_ring_write),
    .ring_in_addr     (sequencer_ring_addr),
    .ring_in_data     (sequencer_ring_data),
    .ring_out_valid   (reorder_ring_valid),
    .ring_out_write   (reorder_ring_write),
    .ring_out_addr    (reorder_ring_addr),
    .ring_out_data    (reorder_ring_data)
  );

  // ACK ROUTER
  rmp_ack_router u_ack_router (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .in_valid   (up_ack_valid),
    .in_peer    (up_ack_peer),
    .in_session (up_ack_session),
    .in_seq     (up_ack_seq),
    .in_map     (up_ack_map),
    .out_valid  (dn_ack_valid),
    .out_peer   (dn_ack_peer),
    .out_session(dn_ack_session),
    .out_seq    (dn_ack_seq),
    .out_map    (dn_ack_map),
    .ack_valid  (ack_valid),
    .ack_peer   (ack_peer),
    .ack_session(ack_session),
    .ack_seq    (ack_seq)
  );

  // PORT PARTITIONS
  // Each port has one band stage each way on all of its buses, so every port
  // sees the same latency. Valid bits sit in the low bits, the only ones
  // that take a reset.
  localparam logic [3:0] READ_RSP  = 4'd3;
  localparam logic [3:0] STORE_RSP = 4'd4;
  localparam int DOWN_WIDTH = 258;
  localparam int UP_WIDTH   = 261;

  // Partition side of the band stages, indexed by port
  logic [7:0]        port_frame_valid;
  logic [7:0]        port_frame_last;
  logic [7:0][127:0] port_frame_data;
  logic [7:0]        port_ack_valid;
  logic [7:0][5:0]   port_ack_peer;
  logic [7:0][7:0]   port_ack_session;
  logic [7:0][15:0]  port_ack_seq;
  logic [7:0][31:0]  port_ack_map;
  logic [7:0]        port_abort_valid;
  logic [7:0][5:0]   port_abort_peer;
  logic [7:0][7:0]   port_abort_session;
  logic [7:0]        port_cfg_valid;
  logic [7:0]        port_cfg_write;
  logic [7:0][15:0]  port_cfg_addr;
  logic [7:0][31:0]  port_cfg_data;
  logic [7:0]        part_frame_valid;
  logic [7:0]        part_frame_last;
  logic [7:0][127:0] part_frame_data;
  logic [7:0]        part_tx_credit;
  logic [7:0]        part_slot_free;
  logic [7:0]        part_ack_valid;
  logic [7:0][5:0]   part_ack_peer;
  logic [7:0][7:0]   part_ack_session;
  logic [7:0][15:0]  part_ack_seq;
  logic [7:0][31:0]  part_ack_map;
  logic [7:0]        part_abort_valid;
  logic [7:0][5:0]   part_abort_peer;
  logic [7:0][7:0]   part_abort_session;
  logic [7:0]        part_cfg_valid;
  logic [7:0]        part_cfg_write;
  logic [7:0][15:0]  part_cfg_addr;
  logic [7:0][31:0]  part_cfg_data;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [DOWN_WIDTH-1:0] down_in;
    logic [DOWN_WIDTH-1:0] down_out;
    logic [UP_WIDTH-1:0]   up_in;
    logic [UP_WIDTH-1:0]   up_out;

    // Down band stage
    assign down_in = {dn_cfg_data[port], dn_cfg_addr[port], dn_cfg_write[port],
                      dn_abort_session[8*port +: 8], dn_abort_peer[6*port +: 6],
                      dn_ack_map[32*port +: 32], dn_ack_seq[16*port +: 16], dn_ack_session[8*port +: 8], dn_ack_peer[6*port +: 6],
                      dn_frame_data[128*port +: 128], dn_frame_last[port],
                      dn_cfg_valid[port], dn_abort_valid[port], dn_ack_valid[port], dn_frame_valid[port]};

    rmp_band_stage #(
      .WIDTH      (DOWN_WIDTH),
      .RESET_WIDTH(4)
    ) u_down_stage (
      .clk  (core_clock),
      .rst_n(core_reset_n),
      .d    (down_in),
      .q    (down_out)
    );

    assign {port_cfg_data[port], port_cfg_addr[port], port_cfg_write[port],
            port_abort_session[port], port_abort_peer[port],
            port_ack_map[port], port_ack_seq[port], port_ack_session[port], port_ack_peer[port],
            port_frame_data[port], port_frame_last[port],
            port_cfg_valid[port], port_abort_valid[port], port_ack_valid[port], port_frame_valid[port]} = down_out;

    // Up band stage
    // The window's header test is made here, ahead of the stage, so that each frame register's
    // enable in the window takes one flag from the band stage instead of the beat's type and
    // channel, which arrive late from the end ports.
    logic frame_read;
    logic frame_store;
    logic frame_usable;

    assign frame_read   = part_frame_data[port][3:0] == READ_RSP;
    assign frame_store  = part_frame_data[port][3:0] == STORE_RSP;
    assign frame_usable = (frame_read | frame_store) & (part_frame_data[port][5:4] == 2'(port % 4)) & (frame_store == part_frame_last[port]);

    assign up_in = {frame_usable,
                    part_cfg_data[port], part_cfg_addr[port], part_cfg_write[port],
                    part_abort_session[port], part_abort_peer[port],
                    part_ack_map[port], part_ack_seq[port], part_ack_session[port], part_ack_peer[port],
                    part_frame_data[port], part_frame_last[port],
                    part_slot_free[port], part_tx_credit[port],
                    part_cfg_valid[port], part_abort_valid[port], part_ack_valid[port], part_frame_valid[port]};

    rmp_band_stage #(
      .WIDTH      (UP_WIDTH),
      .RESET_WIDTH(6)
    ) u_up_stage (
      .clk  (core_clock),
      .rst_n(core_reset_n),
      .d    (up_in),
      .q    (up_out)
    );

    assign {up_frame_usable[port],
            up_cfg_data[port], up_cfg_addr[port], up_cfg_write[port],
            up_abort_session[8*port +: 8], up_abort_peer[6*port +: 6],
            up_ack_map[32*port +: 32], up_ack_seq[16*port +: 16], up_ack_session[8*port +: 8], up_ack_peer[6*port +: 6],
            up_frame_data[128*port +: 128], up_frame_last[port],
            up_slot_free[port], up_tx_credit[port],
            up_cfg_valid[port], up_abort_valid[port], up_ack_valid[port], up_frame_valid[port]} = up_out;
  end

  // PARTITIONS
  // The plan fixes the instance names u_port0 to u_port7, so they stand outside the band loop
  rmp_port u_port0 (
    .core_clk        (core_clock),
    .tx_clk          (tx_clock),
    .rx_clk          (rx_clk[0]),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n[0]),
    .port_id         (3'd0),
    .dn_frame_valid  (port_frame_valid[0]),
    .dn_frame_last   (port_frame_last[0]),
    .dn_frame_data   (port_frame_data[0]),
    .up_tx_credit    (part_tx_credit[0]),
    .up_slot_free    (part_slot_free[0]),
    .dn_ack_valid    (port_ack_valid[0]),
    .dn_ack_peer     (port_ack_peer[0]),
    .dn_ack_session  (port_ack_session[0]),
    .dn_ack_seq      (port_ack_seq[0]),
    .dn_ack_map      (port_ack_map[0]),
    .up_ack_valid    (part_ack_valid[0]),
    .up_ack_peer     (part_ack_peer[0]),
    .up_ack_session  (part_ack_session[0]),
    .up_ack_seq      (part_ack_seq[0]),
    .up_ack_map      (part_ack_map[0]),
    .up_frame_valid  (part_frame_valid[0]),
    .up_frame_last   (part_frame_last[0]),
    .up_frame_data   (part_frame_data[0]),
    .dn_abort_valid  (port_abort_valid[0]),
    .dn_abort_peer   (port_abort_peer[0]),
    .dn_abort_session(port_abort_session[0]),
    .up_abort_valid  (part_abort_valid[0]),
    .up_abort_peer   (part_abort_peer[0]),
    .up_abort_session(part_abort_session[0]),
    .dn_cfg_valid    (port_cfg_valid[0]),
    .dn_cfg_write    (port_cfg_write[0]),
    .dn_cfg_addr     (port_cfg_addr[0]),
    .dn_cfg_data     (port_cfg_data[0]),
    .up_cfg_valid    (part_cfg_valid[0]),
    .up_cfg_write    (part_cfg_write[0]),
    .up_cfg_addr     (part_cfg_addr[0]),
    .up_cfg_data     (part_cfg_data[0]),
    .mac_tx_data     (port_tx_data[0]),
    .mac_tx_tag      (port_tx_tag[0]),
    .mac_rx_data     (mac_rx_data[0]),
    .mac_rx_tag      (mac_rx_tag[0]),
    .mac_rx_error    (mac_rx_error[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  rmp_port u_port1 (
    .core_clk        (core_clock),
    .tx_clk          (tx_clock),
    .rx_clk          (rx_clk[1]),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n[1]),
    .port_id         (3'd1),
    .dn_frame_valid  (port_frame_valid[1]),
    .dn_frame_last   (port_frame_last[1]),
    .dn_frame_data   (port_frame_data[1]),
    .up_tx_credit    (part_tx_credit[1]),
    .up_slot_free    (part_slot_free[1]),
    .dn_ack_valid    (port_ack_valid[1]),
    .dn_ack_peer     (port_ack_peer[1]),
    .dn_ack_session  (port_ack_session[1]),
    .dn_ack_seq      (port_ack_seq[1]),
    .dn_ack_map      (port_ack_map[1]),
    .up_ack_valid    (part_ack_valid[1]),
    .up_ack_peer     (part_ack_peer[1]),
    .up_ack_session  (part_ack_session[1]),
    .up_ack_seq      (part_ack_seq[1]),
    .up_ack_map      (part_ack_map[1]),
    .up_frame_valid  (part_frame_valid[1]),
    .up_frame_last   (part_frame_last[1]),
    .up_frame_data   (part_frame_data[1]),
    .dn_abort_valid  (port_abort_valid[1]),
    .dn_abort_peer   (port_abort_peer[1]),
    .dn_abort_session(port_abort_session[1]),
    .up_abort_valid  (part_abort_valid[1]),
    .up_abort_peer   (part_abort_peer[1]),
    .up_abort_session(part_abort_session[1]),
    .dn_cfg_valid    (port_cfg_valid[1]),
    .dn_cfg_write    (port_cfg_write[1]),
    .dn_cfg_addr     (port_cfg_addr[1]),
    .dn_cfg_data     (port_cfg_data[1]),
    .up_cfg_valid    (part_cfg_valid[1]),
    .up_cfg_write    (part_cfg_write[1]),
    .up_cfg_addr     (part_cfg_addr[1]),
    .up_cfg_data     (part_cfg_data[1]),
    .mac_tx_data     (port_tx_data[1]),
    .mac_tx_tag      (port_tx_tag[1]),
    .mac_rx_data     (mac_rx_data[1]),
    .mac_rx_tag      (mac_rx_tag[1]),
    .mac_rx_error    (mac_rx_error[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  rmp_port u_port2 (
    .core_clk        (core_clock),
    .tx_clk          (tx_clock),
    .rx_clk          (rx_clk[2]),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n[2]),
    .port_id         (3'd2),
    .dn_frame_valid  (port_frame_valid[2]),
    .dn_frame_last   (port_frame_last[2]),
    .dn_frame_data   (port_frame_data[2]),
    .up_tx_credit    (part_tx_credit[2]),
    .up_slot_free    (part_slot_free[2]),
    .dn_ack_valid    (port_ack_valid[2]),
    .dn_ack_peer     (port_ack_peer[2]),
    .dn_ack_session  (port_ack_session[2]),
    .dn_ack_seq      (port_ack_seq[2]),
    .dn_ack_map      (port_ack_map[2]),
    .up_ack_valid    (part_ack_valid[2]),
    .up_ack_peer     (part_ack_peer[2]),
    .up_ack_session  (part_ack_session[2]),
    .up_ack_seq      (part_ack_seq[2]),
    .up_ack_map      (part_ack_map[2]),
    .up_frame_valid  (part_frame_valid[2]),
    .up_frame_last   (part_frame_last[2]),
    .up_frame_data   (part_frame_data[2]),
    .dn_abort_valid  (port_abort_valid[2]),
    .dn_abort_peer   (port_abort_peer[2]),
    .dn_abort_session(port_abort_session[2]),
    .up_abort_valid  (part_abort_valid[2]),
    .up_abort_peer   (part_abort_peer[2]),
    .up_abort_session(part_abort_session[2]),
    .dn_cfg_valid    (port_cfg_valid[2]),
    .dn_cfg_write    (port_cfg_write[2]),
    .dn_cfg_addr     (port_cfg_addr[2]),
    .dn_cfg_data     (port_cfg_data[2]),
    .up_cfg_valid    (part_cfg_valid[2]),
    .up_cfg_write    (part_cfg_write[2]),
    .up_cfg_addr     (part_cfg_addr[2]),
    .up_cfg_data     (part_cfg_data[2]),
    .mac_tx_data     (port_tx_data[2]),
    .mac_tx_tag      (port_tx_tag[2]),
    .mac_rx_data     (mac_rx_data[2]),
    .mac_rx_tag      (mac_rx_tag[2]),
    .mac_rx_error    (mac_rx_error[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  rmp_port u_port3 (
    .core_clk        (core_clock),
    .tx_clk          (tx_clock),
    .rx_clk          (rx_clk[3]),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n[3]),
    .port_id         (3'd3),
    .dn_frame_valid  (port_frame_valid[3]),
    .dn_frame_last   (port_frame_last[3]),
    .dn_frame_data   (port_frame_data[3]),
    .up_tx_credit    (part_tx_credit[3]),
    .up_slot_free    (part_slot_free[3]),
    .dn_ack_valid    (port_ack_valid[3]),
    .dn_ack_peer     (port_ack_peer[3]),
    .dn_ack_session  (port_ack_session[3]),
    .dn_ack_seq      (port_ack_seq[3]),
    .dn_ack_map      (port_ack_map[3]),
    .up_ack_valid    (part_ack_valid[3]),
    .up_ack_peer     (part_ack_peer[3]),
    .up_ack_session  (part_ack_session[3]),
    .up_ack_seq      (part_ack_seq[3]),
    .up_ack_map      (part_ack_map[3]),
    .up_frame_valid  (part_frame_valid[3]),
    .up_frame_last   (part_frame_last[3]),
    .up_frame_data   (part_frame_data[3]),
    .dn_abort_valid  (port_abort_valid[3]),
    .dn_abort_peer   (port_abort_peer[3]),
    .dn_abort_session(port_abort_session[3]),
    .up_abort_valid  (part_abort_valid[3]),
    .up_abort_peer   (part_abort_peer[3]),
    .up_abort_session(part_abort_session[3]),
    .dn_cfg_valid    (port_cfg_valid[3]),
    .dn_cfg_write    (port_cfg_write[3]),
    .dn_cfg_addr     (port_cfg_addr[3]),
    .dn_cfg_data     (port_cfg_data[3]),
    .up_cfg_valid    (part_cfg_valid[3]),
    .up_cfg_write    (part_cfg_write[3]),
    .up_cfg_addr     (part_cfg_addr[3]),
    .up_cfg_data     (part_cfg_data[3]),
    .mac_tx_data     (port_tx_data[3]),
    .mac_tx_tag      (port_tx_tag[3]),
    .mac_rx_data     (mac_rx_data[3]),
    .mac_rx_tag      (mac_rx_tag[3]),
    .mac_rx_error    (mac_rx_error[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  rmp_port u_port4 (
    .core_clk        (core_clock),
    .tx_clk          (tx_clock),
    .rx_clk          (rx_clk[4]),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n[4]),
    .port_id         (3'd4),
    .dn_frame_valid  (port_frame_valid[4]),
    .dn_frame_last   (port_frame_last[4]),
    .dn_frame_data   (port_frame_data[4]),
    .up_tx_credit    (part_tx_credit[4]),
    .up_slot_free    (part_slot_free[4]),
    .dn_ack_valid    (port_ack_valid[4]),
    .dn_ack_peer     (port_ack_peer[4]),
    .dn_ack_session  (port_ack_session[4]),
    .dn_ack_seq      (port_ack_seq[4]),
    .dn_ack_map      (port_ack_map[4]),
    .up_ack_valid    (part_ack_valid[4]),
    .up_ack_peer     (part_ack_peer[4]),
    .up_ack_session  (part_ack_session[4]),
    .up_ack_seq      (part_ack_seq[4]),
    .up_ack_map      (part_ack_map[4]),
    .up_frame_valid  (part_frame_valid[4]),
    .up_frame_last   (part_frame_last[4]),
    .up_frame_data   (part_frame_data[4]),
    .dn_abort_valid  (port_abort_valid[4]),
    .dn_abort_peer   (port_abort_peer[4]),
    .dn_abort_session(port_abort_session[4]),
    .up_abort_valid  (part_abort_valid[4]),
    .up_abort_peer   (part_abort_peer[4]),
    .up_abort_session(part_abort_session[4]),
    .dn_cfg_valid    (port_cfg_valid[4]),
    .dn_cfg_write    (port_cfg_write[4]),
    .dn_cfg_addr     (port_cfg_addr[4]),
    .dn_cfg_data     (port_cfg_data[4]),
    .up_cfg_valid    (part_cfg_valid[4]),
    .up_cfg_write    (part_cfg_write[4]),
    .up_cfg_addr     (part_cfg_addr[4]),
    .up_cfg_data     (part_cfg_data[4]),
    .mac_tx_data     (port_tx_data[4]),
    .mac_tx_tag      (port_tx_tag[4]),
    .mac_rx_data     (mac_rx_data[4]),
    .mac_rx_tag      (mac_rx_tag[4]),
    .mac_rx_error    (mac_rx_error[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  rmp_port u_port5 (
    .core_clk        (core_clock),
    .tx_clk          (tx_clock),
    .rx_clk          (rx_clk[5]),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n[5]),
    .port_id         (3'd5),
    .dn_frame_valid  (port_frame_valid[5]),
    .dn_frame_last   (port_frame_last[5]),
    .dn_frame_data   (port_frame_data[5]),
    .up_tx_credit    (part_tx_credit[5]),
    .up_slot_free    (part_slot_free[5]),
    .dn_ack_valid    (port_ack_valid[5]),
    .dn_ack_peer     (port_ack_peer[5]),
    .dn_ack_session  (port_ack_session[5]),
    .dn_ack_seq      (port_ack_seq[5]),
    .dn_ack_map      (port_ack_map[5]),
    .up_ack_valid    (part_ack_valid[5]),
    .up_ack_peer     (part_ack_peer[5]),
    .up_ack_session  (part_ack_session[5]),
    .up_ack_seq      (part_ack_seq[5]),
    .up_ack_map      (part_ack_map[5]),
    .up_frame_valid  (part_frame_valid[5]),
    .up_frame_last   (part_frame_last[5]),
    .up_frame_data   (part_frame_data[5]),
    .dn_abort_valid  (port_abort_valid[5]),
    .dn_abort_peer   (port_abort_peer[5]),
    .dn_abort_session(port_abort_session[5]),
    .up_abort_valid  (part_abort_valid[5]),
    .up_abort_peer   (part_abort_peer[5]),
    .up_abort_session(part_abort_session[5]),
    .dn_cfg_valid    (port_cfg_valid[5]),
    .dn_cfg_write    (port_cfg_write[5]),
    .dn_cfg_addr     (port_cfg_addr[5]),
    .dn_cfg_data     (port_cfg_data[5]),
    .up_cfg_valid    (part_cfg_valid[5]),
    .up_cfg_write    (part_cfg_write[5]),
    .up_cfg_addr     (part_cfg_addr[5]),
    .up_cfg_data     (part_cfg_data[5]),
    .mac_tx_data     (port_tx_data[5]),
    .mac_tx_tag      (port_tx_tag[5]),
    .mac_rx_data     (mac_rx_data[5]),
    .mac_rx_tag      (mac_rx_tag[5]),
    .mac_rx_error    (mac_rx_error[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  rmp_port u_port6 (
    .core_clk        (core_clock),
    .tx_clk          (tx_clock),
    .rx_clk          (rx_clk[6]),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n[6]),
    .port_id         (3'd6),
    .dn_frame_valid  (port_frame_valid[6]),
    .dn_frame_last   (port_frame_last[6]),
    .dn_frame_data   (port_frame_data[6]),
    .up_tx_credit    (part_tx_credit[6]),
    .up_slot_free    (part_slot_free[6]),
    .dn_ack_valid    (port_ack_valid[6]),
    .dn_ack_peer     (port_ack_peer[6]),
    .dn_ack_session  (port_ack_session[6]),
    .dn_ack_seq      (port_ack_seq[6]),
    .dn_ack_map      (port_ack_map[6]),
    .up_ack_valid    (part_ack_valid[6]),
    .up_ack_peer     (part_ack_peer[6]),
    .up_ack_session  (part_ack_session[6]),
    .up_ack_seq      (part_ack_seq[6]),
    .up_ack_map      (part_ack_map[6]),
    .up_frame_valid  (part_frame_valid[6]),
    .up_frame_last   (part_frame_last[6]),
    .up_frame_data   (part_frame_data[6]),
    .dn_abort_valid  (port_abort_valid[6]),
    .dn_abort_peer   (port_abort_peer[6]),
    .dn_abort_session(port_abort_session[6]),
    .up_abort_valid  (part_abort_valid[6]),
    .up_abort_peer   (part_abort_peer[6]),
    .up_abort_session(part_abort_session[6]),
    .dn_cfg_valid    (port_cfg_valid[6]),
    .dn_cfg_write    (port_cfg_write[6]),
    .dn_cfg_addr     (port_cfg_addr[6]),
    .dn_cfg_data     (port_cfg_data[6]),
    .up_cfg_valid    (part_cfg_valid[6]),
    .up_cfg_write    (part_cfg_write[6]),
    .up_cfg_addr     (part_cfg_addr[6]),
    .up_cfg_data     (part_cfg_data[6]),
    .mac_tx_data     (port_tx_data[6]),
    .mac_tx_tag      (port_tx_tag[6]),
    .mac_rx_data     (mac_rx_data[6]),
    .mac_rx_tag      (mac_rx_tag[6]),
    .mac_rx_error    (mac_rx_error[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  rmp_port u_port7 (
    .core_clk        (core_clock),
    .tx_clk          (tx_clock),
    .rx_clk          (rx_clk[7]),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n[7]),
    .port_id         (3'd7),
    .dn_frame_valid  (port_frame_valid[7]),
    .dn_frame_last   (port_frame_last[7]),
    .dn_frame_data   (port_frame_data[7]),
    .up_tx_credit    (part_tx_credit[7]),
    .up_slot_free    (part_slot_free[7]),
    .dn_ack_valid    (port_ack_valid[7]),
    .dn_ack_peer     (port_ack_peer[7]),
    .dn_ack_session  (port_ack_session[7]),
    .dn_ack_seq      (port_ack_seq[7]),
    .dn_ack_map      (port_ack_map[7]),
    .up_ack_valid    (part_ack_valid[7]),
    .up_ack_peer     (part_ack_peer[7]),
    .up_ack_session  (part_ack_session[7]),
    .up_ack_seq      (part_ack_seq[7]),
    .up_ack_map      (part_ack_map[7]),
    .up_frame_valid  (part_frame_valid[7]),
    .up_frame_last   (part_frame_last[7]),
    .up_frame_data   (part_frame_data[7]),
    .dn_abort_valid  (port_abort_valid[7]),
    .dn_abort_peer   (port_abort_peer[7]),
    .dn_abort_session(port_abort_session[7]),
    .up_abort_valid  (part_abort_valid[7]),
    .up_abort_peer   (part_abort_peer[7]),
    .up_abort_session(part_abort_session[7]),
    .dn_cfg_valid    (port_cfg_valid[7]),
    .dn_cfg_write    (port_cfg_write[7]),
    .dn_cfg_addr     (port_cfg_addr[7]),
    .dn_cfg_data     (port_cfg_data[7]),
    .up_cfg_valid    (part_cfg_valid[7]),
    .up_cfg_write    (part_cfg_write[7]),
    .up_cfg_addr     (part_cfg_addr[7]),
    .up_cfg_data     (part_cfg_data[7]),
    .mac_tx_data     (port_tx_data[7]),
    .mac_tx_tag      (port_tx_tag[7]),
    .mac_rx_data     (mac_rx_data[7]),
    .mac_rx_tag      (mac_rx_tag[7]),
    .mac_rx_error    (mac_rx_error[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // TOP SCAN CHAINS
  // Stitched after placement, so the ports are tied off in the RTL.
  assign scan_out[39:32] = '0;

endmodule
