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

  // SHARED UPDATE
  // Each channel has at most one send and one delivery event a cycle, so the
  // new counts are formed once per channel and written to the peers selected.
  logic [255:0][5:0] count;
  logic [3:0][5:0]   sent_value;
  logic [3:0][5:0]   advance_value;
  logic [3:0]        sent_idle;
  logic [3:0][63:0]  sent_select;
  logic [3:0][63:0]  advance_select;
  logic [3:0][63:0]  clear_select;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [5:0] sent_count;
    logic [5:0] advance_old;
    logic [6:0] remaining;
    logic       same;
    logic       advancing;

    assign sent_count  = count[64*channel + sent_peer[channel]];
    assign advance_old = count[64*channel + advance_peer[channel]];
    assign advancing   = advance_count[channel] != 6'd0;
    assign same        = sent_valid[channel] & (sent_peer[channel] == advance_peer[channel]);
    assign remaining   = {1'b0, advance_old} - {1'b0, advance_count[channel]} + {6'd0, same};

    assign sent_idle[channel]     = sent_count == 6'd0;
    assign sent_value[channel]    = (sent_count == 6'd63) ? sent_count : sent_count + 6'd1;
    assign advance_value[channel] = remaining[6] ? 6'd0 : remaining[5:0];

    assign sent_select[channel]    = sent_valid[channel] ? (64'd1 << sent_peer[channel]) : 64'd0;
    assign advance_select[channel] = advancing ? (64'd1 << advance_peer[channel]) : 64'd0;
    assign clear_select[channel]   = clear_valid[channel] ? (64'd1 << clear_peer[channel]) : 64'd0;
  end

  // PEERS
  for (genvar index = 0; index < 256; index++) begin : g_peer
    localparam int CHANNEL = index / 64;
    localparam int PEER    = index % 64;

    logic       sent;
    logic       advancing;
    logic       cleared;
    logic [5:0] peer_count;
    logic [2:0] peer_age;
    logic       peer_clock;

    assign sent      = sent_select[CHANNEL][PEER];
    assign advancing = advance_select[CHANNEL][PEER];
    assign cleared   = clear_select[CHANNEL][PEER];

    rmp_clock_gate u_peer_gate (
      .clk        (clk),
      .enable     (~rst_n | cleared | advancing | sent | report[index] | tick),
      .test_enable(scan_en),
      .gated_clk  (peer_clock)
    );

    always_ff @(posedge peer_clock) begin
      if (!rst_n || cleared)
        peer_count <= 6'd0;
      else if (advancing)
        peer_count <= advance_value[CHANNEL];
      else if (sent)
        peer_count <= sent_value[CHANNEL];

      if (!rst_n || cleared || advancing || (sent && sent_idle[CHANNEL]))
        peer_age <= 3'd0;
      else if (report[index])
        peer_age <= AGE_REPORTED;
      else if (tick && peer_count != 6'd0 && peer_age < AGE_EXPIRED)
        peer_age <= peer_age + 3'd1;
    end

    assign count[index]   = peer_count;
    assign expired[index] = peer_age == AGE_EXPIRED;
  end

endmodule
