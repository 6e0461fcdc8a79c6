// Collects one port's response beats into its two frame registers and tracks each frame to its exit.
module rmp_reorder_port #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  // RESPONSE BEATS
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic         dropped,

  // PICK
  output logic         waiting,
  output logic [5:0]   peer,
  output logic [7:0]   session,
  output logic [15:0]  frame_sequence,
  output logic         store,
  output logic         error,
  input  logic         pick,
  output logic         crowded,        // the frame being decided has a whole frame behind it

  // DECISION
  input  logic         decided,
  input  logic         deliver,        // kept for the walker
  input  logic         hold,           // kept for a payload write
  input  logic [2:0]   deliver_slot,
  input  logic [5:0]   hold_index,

  // PAYLOAD EXIT
  output logic         exit_delivered,
  output logic         exit_writing,
  output logic [2:0]   exit_slot,
  output logic [5:0]   exit_index,
  output logic [5:0]   exit_peer,
  output logic [15:0]  exit_sequence,
  output logic [511:0] exit_payload,
  output logic         spill_wanted,
  input  logic         copied,
  input  logic         written,
  input  logic         spill,
  input  logic [5:0]   spill_index
);

  localparam logic [3:0] READ_RSP  = 4'd3;
  localparam logic [3:0] STORE_RSP = 4'd4;

  typedef enum logic [2:0] {
    EMPTY,
    FILLING,
    COMPLETE,
    PICKED,
    DELIVERED,
    WRITING
  } frame_state_t;

  frame_state_t [1:0] state;
  logic               older;       // register whose frame arrived first
  logic [1:0][31:0]   header;
  logic [1:0][511:0]  payload;
  logic [1:0][2:0]    slot;
  logic [1:0][5:0]    index;

  // HEADER DECODE
  logic       in_frame;
  logic       keep;
  logic       target;              // register being filled
  logic [1:0] data_count;
  logic       header_beat;
  logic       header_read;
  logic       header_store;
  logic       header_usable;
  logic       free_register;
  logic       header_keep;
  logic       complete;

  assign header_beat   = beat_valid & ~in_frame;
  assign header_read   = beat_data[3:0] == READ_RSP;
  assign header_store  = beat_data[3:0] == STORE_RSP;
  assign header_usable = enable & (header_read | header_store) & (beat_data[5:4] == 2'(CHANNEL));
  assign free_register = (state[0] == EMPTY) ? 1'b0 : 1'b1;
  assign header_keep   = header_beat & header_usable & (header_store == beat_last) & ((state[0] == EMPTY) | (state[1] == EMPTY));
  assign dropped       = header_beat & header_usable & (header_store == beat_last) & ~header_keep;

  // FRAME TRACKING
  // A read response must end on its fourth data beat and a store response on
  // its header; any other length is discarded up to its last beat.
  logic       data_beat;
  logic [1:0] completing;

  assign data_beat = beat_valid & in_frame & keep;
  assign complete  = (header_keep & header_store) | (data_beat & beat_last & (data_count == 2'd3));

  for (genvar register = 0; register < 2; register++) begin : g_complete
    assign completing[register] = complete & ((header_beat ? free_register : target) == 1'(register));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      keep       <= 1'b0;
      data_count <= 2'd0;
      target     <= 1'b0;
    end else begin
      if (header_beat) begin
        in_frame   <= ~beat_last;
        keep       <= header_keep & header_read & ~beat_last;
        data_count <= 2'd0;
        target     <= free_register;
      end else if (beat_valid) begin
        in_frame   <= ~beat_last;
        keep       <= keep & ~beat_last & (data_count != 2'd3);
        data_count <= data_count + 2'd1;
      end
    end
  end

  // PICK CANDIDATE
  // Frames are picked oldest first and one at a time, so decisions come back
  // in arrival order.
  logic candidate;
  logic picked_any;

  assign picked_any = (state[0] == PICKED) | (state[1] == PICKED);
  assign candidate  = (state[older] == COMPLETE) ? older : ~older;
  assign waiting    = ~picked_any & (state[candidate] == COMPLETE);

  logic [31:0] candidate_header;

  assign candidate_header = header[candidate];
  assign peer             = candidate_header[5:0];
  assign session          = candidate_header[13:6];
  assign frame_sequence   = candidate_header[29:14];
  assign store            = candidate_header[30];
  assign error            = candidate_header[31];

  logic picked_register;

  assign picked_register = state[1] == PICKED;
  assign crowded         = ((state[~picked_register] != EMPTY) & (state[~picked_register] != FILLING)) | completing[~picked_register];

  // PAYLOAD EXIT
  // Payloads leave oldest first: to the walker, to a hold write or to a spill.
  logic        exit;
  logic        exit_valid;
  logic        other_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] exit_header;  // a spill needs only its peer and sequence
  /* verilator lint_on UNUSEDSIGNAL */

  assign exit       = (state[older] == DELIVERED || state[older] == WRITING) ? older : ~older;
  assign exit_valid = (state[exit] == DELIVERED) | (state[exit] == WRITING);

  assign exit_delivered = state[exit] == DELIVERED;
  assign exit_writing   = state[exit] == WRITING;
  assign exit_slot      = slot[exit];
  assign exit_index     = index[exit];
  assign exit_header    = header[exit];
  assign exit_peer      = exit_header[5:0];
  assign exit_sequence  = exit_header[29:14];
  assign exit_payload   = payload[exit];

  // A delivered frame that the walker has not copied is spilled once the
  // other register has a data beat in, which leaves the write at least three
  // cycles before a third frame can start.
  assign other_full   = (state[~exit] != EMPTY) & ~((state[~exit] == FILLING) & (data_count == 2'd0) & ~completing[~exit]);
  assign spill_wanted = exit_delivered & other_full & ~copied;

  // STATES
  for (genvar register = 0; register < 2; register++) begin : g_register
    logic filled;
    logic picked;
    logic decided_here;
    logic        exited;
    logic        header_clock;
    logic        record_clock;
    logic [31:0] fields;
    logic [2:0]  list_slot;
    logic [5:0]  tag_index;

    assign filled       = header_keep & (free_register == 1'(register));
    assign picked       = pick & (candidate == 1'(register));
    assign decided_here = decided & (state[register] == PICKED);
    assign exited       = exit_valid & (exit == 1'(register)) & ((copied & exit_delivered) | (written & exit_writing));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[register] <= EMPTY;
      end else begin
        if (completing[register])
          state[register] <= COMPLETE;
        else if (filled)
          state[register] <= FILLING;
        else if (state[register] == FILLING && beat_valid && in_frame && beat_last && target == 1'(register))
          state[register] <= EMPTY;
        else if (picked)
          state[register] <= PICKED;
        else if (decided_here)
          state[register] <= deliver ? DELIVERED : hold ? WRITING : EMPTY;
        else if (spill & (exit == 1'(register)))
          state[register] <= WRITING;
        else if (exited)
          state[register] <= EMPTY;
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
        .enable     (data_beat & (target == 1'(register)) & (data_count == 2'(part))),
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
      .enable     ((decided_here & (deliver | hold)) | (spill & (exit == 1'(register)))),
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

  // ARRIVAL ORDER
  always_ff @(posedge clk) begin
    if (!rst_n)
      older <= 1'b0;
    else if (header_keep)
      older <= (state[~free_register] == EMPTY) ? free_register : ~free_register;
  end

endmodule
