// Delivery order list of one host channel and the walk that hands its frames to the egress.
module rmp_reorder_walker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // LIST ENTRIES
  input  logic              push_valid,
  input  logic              push_abort,
  input  logic [5:0]        push_peer,
  input  logic [15:0]       push_sequence,
  input  logic [5:0]        push_count,      // held run after an arrival, or errors of an abort
  input  logic              push_store,
  input  logic              push_error,
  input  logic              push_register,   // the first frame waits in its frame register
  input  logic              push_east,
  output logic [2:0]        push_slot,
  input  logic [2:0]        pending,         // decisions of this channel that may still push
  output logic              room,
  input  logic              spill_valid,
  input  logic [2:0]        spill_slot,
  input  logic [5:0]        spill_index,

  // TAGS
  output logic              lookup_request,
  output logic [21:0]       lookup_key,      // {peer, sequence}
  input  logic              lookup_grant,
  input  logic              lookup_done,     // answer to this walker, the cycle after its grant
  input  logic [5:0]        lookup_index,
  input  logic [63:0]       lookup_match,
  input  logic              lookup_store,
  input  logic              lookup_error,
  output logic              free_valid,
  output logic [5:0]        free_index,
  output logic              purge_valid,
  output logic [5:0]        purge_peer,
  output logic              finished,

  // PAYLOAD MEMORY
  output logic              read_request,
  output logic [5:0]        read_index,
  input  logic              read_grant,
  input  logic [63:0]       tag_stored,
  input  logic              stored_valid,    // a payload reaches the macros in this cycle
  input  logic [63:0]       stored_select,   // its tag, one-hot
  input  logic [511:0]      memory_data_n,   // inverted

  // FRAME REGISTERS
  input  logic              west_delivered,  // the port's oldest payload waits for this walker
  input  logic              east_delivered,
  input  logic [511:0]      west_payload_n,  // each port's oldest payload, inverted
  input  logic [511:0]      east_payload_n,
  output logic              next_west,       // the head waits for this port's oldest payload
  output logic              next_east,
  output logic              copy_west,
  output logic              copy_east,

  // EGRESS
  output logic              delivery_valid,
  input  logic [1:0]        delivery_open,   // {last data beat, header} open at the egress
  output logic [1:0]        delivery_kind,
  output logic [5:0]        delivery_peer,
  output logic [15:0]       delivery_sequence,
  output logic [1:0]        delivery_cause,
  output logic              delivery_store,
  output logic [511:0]      delivery_data
);

  localparam int DEPTH = 8;

  localparam logic [2:0] FRAME_TAG      = 3'd1;  // held in a tag, payload in the macros
  localparam logic [2:0] FRAME_PLAIN    = 3'd2;  // store done or peer error, no payload
  localparam logic [2:0] FRAME_ERROR    = 3'd3;  // abort error
  localparam logic [2:0] FRAME_MARKER   = 3'd4;  // end of an abort, nothing delivered

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  localparam logic [1:0] CAUSE_ABORTED = 2'd2;

  // LIST
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [32:0]      entry [DEPTH];
  logic [DEPTH-1:0] spilled;
  logic [DEPTH-1:0] spilled_next;
  logic [5:0]       spill_tag [DEPTH];
  logic [32:0]      push_fields;
  logic             list_pop;

  assign push_slot   = write_pointer;
  assign push_fields = {push_east, push_register, push_error, push_store, push_abort, push_count, push_sequence, push_peer};

  // Room is decided a cycle ahead, leaving space for a pick in between.
  always_ff @(posedge clk) begin
    if (!rst_n)
      room <= 1'b0;
    else
      room <= {1'b0, count} + {2'd0, pending} + 5'd2 <= 5'(DEPTH);
  end

  // Both steps are prepared, so the late push and pop only select.
  logic [3:0] count_up;
  logic [3:0] count_down;

  assign count_up   = count + 4'd1;
  assign count_down = count - 4'd1;
  assign count_next = (push_valid == list_pop) ? count : push_valid ? count_up : count_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push_valid)
        write_pointer <= write_pointer + 3'd1;
      if (list_pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count_next;
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clock;
    logic        written;
    logic        marked;
    logic        tag_clock;
    logic [32:0] fields;
    logic [5:0]  index;

    assign written = push_valid & (write_pointer == 3'(slot));
    assign marked  = spill_valid & (spill_slot == 3'(slot));

    rmp_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (written),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fields <= push_fields;
    end

    assign entry[slot] = fields;

    assign spilled_next[slot] = ~written & (marked | spilled[slot]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        spilled[slot] <= 1'b0;
      else
        spilled[slot] <= spilled_next[slot];
    end

    rmp_clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (marked),
      .test_enable(scan_en),
      .gated_clk  (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      index <= spill_index;
    end

    assign spill_tag[slot] = index;
  end

  // READ SELECTS
  // The read pointer and the entry after it are also kept one-hot, each in
  // its own register, and the list counts of zero and one as flags, so the
  // head muxes start from flops without a pointer decode.
  logic [DEPTH-1:0] read_here;
  logic [DEPTH-1:0] read_after;
  logic             count_zero;
  logic             count_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_here  <= DEPTH'(1);
      read_after <= DEPTH'(2);
      count_zero <= 1'b1;
      count_one  <= 1'b0;
    end else begin
      if (list_pop) begin
        read_here  <= {read_here[DEPTH-2:0], read_here[DEPTH-1]};
        read_after <= {read_after[DEPTH-2:0], read_after[DEPTH-1]};
      end
      count_zero <= count_next == 4'd0;
      count_one  <= count_next == 4'd1;
    end
  end

  logic [32:0] entry_here;
  logic [32:0] entry_after;
  logic        spilled_here;
  logic        spilled_after;
  logic [5:0]  tag_here;

  always_comb begin
    entry_here    = '0;
    entry_after   = '0;
    spilled_here  = 1'b0;
    spilled_after = 1'b0;
    tag_here      = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      entry_here    = entry_here | (entry[slot] & {33{read_here[slot]}});
      entry_after   = entry_after | (entry[slot] & {33{read_after[slot]}});
      spilled_here  = spilled_here | (spilled_next[slot] & read_here[slot]);
      spilled_after = spilled_after | (spilled_next[slot] & read_after[slot]);
      tag_here      = tag_here | (spill_tag[slot] & {6{read_here[slot]}});
    end
  end

  // HEAD ENTRY
  // The head is a register loaded with the entry that the pointers will
  // select next, so the walk does not start from the list read mux.
  logic [32:0] head;
  logic [32:0] head_same;
  logic [32:0] head_next;
  logic [5:0]  head_peer;
  logic [15:0] head_sequence;
  logic [5:0]  head_count;
  logic        head_abort;
  logic        head_store;
  logic        head_error;
  logic        head_register;
  logic        head_east;
  logic        head_spilled;
  logic [5:0]  head_index;

  assign head_same = count_zero ? push_fields : entry_here;
  assign head_next = count_one ? push_fields : entry_after;

  // The spill mark of the head is registered the same way, from the marks
  // that land at the end of this cycle.
  logic [32:0] head_load;
  logic        head_spilled_load;

  assign head_load         = list_pop ? head_next : head_same;
  assign head_spilled_load = list_pop ? spilled_after : spilled_here;

  always_ff @(posedge clk) begin
    head         <= head_load;
    head_spilled <= head_spilled_load;
  end

  assign head_peer     = head[5:0];
  assign head_sequence = head[21:6];
  assign head_count    = head[27:22];
  assign head_abort    = head[28];
  assign head_store    = head[29];
  assign head_error    = head[30];
  assign head_register = head[31];
  assign head_east     = head[32];
  assign head_index    = tag_here;

  // FRAME GENERATION
  // An entry gives its frames one at a time: an arrival and then its held run,
  // or the errors of an abort and then a marker that ends it. An arrival whose
  // payload still waits in its frame register goes straight to presentation
  // once the stages ahead of it are empty, and the first frame of its run
  // enters the lookup in the same cycle, so a run follows without a gap.
  // A spilled arrival carries its tag and needs no lookup.
  logic [5:0]  position;
  logic        generate_valid;
  logic        generate_last;
  logic        generate_move;
  logic [2:0]  generate_frame;
  logic        direct;
  logic        direct_move;
  logic        pair_move;
  logic        first_load;
  logic        first_valid;
  logic        first_found;
  logic        first_indexed;
  logic [2:0]  first_frame;
  logic        first_move;
  logic        second_valid;
  logic        second_move;
  logic        present_valid;
  logic        pop;
  logic        lookup_answer;

  assign generate_valid = count != 4'd0;
  assign generate_last  = position == head_count;
  assign direct         = ~head_abort & (position == 6'd0) & head_register & ~head_spilled;
  assign direct_move    = generate_valid & direct & ~first_valid & ~second_valid & (~present_valid | pop) & (head_east ? east_delivered : west_delivered);
  assign pair_move      = direct_move & (head_count != 6'd0);
  assign lookup_answer  = lookup_done & ~first_found;
  assign first_move     = first_valid & ~second_valid & ((first_frame != FRAME_TAG) | first_indexed | first_found | lookup_answer);
  assign generate_move  = generate_valid & ~direct & (~first_valid | first_move);
  assign first_load     = generate_move | pair_move;
  assign list_pop       = (generate_move & generate_last) | (direct_move & (head_count <= 6'd1));

  always_comb begin
    if (head_abort)
      generate_frame = generate_last ? FRAME_MARKER : FRAME_ERROR;
    else if (position == 6'd0 && !head_register)
      generate_frame = FRAME_PLAIN;
    else
      generate_frame = FRAME_TAG;
  end

  assign copy_west = direct_move & ~head_east;
  assign copy_east = direct_move & head_east;

  logic [5:0] position_next;

  always_comb begin
    if (list_pop)
      position_next = 6'd0;
    else if (pair_move)
      position_next = 6'd2;
    else if (generate_move)
      position_next = position + 6'd1;
    else
      position_next = position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      position <= 6'd0;
    else
      position <= position_next;
  end

  // NEXT COPY
  // Whether the head will wait for a frame register's payload is registered
  // from the next state, because the spill choice across all ports starts
  // from it.
  // Both outcomes of the direct copy are prepared, so the copy decides last.
  // Without the copy the head stays, and with it the head pops only when no
  // run follows, because a run fills the first stage.
  logic       first_valid_next;
  logic       second_valid_next;
  logic       next_ready;
  logic       stay_ready;
  logic       pop_ready;

  assign stay_ready = ~(generate_valid & ~direct) & (~second_valid | second_move) & (position == 6'd0) & (push_valid | ~count_zero) & ~head_same[28] & head_same[31] & ~spilled_here;
  assign pop_ready  = (head_count == 6'd0) & (push_valid | ~(count_zero | count_one)) & ~head_next[28] & head_next[31] & ~spilled_after;
  assign next_ready = ~first_valid & (direct_move ? pop_ready : stay_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_west <= 1'b0;
      next_east <= 1'b0;
    end else begin
      next_west <= next_ready & ~head_load[32];
      next_east <= next_ready & head_load[32];
    end
  end

  // FIRST STAGE
  logic [5:0]  first_peer;
  logic [15:0] first_sequence;
  logic        first_store;
  logic        first_error;
  logic [5:0]  first_index;
  logic        first_clock;

  assign first_valid_next = first_load | (first_valid & ~first_move);

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= first_valid_next;
  end

  rmp_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(scan_en),
    .gated_clk  (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_frame    <= direct ? FRAME_TAG : generate_frame;
    first_peer     <= head_peer;
    first_sequence <= head_sequence + (direct ? 16'd1 : 16'(position));
    first_store    <= head_store;
    first_error    <= head_error;
    first_indexed  <= ~direct & ~head_abort & (position == 6'd0) & head_register;
    first_index    <= head_index;
  end

  // TAG LOOKUP
  // The lookup takes two cycles. Its answer moves the frame on at once, or
  // waits in the first stage while the second is taken.
  logic       asked;
  logic [5:0] found_index;
  logic       found_store;
  logic       found_error;
  logic       found_clock;

  // The request leaves a flop, because the tag table sits across the window
  // from the walkers. It is registered from the next state of its terms.
  logic lookup_wanted;
  logic tag_loaded;

  assign tag_loaded = direct | ((generate_frame == FRAME_TAG) & ~(~head_abort & (position == 6'd0) & head_register));

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_wanted <= 1'b0;
    else
      lookup_wanted <= first_valid_next & (first_load ? tag_loaded : (first_frame == FRAME_TAG) & ~first_indexed)
                     & ~((asked | lookup_grant) & ~lookup_done) & ~((first_found | lookup_done) & ~first_move);
  end

  assign lookup_request = lookup_wanted;
  assign lookup_key     = {first_peer, first_sequence};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asked       <= 1'b0;
      first_found <= 1'b0;
    end else begin
      asked       <= (asked | lookup_grant) & ~lookup_done;
      first_found <= (first_found | lookup_done) & ~first_move;
    end
  end

  rmp_clock_gate u_found_gate (
    .clk        (clk),
    .enable     (lookup_done),
    .test_enable(scan_en),
    .gated_clk  (found_clock)
  );

  always_ff @(posedge found_clock) begin
    found_index <= lookup_index;
    found_store <= lookup_store;
    found_error <= lookup_error;
  end

  // SECOND STAGE
  logic [2:0]  second_frame;
  logic [5:0]  second_peer;
  logic [15:0] second_sequence;
  logic        second_store;
  logic        second_error;
  logic [5:0]  second_index;
  logic        second_clock;
  logic        second_payload;  // the frame's payload is read from the macros
  logic [5:0]  loaded_index;
  logic [63:0] second_select;
  logic        second_stored;

  assign second_valid_next = first_move | (second_valid & ~second_move);

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= second_valid_next;
  end

  rmp_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (first_move),
    .test_enable(scan_en),
    .gated_clk  (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_frame    <= first_frame;
    second_peer     <= first_peer;
    second_sequence <= first_sequence;
    if (first_frame != FRAME_TAG) begin
      second_store   <= first_store;
      second_error   <= first_error;
      second_payload <= 1'b0;
    end else if (first_indexed) begin
      second_store   <= 1'b0;
      second_error   <= 1'b0;
      second_payload <= 1'b1;
    end else if (lookup_answer) begin
      second_store   <= lookup_store;
      second_error   <= lookup_error;
      second_payload <= ~lookup_store & ~lookup_error;
    end else begin
      second_store   <= found_store;
      second_error   <= found_error;
      second_payload <= ~found_store & ~found_error;
    end
    second_index <= loaded_index;
  end

  // The second stage's tag is also kept one-hot, so the stored test is an
  // AND-OR over flops and the read request needs no index mux.
  always_comb begin
    if (first_indexed)
      loaded_index = first_index;
    else if (lookup_answer)
      loaded_index = lookup_index;
    else
      loaded_index = found_index;
  end

  logic [63:0] found_select;

  always_ff @(posedge found_clock) begin
    found_select <= lookup_match;
  end

  logic [63:0] loaded_select;

  always_comb begin
    if (first_indexed)
      loaded_select = 64'd1 << first_index;
    else if (lookup_answer)
      loaded_select = lookup_match;
    else
      loaded_select = found_select;
  end

  always_ff @(posedge second_clock) begin
    second_select <= loaded_select;
  end

  // The stored test is registered for the frame that will be in the second
  // stage, so the read request starts from flops. The macro write of this
  // cycle is matched apart and ORed in the next, because the write itself
  // is decided late. A held tag is neither freed nor written again while
  // its frame waits here.
  logic        table_stored;
  logic        write_match;
  logic        wrote;

  // Both outcomes of the move are reduced first, so the move picks one bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_stored <= 1'b0;
      write_match  <= 1'b0;
      wrote        <= 1'b0;
    end else begin
      table_stored <= first_move ? |(tag_stored & loaded_select) : |(tag_stored & second_select);
      write_match  <= first_move ? |(stored_select & loaded_select) : |(stored_select & second_select);
      wrote        <= stored_valid;
    end
  end

  assign second_stored = table_stored | (wrote & write_match);

  // PRESENTATION
  // A payload held in the macros is read in the cycle that the record moves
  // up, so the data is registered before the egress sends its first data beat.
  // A payload in a frame register is copied as the record moves up, which
  // frees the register before the port's next frame but one arrives.
  logic [1:0]  present_kind;
  logic [5:0]  present_peer;
  logic [15:0] present_sequence;
  logic [1:0]  present_cause;
  logic        present_store;
  logic        second_ready;
  logic        second_marker;
  logic        present_load;
  logic        present_clock;

  assign pop            = present_valid & (delivery_open[1] | (delivery_open[0] & (present_kind != KIND_DATA)));
  assign second_ready   = second_valid & (~present_valid | pop);
  assign second_marker  = second_frame == FRAME_MARKER;
  assign read_request   = second_ready & second_payload & second_stored;
  assign read_index     = second_index;
  assign second_move    = second_ready & (~second_payload | read_grant);
  assign present_load   = (second_move & ~second_marker) | direct_move;

  // The tag is freed a cycle after its read, which keeps the read grant off
  // the tag table.
  always_ff @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else
      free_valid <= second_move & (second_frame == FRAME_TAG);
  end

  always_ff @(posedge clk) begin
    free_index <= second_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      finished <= 1'b0;
    else
      finished <= second_move & second_marker;
  end

  always_ff @(posedge clk) begin
    purge_peer <= second_peer;
  end

  assign purge_valid = finished;

  always_ff @(posedge clk) begin
    if (!rst_n)
      present_valid <= 1'b0;
    else
      present_valid <= present_load | (present_valid & ~pop);
  end

  rmp_clock_gate u_present_gate (
    .clk        (clk),
    .enable     (present_load),
    .test_enable(scan_en),
    .gated_clk  (present_clock)
  );

  always_ff @(posedge present_clock) begin
    if (direct_move) begin
      present_peer     <= head_peer;
      present_sequence <= head_sequence;
      present_store    <= 1'b0;
      present_cause    <= 2'd0;
      present_kind     <= KIND_DATA;
    end else begin
      present_peer     <= second_peer;
      present_sequence <= second_sequence;
      present_store    <= (second_frame == FRAME_ERROR) ? 1'b0 : second_store;
      present_cause    <= (second_frame == FRAME_ERROR) ? CAUSE_ABORTED : 2'd0;
      if (second_frame == FRAME_ERROR || second_error)
        present_kind <= KIND_ERROR;
      else if (second_store)
        present_kind <= KIND_STORE;
      else
        present_kind <= KIND_DATA;
    end
  end

  // PAYLOAD CAPTURE
  // The source to copy from is registered one-hot, from the macro read and
  // the next head, in eight copies each steering 64 bits. The keep
  // attribute stops synthesis from merging them. The payload is held
  // inverted, so the kit's inverted-output flops drive the egress with no
  // inverter behind them.
  logic         memory_capture;
  logic         register_capture;
  logic         capture_clock;
  logic [511:0] captured_n;  // inverted
  logic [7:0]   memory_select;
  logic [7:0]   east_select;
  logic [7:0]   west_select;

  assign register_capture = direct_move;

  always_ff @(posedge clk) begin
    if (!rst_n)
      memory_capture <= 1'b0;
    else
      memory_capture <= second_move & second_payload;
  end

  rmp_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (memory_capture | register_capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  for (genvar copy = 0; copy < 8; copy++) begin : g_capture
    (* keep *) always_ff @(posedge clk) begin
      memory_select[copy] <= second_move & second_payload;
      east_select[copy]   <= ~(second_move & second_payload) & head_load[32];
      west_select[copy]   <= ~(second_move & second_payload) & ~head_load[32];
    end

    always_ff @(posedge capture_clock) begin
      captured_n[64*copy +: 64] <= ~((~memory_data_n[64*copy +: 64] & {64{memory_select[copy]}})
                                   | (~east_payload_n[64*copy +: 64] & {64{east_select[copy]}})
                                   | (~west_payload_n[64*copy +: 64] & {64{west_select[copy]}}));
    end
  end

  // EGRESS RECORD
  assign delivery_valid    = present_valid;
  assign delivery_kind     = present_kind;
  assign delivery_peer     = present_peer;
  assign delivery_sequence = present_sequence;
  assign delivery_cause    = present_cause;
  assign delivery_store    = present_store;

  assign delivery_data = ~captured_n;

  // LIST AND LOOKUP CHECKS
`ifndef SYNTHESIS
  logic [7:0] reset_history = '1;
  logic       reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push_valid && count == 4'(DEPTH) && !list_pop))
        else $error("delivery order list pushed while full");
      assert (!second_valid || second_payload == ((second_frame == FRAME_TAG) & ~second_store & ~second_error))
        else $error("registered payload mark differs from the second stage");
      assert (!(second_valid && second_payload) || second_select == (64'd1 << second_index))
        else $error("one-hot second stage tag differs from its index");
      assert (!(second_valid && second_payload) || second_stored == |(tag_stored & second_select))
        else $error("registered stored test differs from the tag table");
      assert (count == 4'd0 || head_spilled == spilled[read_pointer])
        else $error("registered head spill mark differs from the list");
      assert (read_here == (DEPTH'(1) << read_pointer) && read_after == (DEPTH'(1) << 3'(read_pointer + 3'd1)) && count_zero == (count == 4'd0) && count_one == (count == 4'd1))
        else $error("one-hot read selects or count flags differ from the pointer and count");
      assert (next_ready == ((count_next != 4'd0) & ~head_load[28] & (position_next == 6'd0) & head_load[31] & ~head_spilled_load & ~first_valid_next & ~second_valid_next))
        else $error("next copy outcome differs from the next state");
      assert (next_west == (generate_valid & direct & ~first_valid & ~second_valid & ~head_east) && next_east == (generate_valid & direct & ~first_valid & ~second_valid & head_east))
        else $error("registered next copy differs from the head");
      assert (lookup_request == (first_valid & (first_frame == FRAME_TAG) & ~first_indexed & ~asked & ~first_found))
        else $error("registered lookup request differs from the first stage");
    end
  end
`endif

endmodule
