// Response timeout of the 256 peers: outstanding counts, ages and the epoch tick.
module rmp_reorder_timer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [13:0]     tick_period,       // RESPONSE_TIMEOUT / 4

  // EVENTS, ONE PER CHANNEL
  input  logic [3:0]      sent_valid,
  input  logic [3:0][5:0] sent_peer,
  input  logic [3:0][5:0] advance_count,   // responses delivered, 0 for none
  input  logic [3:0][5:0] advance_peer,
  input  logic [3:0]      clear_valid,
  input  logic [3:0][5:0] clear_peer,

  // SEQUENCER
  output logic            timeout_valid,
  output logic [1:0]      timeout_channel,
  output logic [5:0]      timeout_peer
);

  localparam logic [2:0] AGE_EXPIRED  = 3'd5;
  localparam logic [2:0] AGE_REPORTED = 3'd6;

  // EPOCH TICK
  // The count is compared, not reloaded, so a new RESPONSE_TIMEOUT applies at
  // once. A period below 1 ticks every cycle.
  logic [13:0] tick_count;
  logic        tick;

  assign tick = tick_count >= tick_period - 14'd1 || tick_period == 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick_count <= 14'd0;
    else if (tick)
      tick_count <= 14'd0;
    else
      tick_count <= tick_count + 14'd1;
  end

  // EXPIRED PEERS
  // Each channel finds its first expired peer and a choice among the channels
  // is registered. The reported peer's age changes a cycle later, so a new
  // choice waits two cycles after a report to avoid reporting a peer twice.
  logic [3:0][63:0] expired;
  logic [3:0]       found;
  logic [3:0][5:0]  found_peer;
  logic [3:0]       candidate;
  logic [3:0][5:0]  candidate_peer;
  logic [1:0]       reported;
  logic [3:0]       report_channel;
  logic [5:0]       report_peer;
  logic [3:0]       marked_channel;
  logic [5:0]       marked_peer;

  for (genvar channel = 0; channel < 4; channel++) begin : g_search
    always_comb begin
      found[channel]      = 1'b0;
      found_peer[channel] = 6'd0;
      for (int peer = 63; peer >= 0; peer--) begin
        if (expired[channel][peer]) begin
          found[channel]      = 1'b1;
          found_peer[channel] = 6'(peer);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate <= 4'd0;
    else
      candidate <= found;
  end

  always_ff @(posedge clk) begin
    candidate_peer <= found_peer;
  end

  always_comb begin
    report_channel = 4'd0;
    report_peer    = 6'd0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (candidate[channel] && reported == 2'd0) begin
        report_channel = 4'd1 << channel;
        report_peer    = candidate_peer[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported       <= 2'd0;
      timeout_valid  <= 1'b0;
      marked_channel <= 4'd0;
    end else begin
      reported       <= {reported[0], |report_channel};
      timeout_valid  <= |report_channel;
      marked_channel <= report_channel;
    end
  end

  always_ff @(posedge clk) begin
    timeout_channel <= {report_channel[3] | report_channel[2], report_channel[3] | report_channel[1]};
    timeout_peer    <= report_peer;
    marked_peer     <= report_peer;
  end

  // COUNTS
  // Each channel has one sent and one advance event a cycle at most, so the
  // arithmetic is shared by the channel's peers and only the result is
  // steered to the peer that an event names.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [63:0][5:0] count;
    logic [63:0][2:0] age;
    logic [5:0]       sent_old;
    logic [5:0]       advance_old;
    logic             same_peer;
    logic [6:0]       remaining;
    logic [5:0]       advance_result;
    logic [5:0]       sent_result;
    logic             advancing;

    assign advancing   = advance_count[channel] != 6'd0;
    assign same_peer   = sent_valid[channel] & (sent_peer[channel] == advance_peer[channel]);
    assign sent_old    = count[sent_peer[channel]];
    assign advance_old = count[advance_peer[channel]];
    assign remaining   = {1'b0, advance_old} - {1'b0, advance_count[channel]};

    always_comb begin
      if (remaining[6])
        advance_result = {5'd0, same_peer};
      else if (same_peer && remaining[5:0] != 6'd63)
        advance_result = remaining[5:0] + 6'd1;
      else
        advance_result = remaining[5:0];
    end

    assign sent_result = (sent_old == 6'd63) ? sent_old : sent_old + 6'd1;

    for (genvar peer = 0; peer < 64; peer++) begin : g_peer
      logic sent;
      logic advanced;
      logic cleared;
      logic reporting;
      logic peer_clock;

      assign sent      = sent_valid[channel] & (sent_peer[channel] == 6'(peer));
      assign advanced  = advancing & (advance_peer[channel] == 6'(peer));
      assign cleared   = clear_valid[channel] & (clear_peer[channel] == 6'(peer));
      assign reporting = marked_channel[channel] & (marked_peer == 6'(peer));

      rmp_clock_gate u_peer_gate (
        .clk        (clk),
        .enable     (~rst_n | cleared | advanced | sent | reporting | tick),
        .test_enable(scan_en),
        .gated_clk  (peer_clock)
      );

      always_ff @(posedge peer_clock) begin
        if (!rst_n || cleared)
          count[peer] <= 6'd0;
        else if (advanced)
          count[peer] <= advance_result;
        else if (sent)
          count[peer] <= sent_result;

        if (!rst_n || cleared || advanced || (sent && count[peer] == 6'd0))
          age[peer] <= 3'd0;
        else if (reporting)
          age[peer] <= AGE_REPORTED;
        else if (tick && count[peer] != 6'd0 && age[peer] < AGE_EXPIRED)
          age[peer] <= age[peer] + 3'd1;
      end

      assign expired[channel][peer] = age[peer] == AGE_EXPIRED;
    end
  end

endmodule
