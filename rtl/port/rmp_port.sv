// Port partition: one MAC port's transmit, replay and receive logic, placed eight times.
module rmp_port #(
  parameter int EB_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         rx_clk,
  input  logic         core_rst_n,
  input  logic         tx_rst_n,
  input  logic         rx_rst_n,
  input  logic [2:0]   port_id,
  input  logic         dn_frame_valid,
  input  logic         dn_frame_last,
  input  logic [127:0] dn_frame_data,
  output logic         up_tx_credit,
  output logic         up_slot_free,
  input  logic         dn_ack_valid,
  input  logic [5:0]   dn_ack_peer,
  input  logic [7:0]   dn_ack_session,
  input  logic [15:0]  dn_ack_seq,
  input  logic [31:0]  dn_ack_map,
  output logic         up_ack_valid,
  output logic [5:0]   up_ack_peer,
  output logic [7:0]   up_ack_session,
  output logic [15:0]  up_ack_seq,
  output logic [31:0]  up_ack_map,
  output logic         up_frame_valid,
  output logic         up_frame_last,
  output logic [127:0] up_frame_data,
  input  logic         dn_abort_valid,
  input  logic [5:0]   dn_abort_peer,
  input  logic [7:0]   dn_abort_session,
  output logic         up_abort_valid,
  output logic [5:0]   up_abort_peer,
  output logic [7:0]   up_abort_session,
  input  logic         dn_cfg_valid,
  input  logic         dn_cfg_write,
  input  logic [15:0]  dn_cfg_addr,
  input  logic [31:0]  dn_cfg_data,
  output logic         up_cfg_valid,
  output logic         up_cfg_write,
  output logic [15:0]  up_cfg_addr,
  output logic [31:0]  up_cfg_data,
  output logic [191:0] mac_tx_data,
  output logic [1:0]   mac_tx_tag,
  input  logic [191:0] mac_rx_data,
  input  logic [1:0]   mac_rx_tag,
  input  logic         mac_rx_error,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // RECEIVE CLOCK
  // In shift the receive side runs on the tx_clk pin, which the top drives
  // from scan_clk, so the three clocks of the partition stay in phase.
  logic rx_clock;

  rmp_clock_mux u_rx_clock_mux (
    .clk0   (rx_clk),
    .clk1   (tx_clk),
    .select (scan_mode),
    .clk_out(rx_clock)
  );

  // RESETS
  // core_rst_n and tx_rst_n reset the core and transmit logic together,
  // because replay state spans both clocks. The receive path also takes
  // rx_rst_n, on both sides of the elastic buffer.
  logic core_from_core;
  logic core_from_tx;
  logic core_from_rx;
  logic tx_from_core;
  logic tx_from_tx;
  logic rx_from_core;
  logic rx_from_tx;
  logic rx_from_rx;
  logic core_reset_n;
  logic tx_reset_n;
  logic receive_core_reset_n;
  logic receive_rx_reset_n;

  rmp_reset_sync u_core_from_core (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_from_core)
  );

  rmp_reset_sync u_core_from_tx (
    .clk      (core_clk),
    .rst_n_in (tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_from_tx)
  );

  rmp_reset_sync u_core_from_rx (
    .clk      (core_clk),
    .rst_n_in (rx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_from_rx)
  );

  rmp_reset_sync u_tx_from_core (
    .clk      (tx_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tx_from_core)
  );

  rmp_reset_sync u_tx_from_tx (
    .clk      (tx_clk),
    .rst_n_in (tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tx_from_tx)
  );

  rmp_reset_sync u_rx_from_core (
    .clk      (rx_clock),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rx_from_core)
  );

  rmp_reset_sync u_rx_from_tx (
    .clk      (rx_clock),
    .rst_n_in (tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rx_from_tx)
  );

  rmp_reset_sync u_rx_from_rx (
    .clk      (rx_clock),
    .rst_n_in (rx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rx_from_rx)
  );

  assign core_reset_n         = core_from_core & core_from_tx;
  assign tx_reset_n           = tx_from_core & tx_from_tx;
  assign receive_core_reset_n = core_reset_n & core_from_rx;
  assign receive_rx_reset_n   = rx_from_core & rx_from_tx & rx_from_rx;

  // INPUT PIN REGISTERS
  // The partner ack record itself is registered in the replay engine, after
  // its choice against the waiting own record.
  logic         frame_valid;
  logic         frame_last;
  logic [127:0] frame_data;
  logic         partner_valid;
  logic         abort_valid;
  logic [5:0]   abort_peer;
  logic [7:0]   abort_session;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_valid   <= 1'b0;
      partner_valid <= 1'b0;
      abort_valid   <= 1'b0;
    end else begin
      frame_valid   <= dn_frame_valid;
      partner_valid <= dn_ack_valid;
      abort_valid   <= dn_abort_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    frame_last    <= dn_frame_last;
    frame_data    <= dn_frame_data;
    abort_peer    <= dn_abort_peer;
    abort_session <= dn_abort_session;
  end

  // TRANSMIT
  logic         tx_credit;
  logic [2:0]   queued_frames;
  logic         buffer_enable;
  logic         buffer_write;
  logic         buffer_bank;
  logic [7:0]   buffer_address;
  logic [191:0] buffer_write_data;
  logic [191:0] buffer_read_data;
  logic [101:0] slot_busy;
  logic [15:0]  now;
  logic         resend_valid;
  logic         resend_live;
  logic [6:0]   resend_slot;
  logic         resend_bank;
  logic [7:0]   resend_base;
  logic [3:0]   resend_sends;
  logic         resend_long;
  logic         resend_timeout;
  logic [5:0]   resend_peer;
  logic [7:0]   resend_session;
  logic [15:0]  resend_seq;
  logic         resend_pop;
  logic         send_valid;
  logic         send_first;
  logic         send_timeout;
  logic [6:0]   send_slot;
  logic [5:0]   send_peer;
  logic [7:0]   send_session;
  logic [15:0]  send_seq;
  logic [3:0]   send_sends;
  logic         send_long;
  logic [15:0]  send_time;

  rmp_tx u_tx (
    .clk              (tx_clk),
    .rst_n            (tx_reset_n),
    .scan_en          (scan_en),
    .port_id          (port_id),
    .frame_valid      (frame_valid),
    .frame_last       (frame_last),
    .frame_data       (frame_data),
    .abort_valid      (abort_valid),
    .abort_peer       (abort_peer),
    .abort_session    (abort_session),
    .tx_credit        (tx_credit),
    .queued_frames    (queued_frames),
    .buffer_enable    (buffer_enable),
    .buffer_write     (buffer_write),
    .buffer_bank      (buffer_bank),
    .buffer_address   (buffer_address),
    .buffer_write_data(buffer_write_data),
    .buffer_read_data (buffer_read_data),
    .slot_busy        (slot_busy),
    .now              (now),
    .resend_valid     (resend_valid),
    .resend_live      (resend_live),
    .resend_slot      (resend_slot),
    .resend_bank      (resend_bank),
    .resend_base      (resend_base),
    .resend_sends     (resend_sends),
    .resend_long      (resend_long),
    .resend_timeout   (resend_timeout),
    .resend_peer      (resend_peer),
    .resend_session   (resend_session),
    .resend_seq       (resend_seq),
    .resend_pop       (resend_pop),
    .send_valid       (send_valid),
    .send_first       (send_first),
    .send_timeout     (send_timeout),
    .send_slot        (send_slot),
    .send_peer        (send_peer),
    .send_session     (send_session),
    .send_seq         (send_seq),
    .send_sends       (send_sends),
    .send_long        (send_long),
    .send_time        (send_time),
    .mac_tx_data      (mac_tx_data),
    .mac_tx_tag       (mac_tx_tag)
  );

  rmp_replay_buffer u_replay_buffer (
    .clk       (tx_clk),
    .enable    (buffer_enable),
    .write     (buffer_write),
    .bank      (buffer_bank),
    .address   (buffer_address),
    .write_data(buffer_write_data),
    .read_data (buffer_read_data)
  );

  // RECEIVE
  logic         beat_valid;
  logic [191:0] beat_data;
  logic [1:0]   beat_tag;
  logic         beat_error;
  logic         record_valid;
  logic [5:0]   record_peer;
  logic [7:0]   record_session;
  logic [15:0]  record_seq;
  logic [31:0]  record_map;
  logic         response_valid;
  logic         response_last;
  logic [127:0] response_data;
  logic         discard;

  rmp_rx_elastic #(
    .DEPTH(EB_DEPTH)
  ) u_rx_elastic (
    .write_clk   (rx_clock),
    .write_rst_n (receive_rx_reset_n),
    .read_clk    (core_clk),
    .read_rst_n  (receive_core_reset_n),
    .scan_en     (scan_en),
    .mac_rx_data (mac_rx_data),
    .mac_rx_tag  (mac_rx_tag),
    .mac_rx_error(mac_rx_error),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_tag    (beat_tag),
    .beat_error  (beat_error)
  );

  rmp_rx_parse u_rx_parse (
    .clk         (core_clk),
    .rst_n       (receive_core_reset_n),
    .output_rst_n(core_reset_n),
    .scan_en     (scan_en),
    .channel     (port_id[1:0]),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_tag    (beat_tag),
    .beat_error  (beat_error),
    .ack_valid   (record_valid),
    .ack_peer    (record_peer),
    .ack_session (record_session),
    .ack_seq     (record_seq),
    .ack_map     (record_map),
    .frame_valid (response_valid),
    .frame_last  (response_last),
    .frame_data  (response_data),
    .discard     (discard)
  );

  // REPLAY ENGINE
  logic [15:0] retry_timeout;
  logic [3:0]  retry_limit;
  logic        exhausted_valid;
  logic [5:0]  exhausted_peer;
  logic [7:0]  exhausted_session;
  logic [6:0]  free_slots;

  rmp_replay_engine u_replay_engine (
    .clk                (core_clk),
    .tx_clk             (tx_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .partner_pin_valid  (dn_ack_valid),
    .partner_pin_peer   (dn_ack_peer),
    .partner_pin_session(dn_ack_session),
    .partner_pin_seq    (dn_ack_seq),
    .partner_pin_map    (dn_ack_map),
    .partner_valid      (partner_valid),
    .own_valid          (record_valid),
    .own_peer           (record_peer),
    .own_session        (record_session),
    .own_seq            (record_seq),
    .own_map            (record_map),
    .abort_valid        (abort_valid),
    .abort_peer         (abort_peer),
    .abort_session      (abort_session),
    .send_valid         (send_valid),
    .send_first         (send_first),
    .send_slot          (send_slot),
    .send_peer          (send_peer),
    .send_session       (send_session),
    .send_seq           (send_seq),
    .send_sends         (send_sends),
    .send_long          (send_long),
    .send_time          (send_time),
    .resend_valid       (resend_valid),
    .resend_live        (resend_live),
    .resend_slot        (resend_slot),
    .resend_bank        (resend_bank),
    .resend_base        (resend_base),
    .resend_sends       (resend_sends),
    .resend_long        (resend_long),
    .resend_timeout     (resend_timeout),
    .resend_peer        (resend_peer),
    .resend_session     (resend_session),
    .resend_seq         (resend_seq),
    .resend_pop         (resend_pop),
    .slot_busy          (slot_busy),
    .now                (now),
    .retry_timeout      (retry_timeout),
    .retry_limit        (retry_limit),
    .exhausted_valid    (exhausted_valid),
    .exhausted_peer     (exhausted_peer),
    .exhausted_session  (exhausted_session),
    .free_slots         (free_slots)
  );

  // REGISTERS
  rmp_port_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .port_id       (port_id),
    .ring_in_valid (dn_cfg_valid),
    .ring_in_write (dn_cfg_write),
    .ring_in_addr  (dn_cfg_addr),
    .ring_in_data  (dn_cfg_data),
    .ring_out_valid(up_cfg_valid),
    .ring_out_write(up_cfg_write),
    .ring_out_addr (up_cfg_addr),
    .ring_out_data (up_cfg_data),
    .resend_event  (send_valid & !send_first),
    .timeout_event (send_valid & send_timeout),
    .discard_event (discard),
    .free_slots    (free_slots),
    .retry_timeout (retry_timeout),
    .retry_limit   (retry_limit)
  );

  // OUTPUT PIN REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      up_tx_credit   <= 1'b0;
      up_slot_free   <= 1'b0;
      up_ack_valid   <= 1'b0;
      up_frame_valid <= 1'b0;
      up_frame_last  <= 1'b0;
      up_abort_valid <= 1'b0;
    end else begin
      up_tx_credit   <= tx_credit;
      up_slot_free   <= free_slots > 7'(queued_frames);
      up_ack_valid   <= record_valid;
      up_frame_valid <= response_valid;
      up_frame_last  <= response_last;
      up_abort_valid <= exhausted_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    up_ack_peer      <= record_peer;
    up_ack_session   <= record_session;
    up_ack_seq       <= record_seq;
    up_ack_map       <= record_map;
    up_frame_data    <= response_data;
    up_abort_peer    <= exhausted_peer;
    up_abort_session <= exhausted_session;
  end

endmodule
