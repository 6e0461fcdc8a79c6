`timescale 1ns/1ps

package rmp_tb_pkg;

  // SIZES
  localparam int CHANNELS = 4;
  localparam int PORTS = 8;
  localparam int PEERS = 64;
  localparam int WINDOW = 32;
  localparam int SLOTS = 102;
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 8;
  localparam int SWEEP_CYCLES = 64;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int ACK_SLACK_CYCLES = 80;     // receive pins to owed ack, and ACK frame issue to transmit pins
  localparam int SCAN_CYCLES = 105;         // added by the timeout scan to RETRY_TIMEOUT
  localparam int MISSING_RESEND_CYCLES = 120;  // read at the peer to the resend its ack map calls for, over 8-cycle links
  localparam int RECORD_CYCLES = 16;       // end beat of an ACK frame at the receive pins to the partner engine's release

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;
  localparam logic [15:0] REG_RETRY_TIMEOUT = 16'h0010;
  localparam logic [15:0] REG_RETRY_LIMIT = 16'h0014;
  localparam logic [15:0] REG_RESPONSE_TIMEOUT = 16'h0018;
  localparam logic [15:0] REG_ACK_DELAY = 16'h001C;
  localparam logic [15:0] REG_PEER_START = 16'h0020;
  localparam logic [15:0] REG_PEER_CMD = 16'h0024;
  localparam logic [15:0] REG_PEER_SELECT = 16'h0028;
  localparam logic [15:0] REG_PEER_STATUS = 16'h002C;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0030;
  localparam logic [15:0] REG_ABORT_COUNT = 16'h0034;
  localparam logic [15:0] REG_RESEND_COUNT = 16'h1000;
  localparam logic [15:0] REG_TIMEOUT_COUNT = 16'h1004;
  localparam logic [15:0] REG_RX_DISCARD_COUNT = 16'h1008;
  localparam logic [15:0] REG_SLOTS_FREE = 16'h100C;
  localparam logic [31:0] ID_VALUE = 32'h524D5001;

  localparam logic [1:0] COMMAND_OPEN = 2'd1;
  localparam logic [1:0] COMMAND_CLOSE = 2'd2;
  localparam int STATE_CLOSED = 0;
  localparam int STATE_RESYNC = 1;
  localparam int STATE_OPEN = 2;
  localparam int STATE_ABORTING = 3;

  // HOST BEATS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] KIND_READ_DATA = 2'd0;
  localparam logic [1:0] KIND_STORE_DONE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_CLOSED = 2'd1;
  localparam logic [1:0] CAUSE_ABORTED = 2'd2;
  localparam logic [1:0] CAUSE_BAD_REQUEST = 2'd3;

  localparam logic [2:0] OUTCOME_NORMAL = 3'b001;
  localparam logic [2:0] OUTCOME_ABORTED = 3'b010;
  localparam logic [2:0] OUTCOME_CLOSED = 3'b100;

  // MAC BEATS
  localparam logic [1:0] TAG_IDLE = 2'd0;
  localparam logic [1:0] TAG_START = 2'd1;
  localparam logic [1:0] TAG_MIDDLE = 2'd2;
  localparam logic [1:0] TAG_END = 2'd3;
  localparam logic [3:0] TYPE_READ_REQ = 4'd1;
  localparam logic [3:0] TYPE_STORE_REQ = 4'd2;
  localparam logic [3:0] TYPE_READ_RSP = 4'd3;
  localparam logic [3:0] TYPE_STORE_RSP = 4'd4;
  localparam logic [3:0] TYPE_ACK = 4'd5;
  localparam logic [3:0] TYPE_RESYNC = 4'd6;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [39:0] PEER_MAC_PREFIX = 40'h02524D5000;
  localparam logic [39:0] PORT_MAC_PREFIX = 40'h02524D5080;

  typedef logic [4:0][191:0] frame_beats_t;

  typedef struct packed {
    logic [3:0] frame_type;
    logic [1:0] channel;
    logic [5:0] peer;
    logic [7:0] session;
    logic [15:0] sequence_number;
    logic [15:0] ack;
    logic ack_valid;
    logic [1:0] status;
    logic [31:0] map;
    logic [39:0] address;
  } frame_header_t;

  typedef struct packed {
    frame_beats_t beats;
    logic [2:0] length;
    logic error;
    logic first;
    logic marker;
    logic forged;
  } link_frame_t;

  typedef struct packed {
    frame_beats_t beats;
    logic [2:0] length;
    longint release_at;
  } arrival_t;

  typedef struct packed {
    logic side;
    logic [5:0] peer;
    logic [15:0] ack;
    logic [31:0] map;
  } ack_record_t;

  typedef struct packed {
    logic side;
    logic [5:0] peer;
    logic [7:0] session;
    logic [15:0] sequence_number;
  } stale_response_t;

  typedef struct packed {
    logic [1:0] opcode;
    logic [1:0] channel_field;
    logic [5:0] peer;
    logic [39:0] address;
    logic [511:0] data;
  } request_t;

  typedef struct packed {
    logic [1:0] opcode;
    logic [39:0] address;
    logic [511:0] data;
    logic [2:0] allowed;
    longint accepted;
  } expected_t;

  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
  } register_command_t;

  typedef struct packed {
    longint start;                         // core cycle of the start beat
    logic [3:0] frame_type;
    logic [5:0] peer;
    logic [7:0] session;
    logic [15:0] sequence_number;
    logic [15:0] ack;
    logic ack_valid;
    logic [31:0] map;
    logic [2:0] length;
  } pin_frame_t;

  // Loop bounds read from variables keep Verilator from unrolling the loops over peers and slots,
  // which would otherwise multiply the generated C++ by the array sizes.
  int peer_range = PEERS;
  int slot_range = 64;
  int map_range = 32;

  // RUN STATE
  string test_name = "directed";
  int seed = 1;
  longint watchdog_cycles = 60000;
  event core_edge;
  logic [3:0] ready_sample = '0;
  logic bench_core_reset_n = 0;
  logic bench_tx_reset_n = 0;
  logic [7:0] bench_rx_reset_n = '0;
  logic bench_reg_reset_n = 0;
  logic bench_scan_mode = 0;
  bit scan_capture = 0;                    // scan_clk follows core_clk, and the peers send on it
  real period_ns = 0.96;
  longint slip_edge = -1;                  // receive clock edge written a core cycle later than the one before
  longint cycle = 0;
  bit checking = 0;
  bit block_reset_window = 0;
  int error_count = 0;
  string first_error = "";

  // The first error ends the run.
  function automatic void fail(string message);
    error_count++;
    if (error_count > 1) return;
    first_error = $sformatf("cycle %0d: %s", cycle, message);
    $display("ERROR cycle %0d: %s", cycle, message);
    finish_run();
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int permille);
    if (permille <= 0) return 0;
    return random_below(1000) < permille;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int word = 0; word < 8; word++) value[64*word +: 64] = random64();
    return value;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Memory contents that no store has written yet.
  function automatic logic [511:0] initial_data(int channel, int peer, logic [39:0] address);
    logic [511:0] value;
    logic [31:0] seed;
    seed = mix32(address[31:0] ^ {address[39:32], 24'h0}) ^ mix32(32'(channel * 64 + peer) + 32'h5A00);
    for (int word = 0; word < 16; word++) value[32*word +: 32] = mix32(seed + 32'(word));
    return value;
  endfunction

  function automatic logic [39:0] peer_address(int peer, int index);
    return {14'h0, 6'(peer), 14'(index), 6'h0};
  endfunction

  function automatic bit sequence_before(logic [15:0] first, logic [15:0] second);
    logic [15:0] distance;
    distance = second - first;
    return distance != 0 && distance < 16'h8000;
  endfunction

  // MAC FRAME FIELDS
  function automatic string describe_frame(frame_beats_t beats, int length);
    return $sformatf("type %0d channel %0d peer %0d session %h sequence %0d ack %0d valid %0d map %h status %0d, %0d beats",
                     beats[0][115:112], beats[0][117:116], beats[0][123:118], beats[0][131:124], beats[0][147:132],
                     beats[0][163:148], beats[0][164], beats[1][31:0], beats[0][166:165], length);
  endfunction

  function automatic frame_header_t decode_header(frame_beats_t beats);
    frame_header_t header;
    header.frame_type = beats[0][115:112];
    header.channel = beats[0][117:116];
    header.peer = beats[0][123:118];
    header.session = beats[0][131:124];
    header.sequence_number = beats[0][147:132];
    header.ack = beats[0][163:148];
    header.ack_valid = beats[0][164];
    header.status = beats[0][166:165];
    header.map = beats[1][31:0];
    header.address = beats[1][71:32];
    return header;
  endfunction

  function automatic frame_beats_t encode_frame(logic [47:0] destination, logic [47:0] source,
                                                frame_header_t header, logic [511:0] payload);
    frame_beats_t beats;
    beats = '0;
    beats[0][47:0] = destination;
    beats[0][95:48] = source;
    beats[0][111:96] = ETHERTYPE;
    beats[0][115:112] = header.frame_type;
    beats[0][117:116] = header.channel;
    beats[0][123:118] = header.peer;
    beats[0][131:124] = header.session;
    beats[0][147:132] = header.sequence_number;
    beats[0][163:148] = header.ack;
    beats[0][164] = header.ack_valid;
    beats[0][166:165] = header.status;
    beats[1][31:0] = header.map;
    beats[1][71:32] = header.address;
    if (header.frame_type == TYPE_READ_RSP || header.frame_type == TYPE_STORE_REQ) begin
      beats[2] = payload[191:0];
      beats[3] = payload[383:192];
      beats[4][127:0] = payload[511:384];
    end
    return beats;
  endfunction

  function automatic pin_frame_t pin_frame(logic [191:0] first_beat, logic [191:0] second_beat, int length, longint start);
    pin_frame_t frame;
    frame.start = start;
    frame.frame_type = first_beat[115:112];
    frame.peer = first_beat[123:118];
    frame.session = first_beat[131:124];
    frame.sequence_number = first_beat[147:132];
    frame.ack = first_beat[163:148];
    frame.ack_valid = first_beat[164];
    frame.map = second_beat[31:0];
    frame.length = 3'(length);
    return frame;
  endfunction

  function automatic int frame_length(logic [3:0] frame_type);
    return (frame_type == TYPE_READ_RSP || frame_type == TYPE_STORE_REQ) ? 5 : 3;
  endfunction

  function automatic logic [511:0] frame_payload(frame_beats_t beats);
    return {beats[4][127:0], beats[3], beats[2]};
  endfunction

  // LINK AND PEER SETTINGS
  int delay_down [PORTS];
  int delay_up [PORTS];
  int loss_down_permille [PORTS];
  int loss_up_permille [PORTS];
  int duplicate_down_permille [PORTS];
  int duplicate_up_permille [PORTS];
  int error_up_permille [PORTS];
  int malformed_up_permille [PORTS];
  bit dead_down [PORTS];
  bit dead_up [PORTS];
  int rx_reset_offset [PORTS];
  longint start_edge [PORTS];              // earliest receive clock edge for the next frame to start at the pins
  longint started_edge [PORTS];            // receive clock edge at which that frame's start beat left the model
  longint receive_edges [PORTS];           // receive clock edges counted by the peer model
  int peer_ack_delay = 4;
  int peer_response_delay = 4;
  int peer_response_jitter = 0;
  int peer_retry_timeout = 600;
  int ack_check_delay = 0;                 // ACK_DELAY while the block's ACK frames are timed, else 0
  int ack_check_slack = 0;
  int map_check_cycles = 0;                // ACK_DELAY and slack while held responses are checked in the map, else 0
  int map_misses = 0;
  longint ack_wait_shortest = 0;
  longint ack_wait_longest = 0;
  int ack_waits = 0;
  bit mute [CHANNELS][PEERS];
  bit batch_hold [CHANNELS][PEERS];
  bit batch_release [CHANNELS][PEERS];
  int batch_side [CHANNELS][PEERS];        // port side of every released response, or -1 to alternate
  bit tail_pair [CHANNELS][PEERS];         // release the first parked response last, on the west port
  int tail_gap = 3;                        // receive cycles from the start of the run's last frame
  int paced_send [CHANNELS][PEERS];        // parked responses to send now, from behind the first one
  int paced_side [CHANNELS][PEERS];        // port side of those responses
  int lead_send [CHANNELS][PEERS];         // parked responses to send now from the front, on paced_side
  int forced_side [CHANNELS][PEERS];
  int resync_drop [CHANNELS][PEERS];
  bit hold_requests [CHANNELS][PEERS];     // request frames wait unread at the peer
  int hold_pass [CHANNELS][PEERS];         // waiting frames to read now, oldest first
  bit drop_first_copies = 0;               // each read of held frames loses one first copy
  int copies_awaited = 0;                  // first copies lost in reads of held frames and not yet resent
  int lose_next_request [CHANNELS][PEERS]; // the next request frames' first copies are lost, with nothing after them
  longint resend_gaps [$];                 // cycles from each such lost copy to its resend, at the pins
  int resend_gap_channels [$];             // channel of each of those resends
  int lost_awaited [CHANNELS];             // such lost copies not yet resent
  ack_record_t faulty_records [CHANNELS][$];  // sent as ACK frames in place of the peer's own ack and map
  int faulty_records_delivered [CHANNELS];     // their end beats at the receive pins
  stale_response_t stale_responses [CHANNELS][$];  // READ_RSP frames of a session that the peer no longer has
  int split_pass [CHANNELS][PEERS];        // first copies to pass before one is lost and then the next on the other port, or -1
  int split_lost_port [CHANNELS][$];       // port and sequence of each first copy lost that way
  logic [15:0] split_lost_sequence [CHANNELS][$];
  bit log_pins = 0;
  pin_frame_t transmit_log [PORTS][$];     // every frame at the MAC transmit pins, resends included
  pin_frame_t receive_log [PORTS][$];      // every frame at the MAC receive pins

  bit kill_valid = 0;
  int kill_channel = 0;
  int kill_peer = 0;
  logic [15:0] kill_sequence = '0;
  int kill_copies = 0;

  bit late_valid = 0;
  int late_channel = 0;
  int late_peer = 0;
  logic [15:0] late_sequence = '0;
  int late_delay = 0;

  bit capture_valid = 0;
  int capture_channel = 0;
  int capture_peer = 0;
  logic [15:0] capture_sequence = '0;
  bit captured = 0;
  int inject_count = 0;
  longint inject_arrival [$];

  // PEER STATISTICS
  int peer_resends = 0;
  int peer_requests_executed = 0;
  int peer_duplicates = 0;
  int peer_stale_frames = 0;
  int frames_lost = 0;
  int frames_duplicated = 0;
  int injected_discards [PORTS];
  bit count_unacked = 0;
  int unacked_frames [PORTS];              // request frames sent on the port and not yet received by the peer
  int first_copies_dropped [PORTS];
  int held_arrivals = 0;
  int rx_resets_done [PORTS];
  longint first_request_cycle [CHANNELS][PEERS];
  logic [15:0] response_ack_seen [CHANNELS][PEERS];
  logic [31:0] response_map_seen [CHANNELS][PEERS];
  logic [15:0] responses_sent_below [CHANNELS][PEERS];
  logic [15:0] last_request_sequence [CHANNELS][PEERS];
  logic [7:0] last_request_session [CHANNELS][PEERS];
  int requests_seen [CHANNELS][PEERS];
  bit log_frames = 0;
  int trace_frames = 0;
  real tx_frame_times [PORTS][$];
  real rx_frame_times [PORTS][$];

  // HOST SETTINGS AND STATE
  request_t host_queue [CHANNELS][$];
  bit host_busy [CHANNELS];
  bit host_speculative [CHANNELS];
  int host_gap_permille [CHANNELS];
  int credit_hold_permille = 0;
  int host_flush_count = 0;
  bit response_blocked [CHANNELS];
  longint ready_rise_cycle [CHANNELS];
  bit log_accepts = 0;
  longint store_accept_times [CHANNELS][$];
  bit log_responses = 0;
  longint response_times [CHANNELS][$];    // cycles of the normal responses ended while logged
  int read_requests_logged [PORTS];        // first copies of read requests at the transmit pins meanwhile
  longint last_accept_cycle [CHANNELS];

  // REFERENCE MODEL
  expected_t outstanding [CHANNELS][PEERS][$];
  request_t bad_outstanding [CHANNELS][$];
  int outstanding_total = 0;
  bit peer_open [CHANNELS][PEERS];
  bit abort_allowed [CHANNELS][PEERS];
  logic [15:0] next_sequence [CHANNELS][PEERS];
  int peer_phase [CHANNELS][PEERS];
  bit abort_seen [CHANNELS][PEERS];
  logic [15:0] first_abort_sequence [CHANNELS][PEERS];
  longint first_abort_cycle [CHANNELS][PEERS];
  longint latency_limit = 0;
  longint worst_latency = 0;
  int requests_accepted = 0;
  int responses_normal = 0;
  int responses_aborted = 0;
  int responses_closed = 0;
  int responses_bad = 0;
  logic [511:0] reference_memory [logic [47:0]][$];

  // REGISTER DRIVER
  register_command_t register_queue [$];
  int register_issued = 0;
  int register_done = 0;
  logic [31:0] register_result = '0;
  bit register_abandoned = 0;
  int register_reset_offset = -1;
  int register_resets_done = 0;

  function automatic void clear_settings();
    for (int port = 0; port < PORTS; port++) begin
      delay_down[port] = 8;
      delay_up[port] = 8;
      loss_down_permille[port] = 0;
      loss_up_permille[port] = 0;
      duplicate_down_permille[port] = 0;
      duplicate_up_permille[port] = 0;
      error_up_permille[port] = 0;
      malformed_up_permille[port] = 0;
      dead_down[port] = 0;
      dead_up[port] = 0;
      rx_reset_offset[port] = -1;
      start_edge[port] = -1;
      started_edge[port] = -1;
      injected_discards[port] = 0;
      unacked_frames[port] = 0;
      first_copies_dropped[port] = 0;
      rx_resets_done[port] = 0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lost_awaited[channel] = 0;
      stale_responses[channel].delete();
      host_busy[channel] = 0;
      host_speculative[channel] = 0;
      host_gap_permille[channel] = 0;
      response_blocked[channel] = 1;
      ready_rise_cycle[channel] = -1;
      last_accept_cycle[channel] = -1;
      for (int peer = 0; peer < peer_range; peer++) begin
        mute[channel][peer] = 0;
        batch_hold[channel][peer] = 0;
        batch_release[channel][peer] = 0;
        batch_side[channel][peer] = -1;
        lose_next_request[channel][peer] = 0;
        split_pass[channel][peer] = -1;
        tail_pair[channel][peer] = 0;
        paced_send[channel][peer] = 0;
        paced_side[channel][peer] = 0;
        lead_send[channel][peer] = 0;
        forced_side[channel][peer] = -1;
        resync_drop[channel][peer] = 0;
        hold_requests[channel][peer] = 0;
        hold_pass[channel][peer] = 0;
        first_request_cycle[channel][peer] = -1;
        response_ack_seen[channel][peer] = '0;
        response_map_seen[channel][peer] = '0;
        responses_sent_below[channel][peer] = '0;
        last_request_sequence[channel][peer] = '0;
        last_request_session[channel][peer] = '0;
        requests_seen[channel][peer] = 0;
        peer_open[channel][peer] = 0;
        abort_allowed[channel][peer] = 0;
        next_sequence[channel][peer] = '0;
        peer_phase[channel][peer] = 0;
        abort_seen[channel][peer] = 0;
        first_abort_sequence[channel][peer] = '0;
        first_abort_cycle[channel][peer] = -1;
      end
    end
  endfunction

  // REFERENCE MEMORY
  function automatic logic [47:0] memory_key(int channel, int peer, logic [39:0] address);
    return {2'(channel), 6'(peer), address};
  endfunction

  function automatic void memory_store(int channel, int peer, logic [39:0] address, logic [511:0] data);
    logic [47:0] key;
    key = memory_key(channel, peer, address);
    reference_memory[key].delete();
    reference_memory[key].push_back(data);
  endfunction

  // A store that ended without a completion may or may not have been performed.
  function automatic void memory_maybe_store(int channel, int peer, logic [39:0] address, logic [511:0] data);
    logic [47:0] key;
    key = memory_key(channel, peer, address);
    if (!reference_memory.exists(key)) reference_memory[key].push_back(initial_data(channel, peer, address));
    reference_memory[key].push_back(data);
  endfunction

  function automatic bit memory_matches(int channel, int peer, logic [39:0] address, logic [511:0] data);
    logic [47:0] key;
    key = memory_key(channel, peer, address);
    if (!reference_memory.exists(key)) return data == initial_data(channel, peer, address);
    foreach (reference_memory[key][index]) if (reference_memory[key][index] == data) return 1;
    return 0;
  endfunction

  // REQUESTS TAKEN BY THE BLOCK
  function automatic void accept_request(int channel, request_t request);
    expected_t entry;
    requests_accepted++;
    last_accept_cycle[channel] = cycle;
    if (request.opcode > OP_STORE || request.channel_field != 2'(channel)) begin
      bad_outstanding[channel].push_back(request);
      return;
    end
    entry.opcode = request.opcode;
    entry.address = request.address;
    entry.data = request.data;
    entry.accepted = cycle;
    if (!peer_open[channel][request.peer]) entry.allowed = OUTCOME_CLOSED;
    else if (abort_allowed[channel][request.peer]) entry.allowed = OUTCOME_NORMAL | OUTCOME_ABORTED | OUTCOME_CLOSED;
    else entry.allowed = OUTCOME_NORMAL;
    outstanding[channel][request.peer].push_back(entry);
    outstanding_total++;
    if (log_accepts && request.opcode == OP_STORE) store_accept_times[channel].push_back(cycle);
  endfunction

  // RESPONSES SEEN BY THE HOST
  function automatic void check_response(int channel, logic [255:0] header, logic [511:0] data);
    logic [1:0] kind;
    logic [1:0] response_channel;
    logic [5:0] peer;
    logic [15:0] sequence_number;
    logic [1:0] cause;
    logic store;
    expected_t entry;
    logic [2:0] outcome;
    string name;
    string expectation;
    bit found;

    kind = header[1:0];
    response_channel = header[3:2];
    peer = header[9:4];
    sequence_number = header[25:10];
    cause = header[27:26];
    store = header[28];
    name = $sformatf("channel %0d peer %0d", channel, peer);

    if (header[255:29] != '0) fail($sformatf("%s: response header reserved bits are %h", name, header[255:29]));
    if (kind == 2'd3) begin
      fail($sformatf("%s: response kind 3", name));
      return;
    end

    // bad requests, in any order
    if (kind == KIND_ERROR && cause == CAUSE_BAD_REQUEST) begin
      found = 0;
      foreach (bad_outstanding[channel][index]) begin
        if (!found && bad_outstanding[channel][index].peer == peer) begin
          found = 1;
          if (sequence_number != 0) fail($sformatf("%s: bad-request error carries sequence %0d", name, sequence_number));
          if (store != (bad_outstanding[channel][index].opcode == OP_STORE))
            fail($sformatf("%s: bad-request error has store bit %0d", name, store));
          bad_outstanding[channel].delete(index);
        end
      end
      if (!found) fail($sformatf("%s: bad-request error with no bad request outstanding", name));
      responses_bad++;
      return;
    end

    if (response_channel != 2'(channel)) fail($sformatf("%s: response names channel %0d", name, response_channel));
    if (outstanding[channel][peer].size() == 0) begin
      fail($sformatf("%s: response kind %0d cause %0d sequence %0d with no request outstanding",
                     name, kind, cause, sequence_number));
      return;
    end
    entry = outstanding[channel][peer].pop_front();
    outstanding_total--;
    if (cycle - entry.accepted > worst_latency) worst_latency = cycle - entry.accepted;
    if (latency_limit > 0 && cycle - entry.accepted > latency_limit)
      fail($sformatf("%s: request ended %0d cycles after it was taken, limit %0d",
                     name, cycle - entry.accepted, latency_limit));

    // outcome and its order
    if (kind == KIND_ERROR && cause == CAUSE_ABORTED) outcome = OUTCOME_ABORTED;
    else if (kind == KIND_ERROR && cause == CAUSE_CLOSED) outcome = OUTCOME_CLOSED;
    else if (kind == KIND_ERROR) begin
      fail($sformatf("%s: error response with cause %0d", name, cause));
      return;
    end else outcome = OUTCOME_NORMAL;
    if ((entry.allowed & outcome) == 0) begin
      expectation = entry.allowed == OUTCOME_CLOSED ? "a closed-peer error" : "a normal response";
      fail($sformatf("%s: kind %0d cause %0d sequence %0d, expected %s", name, kind, cause, sequence_number, expectation));
    end
    if (outcome == OUTCOME_NORMAL && peer_phase[channel][peer] != 0)
      fail($sformatf("%s: normal response after the peer's abort errors began", name));
    if (outcome == OUTCOME_ABORTED && peer_phase[channel][peer] == 2)
      fail($sformatf("%s: abort error after a closed-peer error", name));
    if (outcome == OUTCOME_ABORTED && peer_phase[channel][peer] == 0) peer_phase[channel][peer] = 1;
    if (outcome == OUTCOME_CLOSED) peer_phase[channel][peer] = 2;

    // sequence_number and store bit
    if (outcome != OUTCOME_CLOSED) begin
      if (sequence_number != next_sequence[channel][peer])
        fail($sformatf("%s: response sequence %0d, expected %0d", name, sequence_number, next_sequence[channel][peer]));
      next_sequence[channel][peer] = sequence_number + 1;
    end
    if (outcome == OUTCOME_ABORTED) begin
      if (store != 0) fail($sformatf("%s: abort error has store bit 1", name));
    end else if (store != (entry.opcode == OP_STORE)) begin
      fail($sformatf("%s: store bit %0d for opcode %0d", name, store, entry.opcode));
    end

    // data
    case (outcome)
      OUTCOME_NORMAL: begin
        responses_normal++;
        if (log_responses) response_times[channel].push_back(cycle);
        if (kind == KIND_READ_DATA && entry.opcode != OP_READ)
          fail($sformatf("%s: read data for a store, sequence %0d", name, sequence_number));
        if (kind == KIND_STORE_DONE && entry.opcode != OP_STORE)
          fail($sformatf("%s: store completion for a read, sequence %0d", name, sequence_number));
        if (cause != CAUSE_NONE) fail($sformatf("%s: normal response with cause %0d", name, cause));
        if (kind == KIND_READ_DATA && entry.opcode == OP_READ
            && !memory_matches(channel, peer, entry.address, data)) begin
          $display("  read data %h", data);
          foreach (reference_memory[memory_key(channel, peer, entry.address)][index])
            $display("  possible  %h", reference_memory[memory_key(channel, peer, entry.address)][index]);
          fail($sformatf("%s: read of %h, sequence %0d, returned data that no store wrote",
                         name, entry.address, sequence_number));
        end
        if (kind == KIND_STORE_DONE && entry.opcode == OP_STORE)
          memory_store(channel, peer, entry.address, entry.data);
      end
      OUTCOME_ABORTED: begin
        responses_aborted++;
        if (!abort_seen[channel][peer]) begin
          abort_seen[channel][peer] = 1;
          first_abort_sequence[channel][peer] = sequence_number;
          first_abort_cycle[channel][peer] = cycle;
        end
        if (entry.opcode == OP_STORE) memory_maybe_store(channel, peer, entry.address, entry.data);
      end
      default: responses_closed++;
    endcase
  endfunction

  // Requests outstanding at a core reset end without a response.
  function automatic void flush_for_core_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int peer = 0; peer < peer_range; peer++) begin
        foreach (outstanding[channel][peer][index])
          if (outstanding[channel][peer][index].opcode == OP_STORE)
            memory_maybe_store(channel, peer, outstanding[channel][peer][index].address,
                               outstanding[channel][peer][index].data);
        outstanding[channel][peer].delete();
        peer_open[channel][peer] = 0;
        abort_allowed[channel][peer] = 0;
        peer_phase[channel][peer] = 0;
      end
      bad_outstanding[channel].delete();
      host_queue[channel].delete();
      response_blocked[channel] = 1;
    end
    outstanding_total = 0;
    host_flush_count++;
  endfunction

  function automatic bit all_ended();
    if (outstanding_total != 0) return 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (host_queue[channel].size() != 0 || host_busy[channel] || bad_outstanding[channel].size() != 0) return 0;
    return 1;
  endfunction

  function automatic void summary();
    $display("requests %0d taken: %0d answered, %0d aborted, %0d closed-peer errors, %0d bad-request errors",
             requests_accepted, responses_normal, responses_aborted, responses_closed, responses_bad);
    $display("peer model: %0d executed, %0d duplicates, %0d own resends, %0d stale frames, %0d frames lost, %0d duplicated",
             peer_requests_executed, peer_duplicates, peer_resends, peer_stale_frames, frames_lost, frames_duplicated);
  endfunction

  bit finished = 0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    summary();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

endpackage
