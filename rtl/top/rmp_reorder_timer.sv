// Response timeout of the 256 peers: outstanding counts, ages and the epoch tick.
module rmp_reorder_timer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [13:0]     tick_period,       // RESPONSE_TIMEOUT / 4

  // EVENTS, ONE PER CHANNEL
  input  logic [3:0]      sent_valid,
  input  logic [3:0][5:0] sent_peer,
  input  logic [3:0][5:0] advance_count,   // responses delivered, 0 for none
  input  logic [3:0][5:0] advance_peer,
  input  logic [3:0]      clear_valid,
  input  logic [3:0][5:0] clear_peer,

  // SEQUENCER
  output logic            timeout_valid,
  output logic [1:0]      timeout_channel,
  output logic [5:0]      timeout_peer
);

  localparam logic [2:0] AGE_EXPIRED  = 3'd5;
  localparam logic [2:0] AGE_REPORTED = 3'd6;

  // EPOCH TICK
  // The count is compared, not reloaded, so a new RESPONSE_TIMEOUT applies at
  // once. A period below 1 ticks every cycle.
  logic [13:0] tick_count;
  logic        tick;

  assign tick = tick_count >= tick_period - 14'd1 || tick_period == 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick_count <= 14'd0;
    else if (tick)
      tick_count <= 14'd0;
    else
      tick_count <= tick_count + 14'd1;
  end

  // EXPIRED PEERS
  logic [255:0] expired;
  logic [255:0] report;
  logic [7:0]   report_index;

  always_comb begin
    report = 256'd0;
    for (int index = 255; index >= 0; index--) begin
      if (expired[index])
        report = 256'd1 << index;
    end
  end

  always_comb begin
    report_index = 8'd0;
    for (int index = 0; index < 256; index++) begin
      if (report[index])
        report_index = report_index | 8'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      timeout_valid <= 1'b0;
    else
      timeout_valid <= |expired;
  end

  always_ff @(posedge clk) begin
    timeout_channel <= report_index[7:6];
    timeout_peer    <= report_index[5:0];
  end

  // EVENT DECODE
  logic [3:0][63:0] sent_select;
  logic [3:0][63:0] advance_select;
  logic [3:0][63:0] clear_select;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign sent_select[channel]    = sent_valid[channel] ? (64'd1 << sent_peer[channel]) : 64'd0;
    assign advance_select[channel] = (advance_count[channel] != 6'd0) ? (64'd1 << advance_peer[channel]) : 64'd0;
    assign clear_select[channel]   = clear_valid[channel] ? (64'd1 << clear_peer[channel]) : 64'd0;
  end

  // PEERS
  for (genvar index = 0; index < 256; index++) begin : g_peer
    localparam int CHANNEL = index / 64;
    localparam int PEER    = index % 64;

    logic       sent;
    logic       advancing;
    logic       cleared;
    logic [6:0] remaining;
    logic [5:0] next_count;
    logic [5:0] peer_count;
    logic [2:0] peer_age;
    logic       peer_clock;

    assign sent      = sent_select[CHANNEL][PEER];
    assign advancing = advance_select[CHANNEL][PEER];
    assign cleared   = clear_select[CHANNEL][PEER];
    assign remaining = {1'b0, peer_count} - {1'b0, advancing ? advance_count[CHANNEL] : 6'd0};

    always_comb begin
      if (remaining[6])
        next_count = {5'd0, sent};
      else if (sent && remaining[5:0] != 6'd63)
        next_count = remaining[5:0] + 6'd1;
      else
        next_count = remaining[5:0];
    end

    rmp_clock_gate u_peer_gate (
      .clk        (clk),
      .enable     (~rst_n | cleared | advancing | sent | report[index] | tick),
      .test_enable(scan_en),
      .gated_clk  (peer_clock)
    );

    always_ff @(posedge peer_clock) begin
      if (!rst_n || cleared)
        peer_count <= 6'd0;
      else
        peer_count <= next_count;

      if (!rst_n || cleared || advancing || (sent && peer_count == 6'd0))
        peer_age <= 3'd0;
      else if (report[index])
        peer_age <= AGE_REPORTED;
      else if (tick && peer_count != 6'd0 && peer_age < AGE_EXPIRED)
        peer_age <= peer_age + 3'd1;
    end

    assign expired[index] = peer_age == AGE_EXPIRED;
  end

endmodule
