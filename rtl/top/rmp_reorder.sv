// Reorder window: puts each peer's responses back in sequence order for the host channels.
module rmp_reorder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          sweep_done,

  // RESPONSE FRAMES FROM THE PORTS
  input  logic [7:0]    in_frame_valid,
  input  logic [7:0]    in_frame_last,
  input  logic [7:0]    in_frame_usable,  // a header beat's type, channel and length fit its port
  input  logic [1023:0] in_frame_data,

  // DELIVERIES TO THE EGRESS
  output logic [3:0]    delivery_valid,
  input  logic [7:0]    delivery_open,
  output logic [7:0]    delivery_kind,
  output logic [23:0]   delivery_peer,
  output logic [63:0]   delivery_sequence,
  output logic [7:0]    delivery_cause,
  output logic [3:0]    delivery_store,
  output logic [2047:0] delivery_data,

  // SEQUENCER
  input  logic [3:0]    piggy_request,
  input  logic [23:0]   piggy_peer,
  output logic [3:0]    piggy_free,
  output logic [3:0]    piggy_valid,
  output logic [63:0]   piggy_expected,
  output logic [127:0]  piggy_map,
  output logic [31:0]   piggy_session,
  input  logic [3:0]    sent_valid,
  input  logic [23:0]   sent_peer,
  input  logic          open_valid,
  input  logic [1:0]    open_channel,
  input  logic [5:0]    open_peer,
  input  logic [15:0]   open_expected,
  input  logic [7:0]    open_session,
  output logic          open_done,
  input  logic          abort_valid,
  input  logic [1:0]    abort_channel,
  input  logic [5:0]    abort_peer,
  input  logic [15:0]   abort_end,
  output logic          abort_done,
  output logic          timeout_valid,
  output logic [1:0]    timeout_channel,
  output logic [5:0]    timeout_peer,
  output logic [3:0]    owed_valid,
  output logic [23:0]   owed_peer,

  // CONFIGURATION RING
  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic [15:0]   ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic [15:0]   ring_out_addr,
  output logic [31:0]   ring_out_data
);

  // LOCAL RESETS
  // The reset is registered once more for each unit of the window, so that
  // no copy drives more than one unit. Every copy acts in the same cycle,
  // one cycle after the reset input. The flops are kept, since synthesis
  // would otherwise merge them.
  logic       reset_n;
  logic [7:1] unit_reset_n;
  logic [3:0] walker_reset_n;
  logic [7:0] port_reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n        <= rst_n;
    unit_reset_n   <= {7{rst_n}};
    walker_reset_n <= {4{rst_n}};
    port_reset_n   <= {8{rst_n}};
  end

  // SWEEP
  // Every bank entry is written zero after a core reset, which also closes
  // every peer, because the macros come up undefined.
  logic       sweep_active;
  logic [5:0] sweep_address;
  logic       running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= 6'd0;
    end else if (sweep_active) begin
      sweep_active  <= sweep_address != 6'd63;
      sweep_address <= sweep_address + 6'd1;
    end
  end

  // Arrivals are taken from the cycle after both sweeps have ended. The
  // enable is registered because it reaches every port's header logic.
  always_ff @(posedge clk) begin
    if (!reset_n)
      running <= 1'b0;
    else
      running <= sweep_done & (~sweep_active | (sweep_address == 6'd63));
  end

  // FRAME REGISTERS
  logic [7:0]        frame_waiting;
  logic [7:0][5:0]   frame_peer;
  logic [7:0]        frame_pick;
  logic [7:0]        skid_dropped;
  logic [7:0]        exit_delivered;
  logic [7:0]        exit_writing;
  logic [7:0][2:0]   exit_slot;
  logic [7:0][5:0]   exit_index;
  logic [7:0][5:0]   exit_peer;
  logic [7:0][15:0]  exit_sequence;
  logic [7:0][511:0] exit_payload_n;
  logic [7:0]        spill_wanted;
  logic [7:0]        spill_allowed;
  logic [7:0]        next_copy;
  logic [7:0]        copied;
  logic [7:0]        write_done;
  logic [7:0]        spill_select;
  logic [5:0]        spill_index;

  logic       abort_read_request;
  logic [3:0] abort_blocking;
  logic [5:0] abort_read_peer;
  logic       abort_read_grant;
  logic [3:0] abort_takes;

  // HALF ARBITERS
  // When both ports of a channel wait, a priority bit per channel lets only
  // one half ask for it, so the two arbiters work side by side and never
  // read one bank twice in a cycle. The bit passes to the other half after
  // each such pick.
  function automatic logic [2:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    round_robin = {1'b0, last};
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last + 2'(step))])
        round_robin = {1'b1, 2'(last + 2'(step))};
    end
  endfunction

  logic [3:0] room;
  logic [3:0] west_request;
  logic [3:0] east_request;
  logic [1:0] west_last;
  logic [1:0] east_last;
  logic       west_valid;
  logic [1:0] west_channel;
  logic       east_valid;
  logic [1:0] east_channel;
  logic [3:0] west_takes;
  logic [3:0] east_takes;

  // SPACING
  // A frame is not picked in the cycle after a pick of the same peer on its
  // channel, nor while an abort waits to read its channel, so that every
  // decision finds the write-backs it depends on already presented.
  logic       west_read_valid;
  logic [1:0] west_read_channel;
  logic [5:0] west_read_peer;
  logic       east_read_valid;
  logic [1:0] east_read_channel;
  logic [5:0] east_read_peer;
  logic [3:0] west_spaced;
  logic [3:0] east_spaced;

  for (genvar channel = 0; channel < 4; channel++) begin : g_spacing
    logic blocked;

    assign blocked              = abort_blocking[channel];
    logic west_same;
    logic east_same;

    assign west_same            = west_read_valid & (west_read_channel == 2'(channel));
    assign east_same            = east_read_valid & (east_read_channel == 2'(channel));
    assign west_spaced[channel] = ~blocked & ~(west_same & (west_read_peer == frame_peer[channel])) & ~(east_same & (east_read_peer == frame_peer[channel]));
    assign east_spaced[channel] = ~blocked & ~(west_same & (west_read_peer == frame_peer[channel + 4])) & ~(east_same & (east_read_peer == frame_peer[channel + 4]));
  end

  logic [3:0] west_wants;
  logic [3:0] east_wants;
  logic [3:0] east_first;

  assign west_wants   = frame_waiting[3:0] & room & west_spaced & {4{running}};
  assign east_wants   = frame_waiting[7:4] & room & east_spaced & {4{running}};
  assign west_request = west_wants & ~(east_wants & east_first);
  assign east_request = east_wants & ~(west_wants & ~east_first);

  assign {west_valid, west_channel} = round_robin(west_request, west_last);
  assign west_takes = west_valid ? (4'd1 << west_channel) : 4'd0;

  assign {east_valid, east_channel} = round_robin(east_request, east_last);
  assign east_takes = east_valid ? (4'd1 << east_channel) : 4'd0;

  assign frame_pick = {east_takes, west_takes};

  // PICKED FRAMES
  // A pick is registered and reads its bank in the next cycle, with the
  // frame's fields taken from the picked port's register.
  logic [7:0][7:0]  picked_session;
  logic [7:0][15:0] picked_sequence;
  logic [7:0]       picked_store;
  logic [7:0]       picked_error;
  logic [15:0] west_read_sequence;
  logic [7:0]  west_read_session;
  logic        west_read_store;
  logic        west_read_error;
  logic [15:0] east_read_sequence;
  logic [7:0]  east_read_session;
  logic        east_read_store;
  logic        east_read_error;
  logic [3:0]  west_reads;
  logic [3:0]  east_reads;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_read_valid <= 1'b0;
      east_read_valid <= 1'b0;
    end else begin
      west_read_valid <= west_valid;
      east_read_valid <= east_valid;
    end
  end

  // The peer is registered at the pick from the candidate, because the
  // spacing compare and the bank address both want it early in the cycle.
  always_ff @(posedge clk) begin
    west_read_channel <= west_channel;
    east_read_channel <= east_channel;
    west_read_peer    <= frame_peer[{1'b0, west_channel}];
    east_read_peer    <= frame_peer[{1'b1, east_channel}];
  end

  assign west_read_sequence = picked_sequence[{1'b0, west_read_channel}];
  assign west_read_session  = picked_session[{1'b0, west_read_channel}];
  assign west_read_store    = picked_store[{1'b0, west_read_channel}];
  assign west_read_error    = picked_error[{1'b0, west_read_channel}];
  assign east_read_sequence = picked_sequence[{1'b1, east_read_channel}];
  assign east_read_session  = picked_session[{1'b1, east_read_channel}];
  assign east_read_store    = picked_store[{1'b1, east_read_channel}];
  assign east_read_error    = picked_error[{1'b1, east_read_channel}];

  assign west_reads = west_read_valid ? (4'd1 << west_read_channel) : 4'd0;
  assign east_reads = east_read_valid ? (4'd1 << east_read_channel) : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_last  <= 2'd0;
      east_last  <= 2'd0;
      east_first <= 4'd0;
    end else begin
      if (west_valid)
        west_last <= west_channel;
      if (east_valid)
        east_last <= east_channel;
      east_first <= (east_first | (west_takes & east_wants)) & ~(east_takes & west_wants);
    end
  end

  // BANK READ SCHEDULE
  // Arrivals first, then the sequencer's piggyback read, then the abort.
  // The sequencer takes the free flag, which comes from flops, in place of
  // the grant, so its late request makes no round trip through the window.
  logic [3:0] piggy_grant;

  assign piggy_free       = ~west_reads & ~east_reads & {4{~sweep_active}};
  assign piggy_grant      = piggy_request & piggy_free;
  // The abort's one-hot request is cleared of arrivals from flops first, so
  // the sequencer's late piggyback request meets it in the last gate. The
  // window runs only once the sweep has ended, so an open abort read needs
  // no sweep term against the request.
  logic [3:0] abort_open;

  assign abort_open       = abort_blocking & ~west_reads & ~east_reads & room & {4{abort_read_request & running}};
  assign abort_takes      = abort_open & ~piggy_request;
  assign abort_read_grant = |abort_takes;

  // BANKS
  // Write-backs reach a bank one cycle after their decision, from the
  // channel's write-back record.
  logic [3:0]       now_valid;
  logic [3:0][5:0]  now_peer;
  logic [3:0][56:0] now_entry;
  logic [3:0][56:0] bank_data;

  for (genvar channel = 0; channel < 4; channel++) begin : g_bank
    logic        read_enable;
    logic [5:0]  read_address;
    logic [5:0]  other_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;  // bits 63:57 spare
    /* verilator lint_on UNUSEDSIGNAL */
    logic        bank_write;
    logic [5:0]  bank_write_address;
    logic [63:0] bank_write_data;

    // The piggyback request arrives last, so it meets the address and enable
    // in their final gate. An open abort read already excludes arrivals.
    assign read_enable = west_reads[channel] | east_reads[channel] | abort_open[channel] | piggy_grant[channel];

    always_comb begin
      if (west_reads[channel])
        other_address = west_read_peer;
      else if (east_reads[channel])
        other_address = east_read_peer;
      else
        other_address = abort_read_peer;
    end

    assign read_address = piggy_grant[channel] ? piggy_peer[6*channel +: 6] : other_address;

    assign bank_write         = sweep_active | now_valid[channel];
    assign bank_write_address = sweep_active ? sweep_address : now_peer[channel];
    assign bank_write_data    = {7'd0, now_entry[channel]};

    rmp_regfile_64x64 u_bank (
      .write_clk    (clk),
      .write_enable (bank_write),
      .write_address(bank_write_address),
      .write_data   (bank_write_data),
      .read_clk     (clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data)
    );

    assign bank_data[channel] = read_data[56:0];
  end

  // ARRIVAL LANES
  logic [3:0]       unit_valid;
  logic [3:0][1:0]  unit_channel;
  logic [3:0][5:0]  unit_peer;
  logic [3:0][56:0] unit_entry;
  logic        low_available;
  logic [5:0]  low_index;
  logic        high_available;
  logic [5:0]  high_index;
  logic        low_own;
  logic [5:0]  low_own_index;
  logic        high_own;
  logic [5:0]  high_own_index;
  logic        low_idle;
  logic [5:0]  low_idle_index;
  logic        low_busy;
  logic [5:0]  low_busy_index;
  logic        high_idle;
  logic [5:0]  high_idle_index;
  logic        high_busy;
  logic [5:0]  high_busy_index;

  logic [3:0]       recent_valid;
  logic [3:0][5:0]  recent_peer;
  logic [3:0][56:0] recent_entry;
  logic [3:0][56:0] previous_entry;

  logic [1:0][3:0][1:0] lane_pending;
  logic [1:0]           lane_needing;
  logic [1:0][1:0]      lane_deciding_channel;
  logic [1:0][5:0]      lane_deciding_peer;
  logic [3:0][1:0]      unit_next_channel;
  logic [3:0][5:0]      unit_next_peer;
  logic [1:0][3:0]  lane_select;
  logic [1:0][1:0]  lane_channel;
  logic [1:0][5:0]  lane_peer;
  logic [1:0][15:0] lane_sequence;
  logic [1:0]       lane_store;
  logic [1:0]       lane_error;
  logic [1:0]       lane_write;
  logic [1:0][56:0] lane_entry;
  logic [1:0]       lane_deliver;
  logic [1:0][4:0]  lane_run;
  logic [1:0]       lane_kept;
  logic [1:0]       lane_written;
  logic [1:0]       lane_tag_write;
  logic [1:0]       lane_holding;
  logic [1:0][5:0]  lane_tag_index;
  logic [1:0]       lane_owed;
  logic [1:0]       lane_drop;
  logic [1:0][5:0]  lane_advance;

  // HELD RUNS
  // The held run behind expected, the number of map bits set from bit 0 on,
  // of every row that a lane may take. It does not depend on the frame, so
  // it is counted once for both lanes.
  function automatic logic [4:0] run_length(input logic [30:0] map);
    run_length = 5'd31;
    for (int position = 30; position >= 0; position--) begin
      if (!map[position])
        run_length = 5'(position);
    end
  endfunction

  logic [3:0][4:0] bank_run;
  logic [3:0][4:0] recent_run;
  logic [3:0][4:0] unit_run;

  for (genvar index = 0; index < 4; index++) begin : g_run
    /* verilator lint_off UNUSEDSIGNAL */
    logic [56:0] bank_row;
    logic [56:0] recent_row;
    logic [56:0] unit_row;
    /* verilator lint_on UNUSEDSIGNAL */

    assign bank_row          = bank_data[index];
    assign recent_row        = recent_entry[index];
    assign unit_row          = unit_entry[index];
    assign bank_run[index]   = run_length(bank_row[46:16]);
    assign recent_run[index] = run_length(recent_row[46:16]);
    assign unit_run[index]   = run_length(unit_row[46:16]);
  end

  rmp_reorder_lane u_west (
    .clk              (clk),
    .rst_n            (unit_reset_n[1]),
    .pick_valid       (west_read_valid),
    .pick_channel     (west_read_channel),
    .pick_peer        (west_read_peer),
    .pick_sequence    (west_read_sequence),
    .pick_session     (west_read_session),
    .pick_store       (west_read_store),
    .pick_error       (west_read_error),
    .bank_data        (bank_data),
    .unit_valid       (unit_valid),
    .unit_entry       (unit_entry),
    .unit_next_channel(unit_next_channel),
    .unit_next_peer   (unit_next_peer),
    .now_valid        (now_valid),
    .now_peer         (now_peer),
    .recent_entry     (recent_entry),
    .bank_run         (bank_run),
    .unit_run         (unit_run),
    .recent_run       (recent_run),
    .idle_available   (low_idle),
    .idle_index       (low_idle_index),
    .busy_available   (low_busy),
    .busy_index       (low_busy_index),
    .other_needing    (lane_needing[1]),
    .pending          (lane_pending[0]),
    .needing          (lane_needing[0]),
    .deciding_channel (lane_deciding_channel[0]),
    .deciding_peer    (lane_deciding_peer[0]),
    .active_select    (lane_select[0]),
    .channel          (lane_channel[0]),
    .peer             (lane_peer[0]),
    .frame_sequence   (lane_sequence[0]),
    .store            (lane_store[0]),
    .error            (lane_error[0]),
    .write            (lane_write[0]),
    .write_entry      (lane_entry[0]),
    .deliver          (lane_deliver[0]),
    .run              (lane_run[0]),
    .kept             (lane_kept[0]),
    .written          (lane_written[0]),
    .tag_write        (lane_tag_write[0]),
    .holding          (lane_holding[0]),
    .tag_written      (lane_tag_index[0]),
    .owed             (lane_owed[0]),
    .drop             (lane_drop[0]),
    .advance          (lane_advance[0])
  );

  rmp_reorder_lane u_east (
    .clk              (clk),
    .rst_n            (unit_reset_n[2]),
    .pick_valid       (east_read_valid),
    .pick_channel     (east_read_channel),
    .pick_peer        (east_read_peer),
    .pick_sequence    (east_read_sequence),
    .pick_session     (east_read_session),
    .pick_store       (east_read_store),
    .pick_error       (east_read_error),
    .bank_data        (bank_data),
    .unit_valid       (unit_valid),
    .unit_entry       (unit_entry),
    .unit_next_channel(unit_next_channel),
    .unit_next_peer   (unit_next_peer),
    .now_valid        (now_valid),
    .now_peer         (now_peer),
    .recent_entry     (recent_entry),
    .bank_run         (bank_run),
    .unit_run         (unit_run),
    .recent_run       (recent_run),
    .idle_available   (high_idle),
    .idle_index       (high_idle_index),
    .busy_available   (high_busy),
    .busy_index       (high_busy_index),
    .other_needing    (lane_needing[0]),
    .pending          (lane_pending[1]),
    .needing          (lane_needing[1]),
    .deciding_channel (lane_deciding_channel[1]),
    .deciding_peer    (lane_deciding_peer[1]),
    .active_select    (lane_select[1]),
    .channel          (lane_channel[1]),
    .peer             (lane_peer[1]),
    .frame_sequence   (lane_sequence[1]),
    .store            (lane_store[1]),
    .error            (lane_error[1]),
    .write            (lane_write[1]),
    .write_entry      (lane_entry[1]),
    .deliver          (lane_deliver[1]),
    .run              (lane_run[1]),
    .kept             (lane_kept[1]),
    .written          (lane_written[1]),
    .tag_write        (lane_tag_write[1]),
    .holding          (lane_holding[1]),
    .tag_written      (lane_tag_index[1]),
    .owed             (lane_owed[1]),
    .drop             (lane_drop[1]),
    .advance          (lane_advance[1])
  );

  // ABORT
  logic        abort_busy;
  logic        abort_active;
  logic [3:0]  abort_select;
  logic [1:0]  abort_unit_channel;
  logic [5:0]  abort_unit_peer;
  logic [56:0] abort_entry;
  logic [15:0] abort_first;
  logic [5:0]  abort_errors;
  logic        abort_accepted;
  logic        abort_finished;

  rmp_reorder_abort u_abort (
    .clk           (clk),
    .rst_n         (unit_reset_n[3]),
    .scan_en       (scan_en),
    .abort_valid   (abort_valid),
    .abort_channel (abort_channel),
    .abort_peer    (abort_peer),
    .abort_end     (abort_end),
    .abort_done    (abort_done),
    .accepted      (abort_accepted),
    .read_request  (abort_read_request),
    .read_blocking (abort_blocking),
    .read_peer     (abort_read_peer),
    .read_grant    (abort_read_grant),
    .bank_data     (bank_data),
    .unit_valid    (unit_valid),
    .unit_channel  (unit_channel),
    .unit_peer     (unit_peer),
    .unit_entry    (unit_entry),
    .now_valid     (now_valid),
    .now_peer      (now_peer),
    .recent_valid  (recent_valid),
    .recent_peer   (recent_peer),
    .recent_entry  (recent_entry),
    .previous_entry(previous_entry),
    .busy          (abort_busy),
    .active        (abort_active),
    .active_select (abort_select),
    .channel       (abort_unit_channel),
    .peer          (abort_unit_peer),
    .write_entry   (abort_entry),
    .first_sequence(abort_first),
    .error_count   (abort_errors),
    .finished      (abort_finished)
  );

  // OPEN
  // The open write waits until no operation of its channel is in flight, so
  // it never meets an arrival or abort write-back.
  logic        open_waiting;
  logic        open_write;
  logic        open_presented;
  logic [1:0]  open_unit_channel;
  logic [5:0]  open_unit_peer;
  logic [15:0] open_unit_expected;
  logic [7:0]  open_unit_session;
  logic        open_accept;
  logic        open_clock;
  logic [3:0]  deciding;

  for (genvar channel = 0; channel < 4; channel++) begin : g_deciding
    assign deciding[channel] = (lane_pending[0][channel] != 2'd0) | (lane_pending[1][channel] != 2'd0) | (abort_busy & (abort_unit_channel == 2'(channel)));
  end

  assign open_accept = ~open_waiting & ~open_presented & open_valid & ~open_done;
  assign open_write  = open_waiting & ~deciding[open_unit_channel] & ~sweep_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_waiting   <= 1'b0;
      open_presented <= 1'b0;
      open_done      <= 1'b0;
    end else begin
      open_waiting   <= open_accept | (open_waiting & ~open_write);
      open_presented <= open_write;
      open_done      <= open_presented;
    end
  end

  rmp_clock_gate u_open_gate (
    .clk        (clk),
    .enable     (open_accept),
    .test_enable(scan_en),
    .gated_clk  (open_clock)
  );

  always_ff @(posedge open_clock) begin
    open_unit_channel  <= open_channel;
    open_unit_peer     <= open_peer;
    open_unit_expected <= open_expected;
    open_unit_session  <= open_session;
  end

  // WRITE-BACK UNITS
  // The write-backs of this cycle by their source, for the lanes' compares.
  assign unit_valid   = {open_presented, abort_active, lane_write[1], lane_write[0]};
  assign unit_channel = {open_unit_channel, abort_unit_channel, lane_channel[1], lane_channel[0]};
  assign unit_peer    = {open_unit_peer, abort_unit_peer, lane_peer[1], lane_peer[0]};
  assign unit_entry   = {{1'b1, open_unit_session, 32'd0, open_unit_expected}, abort_entry, lane_entry[1], lane_entry[0]};

  // The abort and open units keep their channel and peer for several cycles
  // before they present a write-back, so their present values serve as the
  // next cycle's.
  assign unit_next_channel = {open_unit_channel, abort_unit_channel, lane_deciding_channel[1], lane_deciding_channel[0]};
  assign unit_next_peer    = {open_unit_peer, abort_unit_peer, lane_deciding_peer[1], lane_deciding_peer[0]};

`ifndef SYNTHESIS
  logic [7:0] reset_history = '1;
  logic       reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], reset_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      for (int unit = 0; unit < 4; unit++) begin
        assert (!unit_valid[unit] || u_west.unit_same[unit] == ((unit_channel[unit] == u_west.first_channel) && (unit_peer[unit] == u_west.first_peer)))
          else $error("west lane forwarding compare differs for unit %0d", unit);
        assert (!unit_valid[unit] || u_east.unit_same[unit] == ((unit_channel[unit] == u_east.first_channel) && (unit_peer[unit] == u_east.first_peer)))
          else $error("east lane forwarding compare differs for unit %0d", unit);
      end
      assert (!u_west.first_valid || u_west.recent_same == (recent_valid[u_west.first_channel] && recent_peer[u_west.first_channel] == u_west.first_peer))
        else $error("west lane recent compare differs");
      assert (!u_east.first_valid || u_east.recent_same == (recent_valid[u_east.first_channel] && recent_peer[u_east.first_channel] == u_east.first_peer))
        else $error("east lane recent compare differs");
      assert (!(running && sweep_active))
        else $error("window running during its sweep");
    end
  end
`endif

  // WRITE-BACK RECORDS
  // Per channel: the write-back now presented to the bank and the two before
  // it, for forwarding.
  for (genvar channel = 0; channel < 4; channel++) begin : g_write
    logic west_here;
    logic east_here;
    logic abort_here;
    logic open_here;

    assign west_here  = lane_select[0][channel];
    assign east_here  = lane_select[1][channel];
    assign abort_here = abort_select[channel];
    assign open_here  = open_presented & (open_unit_channel == 2'(channel));

    assign now_valid[channel]     = (west_here & lane_write[0]) | (east_here & lane_write[1]) | abort_here | open_here;

    // The four sources never meet on one channel, so they are merged by
    // AND-OR. With none of them the record is zero, which the sweep writes.
    assign now_peer[channel]  = (lane_peer[0] & {6{west_here}})
                              | (lane_peer[1] & {6{east_here}})
                              | (abort_unit_peer & {6{abort_here}})
                              | (open_unit_peer & {6{open_here}});
    assign now_entry[channel] = (lane_entry[0] & {57{west_here}})
                              | (lane_entry[1] & {57{east_here}})
                              | (abort_entry & {57{abort_here}})
                              | ({1'b1, open_unit_session, 32'd0, open_unit_expected} & {57{open_here}});

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (reset_n && reset_seen)
        assert ($countones({west_here, east_here, abort_here, open_here}) <= 1 && !(sweep_active && (west_here || east_here || abort_here || open_here)))
          else $error("write-back sources meet on channel %0d", channel);
    end
`endif

    always_ff @(posedge clk) begin
      if (!reset_n)
        recent_valid[channel] <= 1'b0;
      else
        recent_valid[channel] <= now_valid[channel];
    end

    always_ff @(posedge clk) begin
      recent_peer[channel]    <= now_peer[channel];
      recent_entry[channel]   <= now_entry[channel];
      previous_entry[channel] <= recent_entry[channel];
    end
  end

  // PIGGYBACK ANSWERS
  // The answer comes two cycles after the grant and includes every
  // write-back presented up to the cycle before it. It is chosen at the end
  // of that cycle and registered, so the sequencer takes it from flops. The
  // peer compares are made a cycle ahead against each unit's next
  // write-back, as in the lanes.
  for (genvar channel = 0; channel < 4; channel++) begin : g_piggy
    logic        granted;
    logic [5:0]  granted_peer;  // for the forwarding check
    logic [3:0]  unit_here;
    logic [3:0]  unit_match;
    logic        recent_here;
    logic [56:0] unit_found;
    logic [56:0] found;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [56:0] answer_n;  // inverted, and the open bit is not answered
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        granted              <= 1'b0;
        piggy_valid[channel] <= 1'b0;
      end else begin
        granted              <= piggy_grant[channel];
        piggy_valid[channel] <= granted;
      end
    end

    always_ff @(posedge clk) begin
      granted_peer <= piggy_peer[6*channel +: 6];
      for (int unit = 0; unit < 4; unit++)
        unit_here[unit] <= (unit_next_channel[unit] == 2'(channel)) & (unit_next_peer[unit] == piggy_peer[6*channel +: 6]);
      recent_here <= now_valid[channel] & (now_peer[channel] == piggy_peer[6*channel +: 6]);
    end

    assign unit_match = unit_valid & unit_here;

    always_comb begin
      unit_found = 57'd0;
      for (int unit = 0; unit < 4; unit++)
        unit_found = unit_found | (unit_entry[unit] & {57{unit_match[unit]}});
    end

    always_comb begin
      if (|unit_match)
        found = unit_found;
      else if (recent_here)
        found = recent_entry[channel];
      else
        found = bank_data[channel];
    end

    // The answer is held inverted, so the kit's inverted-output flops drive
    // the sequencer with no inverter behind them.
    always_ff @(posedge clk) begin
      answer_n <= ~found;
    end

    assign piggy_expected[16*channel +: 16] = ~answer_n[15:0];
    assign piggy_map[32*channel +: 32]      = ~answer_n[47:16];
    assign piggy_session[8*channel +: 8]    = ~answer_n[55:48];

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (reset_n && reset_seen && granted) begin
        assert ((|unit_match) == (now_valid[channel] && now_peer[channel] == granted_peer) && recent_here == (recent_valid[channel] && recent_peer[channel] == granted_peer))
          else $error("piggyback forwarding compare differs on channel %0d", channel);
      end
    end
`endif
  end

  // SPILL
  // A delivered frame still in its register when its port's other register
  // fills goes to a tag. It is chosen from registers and carried out in the
  // next cycle through the tag write port of a lane whose outcome of this
  // cycle writes no tag, so it always goes ahead. A frame that its walker copies next, with no
  // stage ahead of it, is not spilled, because the copy frees the register
  // sooner. The walker copies only such a frame and never one whose spill is
  // under way, so a chosen spill cannot lose its frame to a copy.
  logic        spill_low;
  logic        spill_high;
  logic [2:0]  spill_port;
  logic        spill_pending_low;
  logic        spill_pending_high;
  logic [2:0]  spill_pending_port;
  logic [5:0]  spill_pending_index;
  logic [23:0] spill_pending_key;
  logic        spill;
  logic [7:0]  spill_blocked;

  // Round-robin from the port after the last spilled.
  logic [2:0] last_spill;

  // The key is gathered with a one-hot copy of the choice, which spares the
  // binary port number its 22-bit mux.
  logic [7:0]  spill_choice;
  logic [23:0] spill_key;

  // The first port above the last one spilled wins, else the first port
  // from 0. Both searches run side by side instead of in one rotating chain.
  logic [7:0] spill_above;
  logic [7:0] spill_search;

  always_comb begin
    for (int port = 0; port < 8; port++)
      spill_above[port] = spill_allowed[port] & (3'(port) > last_spill);
  end

  assign spill_search = (|spill_above) ? spill_above : spill_allowed;

  always_comb begin
    spill_port   = last_spill;
    spill_choice = 8'd0;
    for (int port = 7; port >= 0; port--) begin
      if (spill_search[port]) begin
        spill_port   = 3'(port);
        spill_choice = 8'd1 << port;
      end
    end
  end

  logic [2:0] spill_slot;
  logic [2:0] spill_pending_slot;

  always_comb begin
    spill_key  = 24'd0;
    spill_slot = 3'd0;
    for (int port = 0; port < 8; port++) begin
      spill_key  = spill_key | ({2'(port), exit_peer[port], exit_sequence[port]} & {24{spill_choice[port]}});
      spill_slot = spill_slot | (exit_slot[port] & {3{spill_choice[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      last_spill <= 3'd0;
    else if (spill_low || spill_high)
      last_spill <= spill_port;
  end

  assign spill_allowed = spill_wanted & ~next_copy & ~spill_blocked;

  // A spill takes a lane's own tag only while the other lane, short of a tag
  // of its own, cannot need it. That lane's holding stands in for its need,
  // which comes too late for this choice, so a duplicate ahead of its gap
  // there defers the spill by a cycle.
  assign spill_low  = |spill_allowed & low_own & ~lane_holding[0] & ~(lane_holding[1] & ~high_own);
  assign spill_high = |spill_allowed & ~spill_low & high_own & ~lane_holding[1] & ~(lane_holding[0] & ~low_own);

  // The pending spill is also kept one-hot by port, which serves the
  // walkers' copy tests and the write choice without a decode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spill_pending_low  <= 1'b0;
      spill_pending_high <= 1'b0;
      spill_blocked      <= 8'd0;
    end else begin
      spill_pending_low  <= spill_low;
      spill_pending_high <= spill_high;
      spill_blocked      <= (spill_low | spill_high) ? spill_choice : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    spill_pending_port  <= spill_port;
    spill_pending_index <= spill_low ? low_own_index : high_own_index;
    spill_pending_key   <= spill_key;
    spill_pending_slot  <= spill_slot;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!((spill_low || spill_high) && copied[spill_port]))
        else $error("frame copied in the cycle of its spill choice");
      assert (!lane_needing[0] || ((lane_needing[1] ? low_busy : low_idle) == low_available
                                   && (!low_available || (lane_needing[1] ? low_busy_index : low_idle_index) == low_index)))
        else $error("west lane's tag differs from the tag table's choice");
      assert (!lane_needing[1] || ((lane_needing[0] ? high_busy : high_idle) == high_available
                                   && (!high_available || (lane_needing[0] ? high_busy_index : high_idle_index) == high_index)))
        else $error("east lane's tag differs from the tag table's choice");
      assert (!spill_low || (low_available && low_index == low_own_index))
        else $error("west spill takes a tag that the table lends");
      assert (!spill_high || (high_available && high_index == high_own_index))
        else $error("east spill takes a tag that the table lends");
      assert (!spill || spill_pending_slot == exit_slot[spill_pending_port])
        else $error("spilled frame left its list slot before the spill");
      assert (spill_blocked == ((spill_pending_low || spill_pending_high) ? (8'd1 << spill_pending_port) : 8'd0))
        else $error("one-hot pending spill differs from its port");
      assert (!(spill_pending_low && lane_tag_write[0]) && !(spill_pending_high && lane_tag_write[1]))
        else $error("spill meets a lane's tag write");
    end
  end
`endif

  assign spill         = spill_pending_low | spill_pending_high;
  assign spill_select  = spill ? spill_blocked : 8'd0;
  assign spill_index   = spill_pending_index;

  // HELD TAGS
  logic              low_write;
  logic [3:0][5:0]   low_written;
  logic [3:0][23:0]  low_key;
  logic              low_store;
  logic              low_error;
  logic              high_write;
  logic [3:0][5:0]   high_written;
  logic [3:0][23:0]  high_key;
  logic              high_store;
  logic              high_error;
  logic [3:0]        tag_free_valid;
  logic [3:0][5:0]   tag_free_index;
  logic [3:0]        purge_valid;
  logic [3:0][5:0]   purge_peer;
  logic              purge;
  logic [7:0]        purge_key;
  logic [3:0]        lookup_request;
  logic [3:0][21:0]  lookup_key;
  logic [3:0]        lookup_grant;
  logic [3:0]        lookup_done;
  logic [5:0]        lookup_index;
  logic [63:0]       lookup_match;
  logic              lookup_store;
  logic              lookup_error;
  logic [63:0]       tag_stored;
  logic              stored_valid;
  logic [5:0]        stored_index;
  logic [63:0]       stored_select;

  // The written tag and key reach all 64 entries, so the pending spill's
  // lane marks are kept in four copies, each steering them for 16 tags.
  logic [3:0] spill_low_copy;
  logic [3:0] spill_high_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spill_low_copy  <= 4'd0;
      spill_high_copy <= 4'd0;
    end else begin
      spill_low_copy  <= {4{spill_low}};
      spill_high_copy <= {4{spill_high}};
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_tag_write
    assign low_written[group]  = spill_low_copy[group] ? spill_pending_index : lane_tag_index[0];
    assign low_key[group]      = spill_low_copy[group] ? spill_pending_key : {lane_channel[0], lane_peer[0], lane_sequence[0]};
    assign high_written[group] = spill_high_copy[group] ? spill_pending_index : lane_tag_index[1];
    assign high_key[group]     = spill_high_copy[group] ? spill_pending_key : {lane_channel[1], lane_peer[1], lane_sequence[1]};
  end

  assign low_write    = lane_tag_write[0] | spill_pending_low;
  assign low_store    = ~spill_pending_low & lane_store[0];
  assign low_error    = ~spill_pending_low & lane_error[0];
  assign high_write   = lane_tag_write[1] | spill_pending_high;
  assign high_store   = ~spill_pending_high & lane_store[1];
  assign high_error   = ~spill_pending_high & lane_error[1];

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_n && reset_seen)
      assert (spill_low_copy == {4{spill_pending_low}} && spill_high_copy == {4{spill_pending_high}})
        else $error("kept spill lane copies differ from the pending spill");
  end
`endif


  assign purge     = |purge_valid;
  assign purge_key = purge_valid[0] ? {2'd0, purge_peer[0]} : purge_valid[1] ? {2'd1, purge_peer[1]} : purge_valid[2] ? {2'd2, purge_peer[2]} : {2'd3, purge_peer[3]};

  rmp_reorder_tags u_tags (
    .clk           (clk),
    .rst_n         (unit_reset_n[4]),
    .scan_en       (scan_en),
    .low_needing   (lane_needing[0]),
    .high_needing  (lane_needing[1]),
    .low_available (low_available),
    .low_index     (low_index),
    .high_available(high_available),
    .high_index    (high_index),
    .low_own       (low_own),
    .low_own_index (low_own_index),
    .high_own      (high_own),
    .high_own_index(high_own_index),
    .low_idle      (low_idle),
    .low_idle_index(low_idle_index),
    .low_busy      (low_busy),
    .low_busy_index(low_busy_index),
    .high_idle     (high_idle),
    .high_idle_index(high_idle_index),
    .high_busy     (high_busy),
    .high_busy_index(high_busy_index),
    .low_write     (low_write),
    .low_written   (low_written),
    .low_key       (low_key),
    .low_store     (low_store),
    .low_error     (low_error),
    .high_write    (high_write),
    .high_written  (high_written),
    .high_key      (high_key),
    .high_store    (high_store),
    .high_error    (high_error),
    .free_valid    (tag_free_valid),
    .free_index    (tag_free_index),
    .purge_valid   (purge),
    .purge_peer    (purge_key),
    .stored_valid  (stored_valid),
    .stored_index  (stored_index),
    .tag_stored    (tag_stored),
    .lookup_request(lookup_request),
    .lookup_key    (lookup_key),
    .lookup_grant  (lookup_grant),
    .lookup_done   (lookup_done),
    .lookup_index  (lookup_index),
    .lookup_match  (lookup_match),
    .lookup_store  (lookup_store),
    .lookup_error  (lookup_error)
  );

  // PAYLOAD MEMORY
  // A spill asks for its write while it is pending, so the lanes' tag writes
  // stay off the write choice. Its port registers the tag index at the end
  // of that cycle, and the write stage takes it in the next at the earliest.
  logic [7:0]      write_request;
  logic [7:0][5:0] write_index;
  logic [3:0]      read_request;
  logic [3:0][5:0] read_index;
  logic [3:0]      read_grant;
  logic [511:0]    memory_data_n;

  assign write_request = exit_writing | spill_blocked;

  assign write_index = exit_index;

  rmp_reorder_memory u_memory (
    .clk            (clk),
    .rst_n          (unit_reset_n[5]),
    .scan_en        (scan_en),
    .write_request  (write_request),
    .write_ready    (exit_writing),
    .write_index    (write_index),
    .write_payload_n(exit_payload_n),
    .write_done     (write_done),
    .stored_valid   (stored_valid),
    .stored_index   (stored_index),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_grant     (read_grant),
    .read_data_n    (memory_data_n)
  );

  assign stored_select = 64'd1 << stored_index;

  // DELIVERY ORDER AND EGRESS
  logic [3:0]      push_valid;
  logic [3:0][2:0] push_slot;
  logic [3:0]      spill_mark;
  logic [3:0]      walker_finished;

  for (genvar channel = 0; channel < 4; channel++) begin : g_walker
    logic        west_here;
    logic        east_here;
    logic        abort_here;
    logic        push_abort;
    logic [5:0]  push_peer;
    logic [15:0] push_sequence;
    logic [5:0]  push_count;
    logic        push_store;
    logic        push_error;
    logic        push_register;
    logic [2:0]  pending;

    assign west_here  = lane_select[0][channel];
    assign east_here  = lane_select[1][channel];
    assign abort_here = abort_select[channel];

    assign push_valid[channel] = (west_here & lane_deliver[0]) | (east_here & lane_deliver[1]) | abort_here;
    assign push_abort          = abort_here;

    always_comb begin
      if (abort_here) begin
        push_peer     = abort_unit_peer;
        push_sequence = abort_first;
        push_count    = abort_errors;
        push_store    = 1'b0;
        push_error    = 1'b0;
        push_register = 1'b0;
      end else if (east_here) begin
        push_peer     = lane_peer[1];
        push_sequence = lane_sequence[1];
        push_count    = {1'b0, lane_run[1]};
        push_store    = lane_store[1];
        push_error    = lane_error[1];
        push_register = lane_kept[1];
      end else begin
        push_peer     = lane_peer[0];
        push_sequence = lane_sequence[0];
        push_count    = {1'b0, lane_run[0]};
        push_store    = lane_store[0];
        push_error    = lane_error[0];
        push_register = lane_kept[0];
      end
    end

    assign spill_mark[channel] = spill_select[channel] | spill_select[channel + 4];
    assign pending = {1'b0, lane_pending[0][channel]} + {1'b0, lane_pending[1][channel]} + 3'(west_reads[channel]) + 3'(east_reads[channel]) + 3'(abort_busy & (abort_unit_channel == 2'(channel)));

    rmp_reorder_walker u_walker (
      .clk              (clk),
      .rst_n            (walker_reset_n[channel]),
      .scan_en          (scan_en),
      .push_valid       (push_valid[channel]),
      .push_abort       (push_abort),
      .push_peer        (push_peer),
      .push_sequence    (push_sequence),
      .push_count       (push_count),
      .push_store       (push_store),
      .push_error       (push_error),
      .push_register    (push_register),
      .push_east        (east_here),
      .push_slot        (push_slot[channel]),
      .pending          (pending),
      .room             (room[channel]),
      .spill_valid      (spill_mark[channel]),
      .spill_slot       (spill_pending_slot),
      .spill_index      (spill_pending_index),
      .lookup_request   (lookup_request[channel]),
      .lookup_key       (lookup_key[channel]),
      .lookup_grant     (lookup_grant[channel]),
      .lookup_done      (lookup_done[channel]),
      .lookup_index     (lookup_index),
      .lookup_match     (lookup_match),
      .lookup_store     (lookup_store),
      .lookup_error     (lookup_error),
      .free_valid       (tag_free_valid[channel]),
      .free_index       (tag_free_index[channel]),
      .purge_valid      (purge_valid[channel]),
      .purge_peer       (purge_peer[channel]),
      .finished         (walker_finished[channel]),
      .read_request     (read_request[channel]),
      .read_index       (read_index[channel]),
      .read_grant       (read_grant[channel]),
      .tag_stored       (tag_stored),
      .stored_valid     (stored_valid),
      .stored_select    (stored_select),
      .memory_data_n    (memory_data_n),
      .west_delivered   (exit_delivered[channel] & ~spill_blocked[channel]),
      .east_delivered   (exit_delivered[channel + 4] & ~spill_blocked[channel + 4]),
      .west_payload_n   (exit_payload_n[channel]),
      .east_payload_n   (exit_payload_n[channel + 4]),
      .next_west        (next_copy[channel]),
      .next_east        (next_copy[channel + 4]),
      .copy_west        (copied[channel]),
      .copy_east        (copied[channel + 4]),
      .delivery_valid   (delivery_valid[channel]),
      .delivery_open    (delivery_open[2*channel +: 2]),
      .delivery_kind    (delivery_kind[2*channel +: 2]),
      .delivery_peer    (delivery_peer[6*channel +: 6]),
      .delivery_sequence(delivery_sequence[16*channel +: 16]),
      .delivery_cause   (delivery_cause[2*channel +: 2]),
      .delivery_store   (delivery_store[channel]),
      .delivery_data    (delivery_data[512*channel +: 512])
    );

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (reset_n && reset_seen && u_walker.direct_move)
        assert (u_walker.east_select == {8{u_walker.head_east}} && u_walker.west_select == {8{~u_walker.head_east}})
          else $error("walker copy select differs from the port's exit on channel %0d", channel);
    end
`endif
  end

  assign abort_finished = |walker_finished;

  // PORTS
  for (genvar port = 0; port < 8; port++) begin : g_port
    localparam int LANE    = port / 4;
    localparam int CHANNEL = port % 4;

    logic decided;

    // A frame without payload left its register at the pick.
    assign decided = lane_select[LANE][CHANNEL] & ~lane_store[LANE] & ~lane_error[LANE];

    rmp_reorder_port #(
      .CHANNEL(CHANNEL)
    ) u_port (
      .clk           (clk),
      .rst_n         (port_reset_n[port]),
      .scan_en       (scan_en),
      .enable        (running),
      .beat_valid    (in_frame_valid[port]),
      .beat_last     (in_frame_last[port]),
      .beat_usable   (in_frame_usable[port]),
      .beat_data     (in_frame_data[128*port +: 128]),
      .dropped       (skid_dropped[port]),
      .waiting       (frame_waiting[port]),
      .peer          (frame_peer[port]),
      .pick          (frame_pick[port]),
      .picked_session (picked_session[port]),
      .picked_sequence(picked_sequence[port]),
      .picked_store   (picked_store[port]),
      .picked_error   (picked_error[port]),
      .decided       (decided),
      .deliver       (lane_kept[LANE]),
      .hold          (lane_written[LANE]),
      .deliver_slot  (push_slot[CHANNEL]),
      .hold_index    (lane_tag_index[LANE]),
      .exit_delivered(exit_delivered[port]),
      .exit_writing  (exit_writing[port]),
      .exit_slot     (exit_slot[port]),
      .exit_index    (exit_index[port]),
      .exit_peer     (exit_peer[port]),
      .exit_sequence (exit_sequence[port]),
      .exit_payload_n(exit_payload_n[port]),
      .spill_wanted  (spill_wanted[port]),
      .copied        (copied[port]),
      .written       (write_done[port]),
      .spill         (spill_select[port]),
      .spill_index   (spill_index)
    );
  end

  // RESPONSE TIMEOUT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]     response_timeout;  // the tick uses a quarter of it
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]      timer_sent;
  logic [3:0][5:0] timer_sent_peer;
  logic [3:0][5:0] timer_advance;
  logic [3:0][5:0] timer_advance_peer;
  logic [3:0]      timer_clear;
  logic [3:0][5:0] timer_clear_peer;

  for (genvar channel = 0; channel < 4; channel++) begin : g_event
    logic west_here;
    logic east_here;
    logic abort_here;
    logic open_here;

    assign west_here  = lane_select[0][channel];
    assign east_here  = lane_select[1][channel];
    assign abort_here = abort_select[channel];
    assign open_here  = open_presented & (open_unit_channel == 2'(channel));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        timer_sent[channel]    <= 1'b0;
        timer_advance[channel] <= 6'd0;
        timer_clear[channel]   <= 1'b0;
      end else begin
        timer_sent[channel]    <= sent_valid[channel];
        timer_advance[channel] <= west_here ? lane_advance[0] : east_here ? lane_advance[1] : 6'd0;
        timer_clear[channel]   <= abort_here | open_here;
      end
    end

    always_ff @(posedge clk) begin
      timer_sent_peer[channel]    <= sent_peer[6*channel +: 6];
      timer_advance_peer[channel] <= east_here ? lane_peer[1] : lane_peer[0];
      timer_clear_peer[channel]   <= abort_here ? abort_unit_peer : open_unit_peer;
    end

    assign owed_valid[channel]       = (west_here & lane_owed[0]) | (east_here & lane_owed[1]);
    assign owed_peer[6*channel +: 6] = east_here ? lane_peer[1] : lane_peer[0];
  end

  rmp_reorder_timer u_timer (
    .clk            (clk),
    .rst_n          (unit_reset_n[6]),
    .scan_en        (scan_en),
    .tick_period    (response_timeout[15:2]),
    .sent_valid     (timer_sent),
    .sent_peer      (timer_sent_peer),
    .advance_count  (timer_advance),
    .advance_peer   (timer_advance_peer),
    .clear_valid    (timer_clear),
    .clear_peer     (timer_clear_peer),
    .timeout_valid  (timeout_valid),
    .timeout_channel(timeout_channel),
    .timeout_peer   (timeout_peer)
  );

  // REGISTERS
  logic [9:0] drops;

  always_ff @(posedge clk) begin
    if (!reset_n)
      drops <= 10'd0;
    else
      drops <= {skid_dropped, lane_drop[1], lane_drop[0]};
  end

  rmp_reorder_regs u_regs (
    .clk             (clk),
    .rst_n           (unit_reset_n[7]),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .response_timeout(response_timeout),
    .drops           (drops),
    .aborted         (abort_accepted)
  );

endmodule
