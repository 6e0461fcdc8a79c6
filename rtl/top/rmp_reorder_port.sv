// Collects one port's response beats into its four frame registers and tracks each frame to its exit.
module rmp_reorder_port #(
  parameter int CHANNEL = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,

  // RESPONSE BEATS
  input  logic              beat_valid,
  input  logic              beat_last,
  input  logic              beat_usable,    // the header test below, made ahead of the band stage
  input  logic [127:0]      beat_data,
  output logic              dropped,

  // PICK
  output logic              waiting,
  output logic [5:0]        peer,
  input  logic              pick,
  output logic [7:0]        picked_session, // the frame picked in the previous cycle
  output logic [15:0]       picked_sequence,
  output logic              picked_store,
  output logic              picked_error,

  // DECISION
  input  logic              decided,
  input  logic              deliver,        // kept for the walker
  input  logic              hold,           // kept for a payload write
  input  logic [2:0]        deliver_slot,
  input  logic [5:0]        hold_index,

  // PAYLOAD EXIT
  output logic              exit_delivered,
  output logic              exit_writing,
  output logic [2:0]        exit_slot,
  output logic [5:0]        exit_index,
  output logic [5:0]        exit_peer,
  output logic [15:0]       exit_sequence,
  output logic [511:0]      exit_payload_n,  // inverted
  output logic              spill_wanted,
  input  logic              copied,
  input  logic              written,
  input  logic              spill,
  input  logic [5:0]        spill_index
);

  localparam int REGISTERS = 4;

  localparam logic [3:0] READ_RSP  = 4'd3;
  localparam logic [3:0] STORE_RSP = 4'd4;

  typedef enum logic [2:0] {
    EMPTY,
    WAITING,
    PICKED,
    DELIVERED,
    WRITING
  } phase_t;

  phase_t [REGISTERS-1:0]            phase;
  phase_t [REGISTERS-1:0]            phase_next;
  logic [REGISTERS-1:0]              full;          // every beat of the frame is in
  logic [REGISTERS-1:0]              full_next;
  logic [REGISTERS*REGISTERS-1:0]    earlier;       // bit i*REGISTERS+j: frame i arrived before frame j
  logic [REGISTERS-1:0][31:0]        header;
  logic [REGISTERS-1:0][511:0]       payload;
  logic [REGISTERS-1:0][2:0]         slot;
  logic [REGISTERS-1:0][5:0]         index;

  // The oldest frame of a set of registers, one-hot.
  function automatic logic [REGISTERS-1:0] oldest(input logic [REGISTERS-1:0] member, input logic [REGISTERS*REGISTERS-1:0] order);
    for (int first = 0; first < REGISTERS; first++) begin
      oldest[first] = member[first];
      for (int other = 0; other < REGISTERS; other++) begin
        if (other != first && member[other] && !order[first*REGISTERS + other])
          oldest[first] = 1'b0;
      end
    end
  endfunction

  function automatic logic [1:0] encode(input logic [REGISTERS-1:0] select);
    encode = 2'd0;
    for (int register = 0; register < REGISTERS; register++) begin
      if (select[register])
        encode = encode | 2'(register);
    end
  endfunction

  // HEADER DECODE
  // A frame is picked on its header, so its decision is made while the
  // payload arrives. The parser passes up only checked, whole frames.
  logic                 in_frame;
  logic                 keep;
  logic [1:0]           target;          // register being filled
  logic [1:0]           data_count;
  logic                 header_beat;
  logic                 header_read;
  logic                 header_store;
  logic                 header_usable;
  logic                 header_arrived;  // the late signals from the band stage, taken first
  logic                 header_open;
  logic [REGISTERS-1:0] empty;
  logic [REGISTERS-1:0] free_select;     // lowest empty register
  logic [1:0]           free_register;
  logic                 header_keep;
  logic                 data_beat;
  logic                 complete;
  logic                 cut;

  always_comb begin
    free_select = '0;
    for (int register = REGISTERS - 1; register >= 0; register--) begin
      empty[register] = phase[register] == EMPTY;
      if (empty[register])
        free_select = REGISTERS'(1) << register;
    end
  end

  assign free_register  = encode(free_select);
  assign header_beat    = beat_valid & ~in_frame;
  assign header_read    = beat_data[3:0] == READ_RSP;
  assign header_store   = beat_data[3:0] == STORE_RSP;
  assign header_usable  = enable & beat_usable;
  assign header_arrived = beat_valid & beat_usable;
  assign header_open    = ~in_frame & enable;
  assign header_keep    = header_arrived & header_open & (|empty);
  assign dropped        = header_beat & header_usable & ~header_keep;

  assign data_beat = beat_valid & in_frame & keep;
  assign complete  = data_beat & beat_last & (data_count == 2'd3);
  assign cut       = data_beat & (beat_last ^ (data_count == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      keep       <= 1'b0;
      data_count <= 2'd0;
      target     <= 2'd0;
    end else begin
      if (header_beat) begin
        in_frame   <= ~beat_last;
        keep       <= header_keep & header_read;
        data_count <= 2'd0;
        target     <= free_register;
      end else if (beat_valid) begin
        in_frame   <= ~beat_last;
        keep       <= keep & ~beat_last & (data_count != 2'd3);
        data_count <= data_count + 2'd1;
      end
    end
  end

  // ARRIVAL ORDER
  // A new frame is younger than every frame already held.
  always_ff @(posedge clk) begin
    if (!rst_n)
      earlier <= '0;
    else if (header_keep) begin
      for (int first = 0; first < REGISTERS; first++) begin
        for (int other = 0; other < REGISTERS; other++) begin
          if (free_select[other] && first != other)
            earlier[first*REGISTERS + other] <= 1'b1;
          else if (free_select[first])
            earlier[first*REGISTERS + other] <= 1'b0;
        end
      end
    end
  end

  // PICK CANDIDATE
  // Frames are picked oldest first and one at a time, so decisions come back
  // in arrival order. A frame without payload (a store done or a peer error)
  // leaves its register at the pick, since the lane takes its whole header.
  logic [REGISTERS-1:0] waiting_set;
  logic [REGISTERS-1:0] waiting_kept;    // waiting frames that stay into the next cycle, the pick aside
  logic [REGISTERS-1:0] kept_oldest;
  logic [REGISTERS-1:0] candidate_next;
  logic [5:0]           peer_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          kept_header;     // only the peer is offered before the pick
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REGISTERS-1:0] candidate_select;
  logic                 picked_any;
  logic                 picked_payload;  // the candidate keeps its register when picked
  logic                 picked_next;     // a register holds a picked frame in the next cycle

  always_comb begin
    picked_any = 1'b0;
    for (int register = 0; register < REGISTERS; register++) begin
      waiting_set[register]  = phase[register] == WAITING;
      waiting_kept[register] = waiting_set[register] & ~(cut & (target == 2'(register)));
      picked_any             = picked_any | (phase[register] == PICKED);
    end
  end

  // The candidate and its peer are registered from the next state, so the
  // arbiters start from flops. A frame that arrives now is younger than any
  // that stays. In the cycle after a pick the registered candidate may still
  // be the frame just picked, so nothing is offered then.
  assign kept_oldest    = oldest(waiting_kept, earlier);
  assign candidate_next = (|waiting_kept) ? kept_oldest : (free_select & {REGISTERS{header_keep}});

  always_comb begin
    kept_header = 32'd0;
    for (int register = 0; register < REGISTERS; register++)
      kept_header = kept_header | (header[register] & {32{kept_oldest[register]}});
  end

  assign peer_next = (|waiting_kept) ? kept_header[5:0] : beat_data[11:6];

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_select <= '0;
    else
      candidate_select <= candidate_next;
  end

  always_ff @(posedge clk) begin
    peer <= peer_next;
  end

  // The offer is registered from the next state too, so the half arbiters
  // start from flops. Only a frame with payload stays picked, and it stays
  // until its decision, because nothing is picked while one is.
  logic [REGISTERS-1:0] payload_frame;  // neither a store done nor a peer error

  for (genvar register = 0; register < REGISTERS; register++) begin : g_payload
    assign payload_frame[register] = header[register][31:30] == 2'b00;
  end

  assign picked_payload = |(candidate_select & payload_frame);

  assign picked_next = (pick & picked_payload) | (picked_any & ~decided);

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 1'b0;
    else
      waiting <= ~picked_next & ~pick & ((|waiting_kept) | header_keep);
  end

  // The picked frame's fields are read from its register in the cycle after
  // the pick, through a one-hot copy of the candidate. A register that a
  // frame without payload leaves at the pick is refilled at the end of that
  // cycle at the earliest.
  logic [REGISTERS-1:0] picked_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          picked_header;  // the lane registers the peer at the pick
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n)
      picked_select <= '0;
    else if (pick)
      picked_select <= candidate_select;
  end

  always_comb begin
    picked_header = 32'd0;
    for (int register = 0; register < REGISTERS; register++)
      picked_header = picked_header | (header[register] & {32{picked_select[register]}});
  end

  assign picked_session  = picked_header[13:6];
  assign picked_sequence = picked_header[29:14];
  assign picked_store    = picked_header[30];
  assign picked_error    = picked_header[31];

  // FRAMES WITH DATA
  logic [REGISTERS-1:0] has_data;

  for (genvar register = 0; register < REGISTERS; register++) begin : g_data_in
    assign has_data[register] = (phase[register] != EMPTY) & (full[register] | (in_frame & keep & (target == 2'(register)) & (data_count != 2'd0)));
  end

  // PAYLOAD EXIT
  // Payloads leave oldest first and whole: to the walker, to a hold write or
  // to a spill. The exit is the oldest frame that is delivered, written or
  // picked, because decided frames are always older than undecided ones.
  // It is offered from the cycle after it is chosen, so every exit output
  // starts from flops. When the exit moves, the register it leaves is empty,
  // so nothing is offered twice or out of order.
  logic [REGISTERS-1:0] exit_set;
  logic [REGISTERS-1:0] delivered_next;  // each register's next state, for the exit
  logic [REGISTERS-1:0] writing_next;
  logic [REGISTERS-1:0] exit_select;
  logic [1:0]           exit;
  logic [1:0]           exit_held;
  logic                 others_taken;
  logic                 others_data;
  logic                 other_filling;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          exit_header;  // a spill needs only its peer and sequence
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int register = 0; register < REGISTERS; register++)
      exit_set[register] = (phase[register] == DELIVERED) | (phase[register] == WRITING) | (phase[register] == PICKED);
  end

  assign exit_select = oldest(exit_set, earlier);
  assign exit        = encode(exit_select);
  assign exit_header = header[exit_held];

  // A delivered frame that the walker has not copied is spilled once the
  // other registers are all taken and one of them has data, which leaves the
  // write several cycles before a fifth frame can start. The others are
  // seen a cycle late and only while the exit stays, because the spill
  // choice starts from flops.
  always_comb begin
    others_taken = 1'b1;
    others_data  = 1'b0;
    for (int register = 0; register < REGISTERS; register++) begin
      if (exit_held != 2'(register)) begin
        others_taken = others_taken & (phase[register] != EMPTY);
        others_data  = others_data | has_data[register];
      end
    end
  end

  // The exit's state is registered from the next phase of the register that
  // the exit moves to, so the walker and the spill choice start from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_held      <= 2'd0;
      exit_delivered <= 1'b0;
      exit_writing   <= 1'b0;
      other_filling  <= 1'b0;
    end else begin
      exit_held      <= exit;
      exit_delivered <= |(exit_select & delivered_next);
      exit_writing   <= |(exit_select & writing_next);
      other_filling  <= others_taken & others_data & (exit == exit_held);
    end
  end

  assign exit_slot        = slot[exit_held];
  assign exit_index       = index[exit_held];
  assign exit_peer        = exit_header[5:0];
  assign exit_sequence    = exit_header[29:14];
  assign spill_wanted     = exit_delivered & other_filling;

  // EXIT PAYLOAD
  // The walker copies and the payload write takes only the exit's payload,
  // so it is selected here once for both. The exit is kept one-hot in eight
  // copies, each steering 64 bits. The keep attribute stops synthesis from
  // merging them. The payload leaves inverted, because the kit's scan flops
  // have only an inverted output, so the select takes those outputs with no
  // inverter behind them.
  logic [7:0][REGISTERS-1:0] exit_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    exit_copy <= {8{REGISTERS'(1) << exit}};
  end

  for (genvar part = 0; part < 8; part++) begin : g_exit_part
    logic [REGISTERS-1:0][63:0] masked;

    for (genvar register = 0; register < REGISTERS; register++) begin : g_mask
      assign masked[register] = payload[register][64*part +: 64] & {64{exit_copy[part][register]}};
    end

    logic [63:0] selected;

    always_comb begin
      selected = 64'd0;
      for (int register = 0; register < REGISTERS; register++)
        selected = selected | masked[register];
    end

    assign exit_payload_n[64*part +: 64] = ~selected;
  end

  // REGISTERS
  for (genvar register = 0; register < REGISTERS; register++) begin : g_register
    logic        filled;
    logic        picked;
    logic        decided_here;
    logic        exited;
    logic        header_clock;
    logic        record_clock;
    logic [31:0] fields;
    logic [2:0]  list_slot;
    logic [5:0]  tag_index;

    assign filled       = header_arrived & header_open & free_select[register];
    assign picked       = pick & candidate_select[register];
    assign decided_here = decided & (phase[register] == PICKED);
    assign exited       = (exit_held == 2'(register)) & ((copied & exit_delivered) | (written & exit_writing));

    always_comb begin
      if (filled)
        phase_next[register] = WAITING;
      else if (cut && target == 2'(register) && phase[register] == WAITING)
        phase_next[register] = EMPTY;
      else if (picked)
        phase_next[register] = (header[register][31:30] != 2'b00) ? EMPTY : PICKED;
      else if (decided_here)
        phase_next[register] = deliver ? DELIVERED : hold ? WRITING : EMPTY;
      else if (spill && exit_held == 2'(register))
        phase_next[register] = WRITING;
      else if (exited)
        phase_next[register] = EMPTY;
      else
        phase_next[register] = phase[register];

      if (filled)
        full_next[register] = header_store;
      else if (complete && target == 2'(register))
        full_next[register] = 1'b1;
      else
        full_next[register] = full[register];
    end

    // The exit is never an empty or a waiting register, so its next state
    // leaves out the fill, the cut and the pick, which keeps the header
    // decode and the arbiters off it.
    logic [2:0] exit_phase_next;

    always_comb begin
      if (decided_here)
        exit_phase_next = deliver ? DELIVERED : hold ? WRITING : EMPTY;
      else if (spill && exit_held == 2'(register))
        exit_phase_next = WRITING;
      else if (exited)
        exit_phase_next = EMPTY;
      else
        exit_phase_next = phase[register];
    end

    assign delivered_next[register] = (exit_phase_next == DELIVERED) & (full[register] | (complete & (target == 2'(register))));
    assign writing_next[register]   = (exit_phase_next == WRITING) & (full[register] | (complete & (target == 2'(register))));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[register] <= EMPTY;
        full[register]  <= 1'b0;
      end else begin
        phase[register] <= phase_next[register];
        full[register]  <= full_next[register];
      end
    end

    rmp_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (filled),
      .test_enable(scan_en),
      .gated_clk  (header_clock)
    );

    always_ff @(posedge header_clock) begin
      fields <= {beat_data[37:36] != 2'd0, header_store, beat_data[35:20], beat_data[19:12], beat_data[11:6]};
    end

    assign header[register] = fields;

    for (genvar part = 0; part < 4; part++) begin : g_data
      logic         data_clock;
      logic [127:0] data;

      rmp_clock_gate u_data_gate (
        .clk        (clk),
        .enable     (data_beat & (target == 2'(register)) & (data_count == 2'(part))),
        .test_enable(scan_en),
        .gated_clk  (data_clock)
      );

      always_ff @(posedge data_clock) begin
        data <= beat_data;
      end

      assign payload[register][128*part +: 128] = data;
    end

    rmp_clock_gate u_record_gate (
      .clk        (clk),
      .enable     ((decided_here & (deliver | hold)) | (spill & (exit_held == 2'(register)))),
      .test_enable(scan_en),
      .gated_clk  (record_clock)
    );

    always_ff @(posedge record_clock) begin
      if (decided_here) begin
        list_slot <= deliver_slot;
        tag_index <= hold_index;
      end else begin
        tag_index <= spill_index;
      end
    end

    assign slot[register]  = list_slot;
    assign index[register] = tag_index;
  end

  // CUT FRAME, ORDER AND EXIT CHECKS
  logic [REGISTERS-1:0] taken;

  always_comb begin
    for (int register = 0; register < REGISTERS; register++)
      taken[register] = phase[register] != EMPTY;
  end

`ifndef SYNTHESIS
  logic [7:0] reset_history = '1;
  logic       reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values
  logic       picked_last;
  logic       candidate_valid;

  always @(posedge clk) begin
    picked_last     <= rst_n & pick;
    candidate_valid <= rst_n & ((|waiting_kept) | header_keep);
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cut && phase[target] != WAITING))
        else $error("response frame cut short after its pick");
      assert (!header_beat || beat_usable == ((header_read | header_store) & (beat_data[5:4] == 2'(CHANNEL)) & (header_store == beat_last)))
        else $error("band stage header flag differs from the header beat");
      assert (exit_delivered == ((phase[exit_held] == DELIVERED) & full[exit_held]) && exit_writing == ((phase[exit_held] == WRITING) & full[exit_held]))
        else $error("registered exit state differs from its register");
      assert (taken == 0 || $onehot(oldest(taken, earlier)))
        else $error("frame registers have no single oldest frame");
      assert (waiting == (~picked_any & ~picked_last & candidate_valid))
        else $error("registered offer differs from the frame registers");
      assert (exit_copy[0] == REGISTERS'(1) << exit_held && exit_copy[7] == exit_copy[0])
        else $error("kept exit selects differ from the registered exit");
    end
  end
`endif

endmodule
