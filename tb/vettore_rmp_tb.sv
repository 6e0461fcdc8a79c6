`timescale 1ns/1ps

module vettore_rmp_tb;

  import rmp_tb_pkg::*;
  import rmp_tb_tests_pkg::*;

  // CLOCKS
  logic core_clk = 0;
  logic tx_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  logic [7:0] rx_clk = '0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
        tx_clk = ~tx_clk;
      end
      forever begin
        #5.0;
        reg_clk = ~reg_clk;
      end
      forever begin
        #5.0;
        scan_clk = ~scan_clk;
      end
    join_none
  end

  // Tests of this run, in order (see MAIN)
  string test_names [$];

  // The recovered clocks run 100 ppm fast, so their phase against core_clk sweeps a whole cycle in about
  // 10,000 cycles. All eight share one starting phase, chosen per run, because every distinct clock edge
  // costs the simulation a full evaluation of the design's gated clocks.
  initial begin
    real next_edge;
    real half;
    #0.001;
    if (test_names.size() > 0 && test_names[0] == "stale_session") begin
      slow_receive_clocks();
    end else begin
      half = period_ns * (1.0 - 1.0e-4) / 2.0;
      next_edge = 0.061 + 0.083 * ((test_name.len() * 7 + seed * 3) % 10);
      forever begin
        #(next_edge - $realtime);
        rx_clk = ~rx_clk;
        next_edge = next_edge + half;
      end
    end
  end

  // When stale_session is a run's first test the recovered clocks run 100 ppm slow instead, so once in 10,000 cycles a
  // core cycle passes without a receive edge. The first edge is placed to make that happen near receive
  // edge SLIP_TARGET, and slip_edge names the edge after it. Edges are kept on whole picoseconds, so that
  // the search below sees the times that the simulator uses.
  localparam int SLIP_TARGET = 850;

  task automatic slow_receive_clocks();
    real half_ps;
    real ideal_ps;
    real core_half_ps;
    longint edge_ps;
    longint core_edges;
    longint previous_core_edges;
    half_ps = period_ns * 1000.0 * (1.0 + 1.0e-4) / 2.0;
    core_half_ps = period_ns * 500.0;
    ideal_ps = core_half_ps + 2.0 * core_half_ps - (SLIP_TARGET * (2.0 * half_ps - 2.0 * core_half_ps));
    previous_core_edges = 0;
    for (int index = 0; index < SLIP_TARGET + 200 && slip_edge < 0; index++) begin
      edge_ps = longint'(ideal_ps + half_ps * (2 * index));
      core_edges = edge_ps < longint'(core_half_ps) ? 0 : (edge_ps - longint'(core_half_ps)) / longint'(2.0 * core_half_ps) + 1;
      if (index > 0 && core_edges - previous_core_edges == 2) slip_edge = index + 1;
      previous_core_edges = core_edges;
    end
    for (longint toggle = 0; ; toggle++) begin
      edge_ps = longint'(ideal_ps + half_ps * toggle);
      #(edge_ps / 1000.0 - $realtime);
      rx_clk = ~rx_clk;
    end
  endtask

  // In scan capture the block's flops all run on scan_clk, here core_clk itself, so the peers send on
  // core_clk. The receive clock pins then carry core_clk inverted, which the block must ignore.
  logic scan_clock;
  logic [7:0] rx_pin_clk;
  logic [7:0] peer_rx_clk;

  assign scan_clock = scan_capture ? core_clk : scan_clk;
  assign rx_pin_clk = scan_capture ? {8{~core_clk}} : rx_clk;
  assign peer_rx_clk = scan_capture ? {8{core_clk}} : rx_clk;

  always @(posedge core_clk) begin
    ready_sample = noc_req_ready;
    cycle <= cycle + 1;
    -> core_edge;
  end

  // RESETS
  wire core_rst_n = bench_core_reset_n;
  wire tx_rst_n = bench_tx_reset_n;
  wire [7:0] rx_reset_peer_n;
  wire reg_reset_driver_n;
  wire [7:0] rx_rst_n = bench_rx_reset_n & rx_reset_peer_n;
  wire reg_rst_n = bench_reg_reset_n & reg_reset_driver_n;

  // PORTS
  logic [3:0] noc_req_valid;
  logic [1023:0] noc_req_data;
  logic [3:0] noc_req_ready;
  logic [3:0] noc_req_credit;
  logic [3:0] noc_rsp_valid;
  logic [1023:0] noc_rsp_data;
  logic [3:0] noc_rsp_credit;
  logic [7:0][191:0] mac_tx_data;
  logic [7:0][1:0] mac_tx_tag;
  logic [7:0][191:0] mac_rx_data;
  logic [7:0][1:0] mac_rx_tag;
  logic [7:0] mac_rx_error;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  assign scan_mode = bench_scan_mode;

  vettore_rmp dut (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .rx_clk0        (rx_pin_clk[0]),
    .rx_clk1        (rx_pin_clk[1]),
    .rx_clk2        (rx_pin_clk[2]),
    .rx_clk3        (rx_pin_clk[3]),
    .rx_clk4        (rx_pin_clk[4]),
    .rx_clk5        (rx_pin_clk[5]),
    .rx_clk6        (rx_pin_clk[6]),
    .rx_clk7        (rx_pin_clk[7]),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clock),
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

  // HOST CHANNELS AND PEERS
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    rmp_tb_host #(.CHANNEL(channel)) u_host (
      .clk        (core_clk),
      .req_ready  (noc_req_ready[channel]),
      .req_credit (noc_req_credit[channel]),
      .req_valid  (noc_req_valid[channel]),
      .req_data   (noc_req_data[256*channel +: 256]),
      .rsp_valid  (noc_rsp_valid[channel]),
      .rsp_data   (noc_rsp_data[256*channel +: 256]),
      .rsp_credit (noc_rsp_credit[channel])
    );

    rmp_tb_peer #(.CHANNEL(channel)) u_peer (
      .tx_clk          (tx_clk),
      .west_tx_data    (mac_tx_data[channel]),
      .west_tx_tag     (mac_tx_tag[channel]),
      .east_tx_data    (mac_tx_data[channel+4]),
      .east_tx_tag     (mac_tx_tag[channel+4]),
      .west_rx_clk     (peer_rx_clk[channel]),
      .east_rx_clk     (peer_rx_clk[channel+4]),
      .west_rx_data    (mac_rx_data[channel]),
      .west_rx_tag     (mac_rx_tag[channel]),
      .west_rx_error   (mac_rx_error[channel]),
      .east_rx_data    (mac_rx_data[channel+4]),
      .east_rx_tag     (mac_rx_tag[channel+4]),
      .east_rx_error   (mac_rx_error[channel+4]),
      .west_rx_reset_n (rx_reset_peer_n[channel]),
      .east_rx_reset_n (rx_reset_peer_n[channel+4])
    );
  end

  rmp_tb_registers u_registers (
    .clk          (reg_clk),
    .port_reset_n (reg_rst_n),
    .reset_n      (reg_reset_driver_n),
    .req          (reg_req),
    .write        (reg_write),
    .address      (reg_addr),
    .write_data   (reg_wdata),
    .ack          (reg_ack),
    .read_data    (reg_rdata)
  );

  // WATCHDOG
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the %s run passed %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // MAIN
  // A run can hold several tests, named in +test= with commas between them. Each test after the
  // first starts from a core reset with the bench's settings cleared, as at power-up.
  initial begin
    rmp_tb_tests tests;
    int from;
    tests = new();
    clear_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_frames));
    seed_random(seed);
    $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, period_ns);

    // TEST NAMES
    from = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        test_names.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end
    end

    tests.power_up();
    foreach (test_names[index]) begin
      if (index > 0) begin
        tests.wait_ended(20000, {"requests before ", test_names[index]});
        $display("test %s", test_names[index]);
        clear_settings();
        tests.core_reset(0, 20, 0);
      end
      case (test_names[index])
        "directed": tests.test_directed();
        "retry_exhaust": tests.test_retry_exhaust();
        "one_way": tests.test_one_way();
        "reset_core": tests.test_reset_core();
        "resets": tests.test_resets();
        "skew": tests.test_skew();
        "workload": tests.test_workload();
        "random": tests.test_random();
        "ack_ahead": tests.test_ack_ahead();
        "stale_session": tests.test_stale_session();
        "slow_responder": tests.test_slow_responder();
        "split_loss": tests.test_split_loss();
        "timeout_scan": tests.test_timeout_scan();
        "scan_refusal": tests.test_scan_refusal();
        "held_tags": tests.test_held_tags();
        "tag_beside_discard": tests.test_tag_beside_discard();
        "random_reads": tests.test_random_reads();
        "loss_records": tests.test_loss_records();
        default: fail($sformatf("unknown test %s", test_names[index]));
      endcase
    end
    finish_run();
  end

endmodule
