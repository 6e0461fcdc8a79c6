`timescale 1ns/1ps

package rmp_tb_tests_pkg;

  import rmp_tb_pkg::*;

  // Test procedures live in a class because Verilator keeps class methods out of line; as module
  // tasks they are inlined at every call and the test process grows to hundreds of thousands of lines.
  class rmp_tb_tests;

    // RUN CONTROL
    longint release_cycle = 0;
    bit traffic_on = 0;
    int traffic_peers [CHANNELS][$];
    int traffic_read_permille = 500;
    int traffic_depth = 6;
    int traffic_addresses = 8;
    bit peer_start_known = 0;
    logic [31:0] peer_start_value = '0;
    int held_first [CHANNELS] = '{3, 1, 1, 1};
    int held_last [CHANNELS] = '{6, 7, 2, 6};
    logic [15:0] held_start [CHANNELS] = '{16'h0200, 16'h0250, 16'h0200, 16'h0200};
    bit held_peers_open = 0;
    int records_sent = 0;

    task wait_cycles(int count);
      repeat (count) @(core_edge);
    endtask

    // REGISTER ACCESS
    task register_access(bit write, logic [15:0] address, logic [31:0] data,
                         output logic [31:0] result, output bit abandoned);
      int ticket;
      register_command_t command;
      command.write = write;
      command.address = address;
      command.data = data;
      register_queue.push_back(command);
      register_issued++;
      ticket = register_issued;
      while (register_done < ticket) @(core_edge);
      result = register_result;
      abandoned = register_abandoned;
    endtask

    task write_register(logic [15:0] address, logic [31:0] data);
      logic [31:0] result;
      bit abandoned;
      register_access(1, address, data, result, abandoned);
      if (abandoned) fail($sformatf("register write to %h was abandoned", address));
    endtask

    task read_register(logic [15:0] address, output logic [31:0] data);
      bit abandoned;
      register_access(0, address, '0, data, abandoned);
      if (abandoned) fail($sformatf("register read of %h was abandoned", address));
    endtask

    task check_register(logic [15:0] address, logic [31:0] expected_value, string name);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected_value) fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected_value));
    endtask

    // Register writes are slow (about 75 core cycles), so only changed settings are written.
    int settings [4] = '{1024, 8, 16384, 32};

    function void settings_at_reset();
      settings = '{1024, 8, 16384, 32};
      peer_start_known = 0;
    endfunction

    task configure(int retry_timeout, int retry_limit, int response_timeout, int ack_delay);
      if (settings[0] != retry_timeout) write_register(REG_RETRY_TIMEOUT, retry_timeout);
      if (settings[1] != retry_limit) write_register(REG_RETRY_LIMIT, retry_limit);
      if (settings[2] != response_timeout) write_register(REG_RESPONSE_TIMEOUT, response_timeout);
      if (settings[3] != ack_delay) write_register(REG_ACK_DELAY, ack_delay);
      settings = '{retry_timeout, retry_limit, response_timeout, ack_delay};
    endtask

    // PEERS
    function logic [31:0] peer_command(logic [1:0] command, int channel, int peer);
      return {22'h0, command, 2'(channel), 6'(peer)};
    endfunction

    task open_peer(int channel, int peer, logic [15:0] start, logic [7:0] session_number, bit abortable);
      logic [31:0] start_value;
      start_value = {8'h0, session_number, start};
      if (!peer_start_known || peer_start_value != start_value) begin
        write_register(REG_PEER_START, start_value);
        peer_start_known = 1;
        peer_start_value = start_value;
      end
      write_register(REG_PEER_CMD, peer_command(COMMAND_OPEN, channel, peer));
      peer_open[channel][peer] = 1;
      abort_allowed[channel][peer] = abortable;
      next_sequence[channel][peer] = start + 1;
      peer_phase[channel][peer] = 0;
      abort_seen[channel][peer] = 0;
    endtask

    task open_held_peers();
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int peer = 3; peer <= held_last[channel]; peer++) open_peer(channel, peer, held_start[channel], 8'h14, 0);
      held_peers_open = 1;
    endtask

    task close_peer(int channel, int peer);
      abort_allowed[channel][peer] = 1;
      write_register(REG_PEER_CMD, peer_command(COMMAND_CLOSE, channel, peer));
    endtask

    task peer_status(int channel, int peer, output logic [31:0] status);
      write_register(REG_PEER_SELECT, {24'h0, 2'(channel), 6'(peer)});
      read_register(REG_PEER_STATUS, status);
    endtask

    task check_peer_state(int channel, int peer, int state, string when);
      logic [31:0] status;
      peer_status(channel, peer, status);
      if (status[1:0] != 2'(state))
        fail($sformatf("channel %0d peer %0d %s: PEER_STATUS state %0d, expected %0d",
                       channel, peer, when, status[1:0], state));
    endtask

    task wait_peer_state(int channel, int peer, int state, int limit, output logic [31:0] status);
      longint start;
      start = cycle;
      peer_status(channel, peer, status);
      while (status[1:0] != 2'(state)) begin
        if (cycle - start > limit) begin
          fail($sformatf("channel %0d peer %0d: PEER_STATUS state %0d, waited %0d cycles for %0d",
                         channel, peer, status[1:0], limit, state));
          return;
        end
        wait_cycles(20);
        read_register(REG_PEER_STATUS, status);
      end
    endtask

    // Aborted peers are closed; the reference model follows once their requests have ended.
    task mark_closed(int channel, int peer);
      peer_open[channel][peer] = 0;
      abort_allowed[channel][peer] = 0;
      peer_phase[channel][peer] = 0;
    endtask

    // REQUESTS
    task issue(int channel, logic [1:0] opcode, int peer, logic [39:0] address, logic [511:0] data);
      request_t request;
      request.opcode = opcode;
      request.channel_field = 2'(channel);
      request.peer = 6'(peer);
      request.address = address;
      request.data = data;
      host_queue[channel].push_back(request);
    endtask

    task issue_read(int channel, int peer, int index);
      issue(channel, OP_READ, peer, peer_address(peer, index), '0);
    endtask

    task issue_store(int channel, int peer, int index);
      issue(channel, OP_STORE, peer, peer_address(peer, index), random_data());
    endtask

    task issue_random(int channel, int peer, int addresses, int read_permille);
      if (chance(read_permille)) issue_read(channel, peer, random_below(addresses));
      else issue_store(channel, peer, random_below(addresses));
    endtask

    function int channel_outstanding(int channel);
      int total;
      total = host_queue[channel].size() + bad_outstanding[channel].size();
      for (int peer = 0; peer < peer_range; peer++) total += outstanding[channel][peer].size();
      return total;
    endfunction

    task run_traffic();
      while (traffic_on) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (traffic_peers[channel].size() > 0 && host_queue[channel].size() == 0
              && channel_outstanding(channel) < traffic_depth)
            issue_random(channel, traffic_peers[channel][random_below(traffic_peers[channel].size())],
                         traffic_addresses, traffic_read_permille);
        end
        @(core_edge);
      end
    endtask

    task start_traffic();
      traffic_on = 1;
      fork
        run_traffic();
      join_none
    endtask

    task wait_ended(int limit, string what);
      longint start;
      logic [31:0] value;
      start = cycle;
      while (!all_ended()) begin
        if (cycle - start > limit) begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            if (host_queue[channel].size() > 0 || bad_outstanding[channel].size() > 0)
              $display("  channel %0d: %0d requests not taken, %0d bad requests unanswered",
                       channel, host_queue[channel].size(), bad_outstanding[channel].size());
            for (int peer = 0; peer < peer_range; peer++)
              if (outstanding[channel][peer].size() > 0)
                $display("  channel %0d peer %0d: %0d outstanding, next sequence %0d, oldest taken at cycle %0d; peer sent responses below %0d, block acks %0d map %h",
                         channel, peer, outstanding[channel][peer].size(), next_sequence[channel][peer],
                         outstanding[channel][peer][0].accepted, responses_sent_below[channel][peer],
                         response_ack_seen[channel][peer], response_map_seen[channel][peer]);
          end
          read_register(REG_DROP_COUNT, value);
          $display("  DROP_COUNT %0d, %0d resends by the peer model", value, peer_resends);
          fail($sformatf("%s: requests still outstanding after %0d cycles", what, limit));
          return;
        end
        @(core_edge);
      end
    endtask

    // COUNTERS
    task check_port_counters(logic [15:0] base, int expected_value, string name, int step);
      for (int port = 0; port < PORTS; port += step)
        check_register(base + 16'(port * 16'h100), expected_value, $sformatf("%s of port %0d", name, port));
    endtask

    task read_port_sum(logic [15:0] base, output int total);
      logic [31:0] value;
      total = 0;
      for (int port = 0; port < PORTS; port++) begin
        read_register(base + 16'(port * 16'h100), value);
        total += value;
      end
    endtask

    function int total_unacked();
      int total;
      total = 0;
      for (int port = 0; port < PORTS; port++) total += unacked_frames[port];
      return total;
    endfunction

    task wait_frames_settled();
      int last;
      longint start;
      last = -1;
      start = cycle;
      while ((cycle - start < 60 || last <= 0) && cycle < watchdog_cycles) begin
        @(core_edge);
        if (total_unacked() != last) start = cycle;
        last = total_unacked();
      end
    endtask

    // Slots in use must match the request frames that the peers have not received, at a quiet moment.
    task check_slots_held(string when);
      for (int port = 0; port < PORTS; port++)
        check_register(REG_SLOTS_FREE + 16'(port * 16'h100), SLOTS - unacked_frames[port],
                       $sformatf("SLOTS_FREE of port %0d %s", port, when));
    endtask

    task wait_slots_free(int limit);
      longint start;
      logic [31:0] value;
      bit all_free;
      start = cycle;
      forever begin
        all_free = 1;
        for (int port = 0; port < PORTS; port++) begin
          read_register(REG_SLOTS_FREE + 16'(port * 16'h100), value);
          if (value != SLOTS) begin
            all_free = 0;
            if (cycle - start > limit)
              fail($sformatf("port %0d: SLOTS_FREE %0d with nothing outstanding, expected %0d", port, value, SLOTS));
          end
        end
        if (all_free || cycle - start > limit) return;
        wait_cycles(200);
      end
    endtask

    // RESETS
    task wait_ready(string what);
      longint start;
      start = cycle;
      while (ready_sample != 4'hF) begin
        if (cycle - release_cycle > SWEEP_CYCLES + 40) begin
          fail($sformatf("%s: noc_req_ready is %b %0d cycles after the reset release",
                         what, ready_sample, cycle - release_cycle));
          return;
        end
        @(core_edge);
      end
      @(core_edge);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (ready_rise_cycle[channel] - release_cycle < SWEEP_CYCLES)
          fail($sformatf("%s: noc_req_ready[%0d] rose %0d cycles after the reset release, before the sweep ended",
                         what, channel, ready_rise_cycle[channel] - release_cycle));
    endtask

    task power_up();
      wait_cycles(100);
      #0.3;
      bench_core_reset_n = 1;
      bench_tx_reset_n = 1;
      bench_rx_reset_n = '1;
      bench_reg_reset_n = 1;
      release_cycle = cycle;
      checking = 1;
      wait_ready("power-up");
    endtask

    // Both resets clear the core and transmit logic; the host's credits and requests are void.
    task core_reset(bit transmit, int length, bit first_cycle_access);
      block_reset_window = 1;
      traffic_on = 0;
      @(core_edge);
      #0.3;
      if (transmit) bench_tx_reset_n = 0;
      else bench_core_reset_n = 0;
      wait_cycles(4);
      if (ready_sample != 4'h0)
        fail($sformatf("noc_req_ready is %b four cycles into a %s reset", ready_sample, transmit ? "tx_rst_n" : "core_rst_n"));
      flush_for_core_reset();
      settings_at_reset();
      wait_cycles(length - 4);
      if (first_cycle_access) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          host_speculative[channel] = 1;
          issue_read(channel, 1, 0);
        end
      end
      #0.3;
      bench_core_reset_n = 1;
      bench_tx_reset_n = 1;
      release_cycle = cycle;
      wait_ready(transmit ? "tx_rst_n" : "core_rst_n");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (first_cycle_access && last_accept_cycle[channel] != ready_rise_cycle[channel])
          fail($sformatf("channel %0d: request beat held through the sweep was not taken in the first ready cycle",
                         channel));
        host_speculative[channel] = 0;
      end
      block_reset_window = 0;
    endtask

    task check_reset_values(string when);
      check_register(REG_RETRY_TIMEOUT, 1024, {"RETRY_TIMEOUT ", when});
      check_register(REG_RETRY_LIMIT, 8, {"RETRY_LIMIT ", when});
      check_register(REG_RESPONSE_TIMEOUT, 16384, {"RESPONSE_TIMEOUT ", when});
      check_register(REG_ACK_DELAY, 32, {"ACK_DELAY ", when});
      check_register(REG_SCRATCH, 0, {"SCRATCH ", when});
      check_register(REG_DROP_COUNT, 0, {"DROP_COUNT ", when});
      check_register(REG_ABORT_COUNT, 0, {"ABORT_COUNT ", when});
    endtask

    // THROUGHPUT
    function real steady_rate(real times [$], real span);
      int first;
      int last;
      if (times.size() < 20) return times.size() == 0 ? span : span / times.size();
      first = times.size() / 4;
      last = times.size() - times.size() / 8 - 1;
      return (times[last] - times[first]) / (last - first);
    endfunction

    function real store_rate(int channel, real span);
      real times [$];
      foreach (store_accept_times[channel][index]) times.push_back(real'(store_accept_times[channel][index]));
      return steady_rate(times, span);
    endfunction

    task sustained_stores(int count, int peers_per_channel, int first_peer,
                          output real slowest_store, output real slowest_frame);
      longint start;
      real rate;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        store_accept_times[channel].delete();
        for (int index = 0; index < count; index++)
          issue_store(channel, first_peer + index % peers_per_channel, index % 64);
      end
      for (int port = 0; port < PORTS; port++) tx_frame_times[port].delete();
      log_accepts = 1;
      log_frames = 1;
      start = cycle;
      wait_ended(count * 12 + 4000, "sustained stores");
      log_accepts = 0;
      log_frames = 0;
      slowest_store = 0.0;
      slowest_frame = 0.0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        rate = store_rate(channel, real'(cycle - start));
        if (rate > slowest_store) slowest_store = rate;
      end
      for (int port = 0; port < PORTS; port++) begin
        rate = steady_rate(tx_frame_times[port], real'(cycle - start));
        if (rate > slowest_frame) slowest_frame = rate;
      end
    endtask

    task sustained_reads(int count, int peers_per_channel, int first_peer, output real slowest_frame);
      longint start;
      real rate;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < count; index++)
          issue_read(channel, first_peer + index % peers_per_channel, index % 64);
      for (int port = 0; port < PORTS; port++) rx_frame_times[port].delete();
      log_frames = 1;
      start = cycle;
      wait_ended(count * 12 + 4000, "sustained reads");
      log_frames = 0;
      slowest_frame = 0.0;
      for (int port = 0; port < PORTS; port++) begin
        rate = steady_rate(rx_frame_times[port], real'(cycle - start));
        if (rate > slowest_frame) slowest_frame = rate;
      end
    endtask

    task set_delays(int west, int east);
      for (int port = 0; port < PORTS; port++) begin
        delay_down[port] = port < 4 ? west : east;
        delay_up[port] = port < 4 ? west : east;
      end
    endtask

    // ACK RECORDS OF A FAULTY PEER
    // Each request goes out once the one before it has reached the pins, so that no backlog moves the peer
    // off the west port and its frames take the port's free slots in send order.
    task hold_frames(int channel, int peer, int count);
      int seen;
      longint start;
      hold_requests[channel][peer] = 1;
      for (int index = 0; index < count; index++) begin
        seen = requests_seen[channel][peer];
        issue_random(channel, peer, 4, 500);
        start = cycle;
        while (requests_seen[channel][peer] == seen && cycle - start < 400) @(core_edge);
        if (requests_seen[channel][peer] == seen) begin
          fail($sformatf("channel %0d peer %0d: request %0d of %0d never reached the pins", channel, peer, index, count));
          return;
        end
      end
    endtask

    task send_record(int channel, int peer, int side, logic [15:0] ack, logic [31:0] map);
      ack_record_t record;
      record.side = side[0];
      record.peer = 6'(peer);
      record.ack = ack;
      record.map = map;
      faulty_records[channel].push_back(record);
      records_sent++;
    endtask

    task check_after_records(int channel, int expected_value, string when);
      longint start;
      start = cycle;
      while (faulty_records_delivered[channel] != records_sent && cycle - start < 1000) @(core_edge);
      if (faulty_records_delivered[channel] != records_sent) begin
        fail($sformatf("channel %0d: %0d of %0d ack records reached the receive pins", channel,
                       faulty_records_delivered[channel], records_sent));
        return;
      end
      wait_cycles(RECORD_CYCLES);
      check_register(REG_SLOTS_FREE + 16'(channel * 16'h100), expected_value,
                     $sformatf("SLOTS_FREE of port %0d %s", channel, when));
    endtask

    // Three peers hold 32 frames each on the west port, in slots 0 to 95. Each round sends one record per
    // peer: to the first, its next held frame as the cumulative ack with only map bit 31 set; to the second,
    // one map bit under an ack below its acked sequence; to the third, map bit 31 of an ack 32 below its
    // next held frame. Only a faulty peer sends the first and the third.
    task faulty_acks();
      logic [31:0] status;
      logic [15:0] start;
      int channel;
      int port;
      int free;
      channel = 3;
      port = channel;
      start = 16'hFFF0;
      records_sent = faulty_records_delivered[channel];
      configure(20000, 6, 20000, 24);
      for (int peer = 41; peer <= 43; peer++) open_peer(channel, peer, start, 8'h15, 0);
      wait_peer_state(channel, 43, STATE_OPEN, 3000, status);
      for (int peer = 41; peer <= 43; peer++) hold_frames(channel, peer, WINDOW);
      free = SLOTS - 3 * WINDOW;
      check_after_records(channel, free, "with 96 frames held");
      check_register(REG_SLOTS_FREE + 16'((port + 4) * 16'h100), SLOTS, $sformatf("SLOTS_FREE of port %0d", port + 4));

      // stale records with an empty map, at every value of ack[4:0]
      for (int distance = 0; distance < WINDOW; distance++)
        send_record(channel, 42, distance % 2, start + 16'd1 - 16'(distance), '0);
      check_after_records(channel, free, "after records with an empty map");

      for (int position = 0; position < WINDOW; position++) begin
        send_record(channel, 41, position % 2, start + 16'(position + 1), 32'h8000_0000);
        send_record(channel, 42, 1 - position % 2, start, 32'(1) << position);
        send_record(channel, 43, position % 2, start + 16'(position + 1) - 16'(WINDOW), 32'h8000_0000);
        free += position == 0 ? 2 : 3;
        check_after_records(channel, free, $sformatf("after the records of round %0d", position));
      end
      send_record(channel, 41, 0, start + 16'(WINDOW + 1), 32'h8000_0000);
      check_after_records(channel, SLOTS, "after the last record");

      for (int peer = 41; peer <= 43; peer++) hold_requests[channel][peer] = 0;
      wait_ended(3000, "requests whose frames the faulty records released");
      check_register(REG_SLOTS_FREE + 16'(port * 16'h100), SLOTS, $sformatf("SLOTS_FREE of port %0d after the responses", port));
      for (int side = 0; side < 2; side++)
        check_register(REG_RESEND_COUNT + 16'((port + 4 * side) * 16'h100), first_copies_dropped[port + 4 * side],
                       $sformatf("RESEND_COUNT of port %0d after the faulty records", port + 4 * side));
    endtask

    // DIRECTED
    task test_directed();
      logic [31:0] status;
      logic [31:0] value;
      request_t request;
      int seen;
      logic [15:0] unused [3] = '{16'h0038, 16'h10FC, 16'h1800};
      longint start;

      // registers after power-up
      check_register(REG_ID, ID_VALUE, "ID");
      check_reset_values("after power-up");
      check_register(REG_PEER_START, 0, "PEER_START");
      check_register(REG_PEER_SELECT, 0, "PEER_SELECT");
      check_port_counters(REG_RESEND_COUNT, 0, "RESEND_COUNT", 8);
      check_port_counters(REG_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT", 8);
      check_port_counters(REG_RX_DISCARD_COUNT, 0, "RX_DISCARD_COUNT", 8);
      check_register(REG_SLOTS_FREE + 16'h0700, SLOTS, "SLOTS_FREE of port 7");
      foreach (unused[index]) check_register(unused[index], 0, "unused address");

      // register writes
      write_register(REG_SCRATCH, 32'hA5C3_0F1E);
      check_register(REG_SCRATCH, 32'hA5C3_0F1E, "SCRATCH");
      write_register(REG_ID, 32'h0);
      check_register(REG_ID, ID_VALUE, "ID after a write");
      write_register(REG_SLOTS_FREE + 16'h0300, 32'd7);
      check_register(REG_SLOTS_FREE + 16'h0300, SLOTS, "SLOTS_FREE of port 3 after a write");
      write_register(16'h0008, 32'hFFFF_FFFF);
      check_register(16'h0008, 0, "unused address after a write");
      configure(600, 6, 6000, 24);
      check_register(REG_RETRY_TIMEOUT, 600, "RETRY_TIMEOUT");
      check_register(REG_RETRY_LIMIT, 6, "RETRY_LIMIT");
      check_register(REG_RESPONSE_TIMEOUT, 6000, "RESPONSE_TIMEOUT");
      check_register(REG_ACK_DELAY, 24, "ACK_DELAY");
      write_register(REG_PEER_SELECT, 32'h0000_00C5);
      check_register(REG_PEER_SELECT, 32'h0000_00C5, "PEER_SELECT");

      // requests to a closed peer
      check_peer_state(0, 1, STATE_CLOSED, "after power-up");
      issue_read(0, 1, 0);
      issue_store(0, 1, 1);
      wait_ended(2000, "requests to a closed peer");
      if (responses_closed != 2) fail($sformatf("%0d closed-peer errors, expected 2", responses_closed));

      // open two peers per channel, one of them close to the sequence wrap
      for (int channel = 0; channel < CHANNELS; channel++) open_peer(channel, 1, 16'hFFF9, 8'h11, 0);
      for (int channel = 0; channel < CHANNELS; channel++) open_peer(channel, 2, 16'h0100, 8'h12, 0);
      wait_peer_state(3, 2, STATE_OPEN, 3000, status);
      if (status[15:8] != 8'h12 || status[31:16] != 16'h0101)
        fail($sformatf("channel 3 peer 2 PEER_STATUS %h after the open, expected session 12 and next sequence 0101", status));
      wait_peer_state(0, 1, STATE_OPEN, 3000, status);
      if (status[15:8] != 8'h11 || status[31:16] != 16'hFFFA)
        fail($sformatf("channel 0 peer 1 PEER_STATUS %h after the open, expected session 11 and next sequence fffa", status));

      // stores and reads in order
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int peer = 1; peer <= 2; peer++) begin
          issue_store(channel, peer, 0);
          issue_read(channel, peer, 0);
          issue_read(channel, peer, 1);
          issue_store(channel, peer, 1);
          issue_store(channel, peer, 1);
          issue_read(channel, peer, 1);
          issue_read(channel, peer, 0);
          issue_read(channel, peer, 2);
        end
      end
      wait_ended(4000, "stores and reads");

      // bad opcodes and a peer of another channel
      for (int channel = 0; channel < CHANNELS; channel++) begin
        issue(channel, 2'd2, 1, peer_address(1, 0), '0);
        issue(channel, 2'd3, 2, peer_address(2, 0), '0);
        issue_read(channel, 1, 3);
        request.opcode = OP_STORE;
        request.channel_field = 2'((channel + 1) % CHANNELS);
        request.peer = 6'd1;
        request.address = peer_address(1, 4);
        request.data = random_data();
        host_queue[channel].push_back(request);
        request.opcode = OP_READ;
        request.channel_field = 2'((channel + 3) % CHANNELS);
        request.peer = 6'd2;
        host_queue[channel].push_back(request);
        issue_read(channel, 2, 3);
      end
      wait_ended(3000, "bad requests");
      if (responses_bad != 16) fail($sformatf("%0d bad-request errors, expected 16", responses_bad));

      // an open of an open peer is ignored
      write_register(REG_PEER_START, 32'h0013_0500);
      peer_start_known = 0;
      write_register(REG_PEER_CMD, peer_command(COMMAND_OPEN, 0, 1));
      issue_store(0, 1, 2);
      issue_read(0, 1, 2);
      wait_ended(2000, "requests after an ignored open");
      peer_status(0, 1, status);
      if (status[1:0] != 2'(STATE_OPEN) || status[15:8] != 8'h11 || status[31:16] != next_sequence[0][1])
        fail($sformatf("channel 0 peer 1 PEER_STATUS %h after an open of an open peer, expected open, session 11, next %h",
                       status, next_sequence[0][1]));

      // two arrivals of one peer in one cycle, with the same ack on both ports
      batch_hold[1][2] = 1;
      seen = requests_seen[1][2];
      for (int index = 0; index < 8; index++) issue_read(1, 2, index % 3);
      while (requests_seen[1][2] < seen + 8 && cycle < watchdog_cycles) @(core_edge);
      wait_cycles(60);
      batch_hold[1][2] = 0;
      batch_release[1][2] = 1;
      wait_ended(3000, "paired arrivals");

      // read responses back to back on one receive port
      batch_hold[2][2] = 1;
      batch_side[2][2] = 1;
      seen = requests_seen[2][2];
      for (int index = 0; index < 24; index++) issue_read(2, 2, index % 3);
      while (requests_seen[2][2] < seen + 24 && cycle < watchdog_cycles) @(core_edge);
      wait_cycles(60);
      batch_hold[2][2] = 0;
      batch_release[2][2] = 1;
      wait_ended(3000, "read responses back to back");
      batch_side[2][2] = -1;
      check_register(REG_RX_DISCARD_COUNT + 16'h0600, 0, "RX_DISCARD_COUNT of port 6 after read responses back to back");

      // back-to-back sends of one peer while its acks arrive
      for (int index = 0; index < 40; index++) issue_store(2, 1, index % 5);
      for (int index = 0; index < 5; index++) issue_read(2, 1, index);
      wait_ended(3000, "one peer at full rate");

      // more peers for the held frames below, opened while the next steps run
      fork
        open_held_peers();
      join_none

      // a held run of sixteen completed through the forwarding path: the gap response reaches the west
      // port three cycles behind the last of the run on the east port, so its decision takes the run's
      // last write-back from the cycle before instead of the bank
      batch_hold[0][1] = 1;
      tail_pair[0][1] = 1;
      seen = requests_seen[0][1];
      for (int index = 0; index < 17; index++) issue_store(0, 1, index % 4);
      while (requests_seen[0][1] < seen + 17 && cycle < watchdog_cycles) @(core_edge);
      wait_cycles(40);
      batch_hold[0][1] = 0;
      batch_release[0][1] = 1;
      wait_ended(2000, "held run completed by forwarding");
      tail_pair[0][1] = 0;

      // both peers of a channel closed in turn during reads, so that the aborts meet arrivals at the
      // reorder bank
      abort_allowed[0][1] = 1;
      abort_allowed[0][2] = 1;
      for (int index = 0; index < 60; index++) begin
        issue_random(0, 2, 4, 500);
        issue_read(0, 1, index % 4);
      end
      wait_cycles(40);
      close_peer(0, 1);
      close_peer(0, 2);
      wait_ended(4000, "close during traffic");
      check_peer_state(0, 2, STATE_CLOSED, "after PEER_CMD close");
      check_peer_state(0, 1, STATE_CLOSED, "after PEER_CMD close");
      mark_closed(0, 2);
      mark_closed(0, 1);
      check_register(REG_ABORT_COUNT, 2, "ABORT_COUNT after two closes");
      issue_read(0, 2, 0);
      wait_ended(2000, "request after the close");

      // replay slots held by unread frames, with both ports of channel 1 filled to the last slot, and every
      // other first copy lost in reads of two frames, where only the ack map shows it. Channel 1 starts its
      // held peers at 0x0250, so that their acks stay below 0x0280 while their frames reach past 0x0260.
      start = cycle;
      configure(4000, 6, 6000, 24);
      count_unacked = 1;
      drop_first_copies = 1;
      while (!held_peers_open && cycle < watchdog_cycles) @(core_edge);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int peer = held_first[channel]; peer <= held_last[channel]; peer++) begin
          hold_requests[channel][peer] = 1;
          forced_side[channel][peer] = peer % 2;
        end
        for (int index = 0; index < 31; index++)
          for (int peer = held_first[channel]; peer <= held_last[channel]; peer++)
            if (channel != 1 || index < 28) issue_random(channel, peer, 4, 500);
      end
      wait_frames_settled();

      // The last requests of channel 1 go one at a time, so that each port is offered its last slot with
      // no frame queued in it.
      for (int index = 28; index < 31; index++)
        for (int peer = held_first[1]; peer <= held_last[1]; peer++) begin
          issue_random(1, peer, 4, 500);
          wait_cycles(40);
        end
      wait_frames_settled();
      $display("directed: request frames held per port %p", unacked_frames);
      for (int port = 0; port < PORTS; port++) begin
        if (unacked_frames[port] > SLOTS) fail($sformatf("port %0d: %0d request frames held in %0d replay slots", port, unacked_frames[port], SLOTS));
        if ((held_last[port % 4] - held_first[port % 4] + 1) * 31 > 2 * SLOTS && unacked_frames[port] != SLOTS)
          fail($sformatf("port %0d: %0d request frames held while more wait, expected every one of %0d slots taken",
                         port, unacked_frames[port], SLOTS));
      end

      // Each read must bring the resend of its lost copy before the next read, far inside RETRY_TIMEOUT.
      // Channel 1 and the odd peers of channel 3 begin with a read of one frame, so that they lose the odd
      // frames of each peer where the others lose the even ones. Both orders then meet on each port of
      // channel 3, whose peers interleave in its slots.
      for (int pass = 0; pass < 16; pass++) begin
        longint read_cycle;
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int peer = held_first[channel]; peer <= held_last[channel]; peer++)
            hold_pass[channel][peer] = (pass == 0 && channel % 2 == 1 && !(channel == 3 && peer % 2 == 0)) ? 1 : 2;
        wait_cycles(2);
        read_cycle = cycle;
        while (copies_awaited > 0 && cycle - read_cycle < MISSING_RESEND_CYCLES) @(core_edge);
        if (copies_awaited > 0)
          fail($sformatf("read %0d of held frames: %0d lost first copies not resent within %0d cycles",
                         pass, copies_awaited, MISSING_RESEND_CYCLES));
        if (pass == 0) begin
          wait_frames_settled();
          check_slots_held("with two frames of each peer read");
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int peer = held_first[channel]; peer <= held_last[channel]; peer++) hold_requests[channel][peer] = 0;
      wait_ended(2500, "requests with lost first copies, under RETRY_TIMEOUT");
      if (total_unacked() != 0) fail($sformatf("request frames never reached the peer: %p", unacked_frames));
      count_unacked = 0;
      drop_first_copies = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int peer = held_first[channel]; peer <= held_last[channel]; peer++) forced_side[channel][peer] = -1;
      $display("directed: first copies lost per port %p, %0d cycles", first_copies_dropped, cycle - start);

      // quiet state
      wait_slots_free(3000);
      for (int port = 0; port < PORTS; port++)
        check_register(REG_RESEND_COUNT + 16'(port * 16'h100), first_copies_dropped[port],
                       $sformatf("RESEND_COUNT of port %0d, one for each lost first copy", port));
      read_register(REG_DROP_COUNT, value);
      $display("directed: DROP_COUNT %0d, %0d resends by the peer model", value, peer_resends);
      start = cycle;
      faulty_acks();
      $display("directed: faulty ack records, %0d cycles", cycle - start);

      // Scan capture: with scan_mode high and scan_en low, scan_clk drives every flop, and each
      // partition's receive side takes its tx_clk pin, so traffic passes whatever the receive clocks do.
      // The register port is left idle, since its clock changes too.
      wait_cycles(40);
      @(core_edge);
      #0.3;
      scan_capture = 1;
      @(core_edge);
      #0.3;
      bench_scan_mode = 1;
      wait_cycles(10);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 6; index++) issue_random(channel, held_first[channel], 4, 500);
      wait_ended(2000, "requests in scan capture");
      wait_cycles(40);
      @(core_edge);
      #0.3;
      bench_scan_mode = 0;
      @(core_edge);
      #0.3;
      scan_capture = 0;
      wait_cycles(10);
    endtask

    // RETRY EXHAUSTION
    task test_retry_exhaust();
      logic [31:0] status;
      int resends;
      int seen;
      longint longest;
      longint start;

      // Timeout resends of lost first copies with no later frame to show them, one at a time in each
      // channel. Channel 2 loses three reads of peer 9 at a time, all on port 2, while peer 10 keeps both
      // of its ports sending stores until they are resent, so that every timeout falls due on a busy port.
      // Stores are used there because a read waits for the port of its peer's unacknowledged frame.
      configure(200, 4, 5000, 32);
      for (int channel = 0; channel < CHANNELS; channel++) open_peer(channel, 9, 16'd40, 8'h24, 0);
      open_peer(2, 10, 16'd40, 8'h24, 0);
      wait_peer_state(2, 10, STATE_OPEN, 3000, status);
      traffic_peers[2].delete();
      traffic_peers[2].push_back(10);
      traffic_read_permille = 0;
      traffic_depth = 24;
      resend_gaps.delete();
      resend_gap_channels.delete();
      for (int round = 0; round < 6; round++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          wait_cycles(random_below(60));
          lose_next_request[channel][9] = channel == 2 ? 3 : 1;
          issue_read(channel, 9, round);
          if (channel == 2) begin
            for (int index = 1; index < 3; index++) begin
              seen = requests_seen[2][9];
              start = cycle;
              while (requests_seen[2][9] == seen && cycle - start < 400) @(core_edge);
              if (requests_seen[2][9] == seen) fail("a read of channel 2 peer 9 never reached the pins");
              issue_read(2, 9, round + 8 * index);
            end
          end
        end
        start_traffic();
        start = cycle;
        while (lost_awaited[2] > 0 && cycle - start < 1000) @(core_edge);
        traffic_on = 0;
        wait_ended(1000, "reads with a lost first copy");
      end
      traffic_peers[2].delete();
      traffic_read_permille = 500;
      traffic_depth = 6;

      // A resend on channel 2 may wait for a store in progress (6 cycles) and for the two reads found
      // before it (4 cycles each).
      longest = 0;
      foreach (resend_gaps[index]) begin
        if (resend_gaps[index] > longest) longest = resend_gaps[index];
        if (resend_gaps[index] > 200 + SCAN_CYCLES + (resend_gap_channels[index] == 2 ? 14 : 0))
          fail($sformatf("a lost first copy on channel %0d was resent %0d cycles after it, over RETRY_TIMEOUT and %0d",
                         resend_gap_channels[index], resend_gaps[index], SCAN_CYCLES));
      end
      $display("retry exhaustion: %0d timeout resends, the latest %0d cycles after its lost copy, RETRY_TIMEOUT 200",
               resend_gaps.size(), longest);
      if (resend_gaps.size() != 6 * (CHANNELS + 2))
        fail($sformatf("%0d timeout resends of %0d lost first copies", resend_gaps.size(), 6 * (CHANNELS + 2)));

      open_peer(1, 5, 16'd100, 8'h21, 1);
      open_peer(1, 6, 16'd7, 8'h22, 0);
      kill_valid = 1;
      kill_channel = 1;
      kill_peer = 5;
      kill_sequence = 16'd106;
      kill_copies = 0;
      for (int index = 0; index < 24; index++) begin
        if (index % 2 == 0) issue_store(1, 5, index % 6);
        else issue_read(1, 5, index % 6);
        if (index % 2 == 0) issue_random(1, 6, 4, 500);
      end
      wait_ended(8000, "retry exhaustion");
      if (!abort_seen[1][5]) fail("channel 1 peer 5 was not aborted by its lost frame");
      else if (first_abort_sequence[1][5] != 16'd106)
        fail($sformatf("channel 1 peer 5: the first abort error has sequence %0d, expected 106", first_abort_sequence[1][5]));
      if (kill_copies != 4) fail($sformatf("the lost frame was sent %0d times with RETRY_LIMIT 4", kill_copies));
      $display("retry exhaustion: lost frame sent %0d times, first abort error at sequence %0d",
               kill_copies, first_abort_sequence[1][5]);
      check_peer_state(1, 5, STATE_CLOSED, "after retry exhaustion");
      mark_closed(1, 5);
      check_register(REG_ABORT_COUNT, 1, "ABORT_COUNT after retry exhaustion");
      read_port_sum(REG_RESEND_COUNT, resends);
      if (resends < 3) fail($sformatf("RESEND_COUNT totals %0d, expected at least 3", resends));

      // closed, then re-opened
      issue_read(1, 5, 0);
      wait_ended(2000, "request to the aborted peer");
      kill_valid = 0;
      open_peer(1, 5, 16'd900, 8'h23, 0);
      for (int index = 0; index < 12; index++) issue_random(1, 5, 6, 500);
      wait_ended(4000, "requests after the re-open");
      wait_peer_state(1, 5, STATE_OPEN, 1000, status);
      wait_slots_free(3000);
    endtask

    // ONE-WAY FAILURE
    task test_one_way();
      logic [31:0] status;
      int aborted;

      configure(200, 3, 800, 32);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        open_peer(channel, 1, 16'd10, 8'h31, channel == 1 || channel == 2);
        open_peer(channel, 2, 16'd10, 8'h31, channel == 1 || channel == 2);
      end
      wait_peer_state(3, 2, STATE_OPEN, 3000, status);
      dead_up[1] = 1;
      dead_down[6] = 1;
      latency_limit = 800 * 5 / 4 + 128;
      for (int index = 0; index < 24; index++)
        for (int channel = 0; channel < CHANNELS; channel++)
          issue_random(channel, 1 + random_below(2), 6, 500);
      wait_ended(12000, "one-way failure");
      $display("one-way failure: longest request %0d cycles, limit %0d", worst_latency, latency_limit);
      latency_limit = 0;

      // restore the links and re-open what was aborted
      dead_up[1] = 0;
      dead_down[6] = 0;
      aborted = 0;
      for (int channel = 1; channel <= 2; channel++) begin
        for (int peer = 1; peer <= 2; peer++) begin
          if (abort_seen[channel][peer] || peer_phase[channel][peer] != 0) begin
            aborted++;
            check_peer_state(channel, peer, STATE_CLOSED, "after its abort");
            mark_closed(channel, peer);
            open_peer(channel, peer, 16'd500, 8'h32, 0);
          end
        end
      end
      if (aborted == 0) fail("no peer behind the failed links was aborted");
      for (int index = 0; index < 8; index++)
        for (int channel = 0; channel < CHANNELS; channel++)
          issue_random(channel, 1 + random_below(2), 6, 500);
      wait_ended(6000, "requests after the links returned");
      wait_slots_free(4000);
    endtask

    // CORE AND TRANSMIT RESETS
    task open_traffic_peers(logic [15:0] start, logic [7:0] session_number);
      logic [31:0] status;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        traffic_peers[channel].delete();
        open_peer(channel, 1, start, session_number, 0);
        traffic_peers[channel].push_back(1);
      end
      wait_peer_state(3, 1, STATE_OPEN, 3000, status);
    endtask

    task check_after_reset(string when);
      check_reset_values(when);
      check_register(REG_SLOTS_FREE, SLOTS, {"SLOTS_FREE of port 0 ", when});
      check_register(REG_SLOTS_FREE + 16'h0700, SLOTS, {"SLOTS_FREE of port 7 ", when});
      check_peer_state(3, 1, STATE_CLOSED, when);
    endtask

    task test_reset_core();
      configure(300, 8, 8000, 32);
      open_traffic_peers(16'h2000, 8'h41);
      start_traffic();
      wait_cycles(250 + random_below(100));
      core_reset(0, CORE_RESET_CYCLES, 1);
      wait_ended(2000, "requests in the first ready cycle after core_rst_n");
      check_after_reset("after core_rst_n");

      configure(300, 8, 8000, 32);
      open_traffic_peers(16'h3000, 8'h42);
      start_traffic();
      wait_cycles(250 + random_below(100));
      core_reset(1, CORE_RESET_CYCLES, 1);
      wait_ended(2000, "requests in the first ready cycle after tx_rst_n");
      check_after_reset("after tx_rst_n");

      configure(300, 8, 8000, 32);
      open_traffic_peers(16'h4000, 8'h43);
      start_traffic();
      wait_cycles(250);
      traffic_on = 0;
      wait_ended(6000, "traffic after both resets");
      wait_slots_free(3000);
    endtask

    // RESETS OF EACH DOMAIN AND ALL TOGETHER
    task all_resets();
      int core_length;
      int tx_length;
      int reg_length;
      int rx_length [PORTS];
      int elapsed;
      bit pending;

      core_length = random_range(CORE_RESET_CYCLES, 40);
      tx_length = random_range(CORE_RESET_CYCLES, 40);
      reg_length = random_range(REG_RESET_CYCLES * 11, 140);
      for (int port = 0; port < PORTS; port++) rx_length[port] = random_range(RX_RESET_CYCLES, 40);
      $display("all resets: core %0d, tx %0d, reg %0d core cycles", core_length, tx_length, reg_length);

      block_reset_window = 1;
      traffic_on = 0;
      @(core_edge);
      #0.3;
      bench_core_reset_n = 0;
      bench_tx_reset_n = 0;
      bench_rx_reset_n = '0;
      bench_reg_reset_n = 0;
      wait_cycles(4);
      if (ready_sample != 4'h0) fail($sformatf("noc_req_ready is %b four cycles into all resets", ready_sample));
      flush_for_core_reset();
      settings_at_reset();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        host_speculative[channel] = 1;
        issue_read(channel, 1, 1);
      end
      elapsed = 4;
      pending = 1;
      while (pending) begin
        @(core_edge);
        #0.3;
        elapsed++;
        if (elapsed >= core_length) bench_core_reset_n = 1;
        if (elapsed >= tx_length) bench_tx_reset_n = 1;
        for (int port = 0; port < PORTS; port++) if (elapsed >= rx_length[port]) bench_rx_reset_n[port] = 1;
        if (elapsed == core_length || elapsed == tx_length) release_cycle = cycle;
        if (elapsed >= reg_length) bench_reg_reset_n = 1;
        pending = !(bench_core_reset_n && bench_tx_reset_n && bench_rx_reset_n == '1);
      end
      wait_ready("all resets");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (last_accept_cycle[channel] != ready_rise_cycle[channel])
          fail($sformatf("channel %0d: request beat held through the sweep was not taken in the first ready cycle",
                         channel));
        host_speculative[channel] = 0;
      end
      block_reset_window = 0;
      while (!bench_reg_reset_n) begin
        @(core_edge);
        #0.3;
        elapsed++;
        if (elapsed >= reg_length) bench_reg_reset_n = 1;
      end
    endtask

    task test_resets();
      logic [31:0] value;
      logic [31:0] scratch;
      bit abandoned;
      int interrupted;
      longint start;

      configure(250, 8, 8000, 32);
      peer_retry_timeout = 200;
      traffic_read_permille = 700;
      open_traffic_peers(16'h5000, 8'h51);
      start_traffic();

      // each receive reset alone, against each beat of a 5-beat frame
      for (int step = 0; step < PORTS + 5; step++) begin
        int port;
        int offset;
        int done;
        port = step < PORTS ? step : 0;
        offset = step < PORTS ? step % 6 : step - PORTS + 1;
        done = rx_resets_done[port];
        forced_side[port % 4][1] = port / 4;
        rx_reset_offset[port] = offset;
        start = cycle;
        while (rx_resets_done[port] == done && cycle - start < 3000) @(core_edge);
        if (rx_resets_done[port] == done) fail($sformatf("port %0d: no 5-beat frame arrived for the receive reset", port));
        forced_side[port % 4][1] = -1;
        wait_cycles(40);
      end
      traffic_on = 0;
      wait_ended(10000, "traffic through the receive resets");

      // register reset in each cycle of an access
      scratch = 32'h1234_5678;
      write_register(REG_SCRATCH, scratch);
      interrupted = 0;
      for (int offset = 1; offset <= 8; offset++) begin
        register_reset_offset = offset;
        register_access(1, REG_SCRATCH, 32'hD00D_0000 + offset, value, abandoned);
        if (abandoned) begin
          interrupted++;
          register_access(0, REG_RETRY_TIMEOUT, '0, value, abandoned);
          if (abandoned || value != 250)
            fail($sformatf("RETRY_TIMEOUT reads %0d in the first access after reg_rst_n, expected 250", value));
          read_register(REG_SCRATCH, value);
          if (value != scratch && value != 32'hD00D_0000 + offset)
            fail($sformatf("SCRATCH reads %h after an interrupted write of %h", value, 32'hD00D_0000 + offset));
          scratch = value;
        end else begin
          register_reset_offset = -1;
          scratch = 32'hD00D_0000 + offset;
        end
      end
      check_register(REG_SCRATCH, scratch, "SCRATCH after the register resets");
      if (interrupted < 5) fail($sformatf("only %0d register accesses were cut by reg_rst_n", interrupted));
      $display("register resets: %0d accesses cut", interrupted);

      // all resets together from a random point in the traffic
      start_traffic();
      wait_cycles(random_range(150, 450));
      all_resets();
      wait_ended(2000, "requests in the first ready cycle after all resets");
      check_after_reset("after all resets");

      configure(250, 8, 8000, 32);
      open_traffic_peers(16'h6000, 8'h52);
      start_traffic();
      wait_cycles(300);
      traffic_on = 0;
      wait_ended(6000, "traffic after all resets");
      wait_slots_free(3000);
    endtask

    // SKEW BETWEEN THE HALVES
    task test_skew();
      logic [31:0] status;
      real store_cycles;
      real frame_cycles;
      int resends;

      configure(1500, 8, 16384, 32);
      peer_retry_timeout = 1500;
      set_delays(55, 35);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int peer = 1; peer <= 3; peer++) open_peer(channel, peer, 16'h4000, 8'h61, 0);
      wait_peer_state(3, 3, STATE_OPEN, 3000, status);
      sustained_stores(180, 3, 1, store_cycles, frame_cycles);
      $display("skew phase 1, three peers, round trip about 100: store_cycles %0.3f, frame_cycles %0.3f",
               store_cycles, frame_cycles);
      if (store_cycles > 3.0) fail($sformatf("skew phase 1: store_cycles %0.3f is over 3.0", store_cycles));

      set_delays(280, 260);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int peer = 4; peer <= 8; peer++) open_peer(channel, peer, 16'h4000, 8'h61, 0);
      wait_peer_state(3, 8, STATE_OPEN, 3000, status);
      sustained_stores(600, 8, 1, store_cycles, frame_cycles);
      $display("skew phase 2, eight peers, round trip about 600: store_cycles %0.3f, frame_cycles %0.3f",
               store_cycles, frame_cycles);
      if (store_cycles > 3.0) fail($sformatf("skew phase 2: store_cycles %0.3f is over 3.0", store_cycles));
      read_port_sum(REG_RESEND_COUNT, resends);
      $display("skew: RESEND_COUNT totals %0d after phases 1 and 2", resends);
      if (resends != 0) fail($sformatf("skew: %0d resends in an error-free run", resends));

      set_delays(55, 35);
      sustained_stores(90, 1, 1, store_cycles, frame_cycles);
      read_port_sum(REG_RESEND_COUNT, resends);
      $display("skew phase 3, one peer: store_cycles %0.3f, RESEND_COUNT totals %0d", store_cycles, resends);
      wait_slots_free(3000);
    endtask

    // SUSTAINED WORKLOAD
    task test_workload();
      logic [31:0] status;
      logic [31:0] dropped;
      real store_cycles;
      real transmit_cycles;
      real receive_cycles;
      int resends;
      int seen;

      set_delays(50, 30);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int peer = 1; peer <= 3; peer++) open_peer(channel, peer, 16'h7FF0, 8'h71, 0);
      wait_peer_state(3, 3, STATE_OPEN, 3000, status);
      sustained_stores(240, 3, 1, store_cycles, transmit_cycles);
      sustained_reads(240, 3, 1, receive_cycles);
      read_register(REG_DROP_COUNT, dropped);
      read_port_sum(REG_RESEND_COUNT, resends);
      $display("workload: %0.3f cycles per store frame sent, %0.3f per read response received, on the slowest port",
               transmit_cycles, receive_cycles);
      $display("workload: %0d responses held (ahead of a gap at the MAC pins), DROP_COUNT %0d, RESEND_COUNT %0d",
               held_arrivals, dropped, resends);
      $display("workload: spilled responses are internal to the reorder window and not seen at the ports");
      $display("FIGURE store_cycles %0.3f", store_cycles);
      $display("FIGURE frame_cycles %0.3f", transmit_cycles > receive_cycles ? transmit_cycles : receive_cycles);
      if (resends != 0) fail($sformatf("workload: %0d resends in an error-free run", resends));

      // Bad requests on channel 1 while its read data waits for response credits that the host returns
      // slowly, so that credits run out inside a read's data beats with an error waiting.
      credit_hold_permille = 750;
      seen = responses_normal;
      for (int index = 0; index < 24; index++) issue_read(1, 1 + index % 3, index % 4);
      while (responses_normal == seen && cycle < watchdog_cycles) @(core_edge);
      for (int index = 0; index < 12; index++)
        issue(1, 2'(2 + index % 2), 1 + index % 3, peer_address(1 + index % 3, 0), '0);
      wait_ended(3000, "read data and errors under held credits");
      credit_hold_permille = 0;
    endtask

    // RANDOM LOSS, DUPLICATION AND DELAYS
    task vary_delays();
      for (int port = 0; port < PORTS; port++) begin
        delay_down[port] = random_range(5, 100);
        delay_up[port] = random_range(5, 100);
      end
    endtask

    task test_random();
      logic [31:0] value;
      logic [31:0] status;
      request_t request;
      longint start;
      longint last_change;
      int base;
      real rate;
      int choice;

      configure(800, 8, 20000, 32);
      peer_retry_timeout = 400;
      peer_response_jitter = 30;
      credit_hold_permille = 250;
      for (int port = 0; port < PORTS; port++) begin
        loss_down_permille[port] = 20;
        loss_up_permille[port] = 20;
        duplicate_down_permille[port] = 20;
        duplicate_up_permille[port] = 20;
        error_up_permille[port] = 10;
        malformed_up_permille[port] = 5;
      end
      vary_delays();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        host_gap_permille[channel] = 200;
        for (int peer = 1; peer <= 3; peer++)
          open_peer(channel, peer, 16'(random64()), 8'(random_range(1, 254)), 0);
      end

      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = 0; index < 60; index++) begin
          choice = random_below(100);
          request.peer = 6'(random_range(1, 3));
          request.address = peer_address(request.peer, random_below(6));
          request.data = random_data();
          request.channel_field = 2'(channel);
          request.opcode = choice < 44 ? OP_READ : OP_STORE;
          if (choice >= 88 && choice < 92) request.opcode = 2'(random_range(2, 3));
          if (choice >= 92 && choice < 96) request.channel_field = 2'((channel + random_range(1, 3)) % CHANNELS);
          if (choice >= 96) request.peer = 6'd63;
          if (choice >= 96) request.address = peer_address(63, 0);
          host_queue[channel].push_back(request);
        end
      end

      // status reads and new link delays while the requests run
      start = cycle;
      last_change = cycle;
      while (!all_ended() && cycle - start < 40000) begin
        if (cycle - last_change > 500) begin
          vary_delays();
          last_change = cycle;
        end
        peer_status(random_below(CHANNELS), random_range(1, 3), status);
        if (status[1:0] != 2'(STATE_OPEN)) fail($sformatf("PEER_STATUS %h of an open peer during random traffic", status));
        wait_cycles(random_range(20, 200));
      end
      wait_ended(1000, "random traffic");

      // read runs at three consecutive link delays
      for (int port = 0; port < PORTS; port++) begin
        loss_down_permille[port] = 0;
        loss_up_permille[port] = 0;
        duplicate_down_permille[port] = 0;
        duplicate_up_permille[port] = 0;
        error_up_permille[port] = 0;
        malformed_up_permille[port] = 0;
      end
      for (int channel = 0; channel < CHANNELS; channel++) host_gap_permille[channel] = 0;
      credit_hold_permille = 0;
      peer_response_jitter = 0;
      base = random_range(20, 60);
      for (int step = 0; step < 3; step++) begin
        set_delays(base + step, base + step);
        sustained_reads(60, 3, 1, rate);
        $display("random: read run at link delay %0d, %0.3f cycles per response frame on the slowest port", base + step, rate);
      end

      for (int port = 0; port < PORTS; port++)
        check_register(REG_RX_DISCARD_COUNT + 16'(port * 16'h100), injected_discards[port],
                       $sformatf("RX_DISCARD_COUNT of port %0d", port));
      wait_slots_free(6000);
    endtask

    // ACKS AHEAD OF RESPONSES
    task test_ack_ahead();
      logic [31:0] status;
      logic [31:0] dropped;

      configure(1024, 8, 8000, 32);
      peer_ack_delay = 2;
      peer_retry_timeout = 1500;
      open_peer(0, 3, 16'hFFF0, 8'h81, 0);
      open_peer(2, 1, 16'h0040, 8'h81, 0);
      wait_peer_state(2, 1, STATE_OPEN, 3000, status);
      late_valid = 1;
      late_channel = 0;
      late_peer = 3;
      late_sequence = 16'hFFF1;
      late_delay = 700;
      map_check_cycles = 32 + ACK_SLACK_CYCLES;
      issue_read(0, 3, 0);
      for (int index = 0; index < 70; index++) issue_random(0, 3, 8, 500);
      for (int index = 0; index < 30; index++) issue_random(2, 1, 8, 500);
      wait_ended(10000, "acks ahead of responses");
      map_check_cycles = 0;
      read_register(REG_DROP_COUNT, dropped);
      $display("acks ahead: DROP_COUNT %0d, %0d resends by the peer model, %0d responses held at the pins, %0d map misses",
               dropped, peer_resends, held_arrivals, map_misses);
      if (map_misses > 0 && dropped == 0)
        fail($sformatf("held responses missing from the last ack map in %0d checks, later than ACK_DELAY and slack, with DROP_COUNT 0",
                       map_misses));
      if (peer_resends > dropped)
        fail($sformatf("the peer model resent %0d responses and DROP_COUNT is %0d, so held or delivered responses went unacked",
                       peer_resends, dropped));

      // ACK frames: one read at a time, so no request frame can carry the ack
      configure(1024, 8, 8000, 200);
      open_peer(0, 10, 16'h0300, 8'h82, 0);
      open_peer(0, 44, 16'h0300, 8'h82, 0);
      open_peer(1, 4, 16'h0200, 8'h82, 0);
      wait_peer_state(1, 4, STATE_OPEN, 3000, status);
      wait_cycles(300);
      ack_check_delay = 200;
      ack_check_slack = ACK_SLACK_CYCLES;
      for (int round = 0; round < 4; round++) begin
        issue_read(0, 3, round);
        issue_read(0, 10, round);
        issue_read(0, 44, round);
        issue_read(1, 4, round);
        wait_ended(2000, "single reads");
        wait_cycles(240 + random_below(100));
      end
      ack_check_delay = 0;
      $display("acks ahead: %0d acks of single responses, %0d to %0d cycles after the response reached the pins",
               ack_waits, ack_wait_shortest, ack_wait_longest);
      if (ack_waits < 16) fail($sformatf("%0d acks of single responses seen, expected 16", ack_waits));
      wait_slots_free(3000);
    endtask

    // STALE SESSION
    task test_stale_session();
      logic [31:0] status;
      longint open_done;
      longint start;

      // A read response on port 4 across the core cycle that the slow receive clocks skip, placed so that
      // the parser gets its two middle beats with an empty cycle between them.
      forced_side[0][5] = 1;
      open_peer(0, 5, 16'd700, 8'h94, 0);
      wait_peer_state(0, 5, STATE_OPEN, 3000, status);
      if (slip_edge < 0 || cycle > slip_edge - 120) begin
        fail($sformatf("receive clock slip at edge %0d leaves no time for the read at cycle %0d", slip_edge, cycle));
        return;
      end
      while (cycle < slip_edge - 120) @(core_edge);
      // The start beat leaves five edges ahead of slip_edge, because the receive pin register and the
      // buffer write take two edges before a beat is written.
      start_edge[4] = slip_edge - 5 - delay_up[4];
      issue_read(0, 5, 0);
      wait_ended(2000, "read response across the receive clock slip");
      if (started_edge[4] != slip_edge - 5)
        fail($sformatf("the read response left for port 4 at receive edge %0d, planned for %0d", started_edge[4], slip_edge - 5));
      check_register(REG_RX_DISCARD_COUNT + 16'h0400, 0, "RX_DISCARD_COUNT of port 4 after the receive clock slip");
      $display("stale session: read response on port 4 across the receive clock slip at edge %0d", slip_edge);

      configure(400, 8, 8000, 32);
      open_peer(2, 7, 16'd50, 8'h91, 1);
      wait_peer_state(2, 7, STATE_OPEN, 3000, status);
      capture_valid = 1;
      capture_channel = 2;
      capture_peer = 7;
      capture_sequence = 16'd51;
      captured = 0;
      issue_read(2, 7, 1);
      start = cycle;
      while (!captured && cycle - start < 2000) @(core_edge);
      if (!captured) fail("the response of the first session was never sent");
      capture_valid = 0;
      close_peer(2, 7);
      wait_ended(3000, "abort of the first session");
      if (!abort_seen[2][7]) fail("the read of the first session did not end in an abort error");
      check_peer_state(2, 7, STATE_CLOSED, "after the close");
      mark_closed(2, 7);

      // re-open with the same start, so that sequence 51 is used again
      resync_drop[2][7] = 1;
      forced_side[2][7] = 1;
      open_peer(2, 7, 16'd50, 8'h92, 0);
      open_done = cycle;
      inject_count++;
      start = cycle;
      while (inject_arrival.size() < 1 && cycle - start < 1000) @(core_edge);
      issue_read(2, 7, 2);
      late_valid = 1;
      late_channel = 2;
      late_peer = 7;
      late_sequence = 16'd51;
      late_delay = 300;
      start = cycle;
      while (!(last_request_session[2][7] == 8'h92 && last_request_sequence[2][7] == 16'd51)
             && cycle - start < 3000) @(core_edge);
      inject_count++;
      start = cycle;
      while (inject_arrival.size() < 2 && cycle - start < 1000) @(core_edge);
      if (inject_arrival.size() < 2) fail("the stale frame was not delivered twice");
      else if (outstanding[2][7].size() != 1)
        fail("the second stale frame arrived when the new read was not outstanding");
      else if (inject_arrival[0] <= open_done)
        fail("the first stale frame arrived before the re-open was written");
      wait_ended(3000, "read of the new session");
      late_valid = 0;
      peer_status(2, 7, status);
      if (status[1:0] != 2'(STATE_OPEN) || status[15:8] != 8'h92)
        fail($sformatf("channel 2 peer 7 PEER_STATUS %h after the re-open, expected open with session 92", status));
      $display("stale session: stale frame at cycles %0d and %0d, re-open written at cycle %0d",
               inject_arrival[0], inject_arrival.size() > 1 ? inject_arrival[1] : -1, open_done);
    endtask

    // RESPONSE TIMEOUT
    task check_timeout(int channel, int peer, longint accepted);
      longint since_accept;
      longint since_send;
      if (!abort_seen[channel][peer]) begin
        fail($sformatf("channel %0d peer %0d stopped answering and was not aborted", channel, peer));
        return;
      end
      since_accept = first_abort_cycle[channel][peer] - accepted;
      since_send = first_abort_cycle[channel][peer] - first_request_cycle[channel][peer];
      $display("slow responder: channel %0d peer %0d abort error %0d cycles after the request was taken, %0d after it reached the MAC pins",
               channel, peer, since_accept, since_send);
      if (since_accept < 600)
        fail($sformatf("channel %0d peer %0d aborted %0d cycles after its request was taken, under RESPONSE_TIMEOUT 600",
                       channel, peer, since_accept));
      if (first_request_cycle[channel][peer] < 0 || since_send > 750 + 64)
        fail($sformatf("channel %0d peer %0d aborted %0d cycles after its request was sent, over 1.25 x RESPONSE_TIMEOUT and 64 cycles",
                       channel, peer, since_send));
      check_peer_state(channel, peer, STATE_CLOSED, "after its response timeout");
    endtask

    task test_slow_responder();
      logic [31:0] status;
      int muted_channel [3] = '{1, 0, 1};
      int muted_peer [3] = '{50, 0, 0};
      int busy_peer [2] = '{1, 49};
      longint accepted [3];
      longint start;

      configure(1024, 8, 600, 32);
      peer_response_delay = 20;
      for (int channel = 0; channel <= 1; channel++) open_peer(channel, busy_peer[channel], 16'd300, 8'hA1, 0);
      open_peer(0, 0, 16'd600, 8'hA2, 1);
      open_peer(1, 50, 16'd600, 8'hA2, 1);
      open_peer(1, 0, 16'd900, 8'hA3, 1);
      wait_peer_state(1, 50, STATE_OPEN, 3000, status);
      wait_peer_state(0, 0, STATE_OPEN, 3000, status);
      wait_peer_state(1, 0, STATE_OPEN, 3000, status);

      // the muted peers get one read each, 150 cycles apart, so that their aborts do not queue
      for (int index = 0; index < 3; index++) begin
        mute[muted_channel[index]][muted_peer[index]] = 1;
        issue_read(muted_channel[index], muted_peer[index], 0);
        start = cycle;
        while (outstanding[muted_channel[index]][muted_peer[index]].size() == 0 && cycle - start < 500) @(core_edge);
        accepted[index] = last_accept_cycle[muted_channel[index]];
        if (index < 2) wait_cycles(150);
      end

      // the busy peers keep four requests outstanding for two and a half timeouts, one of them beside a
      // muted peer in the same group of eight
      start = cycle;
      while (cycle - start < 1500) begin
        for (int channel = 0; channel <= 1; channel++)
          if (outstanding[channel][busy_peer[channel]].size() + host_queue[channel].size() < 4)
            issue_random(channel, busy_peer[channel], 8, 500);
        @(core_edge);
      end
      wait_ended(3000, "slow responder");
      for (int index = 0; index < 3; index++) check_timeout(muted_channel[index], muted_peer[index], accepted[index]);
      check_register(REG_ABORT_COUNT, 3, "ABORT_COUNT after three response timeouts");
      check_peer_state(1, 49, STATE_OPEN, "while answering");
      check_peer_state(0, 1, STATE_OPEN, "while answering");

      // nothing outstanding for 1.5 timeouts after a re-open and after busy traffic
      mark_closed(1, 0);
      mute[1][0] = 0;
      open_peer(1, 0, 16'd950, 8'hA4, 0);
      wait_peer_state(1, 0, STATE_OPEN, 3000, status);
      issue_read(1, 0, 1);
      wait_ended(2000, "read after the re-open");
      wait_cycles(900);
      check_peer_state(1, 0, STATE_OPEN, "idle after its re-open");
      check_peer_state(1, 49, STATE_OPEN, "idle after traffic");
      check_peer_state(0, 1, STATE_OPEN, "idle after traffic");
      issue_read(1, 0, 2);
      issue_read(1, 49, 2);
      issue_read(0, 1, 2);
      wait_ended(2000, "reads after the idle time");
      check_register(REG_ABORT_COUNT, 3, "ABORT_COUNT after the idle time");
    endtask

    // FRAMES AT THE PINS
    function int copies_before(int port, int peer, logic [15:0] sequence_number, longint limit);
      int copies;
      copies = 0;
      foreach (transmit_log[port][index])
        if (transmit_log[port][index].start < limit && is_copy(transmit_log[port][index], peer, sequence_number)) copies++;
      return copies;
    endfunction

    function bit is_copy(pin_frame_t frame, int peer, logic [15:0] sequence_number);
      return (frame.frame_type == TYPE_READ_REQ || frame.frame_type == TYPE_STORE_REQ)
             && frame.peer == 6'(peer) && frame.sequence_number == sequence_number;
    endfunction

    // Start of the first copy after a cycle, or -1.
    function longint copy_after(int port, int peer, logic [15:0] sequence_number, longint after);
      foreach (transmit_log[port][index])
        if (transmit_log[port][index].start > after && is_copy(transmit_log[port][index], peer, sequence_number))
          return transmit_log[port][index].start;
      return -1;
    endfunction

    // The records of both ports of a channel, oldest first.
    function void channel_records(int channel, int peer, logic [7:0] session_number, ref pin_frame_t records [$],
                                  ref int ports [$]);
      int position [2];
      int side;
      pin_frame_t frame;
      records.delete();
      ports.delete();
      position = '{0, 0};
      forever begin
        side = -1;
        for (int candidate = 0; candidate < 2; candidate++)
          if (position[candidate] < receive_log[channel + 4 * candidate].size()
              && (side < 0 || receive_log[channel + 4 * candidate][position[candidate]].start
                              < receive_log[channel + 4 * side][position[side]].start))
            side = candidate;
        if (side < 0) return;
        frame = receive_log[channel + 4 * side][position[side]];
        position[side]++;
        if (frame.ack_valid && frame.peer == 6'(peer) && frame.session == session_number) begin
          records.push_back(frame);
          ports.push_back(channel + 4 * side);
        end
      end
    endfunction

    // Start of the first record of a peer with this cumulative ack on either port of a channel, or -1.
    function longint first_record(int channel, int peer, logic [7:0] session_number, logic [15:0] ack, output int port);
      pin_frame_t records [$];
      int ports [$];
      channel_records(channel, peer, session_number, records, ports);
      port = -1;
      foreach (records[index])
        if (records[index].ack == ack) begin
          port = ports[index];
          return records[index].start;
        end
      return -1;
    endfunction

    // A record marks the frame at its cumulative ack missing on a port where that frame was sent once and
    // where a later frame that its map acknowledges was sent, and the frame must then be resent at once.
    // The first such record of each frame sets its deadline. Returns how many frames the rule covered.
    function int check_missing_resends(int channel, int peer, logic [7:0] session_number, string name);
      pin_frame_t records [$];
      int record_ports [$];
      logic [15:0] covered [$];
      int covered_port [$];
      logic [15:0] later;
      logic [15:0] witness;
      longint first_copy;
      longint resend;
      bit seen;
      bit witnessed;
      bit acknowledged;
      logic [15:0] offset;
      int port;

      channel_records(channel, peer, session_number, records, record_ports);
      foreach (records[index]) begin
        // a frame that an earlier record acknowledged has left its slot
        acknowledged = 0;
        for (int earlier = 0; earlier < index; earlier++) begin
          offset = records[index].ack - records[earlier].ack - 16'd1;
          if (sequence_before(records[index].ack, records[earlier].ack) || (offset < 16'd32 && records[earlier].map[offset[4:0]]))
            acknowledged = 1;
        end
        if (acknowledged) continue;
        for (int side = 0; side < 2; side++) begin
          port = channel + 4 * side;
          seen = 0;
          foreach (covered[entry]) if (covered[entry] == records[index].ack && covered_port[entry] == port) seen = 1;
          if (seen || copies_before(port, peer, records[index].ack, records[index].start) != 1) continue;
          first_copy = copy_after(port, peer, records[index].ack, -1);
          witness = '0;
          witnessed = 0;
          for (int bit_index = 0; bit_index < map_range && !witnessed; bit_index++) begin
            later = records[index].ack + 16'(bit_index + 1);
            if (records[index].map[bit_index] && copy_after(port, peer, later, -1) > first_copy) begin
              witnessed = 1;
              witness = later;
            end
          end
          if (!witnessed) continue;
          covered.push_back(records[index].ack);
          covered_port.push_back(port);
          resend = copy_after(port, peer, records[index].ack, first_copy);
          if (resend < 0 && cycle <= records[index].start + MISSING_RESEND_CYCLES) continue;
          if (resend < 0 || resend > records[index].start + MISSING_RESEND_CYCLES)
            fail($sformatf("%s: frame %0d, sent once on port %0d, was not resent within %0d cycles of the ack record at cycle %0d on port %0d (cumulative ack %0d, map %h), which acknowledges frame %0d sent after it on port %0d; a missing frame must be resent at once (%s)",
                           name, records[index].ack, port, MISSING_RESEND_CYCLES, records[index].start, record_ports[index],
                           records[index].ack, records[index].map, witness, port,
                           resend < 0 ? "no resend yet" : $sformatf("resent at cycle %0d, %0d after the record and %0d after its first copy",
                                                                 resend, resend - records[index].start, resend - first_copy)));
        end
      end
      return covered.size();
    endfunction

    // LOSS BEHIND A RELEASED FRAME
    // A burst of stores spreads a peer over both ports. The first copy of frame a is lost on its port P and
    // then that of the next frame b on the other port Q. Later frames of both ports arrive, so the peer's acks
    // show a missing on P while their maps release Q's later frames. Once a is resent, the cumulative ack
    // reaches b, whose later frames on Q were released by the earlier records.
    task test_split_loss();
      logic [31:0] status;
      int peer;
      logic [7:0] session_number;
      longint start;
      longint record_start [CHANNELS];
      int record_port [CHANNELS];
      longint first_copy;
      bit waiting;
      int covered;

      peer = 12;
      session_number = 8'hB1;
      configure(3000, 15, 16384, 32);
      peer_response_delay = 6;
      for (int port = 0; port < PORTS; port++) begin
        delay_down[port] = random_range(5, 30);
        delay_up[port] = random_range(5, 30);
      end
      for (int channel = 0; channel < CHANNELS; channel++) open_peer(channel, peer, 16'h0800, session_number, 0);
      wait_peer_state(3, peer, STATE_OPEN, 3000, status);

      log_pins = 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        split_pass[channel][peer] = channel;
        for (int index = 0; index < 8; index++) issue_store(channel, peer, index);
      end
      start = cycle;
      while (cycle - start < 600 && (split_lost_port[0].size() < 2 || split_lost_port[1].size() < 2
                                     || split_lost_port[2].size() < 2 || split_lost_port[3].size() < 2))
        @(core_edge);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (split_lost_port[channel].size() < 2) begin
          fail($sformatf("split loss, channel %0d: %0d first copies lost of the two planned, so the stores never reached both ports after the first loss",
                         channel, split_lost_port[channel].size()));
          return;
        end

      // every record checked as it comes, until the one whose cumulative ack is b has had its time
      for (int channel = 0; channel < CHANNELS; channel++) record_start[channel] = -1;
      start = cycle;
      waiting = 1;
      while (waiting && cycle - start < 1500) begin
        wait_cycles(16);
        waiting = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          void'(check_missing_resends(channel, peer, session_number, $sformatf("split loss, channel %0d peer %0d", channel, peer)));
          if (record_start[channel] < 0)
            record_start[channel] = first_record(channel, peer, session_number, split_lost_sequence[channel][1],
                                                 record_port[channel]);
          if (record_start[channel] < 0 || cycle <= record_start[channel] + MISSING_RESEND_CYCLES) waiting = 1;
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (record_start[channel] < 0) begin
          fail($sformatf("split loss, channel %0d: no ack record with cumulative ack %0d within 1500 cycles, so frame %0d lost on port %0d was not repaired",
                         channel, split_lost_sequence[channel][1], split_lost_sequence[channel][0], split_lost_port[channel][0]));
          return;
        end
        covered = check_missing_resends(channel, peer, session_number, $sformatf("split loss, channel %0d peer %0d", channel, peer));
        if (covered < 2)
          fail($sformatf("split loss, channel %0d: the missing-frame rule covered %0d of the two lost frames (%0d on port %0d, %0d on port %0d)",
                         channel, covered, split_lost_sequence[channel][0], split_lost_port[channel][0],
                         split_lost_sequence[channel][1], split_lost_port[channel][1]));
      end

      wait_ended(2500, "stores after the split loss");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        void'(check_missing_resends(channel, peer, session_number, $sformatf("split loss, channel %0d peer %0d", channel, peer)));
        first_copy = copy_after(split_lost_port[channel][1], peer, split_lost_sequence[channel][1], -1);
        $display("split loss, channel %0d: frame %0d lost on port %0d and frame %0d on port %0d; the first record with cumulative ack %0d reached port %0d at cycle %0d, and frame %0d was resent %0d cycles later (bound %0d)",
                 channel, split_lost_sequence[channel][0], split_lost_port[channel][0], split_lost_sequence[channel][1],
                 split_lost_port[channel][1], split_lost_sequence[channel][1], record_port[channel], record_start[channel],
                 split_lost_sequence[channel][1],
                 copy_after(split_lost_port[channel][1], peer, split_lost_sequence[channel][1], first_copy) - record_start[channel],
                 MISSING_RESEND_CYCLES);
      end
      log_pins = 0;
    endtask

    // TIMEOUT SCAN WITH A FULL RESEND QUEUE
    // Between one copy of a frame and the next at the transmit pins, the time past RETRY_TIMEOUT in which
    // the port sent no other resend is the time the scan took to find the frame. Each resend counts as its
    // beats and the idle beat after it, and a first copy counts as idle time. The worst copy of the port is
    // returned, as a message if it fails.
    function string check_timeout_resends(int port, int peer, int retry_timeout, ref longint worst_late,
                                          ref longint worst_idle);
      pin_frame_t frame;
      longint next_copy;
      longint due;
      longint late;
      longint busy;
      longint overlap_start;
      longint overlap_end;
      longint port_idle;
      string message;
      port_idle = -1;
      message = "";
      foreach (transmit_log[port][index]) begin
        frame = transmit_log[port][index];
        if (!is_copy(frame, peer, frame.sequence_number)) continue;
        next_copy = copy_after(port, peer, frame.sequence_number, frame.start);
        if (next_copy < 0) continue;
        due = frame.start + retry_timeout;
        late = next_copy - due;
        busy = 0;
        foreach (transmit_log[port][other]) begin
          if (other == index || transmit_log[port][other].start == next_copy) continue;
          if (!is_copy(transmit_log[port][other], peer, transmit_log[port][other].sequence_number)
              || copy_after(port, peer, transmit_log[port][other].sequence_number, -1) == transmit_log[port][other].start) continue;
          overlap_start = transmit_log[port][other].start > due ? transmit_log[port][other].start : due;
          overlap_end = transmit_log[port][other].start + transmit_log[port][other].length + 1;
          if (overlap_end > next_copy) overlap_end = next_copy;
          if (overlap_end > overlap_start) busy += overlap_end - overlap_start;
        end
        if (late > worst_late) worst_late = late;
        if (late - busy > worst_idle) worst_idle = late - busy;
        if (late - busy > SCAN_CYCLES && late - busy > port_idle) begin
          port_idle = late - busy;
          message = $sformatf("timeout scan, port %0d: frame %0d was resent at cycle %0d, %0d cycles after it fell due at cycle %0d (sent at cycle %0d, RETRY_TIMEOUT %0d), while the port sent other resends for only %0d of them; a due frame must be resent within the scan's %0d cycles and the port time of the resends ahead of it",
                              port, frame.sequence_number, next_copy, late, due, frame.start, retry_timeout, busy, SCAN_CYCLES);
        end
      end
      return message;
    endfunction

    // Every request frame of one peer per channel is lost on both ports for three timeouts and 700 cycles,
    // so that every frame falls due again and again while the resend queue is full.
    task test_timeout_scan();
      logic [31:0] status;
      int peer;
      int retry_timeout;
      longint start;
      longint worst_late;
      longint worst_idle;
      int copies [PORTS];
      logic [31:0] resends;
      string message;
      string first_message;

      peer = 20;
      retry_timeout = 160;
      configure(retry_timeout, 15, 16384, 32);
      set_delays(8, 8);
      for (int channel = 0; channel < CHANNELS; channel++) open_peer(channel, peer, 16'h0A00, 8'hB2, 0);
      wait_peer_state(3, peer, STATE_OPEN, 3000, status);

      log_pins = 1;
      for (int port = 0; port < PORTS; port++) dead_down[port] = 1;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 30; index++) issue_random(channel, peer, 8, 500);
      start = cycle;
      while (transmit_log[0].size() == 0 && cycle - start < 400) @(core_edge);
      if (transmit_log[0].size() == 0) begin
        fail("timeout scan: no frame reached port 0 within 400 cycles of the requests");
        return;
      end
      wait_cycles(3 * retry_timeout + 700);
      for (int port = 0; port < PORTS; port++) dead_down[port] = 0;
      wait_ended(4000, "requests after the lost copies");

      worst_late = 0;
      worst_idle = 0;
      first_message = "";
      for (int port = 0; port < PORTS; port++) begin
        message = check_timeout_resends(port, peer, retry_timeout, worst_late, worst_idle);
        if (message != "") $display("%s", message);
        if (message != "" && first_message == "") first_message = message;
      end
      $display("timeout scan: a resend at most %0d cycles past RETRY_TIMEOUT %0d, of which at most %0d with the port idle (bound %0d)",
               worst_late, retry_timeout, worst_idle, SCAN_CYCLES);
      if (first_message != "") fail(first_message);

      // every copy after the first is a resend
      for (int port = 0; port < PORTS; port++) begin
        copies[port] = 0;
        foreach (transmit_log[port][index])
          if (is_copy(transmit_log[port][index], peer, transmit_log[port][index].sequence_number)
              && copy_after(port, peer, transmit_log[port][index].sequence_number, -1) != transmit_log[port][index].start)
            copies[port]++;
        read_register(REG_RESEND_COUNT + 16'(port * 16'h100), resends);
        if (resends != 32'(copies[port]))
          fail($sformatf("timeout scan: RESEND_COUNT of port %0d reads %0d, and the port sent %0d copies after the first",
                         port, resends, copies[port]));
      end
      message = "";
      for (int port = 0; port < PORTS; port++) message = {message, $sformatf(" %0d", copies[port])};
      $display("timeout scan: copies after the first on ports 0 to 7:%s, as RESEND_COUNT reads", message);
      log_pins = 0;
    endtask

    // REFUSED TIMEOUT RESENDS
    // A record marks a frame missing when its cumulative ack is that frame, sent once on the port, and a
    // map of the peer, in this record or an earlier one, acknowledges a later frame sent on the port. The
    // test takes the rule loosely: a record on either port of the channel, between the frame's first two
    // copies, counts.
    function bit resend_marked(int port, pin_frame_t frame, longint second_copy, ref pin_frame_t records [$]);
      logic [15:0] later;
      longint sent_at;
      bit later_seen;
      later_seen = 0;
      foreach (records[index]) begin
        if (records[index].start >= second_copy) return 0;
        for (int bit_index = 0; bit_index < map_range && !later_seen; bit_index++) begin
          later = records[index].ack + 16'(bit_index + 1);
          if (!records[index].map[bit_index] || !sequence_before(frame.sequence_number, later)) continue;
          sent_at = copy_after(port, frame.peer, later, -1);
          if (sent_at >= 0 && sent_at < records[index].start) later_seen = 1;
        end
        if (later_seen && records[index].start > frame.start && records[index].ack == frame.sequence_number) return 1;
      end
      return 0;
    endfunction

    // Every frame held on the port when RETRY_TIMEOUT was lowered falls due at once, and the scan's walk must
    // reach each of them before it comes back to any. So no frame may be resent twice while another still
    // waits for its first resend, unless a record marked it missing and its first resend answered that.
    // Returns the first failure, or an empty string.
    function string check_refused_walk(int channel, int port, logic [7:0] session_number, longint lowered,
                                       int retry_timeout, output int held, output longint latest_first,
                                       output int passed_over);
      pin_frame_t frames [$];
      longint second [$];
      longint third [$];
      bit walked [$];
      pin_frame_t records [$];
      int record_ports [$];
      pin_frame_t frame;
      longint waited_until;
      int witness;
      string message;

      foreach (transmit_log[port][index]) begin
        frame = transmit_log[port][index];
        if (frame.start < lowered && frame.session == session_number && is_copy(frame, frame.peer, frame.sequence_number))
          frames.push_back(frame);
      end
      held = frames.size();

      foreach (frames[index]) begin
        second.push_back(copy_after(port, frames[index].peer, frames[index].sequence_number, frames[index].start));
        third.push_back(second[index] < 0 ? -1 : copy_after(port, frames[index].peer, frames[index].sequence_number, second[index]));
        walked.push_back(0);
        if (third[index] >= 0) begin
          channel_records(channel, frames[index].peer, session_number, records, record_ports);
          walked[index] = !resend_marked(port, frames[index], second[index], records);
        end
      end

      message = "";
      latest_first = 0;
      passed_over = 0;
      foreach (frames[index]) begin
        waited_until = second[index] < 0 ? cycle : second[index];
        if (waited_until - lowered > latest_first) latest_first = waited_until - lowered;
        witness = -1;
        foreach (frames[other])
          if (other != index && walked[other] && third[other] < waited_until
              && (witness < 0 || third[other] < third[witness]))
            witness = other;
        if (witness < 0) continue;
        passed_over++;
        if (message == "")
          message = $sformatf("scan refusal, port %0d: peer %0d frame %0d, due since RETRY_TIMEOUT was lowered to %0d at cycle %0d, waited %0d cycles for its first resend (%s), while peer %0d frame %0d was resent by timeout at cycles %0d and %0d; the scan must resend every due frame before it resends another frame of the port a second time",
                              port, frames[index].peer, frames[index].sequence_number, retry_timeout, lowered,
                              waited_until - lowered, second[index] < 0 ? "none" : $sformatf("at cycle %0d", second[index]),
                              frames[witness].peer, frames[witness].sequence_number, second[witness], third[witness]);
      end
      return message;
    endfunction

    localparam int REFUSAL_PEER = 24;           // first of the eight peers of each channel
    localparam int REFUSAL_ROUNDS = 3;
    localparam int REFUSAL_LOSS_CYCLES = 1000;

    // One port of each channel loses every frame until it holds 98 to 102 of them, from eight peers. Then
    // RETRY_TIMEOUT falls from 30,000 to 110 to 220, so that all of them are due at once, and the port loses
    // half of its sends for a while. The resend queue stays full, and the records of the resends that
    // arrive mark earlier frames missing, so missing slots take the scan between refusals. The lowering
    // moves by a random part of a lap of the slots from round to round, and the lossy port changes side.
    task test_scan_refusal();
      logic [31:0] status;
      logic [7:0] session_number;
      logic [15:0] start_sequence;
      int lossy [CHANNELS];
      int target [CHANNELS];
      int held [CHANNELS];
      int logged [CHANNELS];
      longint quiet_since [CHANNELS];
      int issued [CHANNELS][8];
      int seen_before [CHANNELS][8];
      logic [15:0] next [CHANNELS][8];
      logic [15:0] lowest [CHANNELS][8];
      bit lowest_valid [CHANNELS][8];
      int candidates [$];
      pin_frame_t frame;
      int index;
      int choice;
      bit filling;
      longint lowered;
      int retry_timeout;
      int port_held;
      longint latest_first;
      int passed_over;
      string message;
      string first_message;

      session_number = 8'hC6;
      start_sequence = 16'h3000;
      configure(30000, 15, 65535, 32);
      peer_response_delay = 2;
      peer_response_jitter = 8;
      for (int port = 0; port < PORTS; port++) begin
        delay_down[port] = random_range(4, 12);
        delay_up[port] = random_range(4, 12);
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int peer = 0; peer < 8; peer++) begin
          open_peer(channel, REFUSAL_PEER + peer, start_sequence, session_number, 0);
          next[channel][peer] = start_sequence + 16'd1;
        end
      wait_peer_state(3, REFUSAL_PEER + 7, STATE_OPEN, 3000, status);

      first_message = "";
      for (int round = 0; round < REFUSAL_ROUNDS && first_message == ""; round++) begin
        for (int port = 0; port < PORTS; port++) begin
          transmit_log[port].delete();
          receive_log[port].delete();
        end
        log_pins = 1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          lossy[channel] = channel + 4 * ((channel + round) % 2);
          dead_down[lossy[channel]] = 1;
          target[channel] = random_range(98, 102);
          held[channel] = 0;
          logged[channel] = 0;
          quiet_since[channel] = cycle;
          for (int peer = 0; peer < 8; peer++) begin
            issued[channel][peer] = 0;
            seen_before[channel][peer] = requests_seen[channel][REFUSAL_PEER + peer];
            lowest_valid[channel][peer] = 0;
          end
        end

        // fill the lossy ports
        filling = 1;
        while (filling) begin
          @(core_edge);
          filling = 0;
          for (int channel = 0; channel < CHANNELS; channel++) begin
            for (; logged[channel] < transmit_log[lossy[channel]].size(); logged[channel]++) begin
              frame = transmit_log[lossy[channel]][logged[channel]];
              index = int'(frame.peer) - REFUSAL_PEER;
              if (index < 0 || index >= 8 || !is_copy(frame, frame.peer, frame.sequence_number)) continue;
              held[channel]++;
              quiet_since[channel] = cycle;
              if (!lowest_valid[channel][index]) lowest[channel][index] = frame.sequence_number;
              lowest_valid[channel][index] = 1;
            end
            if (held[channel] >= target[channel] || cycle - quiet_since[channel] > 300) continue;
            filling = 1;
            if (host_queue[channel].size() > 0) continue;

            // A peer with a request on its way to the pins, or near its window past its first lost frame,
            // is left out, so that no request stalls at the head of the channel.
            candidates.delete();
            for (int peer = 0; peer < 8; peer++)
              if (requests_seen[channel][REFUSAL_PEER + peer] - seen_before[channel][peer] == issued[channel][peer]
                  && (!lowest_valid[channel][peer] || next[channel][peer] - lowest[channel][peer] < 16'(WINDOW - 1)))
                candidates.push_back(peer);
            if (candidates.size() == 0) continue;
            choice = candidates[random_below(candidates.size())];
            issue_random(channel, REFUSAL_PEER + choice, 8, 500);
            issued[channel][choice]++;
            next[channel][choice] = next[channel][choice] + 16'd1;
          end
        end

        // Requests still on their way are sent, or wait in the partition for a slot of the full port.
        wait_cycles(400 + random_below(SLOTS));
        retry_timeout = random_range(110, 220);
        lowered = cycle;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          dead_down[lossy[channel]] = 0;
          loss_down_permille[lossy[channel]] = 500;
        end
        configure(retry_timeout, 15, 65535, 32);
        wait_cycles(REFUSAL_LOSS_CYCLES);
        for (int channel = 0; channel < CHANNELS; channel++) loss_down_permille[lossy[channel]] = 0;
        wait_ended(4000, "requests after the refused resends");

        for (int channel = 0; channel < CHANNELS; channel++) begin
          message = check_refused_walk(channel, lossy[channel], session_number, lowered, retry_timeout,
                                       port_held, latest_first, passed_over);
          $display("scan refusal, round %0d, port %0d: %0d frames held, RETRY_TIMEOUT %0d, every first resend within %0d cycles of the lowering, %0d frames passed over",
                   round, lossy[channel], port_held, retry_timeout, latest_first, passed_over);
          if (message != "" && first_message == "") first_message = message;
        end
        configure(30000, 15, 65535, 32);
      end
      log_pins = 0;
      if (first_message != "") fail(first_message);
    endtask

    // HELD TAGS
    // Each of three peers has 32 reads outstanding and answers all but the first ahead of its gap, 31, 31
    // and 2 responses, one every spacing cycles on alternate ports. Nothing else is held, so every one of
    // the 64 arrivals finds a free tag and must be held, the last one in the last free tag.
    task held_tag_round(int spacing);
      int channels [3] = '{0, 1, 2};
      int peers [3] = '{20, 21, 22};
      int ahead [3] = '{31, 31, 2};
      int seen [3];
      logic [15:0] first [3];
      logic [31:0] expected_map;
      logic [31:0] missing;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      int arrivals_before;
      int left_out;
      int sent;
      int channel;
      int peer;
      longint start;

      read_register(REG_DROP_COUNT, drops_before);
      for (int index = 0; index < 3; index++) begin
        channel = channels[index];
        peer = peers[index];
        batch_hold[channel][peer] = 1;
        first[index] = next_sequence[channel][peer];
        seen[index] = requests_seen[channel][peer];
        for (int request = 0; request < WINDOW; request++) issue_read(channel, peer, request % 8);
      end
      start = cycle;
      for (int index = 0; index < 3; index++)
        while (requests_seen[channels[index]][peers[index]] < seen[index] + WINDOW && cycle - start < 2000) @(core_edge);
      for (int index = 0; index < 3; index++)
        if (requests_seen[channels[index]][peers[index]] < seen[index] + WINDOW) begin
          fail($sformatf("held tags: channel %0d peer %0d sent %0d of its %0d reads", channels[index], peers[index],
                         requests_seen[channels[index]][peers[index]] - seen[index], WINDOW));
          return;
        end
      wait_cycles(60);

      // responses ahead of the gaps, taken in turn from the three peers
      arrivals_before = held_arrivals;
      sent = 0;
      for (int step = 0; step < WINDOW - 1; step++) begin
        for (int index = 0; index < 3; index++) begin
          if (step < ahead[index]) begin
            paced_side[channels[index]][peers[index]] = sent % 2;
            paced_send[channels[index]][peers[index]]++;
            sent++;
            wait_cycles(spacing);
          end
        end
      end
      start = cycle;
      while (held_arrivals < arrivals_before + sent && cycle - start < 500) @(core_edge);
      if (held_arrivals != arrivals_before + sent) begin
        fail($sformatf("held tags: %0d of the %0d responses ahead of a gap reached the pins", held_arrivals - arrivals_before, sent));
        return;
      end

      // every arrival must show in the next ack map of its peer
      wait_cycles(settings[3] + ACK_SLACK_CYCLES);
      left_out = 0;
      for (int index = 0; index < 3; index++) begin
        channel = channels[index];
        peer = peers[index];
        expected_map = (32'd1 << ahead[index]) - 32'd1;
        missing = response_ack_seen[channel][peer] == first[index] ? expected_map & ~response_map_seen[channel][peer] : expected_map;
        left_out += $countones(missing);
        $display("held tags, %0d cycles apart: channel %0d peer %0d acked %0d map %h, expected %0d map %h",
                 spacing, channel, peer, response_ack_seen[channel][peer], response_map_seen[channel][peer],
                 first[index], expected_map);
      end
      read_register(REG_DROP_COUNT, drops_after);
      $display("held tags, %0d cycles apart: %0d responses ahead of a gap, %0d left out of the ack maps, DROP_COUNT %0d to %0d",
               spacing, sent, left_out, drops_before, drops_after);
      if (drops_after != drops_before || left_out != 0)
        fail($sformatf("held tags, %0d cycles apart: %0d of %0d responses ahead of a gap dropped (DROP_COUNT %0d to %0d, %0d missing from the ack maps), where a response expected + 1 to expected + 31 that finds a free tag must be held",
                       spacing, drops_after - drops_before, sent, drops_before, drops_after, left_out));

      // the withheld responses close every gap, on one port each so that none is held
      for (int index = 0; index < 3; index++) begin
        batch_hold[channels[index]][peers[index]] = 0;
        batch_side[channels[index]][peers[index]] = 0;
        batch_release[channels[index]][peers[index]] = 1;
      end
      wait_ended(3000, "reads after the gaps closed");
      for (int index = 0; index < 3; index++) batch_side[channels[index]][peers[index]] = -1;
      check_register(REG_DROP_COUNT, drops_before, $sformatf("DROP_COUNT after the held tags at %0d cycles apart", spacing));
    endtask

    task test_held_tags();
      logic [31:0] status;
      open_peer(0, 20, 16'hFFE8, 8'hB1, 0);
      open_peer(1, 21, 16'hFFE8, 8'hB1, 0);
      open_peer(2, 22, 16'hFFE8, 8'hB1, 0);
      wait_peer_state(2, 22, STATE_OPEN, 3000, status);
      held_tag_round(30);
      held_tag_round(6);
      held_tag_round(40);

      // the tags that a core reset frees
      core_reset(0, CORE_RESET_CYCLES, 0);
      open_peer(0, 20, 16'h0100, 8'hB2, 0);
      open_peer(1, 21, 16'h0100, 8'hB2, 0);
      open_peer(2, 22, 16'h0100, 8'hB2, 0);
      wait_peer_state(2, 22, STATE_OPEN, 3000, status);
      held_tag_round(12);
      $display("held tags: all 64 responses ahead of a gap held at 30, 6 and 40 cycles apart, and at 12 after a core reset, DROP_COUNT unchanged");
    endtask

    // TAG BESIDE A DISCARD
    // Peer 40 of every channel takes part: A on channel 0, B on 1, C on 2 and D on 3. A and B hold 31
    // responses each ahead of their gaps throughout, so the responses that C and D hold decide how many
    // of the 64 tags are free. Sides are 0 (west port) and 1 (east port).
    localparam int BESIDE_PEER = 40;
    localparam logic [7:0] BESIDE_SESSION = 8'hE1;
    localparam int DISCARD_TRIALS = 40;
    localparam int FREE_TRIALS = 8;
    localparam int FREE_OFFSETS = 4;
    // D's response d is delivered and the tag of d+1 freed 6 cycles after d is decided, so C's response
    // g+2 that starts at the pins 7 cycles after d is decided in the cycle after the free.
    localparam int FREE_FIRST_OFFSET = 7;

    function longint pin_start(int port, logic [7:0] session_number, logic [15:0] sequence_number);
      for (int index = receive_log[port].size() - 1; index >= 0; index--)
        if (receive_log[port][index].frame_type == TYPE_READ_RSP && receive_log[port][index].peer == 6'(BESIDE_PEER)
            && receive_log[port][index].session == session_number
            && receive_log[port][index].sequence_number == sequence_number)
          return receive_log[port][index].start;
      return -1;
    endfunction

    task wait_map_bit(int channel, logic [15:0] gap, int position, int limit, output bit seen);
      longint start;
      start = cycle;
      seen = 0;
      while (!seen && cycle - start < limit) begin
        seen = response_ack_seen[channel][BESIDE_PEER] == gap && response_map_seen[channel][BESIDE_PEER][position];
        if (!seen) @(core_edge);
      end
    endtask

    task send_parked(int channel, int side, bit front);
      paced_side[channel][BESIDE_PEER] = side;
      if (front) lead_send[channel][BESIDE_PEER]++;
      else paced_send[channel][BESIDE_PEER]++;
    endtask

    // The peer parks every response, and its ACK frame for the reads has left the link on return.
    task beside_reads(int counts [CHANNELS]);
      int seen [CHANNELS];
      longint start;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        seen[channel] = requests_seen[channel][BESIDE_PEER];
        for (int index = 0; index < counts[channel]; index++) issue_read(channel, BESIDE_PEER, index % 8);
      end
      start = cycle;
      for (int channel = 0; channel < CHANNELS; channel++)
        while (requests_seen[channel][BESIDE_PEER] < seen[channel] + counts[channel] && cycle - start < 1500) @(core_edge);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (requests_seen[channel][BESIDE_PEER] < seen[channel] + counts[channel])
          fail($sformatf("tag beside discard: channel %0d peer %0d sent %0d of %0d reads", channel, BESIDE_PEER,
                         requests_seen[channel][BESIDE_PEER] - seen[channel], counts[channel]));
      wait_cycles(24);
    endtask

    // C's response g+1 is held first, on owner_side. Then a frame starts at the pins of first_side and C's
    // response g+2 offset cycles later on c_side. With freed 0 the first frame is a READ_RSP of an old
    // session of A, which is discarded. Another such frame goes ahead of the pair on owner_side, alone,
    // because a lane keeps the tag that it was offered and the west lane would otherwise hold the free tag
    // in every trial. With freed 1 D's response d+1 is held as well, which leaves no tag free, and the
    // first frame is D's response d, whose delivery frees the tag of d+1.
    task beside_trial(bit freed, int first_side, int owner_side, int c_side, int offset,
                      output bit held, output int placed, output logic [31:0] drops);
      logic [15:0] gap;
      logic [15:0] freed_gap;
      stale_response_t stale;
      int first_port;
      int c_port;
      longint first_edge;
      longint first_start;
      longint c_start;
      longint start;
      bit seen;
      int refill [CHANNELS];

      gap = next_sequence[2][BESIDE_PEER];
      freed_gap = next_sequence[3][BESIDE_PEER];
      held = 0;
      placed = 0;
      for (int port = 0; port < PORTS; port++) begin
        receive_log[port].delete();
        transmit_log[port].delete();
      end

      // 63 tags held, or all 64
      send_parked(2, owner_side, 0);
      wait_map_bit(2, gap, 0, 300, seen);
      if (!seen) begin
        fail($sformatf("tag beside discard: C's response %0d ahead of its gap %0d was not held", gap + 16'd1, gap));
        return;
      end
      if (freed) begin
        send_parked(3, 1 - first_side, 0);
        wait_map_bit(3, freed_gap, 0, 300, seen);
        if (!seen) begin
          fail($sformatf("tag beside discard: D's response %0d ahead of its gap %0d was not held", freed_gap + 16'd1, freed_gap));
          return;
        end
      end

      // the lone discard
      if (!freed) begin
        stale.side = owner_side[0];
        stale.peer = 6'(BESIDE_PEER);
        stale.session = BESIDE_SESSION - 8'd1;
        stale.sequence_number = next_sequence[0][BESIDE_PEER] + 16'd2;
        stale_responses[0].push_back(stale);
        start = cycle;
        while (pin_start(4 * owner_side, stale.session, stale.sequence_number) < 0 && cycle - start < 200) @(core_edge);
        if (pin_start(4 * owner_side, stale.session, stale.sequence_number) < 0) begin
          fail($sformatf("tag beside discard: the lone discarded frame did not reach port %0d", 4 * owner_side));
          return;
        end
        wait_cycles(20);
      end

      // the pair at the pins
      first_port = (freed ? 3 : 0) + 4 * first_side;
      c_port = 2 + 4 * c_side;
      first_edge = receive_edges[first_port] + 8 + (offset < 0 ? -offset : 0);
      start_edge[first_port] = first_edge;
      start_edge[c_port] = first_edge + offset;
      if (freed) begin
        send_parked(3, first_side, 1);
      end else begin
        stale.side = first_side[0];
        stale.peer = 6'(BESIDE_PEER);
        stale.session = BESIDE_SESSION - 8'd1;
        stale.sequence_number = next_sequence[0][BESIDE_PEER] + 16'd1;
        stale_responses[0].push_back(stale);
      end
      send_parked(2, c_side, 0);

      start = cycle;
      first_start = -1;
      c_start = -1;
      while ((first_start < 0 || c_start < 0) && cycle - start < 200) begin
        @(core_edge);
        first_start = freed ? pin_start(first_port, BESIDE_SESSION, freed_gap) : pin_start(first_port, BESIDE_SESSION - 8'd1, stale.sequence_number);
        c_start = pin_start(c_port, BESIDE_SESSION, gap + 16'd2);
      end
      if (first_start < 0 || c_start < 0) begin
        fail($sformatf("tag beside discard: the frames of the pair did not reach ports %0d and %0d", first_port, c_port));
        return;
      end
      placed = int'(c_start - first_start);

      wait_map_bit(2, gap, 1, settings[3] + ACK_SLACK_CYCLES, held);

      // the gaps close, and C keeps 30 reads outstanding
      fork
        read_register(REG_DROP_COUNT, drops);
        begin
          send_parked(2, c_side, 1);
          refill = '{0, 0, 3, freed ? 2 : 0};
          beside_reads(refill);
          start = cycle;
          while (next_sequence[2][BESIDE_PEER] != gap + 16'd3 && cycle - start < 1000) @(core_edge);
          if (next_sequence[2][BESIDE_PEER] != gap + 16'd3)
            fail($sformatf("tag beside discard: C's responses %0d to %0d were not all answered", gap, gap + 16'd2));
        end
      join
    endtask

    task test_tag_beside_discard();
      logic [31:0] status;
      logic [31:0] drops_start;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      logic [15:0] first [CHANNELS];
      int reads [CHANNELS];
      int discard_trials [2][2][5];
      int free_trials [2][FREE_OFFSETS];
      int offset;
      int first_side;
      int owner_side;
      int c_side;
      int placed;
      bit held;
      bit seen;
      longint start;
      string misses;
      int missed;
      string line;

      configure(1024, 8, 40000, 6);
      set_delays(5, 5);
      peer_ack_delay = 4;
      peer_response_delay = 4;
      peer_retry_timeout = 200;
      for (int channel = 0; channel < CHANNELS; channel++) open_peer(channel, BESIDE_PEER, 16'h0300, BESIDE_SESSION, 0);
      wait_peer_state(3, BESIDE_PEER, STATE_OPEN, 3000, status);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        batch_hold[channel][BESIDE_PEER] = 1;
        first[channel] = next_sequence[channel][BESIDE_PEER];
      end
      reads = '{WINDOW, WINDOW, 30, 0};
      beside_reads(reads);

      // A and B hold 62 tags
      for (int step = 0; step < WINDOW - 1; step++) begin
        send_parked(0, step % 2, 0);
        wait_cycles(10);
        send_parked(1, 1 - step % 2, 0);
        wait_cycles(10);
      end
      start = cycle;
      seen = 0;
      while (!seen && cycle - start < 300) begin
        @(core_edge);
        seen = 1;
        for (int channel = 0; channel < 2; channel++)
          if (response_ack_seen[channel][BESIDE_PEER] != first[channel] || response_map_seen[channel][BESIDE_PEER] != 32'h7FFF_FFFF)
            seen = 0;
      end
      if (!seen) begin
        fail($sformatf("tag beside discard: A and B acked %0d map %h and %0d map %h, expected all 31 responses ahead of the gaps held",
                       response_ack_seen[0][BESIDE_PEER], response_map_seen[0][BESIDE_PEER],
                       response_ack_seen[1][BESIDE_PEER], response_map_seen[1][BESIDE_PEER]));
        return;
      end
      read_register(REG_DROP_COUNT, drops_start);
      log_pins = 1;
      misses = "";
      missed = 0;
      drops_before = drops_start;

      // discard beside C's response g+2, with one tag free
      for (int trial = 0; trial < DISCARD_TRIALS; trial++) begin
        offset = trial % 5 - 2;
        first_side = (trial / 5) % 2;
        owner_side = (trial / 10) % 2;
        c_side = 1 - first_side;
        beside_trial(0, first_side, owner_side, c_side, offset, held, placed, drops_after);
        if (placed != offset)
          fail($sformatf("tag beside discard: trial %0d placed C's response %0d cycles after the discarded frame, planned %0d",
                         trial, placed, offset));
        discard_trials[first_side][owner_side][offset + 2]++;
        if (!held || drops_after != drops_before) begin
          line = $sformatf("trial %0d, offset %0d, discard on port %0d and C on port %0d, free tag %s: C's response g+2 %s, DROP_COUNT %0d to %0d",
                           trial, offset, 4 * first_side, 2 + 4 * c_side, owner_side ? "east" : "west",
                           held ? "held" : "dropped", drops_before, drops_after);
          $display("tag beside discard: %s", line);
          misses = {misses, "; ", line};
          missed++;
        end
        drops_before = drops_after;
      end

      // the only free tag freed just ahead of C's response g+2
      reads = '{0, 0, 0, 2};
      beside_reads(reads);
      for (int trial = 0; trial < FREE_TRIALS; trial++) begin
        offset = FREE_FIRST_OFFSET + trial % FREE_OFFSETS;
        c_side = (trial / FREE_OFFSETS) % 2;
        beside_trial(1, 1 - c_side, c_side, c_side, offset, held, placed, drops_after);
        if (placed != offset)
          fail($sformatf("tag beside discard: freed-tag trial %0d placed C's response %0d cycles after D's, planned %0d",
                         trial, placed, offset));
        free_trials[c_side][trial % FREE_OFFSETS]++;
        if (!held || drops_after != drops_before) begin
          line = $sformatf("freed-tag trial %0d, offset %0d, D on port %0d and C on port %0d: C's response g+2 %s, DROP_COUNT %0d to %0d",
                           trial, offset, 3 + 4 * (1 - c_side), 2 + 4 * c_side, held ? "held" : "dropped", drops_before, drops_after);
          $display("tag beside discard: %s", line);
          misses = {misses, "; ", line};
          missed++;
        end
        drops_before = drops_after;
      end
      log_pins = 0;
      for (int port = 0; port < PORTS; port++) begin
        receive_log[port].delete();
        transmit_log[port].delete();
      end

      // every gap closes
      for (int channel = 0; channel < CHANNELS; channel++) begin
        batch_hold[channel][BESIDE_PEER] = 0;
        batch_side[channel][BESIDE_PEER] = 0;
        batch_release[channel][BESIDE_PEER] = 1;
      end
      wait_ended(3000, "reads after the gaps closed");
      for (int channel = 0; channel < CHANNELS; channel++) batch_side[channel][BESIDE_PEER] = -1;
      read_register(REG_DROP_COUNT, drops_after);

      // the ports passed every old-session frame up to the window
      check_register(REG_RX_DISCARD_COUNT, 0, "RX_DISCARD_COUNT of port 0 after the old-session frames");
      check_register(REG_RX_DISCARD_COUNT + 16'h0400, 0, "RX_DISCARD_COUNT of port 4 after the old-session frames");

      for (int side = 0; side < 2; side++)
        for (int owner = 0; owner < 2; owner++)
          $display("tag beside discard: discard %s, free tag %s: %0d %0d %0d %0d %0d trials at offsets -2 to 2",
                   side ? "east" : "west", owner ? "east" : "west", discard_trials[side][owner][0], discard_trials[side][owner][1],
                   discard_trials[side][owner][2], discard_trials[side][owner][3], discard_trials[side][owner][4]);
      for (int side = 0; side < 2; side++) begin
        line = "";
        for (int index = 0; index < FREE_OFFSETS; index++) line = {line, $sformatf(" %0d", free_trials[side][index])};
        $display("tag beside discard: freed tag, C %s:%s trials at offsets %0d to %0d", side ? "east" : "west", line,
                 FREE_FIRST_OFFSET, FREE_FIRST_OFFSET + FREE_OFFSETS - 1);
      end
      $display("tag beside discard: %0d of %0d trials with C's response g+2 not held or DROP_COUNT grown, DROP_COUNT %0d to %0d",
               missed, DISCARD_TRIALS + FREE_TRIALS, drops_start, drops_after);
      if (missed > 0)
        fail($sformatf("tag beside discard: a response ahead of its gap must be held while a tag is free, in %0d of %0d trials it was not%s",
                       missed, DISCARD_TRIALS + FREE_TRIALS, misses));
      else if (drops_after != drops_start)
        fail($sformatf("tag beside discard: DROP_COUNT %0d to %0d while the gaps closed", drops_start, drops_after));
    endtask

    // LOSS RECORDS OVER MANY PEERS
    // Each of 16 peers per channel holds its stores unread, so that ack records set by the test decide
    // what every port's loss detection sees. Sides are 0 (west port) and 1 (east port).
    localparam int RECORD_PEERS = 16;
    localparam int STORES_PER_BATCH = 4;
    localparam int HIT_STORES = 12;
    int stores_issued;
    logic [15:0] held_frames [CHANNELS][PEERS][2][$];  // first copies of a batch still held, in send order
    int held_position [CHANNELS][PEERS][2][$];         // their place in the port's send order of the batch
    logic [15:0] record_ack [CHANNELS][PEERS];         // cumulative ack of the peer's last record
    bit hit_position [PORTS][SLOTS];                   // places whose frame a record has found by a hit
    bit entry_tested [PORTS][PEERS];                   // entries used after the records of other peers
    int marks_planned [CHANNELS];
    int faulty_sent [CHANNELS];                        // records of this test queued on each channel
    logic [15:0] entry_frame [CHANNELS][PEERS][2];     // highest frame of each port that a map released
    bit entry_known [CHANNELS][PEERS][2];

    // Every peer number is used on one channel, so every port's record of each number is reached on
    // one of the four port pairs.
    function int record_peer(int channel, int index);
      return 4 * index + (4 - channel) % 4;
    endfunction

    // Starts 5 apart give each peer's frames, and so its entries, values of their own.
    function logic [15:0] record_start(int index);
      return 16'hFFF0 + 16'(5 * index);
    endfunction

    // The stores of a batch are issued in bursts of four, in turn over the peers. Stores move between the
    // ports of a channel with the backlogs, where reads would wait for their peer's port, so each peer's
    // frames take both ports.
    task record_batch(int stores, int shift, logic [7:0] session_number, string what);
      longint start;
      int seen [CHANNELS][RECORD_PEERS];
      int peer;
      int port;
      int place [PORTS];
      pin_frame_t frame;

      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++) begin
          peer = record_peer(channel, index);
          seen[channel][index] = requests_seen[channel][peer];
          hold_requests[channel][peer] = 1;
          for (int side = 0; side < 2; side++) begin
            held_frames[channel][peer][side].delete();
            held_position[channel][peer][side].delete();
          end
        end
      // the last frame of the batch before, which the peer has acknowledged, lies below every new one
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++)
          record_ack[channel][record_peer(channel, index)] = record_start(index) + 16'(stores_issued);
      stores_issued += stores;
      start = cycle;
      for (int round = 0; round < stores; round += 4)
        for (int turn = 0; turn < RECORD_PEERS; turn++)
          for (int channel = 0; channel < CHANNELS; channel++)
            for (int burst = 0; burst < 4; burst++)
              issue_store(channel, record_peer(channel, (turn + shift) % RECORD_PEERS), round + burst);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++)
          while (requests_seen[channel][record_peer(channel, index)] < seen[channel][index] + stores
                 && cycle - start < 3000) @(core_edge);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++)
          if (requests_seen[channel][record_peer(channel, index)] < seen[channel][index] + stores) begin
            fail($sformatf("loss records, %s: channel %0d peer %0d sent %0d of its %0d stores", what, channel,
                           record_peer(channel, index), requests_seen[channel][record_peer(channel, index)] - seen[channel][index], stores));
            return;
          end

      // every slot was free at the start, so a frame's place in its port's send order is its slot
      for (port = 0; port < PORTS; port++) begin
        place[port] = 0;
        foreach (transmit_log[port][index]) begin
          frame = transmit_log[port][index];
          if (frame.start < start || frame.session != session_number
              || !(frame.frame_type == TYPE_READ_REQ || frame.frame_type == TYPE_STORE_REQ)) continue;
          if (copy_after(port, frame.peer, frame.sequence_number, -1) != frame.start) continue;
          held_frames[port % 4][frame.peer][port / 4].push_back(frame.sequence_number);
          held_position[port % 4][frame.peer][port / 4].push_back(place[port]);
          place[port]++;
        end
      end
    endtask

    // The test keeps what each record releases: frames below its ack, the frame at its ack (then resent),
    // and the frames that its map names.
    function void release_held(int channel, int peer, logic [15:0] ack, logic [31:0] map);
      logic [15:0] offset;
      for (int side = 0; side < 2; side++)
        for (int index = held_frames[channel][peer][side].size() - 1; index >= 0; index--) begin
          offset = held_frames[channel][peer][side][index] - ack - 16'd1;
          if (!sequence_before(ack, held_frames[channel][peer][side][index]) || (offset < 16'd32 && map[offset[4:0]])) begin
            held_frames[channel][peer][side].delete(index);
            held_position[channel][peer][side].delete(index);
          end
        end
    endfunction

    task record_to(int channel, int peer, int side, logic [15:0] ack, logic [31:0] map);
      send_record(channel, peer, side, ack, map);
      faulty_sent[channel]++;
      record_ack[channel][peer] = ack;
      release_held(channel, peer, ack, map);
    endtask

    function logic [31:0] map_of(logic [15:0] ack, logic [15:0] sequence_number);
      logic [15:0] offset;
      offset = sequence_number - ack - 16'd1;
      return offset < 16'd32 ? 32'd1 << offset[4:0] : 32'd0;
    endfunction

    task records_delivered(string what);
      longint start;
      start = cycle;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        while (faulty_records_delivered[channel] != faulty_sent[channel] && cycle - start < 1000) @(core_edge);
        if (faulty_records_delivered[channel] != faulty_sent[channel]) begin
          fail($sformatf("loss records, %s: %0d of %0d ack records reached the receive pins of channel %0d", what,
                         faulty_records_delivered[channel], faulty_sent[channel], channel));
          return;
        end
      end
      wait_cycles(60);
    endtask

    // One round of records found by a hit: to each peer, its lowest held frame above its last ack whose
    // place no hit has reached yet (else the lowest one) as the cumulative ack, and the map naming the next
    // held frame on the same port. Returns the records sent.
    task hit_round(string what, output int sent);
      int peer;
      int side;
      int pick;
      int best_side;
      int best;
      logic [15:0] frame;
      sent = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++) begin
          peer = record_peer(channel, index);
          best = -1;
          best_side = 0;
          for (int pass = 0; pass < 2 && best < 0; pass++)
            for (side = 0; side < 2; side++)
              for (pick = 0; pick + 1 < held_frames[channel][peer][side].size(); pick++) begin
                frame = held_frames[channel][peer][side][pick];
                if (!sequence_before(record_ack[channel][peer], frame)) continue;
                if (pass == 0 && hit_position[channel + 4 * side][held_position[channel][peer][side][pick]]) continue;
                if (held_frames[channel][peer][side][pick + 1] - frame > 16'd32) continue;
                if (best < 0 || sequence_before(frame, held_frames[channel][peer][best_side][best])) begin
                  best = pick;
                  best_side = side;
                end
                break;
              end
          if (best < 0) continue;
          hit_position[channel + 4 * best_side][held_position[channel][peer][best_side][best]] = 1;
          marks_planned[channel]++;
          record_to(channel, peer, (index + sent) % 2, held_frames[channel][peer][best_side][best],
                    map_of(held_frames[channel][peer][best_side][best], held_frames[channel][peer][best_side][best + 1]));
          sent++;
        end
      records_delivered(what);
    endtask

    task release_batch(logic [7:0] session_number, string what);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++) hold_requests[channel][record_peer(channel, index)] = 0;
      wait_ended(4000, {"loss records, stores after ", what});
    endtask

    task check_record_resends(logic [7:0] session_number);
      int covered [CHANNELS];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        covered[channel] = 0;
        for (int index = 0; index < RECORD_PEERS; index++)
          covered[channel] += check_missing_resends(channel, record_peer(channel, index), session_number,
                                                    $sformatf("loss records, channel %0d peer %0d", channel, record_peer(channel, index)));
        if (covered[channel] < marks_planned[channel])
          fail($sformatf("loss records, channel %0d: the missing-frame rule covered %0d frames of the %0d planned",
                         channel, covered[channel], marks_planned[channel]));
      end
      $display("loss records: the missing-frame rule covered %0d, %0d, %0d and %0d frames on channels 0 to 3, each resent within %0d cycles of its record",
               covered[0], covered[1], covered[2], covered[3], MISSING_RESEND_CYCLES);
    endtask

    // A record whose cumulative ack lies below every held frame and whose map names the second held frame
    // of each port, which releases that frame and makes it the port's entry for the peer.
    task entry_record(int channel, int index, int side);
      int peer;
      logic [15:0] below;
      logic [31:0] map;
      peer = record_peer(channel, index);
      below = record_ack[channel][peer];
      map = '0;
      for (int port_side = 0; port_side < 2; port_side++) begin
        entry_known[channel][peer][port_side] = held_frames[channel][peer][port_side].size() >= 2;
        if (entry_known[channel][peer][port_side]) begin
          entry_frame[channel][peer][port_side] = held_frames[channel][peer][port_side][1];
          map |= map_of(below, entry_frame[channel][peer][port_side]);
        end
      end
      record_to(channel, peer, side, below, map);
    endtask

    // The port side, other than skip, whose first held frame is the lowest of those below their entry, or -1
    function int entry_side(int channel, int index, int skip);
      int peer;
      int lower;
      peer = record_peer(channel, index);
      lower = -1;
      for (int side = 0; side < 2; side++)
        if (side != skip && entry_known[channel][peer][side] && held_frames[channel][peer][side].size() >= 1
            && sequence_before(held_frames[channel][peer][side][0], entry_frame[channel][peer][side])
            && (lower < 0 || sequence_before(held_frames[channel][peer][side][0], held_frames[channel][peer][lower][0])))
          lower = side;
      return lower;
    endfunction

    // That first held frame as the cumulative ack, with a map naming only the entry: the frame is missing,
    // and only the entry shows it
    task missing_by_entry(int channel, int index, int side, int record_side);
      int peer;
      peer = record_peer(channel, index);
      marks_planned[channel]++;
      record_to(channel, peer, record_side, held_frames[channel][peer][side][0],
                map_of(held_frames[channel][peer][side][0], entry_frame[channel][peer][side]));
    endtask

    // Every peer gets its entries before any peer's entry is used.
    task entry_batch(int stores, int shift, int batch, logic [7:0] session_number);
      int first_side [CHANNELS][RECORD_PEERS];
      int side;
      int sent;
      string what;
      what = batch == 0 ? "first batch" : "second batch";
      record_batch(stores, shift, session_number, what);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++) entry_record(channel, index, index % 2);
      records_delivered("entries");
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++) begin
          first_side[channel][index] = entry_side(channel, index, -1);
          if (first_side[channel][index] >= 0) begin
            entry_tested[channel + 4 * first_side[channel][index]][record_peer(channel, index)] = 1;
            missing_by_entry(channel, index, first_side[channel][index], index % 2);
          end
        end
      records_delivered("entries after other peers");
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < RECORD_PEERS; index++) begin
          side = entry_side(channel, index, first_side[channel][index]);
          if (side >= 0) begin
            entry_tested[channel + 4 * side][record_peer(channel, index)] = 1;
            missing_by_entry(channel, index, side, 1 - index % 2);
          end
        end
      records_delivered("entries of the second port");
      do hit_round(what, sent); while (sent > 0);
      release_batch(session_number, {"the ", what});
    endtask

    task test_loss_records();
      logic [31:0] status;
      logic [7:0] session_number;
      int sent;
      int side;
      int offset;
      int pair_side [CHANNELS][RECORD_PEERS];
      int entry_first [CHANNELS][RECORD_PEERS];
      int places [PORTS];
      string line;

      session_number = 8'hB4;
      // The window may drop some of the responses that arrive when a batch is read, so the peer model's
      // replay is kept short.
      peer_retry_timeout = 300;
      configure(20000, 8, 20000, 32);
      for (int channel = 0; channel < CHANNELS; channel++) faulty_sent[channel] = faulty_records_delivered[channel];
      for (int index = 0; index < RECORD_PEERS; index++)
        for (int channel = 0; channel < CHANNELS; channel++) begin
          open_peer(channel, record_peer(channel, index), record_start(index), session_number, 0);
        end
      wait_peer_state(3, record_peer(3, RECORD_PEERS - 1), STATE_OPEN, 3000, status);
      for (int port = 0; port < PORTS; port++) begin
        transmit_log[port].delete();
        receive_log[port].delete();
        for (int slot = 0; slot < SLOTS; slot++) hit_position[port][slot] = 0;
        for (int peer = 0; peer < PEERS; peer++) entry_tested[port][peer] = 0;
      end
      for (int channel = 0; channel < CHANNELS; channel++) marks_planned[channel] = 0;
      stores_issued = 0;
      log_pins = 1;

      // FIRST AND SECOND BATCHES
      // The second batch issues the peers in another order, which moves their frames to other slots.
      entry_batch(STORES_PER_BATCH, 0, 0, session_number);
      entry_batch(STORES_PER_BATCH, 1, 1, session_number);

      // THIRD AND FOURTH BATCHES
      // The entry record and the record that needs its entry arrive together, one on each port, with the
      // second one up to 7 cycles ahead of the first or up to 8 behind at the pins, and with the entry's port
      // taking the first record as its own or from its partner. In some pairs the port then takes the two
      // records in consecutive cycles. The third batch finds the entries on the west ports, the fourth on
      // the east ones.
      for (int batch = 3; batch <= 4; batch++) begin
        record_batch(STORES_PER_BATCH, 0, session_number, batch == 3 ? "third batch" : "fourth batch");
        for (int index = 0; index < RECORD_PEERS; index++) begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            pair_side[channel][index] = held_frames[channel][record_peer(channel, index)][batch - 3].size() >= 2 ? batch - 3 : -1;
            offset = index % 2 == 0 ? index / 2 - 7 : index / 2 + 1;
            entry_first[channel][index] = index % 2 == 0 ? batch - 3 : 4 - batch;
            delay_up[channel + 4 * entry_first[channel][index]] = 10;
            delay_up[channel + 4 * (1 - entry_first[channel][index])] = 10 + offset;
          end
          wait_cycles(2);
          for (int channel = 0; channel < CHANNELS; channel++) begin
            entry_record(channel, index, entry_first[channel][index]);
            if (pair_side[channel][index] >= 0)
              missing_by_entry(channel, index, pair_side[channel][index], 1 - entry_first[channel][index]);
          end
          wait_cycles(36);
        end
        set_delays(8, 8);
        records_delivered("pairs");
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int index = 0; index < RECORD_PEERS; index++) begin
            side = entry_side(channel, index, pair_side[channel][index]);
            if (side >= 0) missing_by_entry(channel, index, side, index % 2);
          end
        records_delivered("entries of the second port");
        do hit_round("pairs", sent); while (sent > 0);
        release_batch(session_number, batch == 3 ? "the third batch" : "the fourth batch");
      end

      // FIFTH AND SIXTH BATCHES
      // Records found by a hit alone. Each takes the frame after it on the port, so the sixth batch
      // reaches the slots that the fifth left.
      for (int batch = 5; batch <= 6; batch++) begin
        record_batch(HIT_STORES, 0, session_number, batch == 5 ? "fifth batch" : "sixth batch");
        do hit_round(batch == 5 ? "fifth batch" : "sixth batch", sent); while (sent > 0);
        release_batch(session_number, batch == 5 ? "the fifth batch" : "the sixth batch");
      end

      check_record_resends(session_number);
      line = "";
      for (int port = 0; port < PORTS; port++) begin
        places[port] = 0;
        for (int slot = 0; slot < SLOTS; slot++) places[port] += hit_position[port][slot];
        line = {line, $sformatf(" %0d", places[port])};
      end
      $display("loss records: slots whose frame a hit marked missing on ports 0 to 7:%s", line);
      line = "";
      for (int port = 0; port < PORTS; port++) begin
        places[port] = 0;
        for (int peer = 0; peer < PEERS; peer++) places[port] += entry_tested[port][peer];
        line = {line, $sformatf(" %0d", places[port])};
      end
      $display("loss records: peers whose entry a port used after the records of other peers, ports 0 to 7:%s", line);
    endtask

    // READS TO RANDOM PEERS
    // The figure of a channel runs from the first to the last read response that ends in the window.
    // Each response takes three beats, so it is exactly 3.0 when no response cycle is lost in between.
    // The link delays change while the reads go on, and the warm-up covers the change.
    task random_read_phase(int west, int east, output real slowest, output int slowest_channel);
      longint span;
      int count;
      real rate;
      string line;

      set_delays(west, east);
      for (int channel = 0; channel < CHANNELS; channel++) response_times[channel].delete();
      wait_cycles(2000);
      for (int port = 0; port < PORTS; port++) read_requests_logged[port] = 0;
      log_responses = 1;
      wait_cycles(6000);
      log_responses = 0;
      line = "";
      for (int port = 0; port < PORTS; port++)
        line = {line, $sformatf(" %0.2f", read_requests_logged[port] > 0 ? 6000.0 / read_requests_logged[port] : 6000.0)};
      $display("random reads, links %0d and %0d: cycles per read request sent on ports 0 to 7:%s", west, east, line);

      slowest = 0.0;
      slowest_channel = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        count = response_times[channel].size();
        span = count > 1 ? response_times[channel][count - 1] - response_times[channel][0] : 0;
        rate = count > 1 ? real'(span) / real'(count - 1) : 6000.0;
        $display("random reads, links %0d and %0d: channel %0d, %0d read responses in 6000 cycles, %0d cycles first to last, %0.4f cycles per response, %0d cycles lost",
                 west, east, channel, count, span, rate, count > 1 ? span - 3 * (count - 1) : 0);
        if (rate > slowest) begin
          slowest = rate;
          slowest_channel = channel;
        end
      end
    endtask

    task test_random_reads();
      logic [31:0] status;
      logic [31:0] dropped;
      real slowest [2];
      int slowest_channel [2];

      // The peer model times its own resends from when it queues a response, and its queue can hold
      // several hundred cycles of responses here, so its timeout is kept out of this loss-free run.
      peer_response_delay = 0;
      peer_ack_delay = 96;
      peer_retry_timeout = 20000;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        traffic_peers[channel].delete();
        for (int peer = 1; peer <= 8; peer++) begin
          open_peer(channel, peer, 16'h2400, 8'hC1, 0);
          traffic_peers[channel].push_back(peer);
        end
      end
      wait_peer_state(3, 8, STATE_OPEN, 3000, status);
      traffic_read_permille = 1000;
      traffic_depth = 1 << 30;
      traffic_addresses = 64;

      start_traffic();
      random_read_phase(10, 10, slowest[0], slowest_channel[0]);
      random_read_phase(30, 10, slowest[1], slowest_channel[1]);
      traffic_on = 0;
      wait_ended(4000, "reads to random peers");
      read_register(REG_DROP_COUNT, dropped);
      $display("random reads: DROP_COUNT %0d, %0d resends by the peer model", dropped, peer_resends);
      if (slowest[0] > 3.0 || slowest[1] > 3.0)
        fail($sformatf("random reads: %0.4f cycles per read response on channel %0d with 10-cycle links, %0.4f on channel %0d with 20 more on ports 0 to 3, while a host channel must carry one read response every 3 cycles",
                       slowest[0], slowest_channel[0], slowest[1], slowest_channel[1]));
      else
        $display("random reads: 3.0000 cycles per read response on every channel with both link settings");
    endtask

  endclass

endpackage
