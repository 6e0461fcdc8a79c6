// Configuration ring node of the sequencer: peer commands, peer status and ACK_DELAY.
module rmp_sequencer_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  // RING
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  // CHANNELS
  output logic [3:0]   command_valid,
  output logic         command_open,
  output logic [5:0]   command_peer,
  output logic [15:0]  command_start,
  output logic [7:0]   command_session,
  input  logic [3:0]   command_done,
  input  logic [3:0]   command_opened,
  input  logic [127:0] command_status,
  output logic [3:0]   close_valid,
  output logic [5:0]   close_peer,

  // REORDER WINDOW
  output logic         open_valid,
  output logic [1:0]   open_channel,
  output logic [5:0]   open_peer,
  output logic [15:0]  open_expected,
  output logic [7:0]   open_session,
  input  logic         open_done,

  output logic [7:0]   ack_delay
);

  localparam logic [15:0] ACK_DELAY_ADDRESS   = 16'h001C;
  localparam logic [15:0] PEER_START_ADDRESS  = 16'h0020;
  localparam logic [15:0] PEER_CMD_ADDRESS    = 16'h0024;
  localparam logic [15:0] PEER_SELECT_ADDRESS = 16'h0028;
  localparam logic [15:0] PEER_STATUS_ADDRESS = 16'h002C;
  localparam logic [1:0]  COMMAND_OPEN        = 2'd1;
  localparam logic [1:0]  COMMAND_CLOSE       = 2'd2;

  // INPUT REGISTERS
  // The transfer is registered where it enters, and its address and command
  // are decoded into flags in the same register, because the node's
  // registers sit far from its input.
  logic        in_valid;
  logic        in_write;
  logic [15:0] in_addr;
  logic [31:0] in_data;
  logic        in_ack_delay;
  logic        in_peer_start;
  logic        in_peer_cmd;
  logic        in_peer_select;
  logic        in_peer_status;
  logic        in_open;
  logic        in_close;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    in_write       <= ring_in_write;
    in_addr        <= ring_in_addr;
    in_data        <= ring_in_data;
    in_ack_delay   <= ring_in_addr == ACK_DELAY_ADDRESS;
    in_peer_start  <= ring_in_addr == PEER_START_ADDRESS;
    in_peer_cmd    <= ring_in_addr == PEER_CMD_ADDRESS;
    in_peer_select <= ring_in_addr == PEER_SELECT_ADDRESS;
    in_peer_status <= ring_in_addr == PEER_STATUS_ADDRESS;
    in_open        <= ring_in_data[9:8] == COMMAND_OPEN;
    in_close       <= ring_in_data[9:8] == COMMAND_CLOSE;
  end

  // DECODE
  logic is_write;
  logic is_read;
  logic open_command;
  logic close_command;
  logic status_read;

  assign is_write      = in_valid & in_write;
  assign is_read       = in_valid & ~in_write;
  // A PEER_CMD before the sweep has ended is ignored, since the sweep would overwrite it
  assign open_command  = is_write & in_peer_cmd & in_open & enable;
  assign close_command = is_write & in_peer_cmd & in_close & enable;
  assign status_read   = is_read & in_peer_status;

  // REGISTERS
  logic [23:0] peer_start;
  logic [7:0]  peer_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_delay   <= 8'd32;
      peer_start  <= '0;
      peer_select <= '0;
    end else if (is_write) begin
      if (in_ack_delay)
        ack_delay <= in_data[7:0];
      if (in_peer_start)
        peer_start <= in_data[23:0];
      if (in_peer_select)
        peer_select <= in_data[7:0];
    end
  end

  // COMMAND SLOT
  // An open or a status read holds the ring transfer here until the channel
  // has carried it out, so the register access completes after the command.
  // Only one transfer is on the ring at a time, so nothing queues behind it.
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    OPENING
  } step_t;

  step_t       step;
  logic [1:0]  channel;
  logic [3:0]  issue_select;  // one-hot channel while the step is ISSUE
  logic        answer_done;
  logic        answer_opened;
  logic [31:0] answer_status;
  logic        finish;
  logic [15:0] held_addr;
  logic [31:0] held_data;

  // The channels register their answers, since they sit far from this node,
  // and the one-hot issue select picks them with an AND-OR. The status is
  // taken in every cycle of ISSUE, so it holds the channel's value from the
  // cycle before its registered done.
  logic        status_clock;
  logic [31:0] status_now;

  assign answer_done   = |(issue_select & command_done);
  assign answer_opened = |(issue_select & command_opened);

  always_comb begin
    status_now = 32'd0;
    for (int index = 0; index < 4; index++)
      status_now = status_now | (command_status[32*index +: 32] & {32{issue_select[index]}});
  end

  rmp_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (|issue_select),
    .test_enable(scan_en),
    .gated_clk  (status_clock)
  );

  always_ff @(posedge status_clock) begin
    answer_status <= status_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      step <= IDLE;
    else begin
      case (step)
        IDLE:    if (open_command || status_read) step <= ISSUE;
        ISSUE: begin
          if (answer_done && answer_opened)
            step <= OPENING;
          else if (answer_done)
            step <= IDLE;
        end
        OPENING: if (open_done) step <= IDLE;
        default: step <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_select <= 4'd0;
    else if ((step == IDLE) && (open_command || status_read))
      issue_select <= 4'd1 << (open_command ? in_data[7:6] : peer_select[7:6]);
    else if (answer_done)
      issue_select <= 4'd0;
  end

  // The slot registers load by enable, not behind a clock gate. They stand beside the
  // channels and the window across the band, so a gate needed copies there, each with a
  // clock earlier than its registers' and the enable's long wire into it.
  always_ff @(posedge clk) begin
    if (open_command || status_read) begin
      command_open    <= open_command;
      channel         <= open_command ? in_data[7:6] : peer_select[7:6];
      command_peer    <= open_command ? in_data[5:0] : peer_select[5:0];
      command_start   <= peer_start[15:0];
      command_session <= peer_start[23:16];
      held_addr       <= in_addr;
      held_data       <= in_data;
    end
  end

  assign command_valid = issue_select;
  assign finish        = (answer_done & ~answer_opened) | ((step == OPENING) & open_done);

  // The open reaches the reorder window after the channel has written the
  // peer's context and queued its RESYNC frame.
  assign open_valid    = step == OPENING;
  assign open_channel  = channel;
  assign open_peer     = command_peer;
  assign open_expected = command_start + 16'd1;
  assign open_session  = command_session;

  // CLOSE
  always_ff @(posedge clk) begin
    if (!rst_n)
      close_valid <= '0;
    else
      close_valid <= close_command ? (4'd1 << in_data[7:6]) : 4'd0;
  end

  always_ff @(posedge clk) begin
    close_peer <= in_data[5:0];
  end

  // RING OUT
  logic        pass;
  logic [31:0] local_value;

  assign pass = in_valid & ~open_command & ~status_read;

  always_comb begin
    local_value = in_data;
    if (is_read) begin
      if (in_ack_delay)
        local_value = {24'd0, ack_delay};
      else if (in_peer_start)
        local_value = {8'd0, peer_start};
      else if (in_peer_select)
        local_value = {24'd0, peer_select};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= pass | finish;
  end

  // The fields follow the held command for as long as it is held, since no
  // other transfer is on the ring then. This keeps the channels' late done
  // answer on the valid flop alone.
  logic holding;

  assign holding = step != IDLE;

  always_ff @(posedge clk) begin
    ring_out_write <= holding ? command_open : in_write;
    ring_out_addr  <= holding ? held_addr : in_addr;
    ring_out_data  <= holding ? (command_open ? held_data : answer_status) : local_value;
  end

  // ISSUE SELECT CHECK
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
      assert (issue_select == ((step == ISSUE) ? (4'd1 << channel) : 4'd0))
        else $error("one-hot issue select differs from the command step");
      assert (!(holding && in_valid))
        else $error("ring transfer arrived while a command is held");
    end
  end
`endif

endmodule
