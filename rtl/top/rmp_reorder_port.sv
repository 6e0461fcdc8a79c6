// Collects one port's response beats into its skid and frame registers.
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

  // FRAME REGISTER
  output logic         waiting,         // complete and not yet picked
  output logic         skid_taken,      // a frame is being collected or waits in the skid
  output logic [5:0]   peer,
  output logic [7:0]   session,
  output logic [15:0]  frame_sequence,
  output logic         store,
  output logic         error,
  output logic [511:0] payload,

  // FRAME EVENTS
  input  logic         pick,
  input  logic         free,
  output logic         dropped
);

  localparam logic [3:0] READ_RSP  = 4'd3;
  localparam logic [3:0] STORE_RSP = 4'd4;

  // HEADER DECODE
  logic       in_frame;
  logic       keep;
  logic [1:0] data_count;
  logic       header_beat;
  logic       header_read;
  logic       header_store;
  logic       header_usable;
  logic       skid_full;
  logic       skid_free;
  logic       move;

  assign header_beat   = beat_valid & ~in_frame;
  assign header_read   = beat_data[3:0] == READ_RSP;
  assign header_store  = beat_data[3:0] == STORE_RSP;
  assign header_usable = enable & (header_read | header_store) & (beat_data[5:4] == 2'(CHANNEL));
  assign skid_free     = ~skid_full | move;

  // FRAME TRACKING
  // A read response must end on its fourth data beat and a store response on
  // its header; any other length is discarded up to its last beat.
  logic       complete;
  logic       header_keep;

  assign header_keep = header_beat & header_usable & skid_free;
  assign complete    = (header_keep & header_store & beat_last) | (beat_valid & in_frame & keep & beat_last & (data_count == 2'd3));
  assign dropped     = header_beat & header_usable & ~skid_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      keep       <= 1'b0;
      data_count <= 2'd0;
      skid_full  <= 1'b0;
    end else begin
      if (header_beat) begin
        in_frame   <= ~beat_last;
        keep       <= header_keep & header_read & ~beat_last;
        data_count <= 2'd0;
      end else if (beat_valid) begin
        in_frame   <= ~beat_last;
        keep       <= keep & ~beat_last & (data_count != 2'd3);
        data_count <= data_count + 2'd1;
      end
      skid_full <= complete | (skid_full & ~move);
    end
  end

  assign skid_taken = skid_full | (in_frame & keep);

  // SKID REGISTERS
  logic [31:0]  skid_header;
  logic [511:0] skid_payload;
  logic         header_clock;

  rmp_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_keep),
    .test_enable(scan_en),
    .gated_clk  (header_clock)
  );

  always_ff @(posedge header_clock) begin
    skid_header <= {beat_data[37:36] != 2'd0, header_store, beat_data[35:20], beat_data[19:12], beat_data[11:6]};
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_data
    logic         data_clock;
    logic [127:0] data;

    rmp_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (beat_valid & in_frame & keep & (data_count == 2'(slot))),
      .test_enable(scan_en),
      .gated_clk  (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= beat_data;
    end

    assign skid_payload[128*slot +: 128] = data;
  end

  // FRAME REGISTER
  logic        taken;
  logic        busy;
  logic [31:0] header;
  logic        frame_clock;

  assign move = skid_full & ~taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      busy  <= 1'b0;
    end else begin
      taken <= move | (taken & ~free);
      busy  <= pick | (busy & ~free);
    end
  end

  rmp_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (move),
    .test_enable(scan_en),
    .gated_clk  (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    header  <= skid_header;
    payload <= skid_payload;
  end

  assign waiting        = taken & ~busy;
  assign peer           = header[5:0];
  assign session        = header[13:6];
  assign frame_sequence = header[29:14];
  assign store          = header[30];
  assign error          = header[31];

endmodule
