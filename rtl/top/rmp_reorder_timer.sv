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

  // The age counts ticks in a Johnson code, so a tick only shifts it. Ages
  // 0 to 5 run 000, 100, 110, 111, 011, 001, and a reported peer holds 101,
  // so an age that no longer counts is told by its two low bits.
  localparam logic [2:0] AGE_NEW      = 3'b000;
  localparam logic [2:0] AGE_EXPIRED  = 3'b001;
  localparam logic [2:0] AGE_REPORTED = 3'b101;

  // EPOCH TICK
  // The count is compared, not reloaded, so a new RESPONSE_TIMEOUT applies at
  // once. A period below 1 ticks every cycle. The tick that ages the peers is
  // registered, a cycle after the count wraps, to keep the compare off the
  // 256 ages.
  logic [13:0] tick_count;
  logic        wrap;
  logic [7:0]  tick_copy;   // one per 32 peers

  assign wrap = tick_count >= tick_period - 14'd1 || tick_period == 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick_count <= 14'd0;
    else
      tick_count <= wrap ? 14'd0 : tick_count + 14'd1;
  end

  // The copies are kept, since synthesis would otherwise merge them
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      tick_copy <= 8'd0;
    else
      tick_copy <= {8{wrap}};
  end

  // EXPIRED PEERS
  // Each channel finds its first expired peer and registers it, the result
  // is registered once more, and a choice among the channels is registered
  // after that. The reported peer's age changes a cycle after the report and
  // reaches the choice three cycles later, so a new choice waits three cycles
  // after a report to avoid reporting a peer twice.
  logic [3:0][63:0] expired;
  logic [3:0]       found;
  logic [3:0][5:0]  found_peer;
  logic [3:0]       found_seen;
  logic [3:0][5:0]  found_seen_peer;
  logic [3:0]       candidate;
  logic [3:0][5:0]  candidate_peer;
  logic [2:0]       reported;
  logic [3:0]       report_channel;
  logic [5:0]       report_peer;
  logic [3:0]       marked_channel;
  logic [5:0]       marked_peer;

  // The first expired peer is found in two levels of eight, since a single
  // 64-way priority chain is far too deep for the cycle.
  for (genvar channel = 0; channel < 4; channel++) begin : g_search
    logic [7:0]      group_found;
    logic [7:0][2:0] group_first;

    for (genvar group = 0; group < 8; group++) begin : g_group
      assign group_found[group] = |expired[channel][8*group +: 8];

      always_comb begin
        group_first[group] = 3'd0;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          if (expired[channel][8*group + bit_index])
            group_first[group] = 3'(bit_index);
        end
      end
    end

    always_comb begin
      found_peer[channel] = 6'd0;
      for (int group = 7; group >= 0; group--) begin
        if (group_found[group])
          found_peer[channel] = {3'(group), group_first[group]};
      end
    end

    assign found[channel] = |group_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_seen <= 4'd0;
      candidate  <= 4'd0;
    end else begin
      found_seen <= found;
      candidate  <= found_seen;
    end
  end

  always_ff @(posedge clk) begin
    found_seen_peer <= found_peer;
    candidate_peer  <= found_seen_peer;
  end

  always_comb begin
    report_channel = 4'd0;
    report_peer    = 6'd0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (candidate[channel] && reported == 3'd0) begin
        report_channel = 4'd1 << channel;
        report_peer    = candidate_peer[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported       <= 3'd0;
      timeout_valid  <= 1'b0;
      marked_channel <= 4'd0;
    end else begin
      reported       <= {reported[1:0], |report_channel};
      timeout_valid  <= |report_channel;
      marked_channel <= report_channel;
    end
  end

  always_ff @(posedge clk) begin
    timeout_channel <= {report_channel[3] | report_channel[2], report_channel[3] | report_channel[1]};
    timeout_peer    <= report_peer;
    marked_peer     <= report_peer;
  end

  // PEER RESET
  // The reset reaches the peers through a register of its own, a cycle late
  // at both ends, which keeps the window's reset tree off their 512 clock
  // gates. It acts as a clear of every peer, and a count read while it is
  // set is 0.
  logic clear_all;

  always_ff @(posedge clk) begin
    clear_all <= ~rst_n;
  end

  // One-hot peer select, from two decoded halves of the peer number. All
  // selects every peer.
  function automatic logic [63:0] decode(input logic valid, input logic all, input logic [5:0] peer);
    logic [7:0] upper;
    logic [7:0] lower;
    upper = all ? 8'hFF : valid ? (8'd1 << peer[5:3]) : 8'd0;
    lower = all ? 8'hFF : 8'd1 << peer[2:0];
    for (int index = 0; index < 64; index++)
      decode[index] = upper[index / 8] & lower[index % 8];
  endfunction

  // COUNTS
  // Each channel has one sent and one advance event a cycle at most, so the
  // arithmetic is shared by the channel's peers and only the result is
  // steered to the peer that an event names. The old counts are read a
  // cycle before the update, and a read of a peer that is being updated in
  // that cycle takes the new count instead.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [63:0][5:0] count;
    logic [5:0]       read_sent_peer;
    logic [5:0]       read_advance_peer;
    logic [5:0]       read_sent_old;
    logic [5:0]       read_advance_old;
    logic             update_sent;
    logic [5:0]       update_sent_peer;
    logic [5:0]       update_advance_count;
    logic [5:0]       update_advance_peer;
    logic             update_clear;
    logic [5:0]       update_clear_peer;
    logic [5:0]       sent_old;
    logic [5:0]       advance_old;
    logic             same_peer;
    logic [6:0]       remaining;
    logic [5:0]       advance_result;
    logic [5:0]       sent_result;
    logic             sent_first;      // the sent peer had nothing outstanding
    logic             advancing;
    logic [63:0]      sent_select;
    logic [63:0]      advance_select;
    logic [63:0]      clear_select;
    logic [63:0]      report_select;

    // READ
    // The two counts are read through one-hot AND-OR selects in two levels,
    // first within each group of eight peers and then across the groups,
    // which cost far less than two 64-way binary muxes.
    logic [7:0][5:0] sent_group;
    logic [7:0][5:0] advance_group;
    logic [5:0]      read_sent_count;
    logic [5:0]      read_advance_count;

    assign read_sent_peer    = sent_peer[channel];
    assign read_advance_peer = advance_peer[channel];

    always_comb begin
      sent_group         = '0;
      advance_group      = '0;
      read_sent_count    = 6'd0;
      read_advance_count = 6'd0;
      for (int peer = 0; peer < 64; peer++) begin
        sent_group[peer / 8]    = sent_group[peer / 8] | (count[peer] & {6{read_sent_peer[2:0] == 3'(peer % 8)}});
        advance_group[peer / 8] = advance_group[peer / 8] | (count[peer] & {6{read_advance_peer[2:0] == 3'(peer % 8)}});
      end
      for (int group = 0; group < 8; group++) begin
        read_sent_count    = read_sent_count | (sent_group[group] & {6{read_sent_peer[5:3] == 3'(group)}});
        read_advance_count = read_advance_count | (advance_group[group] & {6{read_advance_peer[5:3] == 3'(group)}});
      end
    end

    always_comb begin
      if (clear_all || (update_clear && update_clear_peer == read_sent_peer))
        read_sent_old = 6'd0;
      else if (advancing && update_advance_peer == read_sent_peer)
        read_sent_old = advance_result;
      else if (update_sent && update_sent_peer == read_sent_peer)
        read_sent_old = sent_result;
      else
        read_sent_old = read_sent_count;
    end

    always_comb begin
      if (clear_all || (update_clear && update_clear_peer == read_advance_peer))
        read_advance_old = 6'd0;
      else if (advancing && update_advance_peer == read_advance_peer)
        read_advance_old = advance_result;
      else if (update_sent && update_sent_peer == read_advance_peer)
        read_advance_old = sent_result;
      else
        read_advance_old = read_advance_count;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_sent          <= 1'b0;
        update_advance_count <= 6'd0;
        update_clear         <= 1'b0;
      end else begin
        update_sent          <= sent_valid[channel];
        update_advance_count <= advance_count[channel];
        update_clear         <= clear_valid[channel];
      end
    end

    always_ff @(posedge clk) begin
      update_sent_peer    <= read_sent_peer;
      update_advance_peer <= read_advance_peer;
      update_clear_peer   <= clear_peer[channel];
      sent_old            <= read_sent_old;
      advance_old         <= read_advance_old;
    end

    // UPDATE
    assign advancing  = update_advance_count != 6'd0;
    assign same_peer  = update_sent & (update_sent_peer == update_advance_peer);
    assign remaining  = {1'b0, advance_old} - {1'b0, update_advance_count};
    assign sent_first = sent_old == 6'd0;

    always_comb begin
      if (remaining[6])
        advance_result = {5'd0, same_peer};
      else if (same_peer && remaining[5:0] != 6'd63)
        advance_result = remaining[5:0] + 6'd1;
      else
        advance_result = remaining[5:0];
    end

    assign sent_result = (sent_old == 6'd63) ? sent_old : sent_old + 6'd1;

    // A clear of the same peer wins over both events, so the values that the
    // peers take are zeroed here once instead of in every peer.
    logic [5:0] advance_value;
    logic [5:0] sent_value;

    assign advance_value = (clear_all || (update_clear && update_clear_peer == update_advance_peer)) ? 6'd0 : advance_result;
    assign sent_value    = (clear_all || (update_clear && update_clear_peer == update_sent_peer)) ? 6'd0 : sent_result;

    assign sent_select    = decode(update_sent, 1'b0, update_sent_peer);
    assign advance_select = decode(advancing, 1'b0, update_advance_peer);
    assign clear_select   = decode(update_clear, clear_all, update_clear_peer);
    assign report_select  = decode(marked_channel[channel], 1'b0, marked_peer);

    for (genvar peer = 0; peer < 64; peer++) begin : g_peer
      logic       sent;
      logic       advanced;
      logic       cleared;
      logic       restart;
      logic       aging;
      logic       count_clock;
      logic       age_clock;
      logic [5:0] peer_count;
      logic [2:0] peer_age;

      assign sent     = sent_select[peer];
      assign advanced = advance_select[peer];
      assign cleared  = clear_select[peer];
      assign restart  = cleared | advanced | (sent & sent_first);
      assign aging    = tick_copy[2*channel + peer/32] & (peer_count != 6'd0) & ~(peer_age[0] & ~peer_age[1]);

      rmp_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (cleared | advanced | sent),
        .test_enable(scan_en),
        .gated_clk  (count_clock)
      );

      always_ff @(posedge count_clock) begin
        peer_count <= (advance_value & {6{advanced}}) | (sent_value & {6{sent & ~advanced}});
      end

      rmp_clock_gate u_age_gate (
        .clk        (clk),
        .enable     (restart | report_select[peer] | aging),
        .test_enable(scan_en),
        .gated_clk  (age_clock)
      );

      always_ff @(posedge age_clock) begin
        if (restart)
          peer_age <= AGE_NEW;
        else if (report_select[peer])
          peer_age <= AGE_REPORTED;
        else
          peer_age <= {~peer_age[0], peer_age[2:1]};
      end

      assign count[peer] = peer_count;

      assign expired[channel][peer] = peer_age == AGE_EXPIRED;
    end
  end

endmodule
