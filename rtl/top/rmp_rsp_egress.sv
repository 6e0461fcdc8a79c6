// Host response channel: merges delivered responses and errors into beats, paced by credits.
module rmp_rsp_egress #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         noc_credit,
  output logic         noc_valid,
  output logic [255:0] noc_data,
  input  logic         delivery_valid,
  output logic [1:0]   delivery_open,  // {last data beat, header} open with a credit
  input  logic [1:0]   delivery_kind,
  input  logic [5:0]   delivery_peer,
  input  logic [15:0]  delivery_sequence,
  input  logic [1:0]   delivery_cause,
  input  logic         delivery_store,
  input  logic [511:0] delivery_data,
  input  logic         error_valid,
  output logic         error_ready,
  input  logic [1:0]   error_kind,
  input  logic [5:0]   error_peer,
  input  logic [15:0]  error_sequence,
  input  logic [1:0]   error_cause,
  input  logic         error_store
);

  localparam int CREDITS = 8;
  localparam logic [1:0] KIND_READ_DATA = 2'd0;
  localparam logic [1:0] CHANNEL_FIELD = 2'(CHANNEL);

  // CREDIT PIN
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_returned <= 1'b0;
    else
      credit_returned <= noc_credit;
  end

  // SOURCE CHOICE
  // The source that may start the next response is held in a register, so
  // neither ready depends on the other source's valid. It passes to the other
  // source after a response when that source waits, or in an idle header cycle.
  logic [1:0] data_beat;  // 0 before a header, 1 and 2 before the data beats
  logic       from_error;
  logic       owner_valid;
  logic       other_valid;

  assign owner_valid = from_error ? error_valid : delivery_valid;
  assign other_valid = from_error ? delivery_valid : error_valid;

  logic [1:0]   kind;
  logic [5:0]   peer;
  logic [15:0]  sequence_number;
  logic [1:0]   cause;
  logic         store;

  assign kind            = from_error ? error_kind : delivery_kind;
  assign peer            = from_error ? error_peer : delivery_peer;
  assign sequence_number = from_error ? error_sequence : delivery_sequence;
  assign cause           = from_error ? error_cause : delivery_cause;
  assign store           = from_error ? error_store : delivery_store;

  // BEAT SEQUENCE
  logic [3:0] credits;
  logic       credit_ready;
  logic       header_send;
  logic       data_send;
  logic       send;
  logic       last_beat;
  logic       error_header;

  assign credit_ready = credits != 4'd0;
  assign header_send  = (data_beat == 2'd0) & credit_ready & owner_valid;
  assign data_send    = (data_beat != 2'd0) & credit_ready;
  assign send         = header_send | data_send;
  assign last_beat    = (header_send & (kind != KIND_READ_DATA)) | (data_send & (data_beat == 2'd2));

  // Each ready is built from its own source's fields alone. The delivery's
  // terms are flags registered off the next state, and the walker combines
  // them with its own kind and valid, because it decides its payload read on
  // them and its own flops should not pass through here and back.
  logic       header_open;  // delivery owns a header cycle with a credit
  logic       last_open;    // delivery's last data beat with a credit
  logic [1:0] data_beat_next;
  logic       from_error_next;
  logic [3:0] credits_next;

  assign error_header    = (data_beat == 2'd0) & error_valid & (error_kind != KIND_READ_DATA);
  assign delivery_open   = {last_open, header_open};
  assign error_ready     = from_error & credit_ready & error_header;

  always_comb begin
    data_beat_next = data_beat;
    if (header_send)
      data_beat_next = (kind == KIND_READ_DATA) ? 2'd1 : 2'd0;
    else if (data_send)
      data_beat_next = (data_beat == 2'd2) ? 2'd0 : 2'd2;
  end

  assign from_error_next = ((last_beat || (data_beat == 2'd0 && !owner_valid)) && other_valid) ? ~from_error : from_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_beat  <= 2'd0;
      from_error <= 1'b0;
    end else begin
      data_beat  <= data_beat_next;
      from_error <= from_error_next;
    end
  end

  // CREDITS
  assign credits_next = credits - {3'd0, send} + {3'd0, credit_returned};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 4'(CREDITS);
      header_open <= 1'b1;
      last_open   <= 1'b0;
    end else begin
      credits     <= credits_next;
      header_open <= ~from_error_next & (credits_next != 4'd0) & (data_beat_next == 2'd0);
      last_open   <= ~from_error_next & (credits_next != 4'd0) & (data_beat_next == 2'd2);
    end
  end

  // OUTPUT REGISTERS
  logic [255:0] header;
  logic [255:0] beat;
  logic         beat_clock;

  assign header = {227'd0, store, cause, sequence_number, peer, CHANNEL_FIELD, kind};

  // Errors carry no data beats, so data beats always come from the delivery
  assign beat = (data_beat == 2'd1) ? delivery_data[255:0] :
                (data_beat == 2'd2) ? delivery_data[511:256] :
                header;

  rmp_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    noc_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      noc_valid <= 1'b0;
    else
      noc_valid <= send;
  end

  // SOURCE AND CREDIT CHECKS
`ifndef SYNTHESIS
  logic [1:0]  previous_kind;
  logic [5:0]  previous_peer;
  logic [15:0] previous_sequence;
  logic [7:0]  reset_history = '1;
  logic        reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    previous_kind     <= kind;
    previous_peer     <= peer;
    previous_sequence <= sequence_number;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && data_beat != 2'd0)
      assert ((from_error ? error_valid : delivery_valid) && kind == previous_kind && peer == previous_peer && sequence_number == previous_sequence)
        else $error("response source dropped or changed its record before the last beat");
    if (rst_n && reset_seen && error_valid)
      assert (error_kind != KIND_READ_DATA)
        else $error("error record with read data, which the egress never sends from that source");
    if (rst_n && reset_seen)
      assert (credits <= 4'(CREDITS))
        else $error("response credits returned beyond the eight that the host holds");
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (header_open == (~from_error & credit_ready & (data_beat == 2'd0)) && last_open == (~from_error & credit_ready & (data_beat == 2'd2)))
        else $error("registered delivery ready terms differ from the beat state");
  end
`endif

endmodule
