`timescale 1ns/1ps

package rmp_tb_peer_pkg;

  import rmp_tb_pkg::*;

  typedef struct packed {
    longint due;
    logic [5:0] peer;
    logic [15:0] sequence_number;
    logic [7:0] session;
    logic [3:0] frame_type;
    logic [511:0] data;
  } pending_t;

  typedef struct packed {
    longint due;
    logic [191:0] data;
    logic [1:0] tag;
    logic [2:0] length;
    logic bad;
    logic marker;
    logic forged;
  } line_entry_t;

  class rmp_tb_peer_model;

    int channel;
    int west;
    int east;

    // PEER STATE
    bit open_state [PEERS];
    logic [7:0] session [PEERS];
    logic [15:0] start_sequence [PEERS];
    logic [15:0] expected [PEERS];
    bit record_valid [PEERS][64];
    bit record_held [PEERS][64];
    logic [15:0] record_sequence [PEERS][64];
    logic [3:0] record_type [PEERS][64];
    logic [39:0] record_address [PEERS][64];
    logic [511:0] record_payload [PEERS][64];
    logic [511:0] memory [logic [45:0]];

    // RESPONSES
    bit retained [PEERS][64];
    logic [15:0] retained_sequence [PEERS][64];
    logic [3:0] retained_type [PEERS][64];
    logic [511:0] retained_data [PEERS][64];
    int retained_side [PEERS][64];
    longint retained_sent [PEERS][64];
    int retained_count [PEERS];
    bit response_sent [PEERS][64];
    logic [15:0] response_sent_sequence [PEERS][64];
    logic [15:0] responses_contiguous [PEERS];
    logic [15:0] response_limit [PEERS];
    int last_side [PEERS];
    bit sent_any [PEERS];
    bit ack_owed [PEERS];
    longint ack_owed_since [PEERS];
    int owed_queue [$];
    pending_t pending [$];
    pending_t parked [PEERS][$];
    link_frame_t captured_frame;
    bit tail_armed = 0;
    pending_t tail_item;
    logic [15:0] tail_last_sequence;
    longint tail_start_edge = -1;
    int injections_done = 0;

    // RECEIVE PINS
    frame_beats_t assembly [2];
    int assembly_length [2];
    bit in_frame [2];
    bit idle_needed [2];
    bit pin_seen [PEERS][64];
    logic [15:0] pin_seen_sequence [PEERS][64];
    arrival_t down_link [2][$];
    longint down_release [2];

    // REQUESTS HELD UNREAD
    arrival_t parked_requests [PEERS][$];
    int parked_side [PEERS][$];
    bit counted [PEERS][64];
    logic [15:0] counted_sequence [PEERS][64];
    int counted_port [PEERS][64];
    bit dropped_once [PEERS][64];
    logic [15:0] lost_sequence [PEERS][64];
    longint lost_at [PEERS][64];

    // TRANSMIT PINS
    link_frame_t up_link [2][$];
    link_frame_t serial_frame [2];
    bit serial_active [2];
    int serial_position [2];
    line_entry_t line [2][$];
    longint rx_edges [2];
    int line_delay [2];
    bit line_after_end [2];
    int reset_countdown [2];
    bit reset_armed [2];
    bit reset_asserted [2];
    real reset_start [2];
    logic [15:0] arrival_expected [PEERS];
    logic [7:0] arrival_session [PEERS];
    bit arrival_mark [PEERS][64];
    logic [15:0] arrival_mark_sequence [PEERS][64];
    longint arrival_mark_cycle [PEERS][64];
    longint ack_due_from [PEERS];
    pin_frame_t receive_header [2];
    bit receive_header_valid [2];

    function int port_of(int side);
      return side == 0 ? west : east;
    endfunction

    function new(int channel_number);
      channel = channel_number;
      west = channel_number;
      east = channel_number + 4;
      for (int peer = 0; peer < peer_range; peer++) begin
        open_state[peer] = 0;
        session[peer] = '0;
        start_sequence[peer] = '0;
        expected[peer] = '0;
        retained_count[peer] = 0;
        responses_contiguous[peer] = '0;
        response_limit[peer] = '0;
        last_side[peer] = 0;
        sent_any[peer] = 0;
        ack_owed[peer] = 0;
        ack_owed_since[peer] = 0;
        arrival_expected[peer] = '0;
        arrival_session[peer] = '0;
        ack_due_from[peer] = -1;
        for (int index = 0; index < slot_range; index++) begin
          record_valid[peer][index] = 0;
          record_held[peer][index] = 0;
          record_sequence[peer][index] = '0;
          record_type[peer][index] = '0;
          record_address[peer][index] = '0;
          record_payload[peer][index] = '0;
          retained[peer][index] = 0;
          retained_sequence[peer][index] = '0;
          retained_type[peer][index] = '0;
          retained_data[peer][index] = '0;
          retained_side[peer][index] = 0;
          retained_sent[peer][index] = 0;
          response_sent[peer][index] = 0;
          response_sent_sequence[peer][index] = '0;
          pin_seen[peer][index] = 0;
          pin_seen_sequence[peer][index] = '0;
          arrival_mark[peer][index] = 0;
          arrival_mark_sequence[peer][index] = '0;
          counted[peer][index] = 0;
          counted_sequence[peer][index] = '0;
          counted_port[peer][index] = 0;
          dropped_once[peer][index] = 0;
          lost_sequence[peer][index] = '0;
          lost_at[peer][index] = -1;
        end
      end
      captured_frame = '0;
      for (int side = 0; side < 2; side++) begin
        assembly[side] = '0;
        assembly_length[side] = 0;
        in_frame[side] = 0;
        idle_needed[side] = 0;
        down_release[side] = 0;
        serial_frame[side] = '0;
        serial_active[side] = 0;
        serial_position[side] = 0;
        rx_edges[side] = 0;
        line_delay[side] = 8;
        line_after_end[side] = 0;
        reset_countdown[side] = 0;
        reset_armed[side] = 0;
        reset_asserted[side] = 0;
        reset_start[side] = 0.0;
        receive_header[side] = '0;
        receive_header_valid[side] = 0;
      end
    endfunction

    // FRAMES TO THE BLOCK
    function logic [31:0] ack_map(int peer);
      logic [31:0] map;
      logic [15:0] sequence_number;
      for (int bit_index = 0; bit_index < map_range; bit_index++) begin
        sequence_number = expected[peer] + 16'(bit_index + 1);
        map[bit_index] = record_held[peer][sequence_number[5:0]] && record_sequence[peer][sequence_number[5:0]] == sequence_number;
      end
      return map;
    endfunction

    function link_frame_t build_frame(int peer, logic [3:0] frame_type, logic [15:0] sequence_number,
                                                logic [511:0] data, int side);
      frame_header_t header;
      link_frame_t frame;
      header.frame_type = frame_type;
      header.channel = 2'(channel);
      header.peer = 6'(peer);
      header.session = session[peer];
      header.sequence_number = sequence_number;
      header.ack = expected[peer];
      header.ack_valid = 1;
      header.status = 2'd0;
      header.map = ack_map(peer);
      header.address = '0;
      frame.beats = encode_frame({PORT_MAC_PREFIX, 5'b0, 3'(port_of(side))},
                                 {PEER_MAC_PREFIX, 2'(channel), 6'(peer)}, header, data);
      frame.length = 3'(frame_length(frame_type));
      frame.error = 0;
      frame.first = 0;
      frame.marker = 0;
      frame.forged = 0;
      return frame;
    endfunction

    function void send_record(ack_record_t record);
      frame_header_t header;
      link_frame_t frame;
      header = '0;
      header.frame_type = TYPE_ACK;
      header.channel = 2'(channel);
      header.peer = record.peer;
      header.session = session[record.peer];
      header.ack = record.ack;
      header.ack_valid = 1;
      header.map = record.map;
      frame = '0;
      frame.beats = encode_frame({PORT_MAC_PREFIX, 5'b0, 3'(port_of(record.side))},
                                 {PEER_MAC_PREFIX, 2'(channel), record.peer}, header, '0);
      frame.length = 3'd3;
      frame.forged = 1;
      enqueue_up(record.side, frame);
    endfunction

    // Ack valid is cleared, so the frame leaves no ack record and only the reorder window sees it.
    function void send_stale(stale_response_t stale);
      link_frame_t frame;
      frame = build_frame(stale.peer, TYPE_READ_RSP, stale.sequence_number, '0, stale.side);
      frame.beats[0][131:124] = stale.session;
      frame.beats[0][164] = 1'b0;
      enqueue_up(stale.side, frame);
    endfunction

    function void enqueue_up(int side, link_frame_t frame);
      int port;
      link_frame_t copy;
      port = port_of(side);
      if (trace_frames > 0) begin
        trace_frames--;
        $display("cycle %0d port %0d in: %s", cycle, port, describe_frame(frame.beats, frame.length));
      end
      if (dead_up[port] || chance(loss_up_permille[port])) begin
        frames_lost++;
        return;
      end
      if (chance(malformed_up_permille[port])) begin
        copy = frame;
        copy.length = 3'd4;
        copy.first = 0;
        copy.beats[1] = '0;
        copy.beats[2] = 192'(random64());
        copy.beats[3] = 192'(random64());
        up_link[side].push_back(copy);
        injected_discards[port]++;
      end
      copy = frame;
      if (chance(error_up_permille[port])) begin
        copy.error = 1;
        copy.first = 0;
        injected_discards[port]++;
      end
      up_link[side].push_back(copy);
      if (chance(duplicate_up_permille[port])) begin
        copy = frame;
        copy.first = 0;
        up_link[side].push_back(copy);
        frames_duplicated++;
      end
    endfunction

    // Response port choice follows the block's own rule.
    function int choose_side(int peer);
      int west_backlog;
      int east_backlog;
      int mine;
      if (forced_side[channel][peer] >= 0) return forced_side[channel][peer];
      west_backlog = up_link[0].size();
      east_backlog = up_link[1].size();
      if (retained_count[peer] > 0) begin
        mine = last_side[peer];
        if (mine == 0 && west_backlog - east_backlog > 1) return 1;
        if (mine == 1 && east_backlog - west_backlog > 1) return 0;
        return mine;
      end
      if (west_backlog < east_backlog) return 0;
      if (east_backlog < west_backlog) return 1;
      return sent_any[peer] ? last_side[peer] : 0;
    endfunction

    function void send_response(pending_t item, int side);
      link_frame_t frame;
      logic [5:0] index;
      int peer;
      peer = item.peer;
      index = item.sequence_number[5:0];
      if (side < 0) side = choose_side(peer);
      frame = build_frame(peer, item.frame_type, item.sequence_number, item.data, side);
      frame.first = 1;

      if (capture_valid && !captured && capture_channel == channel && capture_peer == peer
          && capture_sequence == item.sequence_number) begin
        captured_frame = frame;
        captured_frame.first = 0;
        captured_frame.marker = 1;
        captured = 1;
      end else begin
        enqueue_up(side, frame);
        if (!retained[peer][index]) retained_count[peer]++;
        retained[peer][index] = 1;
        retained_sequence[peer][index] = item.sequence_number;
        retained_type[peer][index] = item.frame_type;
        retained_data[peer][index] = item.data;
        retained_side[peer][index] = side;
        retained_sent[peer][index] = cycle;
      end

      response_sent[peer][index] = 1;
      response_sent_sequence[peer][index] = item.sequence_number;
      if (!sequence_before(item.sequence_number, response_limit[peer])) response_limit[peer] = item.sequence_number + 1;
      while (response_sent[peer][responses_contiguous[peer][5:0]]
             && response_sent_sequence[peer][responses_contiguous[peer][5:0]] == responses_contiguous[peer])
        responses_contiguous[peer] = responses_contiguous[peer] + 1;
      responses_sent_below[channel][peer] = responses_contiguous[peer];
      last_side[peer] = side;
      sent_any[peer] = 1;
      ack_owed[peer] = 0;
    endfunction

    function void send_ack_frame(int peer);
      int side;
      side = forced_side[channel][peer] >= 0 ? forced_side[channel][peer] : last_side[peer];
      enqueue_up(side, build_frame(peer, TYPE_ACK, '0, '0, side));
    endfunction

    function void owe_ack(int peer);
      if (!ack_owed[peer]) begin
        ack_owed[peer] = 1;
        ack_owed_since[peer] = cycle;
        owed_queue.push_back(peer);
      end
    endfunction

    function void schedule(pending_t item);
      int position;
      position = pending.size();
      while (position > 0 && pending[position-1].due > item.due) position--;
      pending.insert(position, item);
    endfunction

    // REQUESTS FROM THE BLOCK
    function void open_session(int peer, logic [15:0] start, logic [7:0] new_session);
      open_state[peer] = 1;
      session[peer] = new_session;
      start_sequence[peer] = start;
      expected[peer] = start + 1;
      for (int index = 0; index < slot_range; index++) begin
        record_valid[peer][index] = 0;
        record_held[peer][index] = 0;
        retained[peer][index] = 0;
        response_sent[peer][index] = 0;
        arrival_mark[peer][index] = 0;
      end
      retained_count[peer] = 0;
      responses_contiguous[peer] = start + 1;
      response_limit[peer] = start + 1;
      sent_any[peer] = 0;
      last_side[peer] = 0;
      parked[peer].delete();
      arrival_expected[peer] = start + 1;
      arrival_session[peer] = new_session;
      ack_due_from[peer] = -1;
    endfunction

    function void execute(int peer, logic [5:0] index);
      pending_t item;
      logic [45:0] key;
      int delay;
      peer_requests_executed++;
      key = {6'(peer), record_address[peer][index]};
      item.peer = 6'(peer);
      item.sequence_number = record_sequence[peer][index];
      item.session = session[peer];
      if (record_type[peer][index] == TYPE_READ_REQ) begin
        item.frame_type = TYPE_READ_RSP;
        if (memory.exists(key)) item.data = memory[key];
        else item.data = initial_data(channel, peer, record_address[peer][index]);
      end else begin
        memory[key] = record_payload[peer][index];
        item.frame_type = TYPE_STORE_RSP;
        item.data = '0;
      end
      if (mute[channel][peer]) return;
      delay = peer_response_delay + random_below(peer_response_jitter + 1);
      if (late_valid && late_channel == channel && late_peer == peer && late_sequence == item.sequence_number)
        delay = late_delay;
      item.due = cycle + longint'(delay);
      schedule(item);
    endfunction

    function void compare_copy(int peer, frame_header_t header, frame_beats_t beats);
      logic [5:0] index;
      index = header.sequence_number[5:0];
      peer_duplicates++;
      if (!record_valid[peer][index] || record_sequence[peer][index] != header.sequence_number) return;
      if (record_type[peer][index] != header.frame_type || record_address[peer][index] != header.address
          || (header.frame_type == TYPE_STORE_REQ && record_payload[peer][index] != frame_payload(beats)))
        fail($sformatf("port pair %0d peer %0d: resent request %0d differs from its first copy",
                       channel, peer, header.sequence_number));
    endfunction

    function void take_request(frame_header_t header, frame_beats_t beats);
      int peer;
      logic [5:0] index;
      logic [15:0] distance;
      logic [15:0] unanswered;
      peer = header.peer;
      index = header.sequence_number[5:0];
      if (!open_state[peer] || header.session != session[peer]) begin
        peer_stale_frames++;
        return;
      end
      distance = header.sequence_number - expected[peer];
      unanswered = header.sequence_number - responses_contiguous[peer];
      if (unanswered < 16'h8000 && unanswered >= 16'(WINDOW))
        fail($sformatf("channel %0d peer %0d: request %0d sent while responses below %0d only were sent (over %0d unanswered)",
                       channel, peer, header.sequence_number, responses_contiguous[peer], WINDOW));
      if (distance < 16'h8000 && distance >= 16'(WINDOW)) begin
        fail($sformatf("channel %0d peer %0d: request %0d is %0d ahead of the cumulative ack %0d",
                       channel, peer, header.sequence_number, distance, expected[peer]));
        return;
      end
      if (distance >= 16'h8000 || (record_held[peer][index] && record_sequence[peer][index] == header.sequence_number)) begin
        compare_copy(peer, header, beats);
        owe_ack(peer);
        return;
      end

      if (counted[peer][index] && counted_sequence[peer][index] == header.sequence_number) begin
        counted[peer][index] = 0;
        unacked_frames[counted_port[peer][index]]--;
      end
      record_valid[peer][index] = 1;
      record_sequence[peer][index] = header.sequence_number;
      record_type[peer][index] = header.frame_type;
      record_address[peer][index] = header.address;
      record_payload[peer][index] = frame_payload(beats);
      if (distance == 0) begin
        execute(peer, index);
        expected[peer] = expected[peer] + 1;
        while (record_held[peer][expected[peer][5:0]] && record_sequence[peer][expected[peer][5:0]] == expected[peer]) begin
          record_held[peer][expected[peer][5:0]] = 0;
          execute(peer, expected[peer][5:0]);
          expected[peer] = expected[peer] + 1;
        end
      end else begin
        record_held[peer][index] = 1;
      end
      owe_ack(peer);
    endfunction

    // Acks of our responses, checked against what was sent.
    function void apply_ack(int peer, logic [15:0] ack, logic [31:0] map);
      logic [15:0] sequence_number;
      logic [15:0] offset;
      if (sequence_before(ack, start_sequence[peer] + 1))
        fail($sformatf("channel %0d peer %0d: response ack %0d is below the session start %0d",
                       channel, peer, ack, start_sequence[peer] + 1));
      if (sequence_before(response_limit[peer], ack))
        fail($sformatf("channel %0d peer %0d: response ack %0d is beyond the responses sent (%0d)",
                       channel, peer, ack, response_limit[peer]));
      response_ack_seen[channel][peer] = ack;
      response_map_seen[channel][peer] = map;
      for (int bit_index = 0; bit_index < map_range; bit_index++) begin
        sequence_number = ack + 16'(bit_index + 1);
        if (map[bit_index] && !(response_sent[peer][sequence_number[5:0]] && response_sent_sequence[peer][sequence_number[5:0]] == sequence_number))
          fail($sformatf("channel %0d peer %0d: ack map names response %0d, which was never sent",
                         channel, peer, sequence_number));
      end
      for (int index = 0; index < slot_range; index++) begin
        if (retained[peer][index]) begin
          offset = retained_sequence[peer][index] - ack - 1;
          if (sequence_before(retained_sequence[peer][index], ack) || (offset < 16'd32 && map[offset[4:0]])) begin
            retained[peer][index] = 0;
            retained_count[peer]--;
          end
        end
      end
    endfunction

    function void process_frame(arrival_t arrival);
      frame_header_t header;
      int peer;
      header = decode_header(arrival.beats);
      peer = header.peer;
      case (header.frame_type)
        TYPE_RESYNC: begin
          if (!open_state[peer] || session[peer] != header.session)
            open_session(peer, header.sequence_number, header.session);
          owe_ack(peer);
        end
        TYPE_READ_REQ, TYPE_STORE_REQ: take_request(header, arrival.beats);
        default: ;
      endcase
      if (header.ack_valid && open_state[peer] && header.session == session[peer])
        apply_ack(peer, header.ack, header.map);
    endfunction

    // FRAMES AT THE TRANSMIT PINS
    function void push_down(int side, frame_beats_t beats, int length);
      arrival_t arrival;
      longint release_at;
      release_at = cycle + longint'(delay_down[port_of(side)]);
      if (release_at < down_release[side]) release_at = down_release[side];
      down_release[side] = release_at;
      arrival.beats = beats;
      arrival.length = 3'(length);
      arrival.release_at = release_at;
      down_link[side].push_back(arrival);
    endfunction

    // Timed from the response's start beat at the receive pins, so the block's own latency only
    // widens the lower bound.
    function void ack_arrived(int peer, logic [3:0] frame_type);
      longint waited;
      waited = cycle - ack_due_from[peer];
      ack_due_from[peer] = -1;
      if (frame_type == TYPE_ACK && waited < longint'(ack_check_delay / 2))
        fail($sformatf("channel %0d peer %0d: ACK frame %0d cycles after the response reached the pins, under ACK_DELAY/2 (%0d)",
                       channel, peer, waited, ack_check_delay / 2));
      if (ack_waits == 0 || waited < ack_wait_shortest) ack_wait_shortest = waited;
      if (waited > ack_wait_longest) ack_wait_longest = waited;
      ack_waits++;
    endfunction

    // A response held beyond the gap is counted as missing when the last ack of its peer, taken at the
    // expected sequence, leaves it out longer than map_check_cycles after it reached the pins. Only
    // the window's own drops may explain a miss.
    function void check_map(int peer);
      logic [15:0] ack;
      logic [31:0] map;
      logic [15:0] offset;
      ack = response_ack_seen[channel][peer];
      map = response_map_seen[channel][peer];
      if (ack != arrival_expected[peer]) return;
      for (int index = 0; index < 64; index++) begin
        if (arrival_mark[peer][index] && cycle - arrival_mark_cycle[peer][index] > longint'(map_check_cycles)) begin
          offset = arrival_mark_sequence[peer][index] - ack - 16'd1;
          if (offset < 16'd32 && !map[offset[4:0]]) begin
            if (map_misses == 0)
              $display("channel %0d peer %0d: response %0d held since cycle %0d is missing from the map at cycle %0d",
                       channel, peer, arrival_mark_sequence[peer][index], arrival_mark_cycle[peer][index], cycle);
            map_misses++;
          end
        end
      end
    endfunction

    function void frame_received(int side, frame_beats_t beats, int length);
      frame_header_t header;
      int port;
      int peer;
      string name;
      bit first;
      header = decode_header(beats);
      port = port_of(side);
      peer = header.peer;
      name = $sformatf("port %0d", port);

      if (trace_frames > 0) begin
        trace_frames--;
        $display("cycle %0d port %0d out: %s", cycle, port, describe_frame(beats, length));
      end
      if (log_pins) transmit_log[port].push_back(pin_frame(beats[0], beats[1], length, cycle - longint'(length - 1)));

      // headers and format
      if (beats[0][47:0] != {PEER_MAC_PREFIX, 2'(channel), header.peer})
        fail($sformatf("%s: destination address %h", name, beats[0][47:0]));
      if (beats[0][95:48] != {PORT_MAC_PREFIX, 5'b0, 3'(port)})
        fail($sformatf("%s: source address %h", name, beats[0][95:48]));
      if (beats[0][111:96] != ETHERTYPE) fail($sformatf("%s: ethertype %h", name, beats[0][111:96]));
      if (header.channel != 2'(channel)) fail($sformatf("%s: frame names channel %0d", name, header.channel));
      if (beats[0][191:167] != '0) fail($sformatf("%s: beat 0 reserved bits %h", name, beats[0][191:167]));
      if (beats[1][191:72] != '0) fail($sformatf("%s: beat 1 reserved bits %h", name, beats[1][191:72]));
      if (!(header.frame_type inside {TYPE_READ_REQ, TYPE_STORE_REQ, TYPE_ACK, TYPE_RESYNC})) begin
        fail($sformatf("%s: the block sent frame type %0d", name, header.frame_type));
        return;
      end
      if (length != frame_length(header.frame_type))
        fail($sformatf("%s: frame type %0d has %0d beats", name, header.frame_type, length));
      if (length == 3 && beats[2] != '0) fail($sformatf("%s: beat 2 of a 3-beat frame is not zero", name));
      if (length == 5 && beats[4][191:128] != '0) fail($sformatf("%s: beat 4 bits 191:128 are not zero", name));
      if (header.frame_type == TYPE_ACK && header.sequence_number != '0)
        fail($sformatf("%s: ACK frame with sequence %0d", name, header.sequence_number));
      if (header.frame_type == TYPE_RESYNC && side != 0)
        fail($sformatf("%s: RESYNC for peer %0d on the east port", name, peer));

      // ack timing
      if (ack_check_delay > 0 && ack_due_from[peer] >= 0 && header.ack_valid && header.session == arrival_session[peer]
          && !sequence_before(header.ack, arrival_expected[peer]))
        ack_arrived(peer, header.frame_type);

      // statistics
      if (header.frame_type == TYPE_RESYNC) begin
        for (int index = 0; index < slot_range; index++) pin_seen[peer][index] = 0;
        first_request_cycle[channel][peer] = -1;
      end
      if (header.frame_type == TYPE_READ_REQ || header.frame_type == TYPE_STORE_REQ) begin
        requests_seen[channel][peer]++;
        last_request_sequence[channel][peer] = header.sequence_number;
        last_request_session[channel][peer] = header.session;
        if (first_request_cycle[channel][peer] < 0) first_request_cycle[channel][peer] = cycle;
        first = !(pin_seen[peer][header.sequence_number[5:0]] && pin_seen_sequence[peer][header.sequence_number[5:0]] == header.sequence_number);
        pin_seen[peer][header.sequence_number[5:0]] = 1;
        pin_seen_sequence[peer][header.sequence_number[5:0]] = header.sequence_number;
        if (first && count_unacked) begin
          unacked_frames[port]++;
          counted[peer][header.sequence_number[5:0]] = 1;
          counted_sequence[peer][header.sequence_number[5:0]] = header.sequence_number;
          counted_port[peer][header.sequence_number[5:0]] = port;
          dropped_once[peer][header.sequence_number[5:0]] = 0;
        end
        if (log_frames && first && header.frame_type == TYPE_STORE_REQ)
          tx_frame_times[port].push_back($realtime / period_ns);
        if (log_responses && first && header.frame_type == TYPE_READ_REQ) read_requests_logged[port]++;
      end

      // targeted drops
      if ((header.frame_type == TYPE_READ_REQ || header.frame_type == TYPE_STORE_REQ)
          && lost_at[peer][header.sequence_number[5:0]] >= 0
          && header.sequence_number == lost_sequence[peer][header.sequence_number[5:0]]) begin
        resend_gaps.push_back(cycle - lost_at[peer][header.sequence_number[5:0]]);
        resend_gap_channels.push_back(channel);
        lost_awaited[channel]--;
        lost_at[peer][header.sequence_number[5:0]] = -1;
      end else if ((header.frame_type == TYPE_READ_REQ || header.frame_type == TYPE_STORE_REQ) && first
                   && lose_next_request[channel][peer] > 0) begin
        lose_next_request[channel][peer]--;
        lost_sequence[peer][header.sequence_number[5:0]] = header.sequence_number;
        lost_at[peer][header.sequence_number[5:0]] = cycle;
        lost_awaited[channel]++;
        frames_lost++;
        return;
      end
      // one first copy lost, then that of a later frame on the other port
      if ((header.frame_type == TYPE_READ_REQ || header.frame_type == TYPE_STORE_REQ) && first
          && split_pass[channel][peer] >= 0) begin
        if (split_lost_port[channel].size() == 0 && split_pass[channel][peer] > 0) begin
          split_pass[channel][peer]--;
        end else if (split_lost_port[channel].size() == 0
                     || (split_lost_port[channel][0] != port
                         && sequence_before(split_lost_sequence[channel][0], header.sequence_number))) begin
          split_lost_port[channel].push_back(port);
          split_lost_sequence[channel].push_back(header.sequence_number);
          if (split_lost_port[channel].size() == 2) split_pass[channel][peer] = -1;
          frames_lost++;
          return;
        end
      end
      if (kill_valid && kill_channel == channel && kill_peer == peer && kill_sequence == header.sequence_number
          && (header.frame_type == TYPE_READ_REQ || header.frame_type == TYPE_STORE_REQ)) begin
        kill_copies++;
        return;
      end
      if (header.frame_type == TYPE_RESYNC && resync_drop[channel][peer] > 0) begin
        resync_drop[channel][peer]--;
        return;
      end

      // link
      if (dead_down[port] || chance(loss_down_permille[port])) begin
        frames_lost++;
        return;
      end
      push_down(side, beats, length);
      if (chance(duplicate_down_permille[port])) begin
        frames_duplicated++;
        push_down(side, beats, length);
      end
    endfunction

    function void receive_beat(int side, logic [191:0] data, logic [1:0] tag);
      bit tolerant;
      string name;
      tolerant = block_reset_window;
      name = $sformatf("port %0d", port_of(side));
      case (tag)
        TAG_IDLE: begin
          if (in_frame[side] && !tolerant) fail($sformatf("%s: idle beat inside a frame", name));
          in_frame[side] = 0;
          idle_needed[side] = 0;
        end
        TAG_START: begin
          if (in_frame[side] && !tolerant) fail($sformatf("%s: start beat inside a frame", name));
          if (idle_needed[side] && !tolerant) fail($sformatf("%s: no idle beat after a frame", name));
          assembly[side] = '0;
          assembly[side][0] = data;
          assembly_length[side] = 1;
          in_frame[side] = 1;
          idle_needed[side] = 0;
        end
        TAG_MIDDLE: begin
          if (!in_frame[side]) begin
            if (!tolerant) fail($sformatf("%s: middle beat outside a frame", name));
          end else if (assembly_length[side] >= 4) begin
            if (!tolerant) fail($sformatf("%s: frame longer than 5 beats", name));
            in_frame[side] = 0;
          end else begin
            assembly[side][assembly_length[side]] = data;
            assembly_length[side]++;
          end
        end
        default: begin
          if (!in_frame[side]) begin
            if (!tolerant) fail($sformatf("%s: end beat outside a frame", name));
          end else begin
            assembly[side][assembly_length[side]] = data;
            assembly_length[side]++;
            in_frame[side] = 0;
            idle_needed[side] = 1;
            if (assembly_length[side] == 3 || assembly_length[side] == 5)
              frame_received(side, assembly[side], assembly_length[side]);
            else if (!tolerant)
              fail($sformatf("%s: frame of %0d beats", name, assembly_length[side]));
          end
        end
      endcase
    endfunction

    // REQUESTS HELD UNREAD
    // The resend of a lost first copy is read at once, so that the next read can show the next loss.
    function void deliver(int side, arrival_t arrival);
      logic [3:0] frame_type;
      int peer;
      logic [15:0] sequence_number;
      logic [5:0] index;
      bit request;
      bit resend;
      frame_type = arrival.beats[0][115:112];
      peer = arrival.beats[0][123:118];
      sequence_number = arrival.beats[0][147:132];
      index = sequence_number[5:0];
      request = frame_type == TYPE_READ_REQ || frame_type == TYPE_STORE_REQ;
      resend = request && dropped_once[peer][index] && counted[peer][index] && counted_sequence[peer][index] == sequence_number;
      if (resend) copies_awaited--;
      if (request && !resend && (hold_requests[channel][peer] || parked_requests[peer].size() > 0)) begin
        parked_requests[peer].push_back(arrival);
        parked_side[peer].push_back(side);
      end else begin
        process_frame(arrival);
      end
    endfunction

    // In each read of held frames the peer loses one first copy, the oldest one with a later frame of
    // the same port in the same read. One record marks only the frame at its cumulative ack missing, and
    // only while the later frame's slot is still in use, so a second loss would wait for its timeout.
    function void read_parked(int peer);
      int count;
      int lost;
      logic [15:0] sequence_number;
      logic [5:0] index;
      arrival_t arrival;
      int side;

      count = parked_requests[peer].size();
      if (hold_requests[channel][peer] && hold_pass[channel][peer] < count) count = hold_pass[channel][peer];
      hold_pass[channel][peer] = 0;
      lost = -1;
      if (drop_first_copies) begin
        for (int position = 0; position < count && lost < 0; position++) begin
          sequence_number = parked_requests[peer][position].beats[0][147:132];
          index = sequence_number[5:0];
          if (counted[peer][index] && counted_sequence[peer][index] == sequence_number && !dropped_once[peer][index])
            for (int later = position + 1; later < count; later++)
              if (parked_side[peer][later] == parked_side[peer][position]) lost = position;
        end
      end

      for (int position = 0; position < count; position++) begin
        arrival = parked_requests[peer].pop_front();
        side = parked_side[peer].pop_front();
        if (position == lost) begin
          sequence_number = arrival.beats[0][147:132];
          dropped_once[peer][sequence_number[5:0]] = 1;
          first_copies_dropped[port_of(side)]++;
          copies_awaited++;
          frames_lost++;
        end else begin
          process_frame(arrival);
        end
      end
    endfunction

    // PEER CLOCK
    function void core_step(logic [191:0] west_data, logic [1:0] west_tag, logic [191:0] east_data, logic [1:0] east_tag);
      int peer;
      pending_t item;
      int side;

      if (checking) begin
        receive_beat(0, west_data, west_tag);
        receive_beat(1, east_data, east_tag);
      end else begin
        in_frame[0] = 0;
        in_frame[1] = 0;
        idle_needed[0] = 0;
        idle_needed[1] = 0;
      end

      for (int link = 0; link < 2; link++)
        while (down_link[link].size() > 0 && down_link[link][0].release_at <= cycle)
          deliver(link, down_link[link].pop_front());

      for (int index = 0; index < peer_range; index++)
        if (parked_requests[index].size() > 0 && (hold_pass[channel][index] > 0 || !hold_requests[channel][index]))
          read_parked(index);

      while (pending.size() > 0 && pending[0].due <= cycle) begin
        item = pending.pop_front();
        peer = item.peer;
        if (open_state[peer] && session[peer] == item.session) begin
          if (batch_hold[channel][peer]) parked[peer].push_back(item);
          else send_response(item, -1);
        end
      end

      // paced responses leave from behind the first parked one, which stays back, and lead ones from the front
      for (int index = 0; index < peer_range; index++) begin
        while (paced_send[channel][index] > 0 && parked[index].size() > 1) begin
          item = parked[index][1];
          parked[index].delete(1);
          send_response(item, paced_side[channel][index]);
          paced_send[channel][index]--;
        end
        while (lead_send[channel][index] > 0 && parked[index].size() > 0) begin
          send_response(parked[index].pop_front(), paced_side[channel][index]);
          lead_send[channel][index]--;
        end
      end

      // parked responses leave in pairs, one on each port, or all on the port that batch_side names, or
      // all but the first on the east port with the first one on the west port tail_gap cycles behind the last
      for (int index = 0; index < peer_range; index++) begin
        if (batch_release[channel][index] && tail_pair[channel][index] && parked[index].size() > 1) begin
          batch_release[channel][index] = 0;
          tail_item = parked[index].pop_front();
          tail_last_sequence = parked[index][parked[index].size() - 1].sequence_number;
          tail_armed = 1;
          tail_start_edge = -1;
          while (parked[index].size() > 0) send_response(parked[index].pop_front(), 1);
        end else if (batch_release[channel][index]) begin
          batch_release[channel][index] = 0;
          side = batch_side[channel][index] >= 0 ? batch_side[channel][index] : 0;
          while (parked[index].size() > 0) begin
            send_response(parked[index].pop_front(), side);
            if (batch_side[channel][index] < 0) side = 1 - side;
          end
        end
      end

      if (captured && injections_done != inject_count) begin
        injections_done = inject_count;
        up_link[1].push_back(captured_frame);
      end

      while (owed_queue.size() > 0) begin
        peer = owed_queue[0];
        if (!ack_owed[peer]) begin
          void'(owed_queue.pop_front());
        end else if (cycle - ack_owed_since[peer] >= longint'(peer_ack_delay)) begin
          void'(owed_queue.pop_front());
          ack_owed[peer] = 0;
          if (open_state[peer]) send_ack_frame(peer);
        end else begin
          break;
        end
      end

      // ack records of a faulty peer
      while (faulty_records[channel].size() > 0) send_record(faulty_records[channel].pop_front());
      while (stale_responses[channel].size() > 0) send_stale(stale_responses[channel].pop_front());

      // acks owed by the block
      if (ack_check_delay > 0) begin
        for (int index = 0; index < peer_range; index++) begin
          if (ack_due_from[index] >= 0 && cycle - ack_due_from[index] > longint'(ack_check_delay + ack_check_slack)) begin
            fail($sformatf("channel %0d peer %0d: no ack of the response that reached the pins at cycle %0d within ACK_DELAY (%0d) and %0d cycles",
                           channel, index, ack_due_from[index], ack_check_delay, ack_check_slack));
            ack_due_from[index] = -1;
          end
        end
      end

      // held responses named in the map
      if (map_check_cycles > 0 && cycle % 16 == longint'(channel))
        for (int index = 0; index < peer_range; index++)
          if (open_state[index]) check_map(index);

      // own resends of unacknowledged responses
      if (cycle % 16 == longint'(channel)) begin
        for (int index = 0; index < peer_range; index++) begin
          if (retained_count[index] > 0) begin
            for (int slot = 0; slot < slot_range; slot++) begin
              if (retained[index][slot] && cycle - retained_sent[index][slot] >= longint'(peer_retry_timeout)) begin
                enqueue_up(retained_side[index][slot],
                           build_frame(index, retained_type[index][slot], retained_sequence[index][slot],
                                       retained_data[index][slot], retained_side[index][slot]));
                retained_sent[index][slot] = cycle;
                peer_resends++;
              end
            end
          end
        end
      end
    endfunction

    // RECEIVE PINS OF THE BLOCK
    function line_entry_t transmit_step(int side);
      line_entry_t entry;
      line_entry_t out;
      int port;
      port = port_of(side);
      rx_edges[side]++;
      receive_edges[port] = rx_edges[side];
      if (side == 0 && tail_armed && tail_start_edge >= 0 && rx_edges[0] >= tail_start_edge + longint'(tail_gap)) begin
        tail_armed = 0;
        send_response(tail_item, 0);
      end

      entry = '0;
      entry.tag = TAG_IDLE;
      if (serial_active[side]) begin
        serial_position[side]++;
        if (serial_position[side] < int'(serial_frame[side].length)) begin
          entry.data = serial_frame[side].beats[serial_position[side]];
          entry.tag = serial_position[side] == int'(serial_frame[side].length) - 1 ? TAG_END : TAG_MIDDLE;
        end else begin
          serial_active[side] = 0;
        end
      end else if (up_link[side].size() > 0 && rx_edges[side] >= start_edge[port]) begin
        serial_frame[side] = up_link[side].pop_front();
        serial_active[side] = 1;
        if (start_edge[port] >= 0) begin
          started_edge[port] = rx_edges[side] + longint'(line_delay[side]);
          start_edge[port] = -1;
        end
        if (side == 1 && tail_armed && serial_frame[side].beats[0][123:118] == tail_item.peer
            && serial_frame[side].beats[0][147:132] == tail_last_sequence)
          tail_start_edge = rx_edges[1];
        serial_position[side] = 0;
        entry.data = serial_frame[side].beats[0];
        entry.tag = TAG_START;
        if (log_frames && serial_frame[side].first && serial_frame[side].beats[0][115:112] == TYPE_READ_RSP)
          rx_frame_times[port].push_back($realtime / period_ns);
      end

      // The delay changes only between frames, so a frame is never split.
      if (entry.tag == TAG_IDLE) begin
        line_delay[side] = delay_up[port];
      end else begin
        entry.length = serial_frame[side].length;
        entry.bad = serial_frame[side].error;
        entry.marker = serial_frame[side].marker;
        entry.forged = serial_frame[side].forged;
        entry.due = rx_edges[side] + longint'(line_delay[side]);
        line[side].push_back(entry);
      end

      out = '0;
      out.tag = TAG_IDLE;
      if (line_after_end[side]) begin
        line_after_end[side] = 0;
      end else if (line[side].size() > 0 && line[side][0].due <= rx_edges[side]) begin
        out = line[side].pop_front();
        if (out.tag == TAG_END) line_after_end[side] = 1;
        if (out.tag == TAG_END && out.forged) faulty_records_delivered[channel]++;
      end
      if (out.tag == TAG_START) note_arrival(side, out);

      // the map is in the second beat
      if (log_pins && receive_header_valid[side] && out.tag != TAG_IDLE) begin
        receive_header[side].map = out.data[31:0];
        receive_log[port].push_back(receive_header[side]);
        receive_header_valid[side] = 0;
      end
      if (log_pins && out.tag == TAG_START) begin
        receive_header[side] = pin_frame(out.data, '0, out.length, cycle);
        receive_header_valid[side] = 1;
      end
      return out;
    endfunction

    // Responses that reach the pins ahead of a gap are the ones the reorder window must hold.
    function void note_arrival(int side, line_entry_t entry);
      logic [3:0] frame_type;
      int peer;
      logic [7:0] frame_session;
      logic [15:0] sequence_number;
      logic [15:0] distance;
      if (entry.marker) inject_arrival.push_back(cycle);

      frame_type = entry.data[115:112];
      peer = entry.data[123:118];
      frame_session = entry.data[131:124];
      sequence_number = entry.data[147:132];
      if (entry.bad || entry.length != 3'(frame_length(frame_type))) return;
      if (frame_type != TYPE_READ_RSP && frame_type != TYPE_STORE_RSP) return;
      if (frame_session != arrival_session[peer]) return;
      if (ack_check_delay > 0 && ack_due_from[peer] < 0) ack_due_from[peer] = cycle;
      distance = sequence_number - arrival_expected[peer];
      if (distance == 0) begin
        arrival_expected[peer] = arrival_expected[peer] + 1;
        while (arrival_mark[peer][arrival_expected[peer][5:0]]
               && arrival_mark_sequence[peer][arrival_expected[peer][5:0]] == arrival_expected[peer]) begin
          arrival_mark[peer][arrival_expected[peer][5:0]] = 0;
          arrival_expected[peer] = arrival_expected[peer] + 1;
        end
      end else if (distance < 16'd32 && !(arrival_mark[peer][sequence_number[5:0]]
                                          && arrival_mark_sequence[peer][sequence_number[5:0]] == sequence_number)) begin
        arrival_mark[peer][sequence_number[5:0]] = 1;
        arrival_mark_sequence[peer][sequence_number[5:0]] = sequence_number;
        arrival_mark_cycle[peer][sequence_number[5:0]] = cycle;
        held_arrivals++;
      end
    endfunction

    // Receive reset of one port, timed against the beats of a 5-beat frame at the pins.
    function bit reset_step(int side, line_entry_t out);
      int port;
      port = port_of(side);
      if (!reset_armed[side] && !reset_asserted[side] && rx_reset_offset[port] >= 0
          && out.tag == TAG_START && out.length == 3'd5) begin
        reset_armed[side] = 1;
        reset_countdown[side] = rx_reset_offset[port];
      end
      if (reset_armed[side]) begin
        if (reset_countdown[side] == 0) begin
          reset_armed[side] = 0;
          reset_asserted[side] = 1;
          reset_start[side] = $realtime;
          rx_reset_offset[port] = -1;
        end else begin
          reset_countdown[side]--;
        end
      end else if (reset_asserted[side] && $realtime - reset_start[side] >= real'(RX_RESET_CYCLES) * period_ns - 0.001) begin
        reset_asserted[side] = 0;
        rx_resets_done[port]++;
      end
      return !reset_asserted[side];
    endfunction

  endclass

endpackage
