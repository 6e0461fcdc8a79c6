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

  // PEERS
  for (genvar index = 0; index < 256; index++) begin : g_peer
    localparam int CHANNEL = index / 64;
    localparam int PEER    = index % 64;

    logic [5:0] count;
    logic [2:0] age;
    logic       sent;
    logic       advancing;
    logic       cleared;
    logic [6:0] remaining;
    logic [5:0] next_count;
    logic [2:0] next_age;
    logic       peer_clock;

    assign sent      = sent_valid[CHANNEL] & (sent_peer[CHANNEL] == 6'(PEER));
    assign advancing = (advance_count[CHANNEL] != 6'd0) & (advance_peer[CHANNEL] == 6'(PEER));
    assign cleared   = clear_valid[CHANNEL] & (clear_peer[CHANNEL] == 6'(PEER));
    assign remaining = {1'b0, count} - {1'b0, advancing ? advance_count[CHANNEL] : 6'd0};

    always_comb begin
      if (cleared)
        next_count = 6'd0;
      else if (remaining[6])
        next_count = {5'd0, sent};
      else if (sent && remaining[5:0] != 6'd63)
        next_count = remaining[5:0] + 6'd1;
      else
        next_count = remaining[5:0];
    end

    always_comb begin
      if (cleared || advancing || (sent && count == 6'd0))
        next_age = 3'd0;
      else if (report[index])
        next_age = AGE_REPORTED;
      else if (tick && count != 6'd0 && age < AGE_EXPIRED)
        next_age = age + 3'd1;
      else
        next_age = age;
    end

    assign expired[index] = age == AGE_EXPIRED;

    rmp_clock_gate u_peer_gate (
      .clk        (clk),
      .enable     (~rst_n | cleared | advancing | sent | report[index] | tick),
      .test_enable(scan_en),
      .gated_clk  (peer_clock)
    );

    always_ff @(posedge peer_clock) begin
      if (!rst_n) begin
        count <= 6'd0;
        age   <= 3'd0;
      end else begin
        count <= next_count;
        age   <= next_age;
      end
    end
  end

endmodule
