// Replay engine of a port: ack matching, loss detection, timeout scan and the resend queue.
module rmp_replay_engine (
  input  logic         clk,
  input  logic         tx_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         partner_pin_valid,
  input  logic [5:0]   partner_pin_peer,
  input  logic [7:0]   partner_pin_session,
  input  logic [15:0]  partner_pin_seq,
  input  logic [31:0]  partner_pin_map,
  input  logic         partner_valid,
  input  logic         own_valid,
  input  logic [5:0]   own_peer,
  input  logic [7:0]   own_session,
  input  logic [15:0]  own_seq,
  input  logic [31:0]  own_map,
  input  logic         abort_valid,
  input  logic [5:0]   abort_peer,
  input  logic [7:0]   abort_session,
  input  logic         send_valid,
  input  logic         send_first,
  input  logic [6:0]   send_slot,
  input  logic [5:0]   send_peer,
  input  logic [7:0]   send_session,
  input  logic [15:0]  send_seq,
  input  logic [3:0]   send_sends,
  input  logic         send_long,
  input  logic [15:0]  send_time,
  output logic         resend_valid,
  output logic         resend_live,
  output logic [6:0]   resend_slot,
  output logic         resend_bank,
  output logic [7:0]   resend_base,
  output logic [3:0]   resend_sends,
  output logic         resend_long,
  output logic         resend_timeout,
  output logic [5:0]   resend_peer,
  output logic [7:0]   resend_session,
  output logic [15:0]  resend_seq,
  input  logic         resend_pop,
  output logic [101:0] slot_busy,
  output logic [15:0]  now,
  input  logic [15:0]  retry_timeout,
  input  logic [3:0]   retry_limit,
  output logic         exhausted_valid,
  output logic [5:0]   exhausted_peer,
  output logic [7:0]   exhausted_session,
  output logic [6:0]   free_slots
);

  localparam int SLOTS         = 102;
  localparam int QUEUE_ENTRIES = 4;

  // RECORD CHOICE
  // The partner's record is applied in the cycle after it reaches the pins.
  // The own record always waits in waiting_* first and is applied in the
  // next cycle, or in the one after when a partner record takes that cycle.
  // Records of one port are at least three cycles apart, so waiting_* is free
  // again before the next one.
  logic        waiting_valid;
  logic [5:0]  waiting_peer;
  logic [7:0]  waiting_session;
  logic [15:0] waiting_seq;
  logic [31:0] waiting_map;
  logic        waiting_clk;
  logic        waiting_next_valid;
  logic [5:0]  waiting_next_peer;
  logic [7:0]  waiting_next_session;
  logic [15:0] waiting_next_seq;
  logic [31:0] waiting_next_map;

  assign waiting_next_valid   = own_valid | (waiting_valid & partner_valid);
  assign waiting_next_peer    = own_valid ? own_peer : waiting_peer;
  assign waiting_next_session = own_valid ? own_session : waiting_session;
  assign waiting_next_seq     = own_valid ? own_seq : waiting_seq;
  assign waiting_next_map     = own_valid ? own_map : waiting_map;

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting_valid <= 1'b0;
    else
      waiting_valid <= waiting_next_valid;
  end

  rmp_clock_gate u_waiting_gate (
    .clk        (clk),
    .enable     (own_valid),
    .test_enable(scan_en),
    .gated_clk  (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_peer    <= own_peer;
    waiting_session <= own_session;
    waiting_seq     <= own_seq;
    waiting_map     <= own_map;
  end

  // The choice between the partner record at the pins and the next waiting
  // record is made a cycle early and registered, because the matcher's fanout
  // to every slot leaves no time for the select in the cycle of the match.
  // These flops replace the partner record's input register.
  logic        record_valid;
  logic [5:0]  record_peer;
  logic [7:0]  record_session;
  logic [15:0] record_ack;
  logic [31:0] record_map;

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else
      record_valid <= partner_pin_valid | waiting_next_valid;
  end

  always_ff @(posedge clk) begin
    record_peer    <= partner_pin_valid ? partner_pin_peer : waiting_next_peer;
    record_session <= partner_pin_valid ? partner_pin_session : waiting_next_session;
    record_ack     <= partner_pin_valid ? partner_pin_seq : waiting_next_seq;
    record_map     <= partner_pin_valid ? partner_pin_map : waiting_next_map;
  end

  // SLOT TAGS
  logic [SLOTS-1:0]       valid;
  logic [SLOTS-1:0][5:0]  peer;
  logic [SLOTS-1:0][7:0]  session;
  logic [SLOTS-1:0][15:0] window;
  logic [SLOTS-1:0]       resent;
  logic [SLOTS-1:0]       missing;
  logic [SLOTS-1:0]       queued;
  logic [SLOTS-1:0]       exhausted;
  logic [SLOTS-1:0]       generation;
  logic [SLOTS-1:0]       release_slots;
  logic [SLOTS-1:0]       hit;
  logic [SLOTS-1:0]       first;
  logic [31:0]            rotated_map;
  logic [SLOTS-1:0]       set_missing;
  logic                   queue_push;
  logic                   exhaust;
  logic [6:0]             decide_slot;

  rmp_slot_tags #(
    .SLOTS(SLOTS)
  ) u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .allocate_valid  (send_valid & send_first),
    .allocate_slot   (send_slot),
    .allocate_peer   (send_peer),
    .allocate_session(send_session),
    .allocate_window (send_seq + 16'd32),
    .resent_valid    (send_valid & !send_first),
    .resent_slot     (send_slot),
    .release_slots   (release_slots),
    .abort_valid     (abort_valid),
    .abort_peer      (abort_peer),
    .abort_session   (abort_session),
    .set_missing     (set_missing),
    .queue_valid     (queue_push),
    .queue_slot      (decide_slot),
    .exhaust_valid   (exhaust),
    .exhaust_slot    (decide_slot),
    .valid           (valid),
    .peer            (peer),
    .session         (session),
    .window          (window),
    .resent          (resent),
    .missing         (missing),
    .queued          (queued),
    .exhausted       (exhausted),
    .generation      (generation)
  );

  assign slot_busy = valid;

  // ACK MATCH
  rmp_ack_matcher #(
    .SLOTS(SLOTS)
  ) u_matcher (
    .record_valid  (record_valid),
    .record_peer   (record_peer),
    .record_session(record_session),
    .record_ack    (record_ack),
    .record_map    (record_map),
    .slot_valid    (valid),
    .slot_peer     (peer),
    .slot_session  (session),
    .slot_window   (window),
    .slot_resent   (resent),
    .slot_exhausted(exhausted),
    .release_slots (release_slots),
    .hit           (hit),
    .first         (first),
    .rotated_map   (rotated_map)
  );

  // LOSS DETECTION
  // A tag holds its sequence plus 32, which leaves bits 4:0 as they are
  logic [SLOTS-1:0][4:0] slot_sequence;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_sequence
    assign slot_sequence[slot] = window[slot][4:0];
  end

  rmp_loss_detect #(
    .SLOTS(SLOTS)
  ) u_loss (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_peer  (record_peer),
    .record_ack   (record_ack[6:0]),
    .rotated_map  (rotated_map),
    .hit          (hit),
    .first        (first),
    .slot_sequence(slot_sequence),
    .abort_valid  (abort_valid),
    .abort_peer   (abort_peer),
    .set_missing  (set_missing)
  );

  // DESCRIPTORS
  // Written on tx_clk with every send, read on core_clk by the scan.
  logic [63:0] write_descriptor;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_descriptor;  // bits 63:51 unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  scan_slot;

  assign write_descriptor = {13'd0, send_seq, send_session, send_peer, send_long, send_sends, send_time};

  rmp_regfile_128x64 u_descriptors (
    .write_clk    (tx_clk),
    .write_enable (send_valid),
    .write_address(send_slot),
    .write_data   (write_descriptor),
    .read_clk     (clk),
    .read_enable  (1'b1),
    .read_address (scan_slot),
    .read_data    (read_descriptor)
  );

  // CLOCK
  always_ff @(posedge clk) begin
    if (!rst_n)
      now <= '0;
    else
      now <= now + 16'd1;
  end

  // SCAN, PICK
  // Slots marked missing are picked first, at most one in the pipeline at a
  // time; otherwise the scan walks every slot in turn. A descriptor written
  // while its read is in the pipeline is stale, so that slot is passed over.
  logic [SLOTS-1:0] missing_ready;
  logic             missing_found;
  logic [6:0]       missing_slot;
  logic [6:0]       walk_slot;
  logic             pick_missing;
  logic             read_missing;
  logic             read_stale;
  logic [6:0]       read_slot;
  logic             decide_missing;
  logic             refused;
  logic             read_void;
  logic             decide_void;

  assign missing_ready = valid & missing & ~queued & ~exhausted;

  rmp_first_set #(
    .WIDTH(SLOTS)
  ) u_first_missing (
    .bits (missing_ready),
    .found(missing_found),
    .index(missing_slot)
  );

  assign pick_missing = missing_found & !read_missing & !decide_missing;
  assign scan_slot    = pick_missing ? missing_slot : walk_slot;

  // A due slot that the full resend queue refuses sends the walk back to it.
  // Walking on would leave it for a whole lap, in which the lower slots fall
  // due again and fill the queue ahead of it. The two walk reads already
  // behind it in the pipeline are void, so that none of them can move the
  // walk past the refused slot; the walk reads them again after it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_slot <= '0;
    else if (refused)
      walk_slot <= decide_slot;
    else if (!pick_missing)
      walk_slot <= (walk_slot == 7'(SLOTS - 1)) ? 7'd0 : walk_slot + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_missing <= 1'b0;
      read_stale   <= 1'b0;
      read_void    <= 1'b0;
    end else begin
      read_missing <= pick_missing;
      read_stale   <= send_valid & (send_slot == scan_slot);
      read_void    <= refused & !pick_missing;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= scan_slot;
  end

  // SCAN, AGE
  logic [15:0] age;
  logic        timed_out;
  logic        decide_stale;
  logic        decide_timed_out;
  logic [3:0]  decide_sends;
  logic        decide_long;
  logic [5:0]  decide_peer;
  logic [7:0]  decide_session;
  logic [15:0] decide_seq;

  assign age       = now - read_descriptor[15:0];
  assign timed_out = age >= retry_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_missing <= 1'b0;
      decide_stale   <= 1'b0;
      decide_void    <= 1'b0;
    end else begin
      decide_missing <= read_missing;
      decide_stale   <= read_stale | (send_valid & (send_slot == read_slot));
      decide_void    <= read_void | (refused & !read_missing);
    end
  end

  always_ff @(posedge clk) begin
    decide_slot      <= read_slot;
    decide_timed_out <= timed_out;
    decide_sends     <= read_descriptor[19:16];
    decide_long      <= read_descriptor[20];
    decide_peer      <= read_descriptor[26:21];
    decide_session   <= read_descriptor[34:27];
    decide_seq       <= read_descriptor[50:35];
  end

  // SCAN, DECISION
  // A slot whose frame has been sent RETRY_LIMIT times is not resent again:
  // it is reported and keeps its tag until the abort of its peer frees it.
  logic       stale;
  logic       due;
  logic [2:0] queue_count;
  logic       queue_full;

  assign stale      = decide_stale | (send_valid & (send_slot == decide_slot));
  assign due        = valid[decide_slot] & !queued[decide_slot] & !exhausted[decide_slot] & !stale
                    & !decide_void & (missing[decide_slot] | decide_timed_out);
  assign exhaust    = due & (decide_sends >= retry_limit);
  assign queue_full = queue_count == 3'(QUEUE_ENTRIES);
  assign queue_push = due & !exhaust & !queue_full;
  assign refused    = due & !exhaust & queue_full & !decide_missing;

  always_ff @(posedge clk) begin
    if (!rst_n)
      exhausted_valid <= 1'b0;
    else
      exhausted_valid <= exhaust;
  end

  always_ff @(posedge clk) begin
    exhausted_peer    <= decide_peer;
    exhausted_session <= decide_session;
  end

  // RESEND QUEUE
  // Entries carry the slot's replay buffer location, so that a resend can
  // read its first beat in the cycle it starts.
  localparam int ENTRY_BITS = 53;

  logic       decide_bank;
  logic [7:0] decide_base;

  rmp_slot_address u_decide_address (
    .slot(decide_slot),
    .bank(decide_bank),
    .base(decide_base)
  );

  wire [QUEUE_ENTRIES-1:0][ENTRY_BITS-1:0] queue_entries;
  logic [1:0]                               queue_write;
  logic [1:0]                               queue_read;
  logic [ENTRY_BITS-1:0]                    queue_head;
  logic                                     resend_generation;

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_queue
    localparam logic [1:0] INDEX = entry;

    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    rmp_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_push && queue_write == INDEX),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {decide_seq, decide_session, decide_peer, decide_timed_out & !missing[decide_slot],
                 decide_long, decide_sends, decide_slot, decide_bank, decide_base, generation[decide_slot]};
    end

    assign queue_entries[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (resend_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(resend_pop);
    end
  end

  assign queue_head = queue_entries[queue_read];

  assign {resend_seq, resend_session, resend_peer, resend_timeout, resend_long, resend_sends, resend_slot,
          resend_bank, resend_base, resend_generation} = queue_head;

  // Both flags are registered from the same cycle, so the transmit side never
  // sees a new head with the state of the old one. A slot freed or taken
  // again after it was queued shows as not live and is dropped from the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_valid <= 1'b0;
      resend_live  <= 1'b0;
    end else begin
      resend_valid <= queue_count != 3'd0;
      resend_live  <= valid[resend_slot] & queued[resend_slot] & (generation[resend_slot] == resend_generation);
    end
  end

  // FREE SLOT COUNT
  localparam int GROUPS     = 6;
  localparam int GROUP_SIZE = SLOTS / GROUPS;

  logic [GROUPS-1:0][4:0] group_count;
  logic [GROUPS-1:0][4:0] group_busy;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = '0;
      for (int slot = 0; slot < GROUP_SIZE; slot++)
        group_count[group] = group_count[group] + 5'(valid[group * GROUP_SIZE + slot]);
    end
  end

  always_ff @(posedge clk) begin
    group_busy <= group_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_slots <= 7'(SLOTS);
    else
      free_slots <= 7'(SLOTS) - 7'(group_busy[0]) - 7'(group_busy[1]) - 7'(group_busy[2])
                  - 7'(group_busy[3]) - 7'(group_busy[4]) - 7'(group_busy[5]);
  end

  // ACK LATENCY CHECKS
`ifndef SYNTHESIS
  // Power-up state is random in simulation, so the synchronized reset can read high, and a
  // gate-level top can give the clock an edge, before the reset input has been seen
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  logic [SLOTS-1:0] partner_released;

  always @(posedge clk) begin
    partner_released <= (rst_n && partner_valid) ? release_slots : '0;
  end

  // A dn_ack record registered at the input is applied in the next cycle
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((valid & partner_released) == '0)
        else $error("partner ack record not applied in the cycle after its input register");
      assert (!(own_valid && waiting_valid && partner_valid))
        else $error("own ack record overwritten before it was applied");
      assert (!(resend_pop && !resend_valid))
        else $error("pop of an empty resend queue");
    end
  end
`endif

endmodule
