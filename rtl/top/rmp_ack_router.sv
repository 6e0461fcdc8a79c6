// Ack records from each port's parser to the partner port of its channel and to the sequencer.
module rmp_ack_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   in_valid,
  input  logic [47:0]  in_peer,
  input  logic [63:0]  in_session,
  input  logic [127:0] in_seq,
  input  logic [255:0] in_map,
  output logic [7:0]   out_valid,
  output logic [47:0]  out_peer,
  output logic [63:0]  out_session,
  output logic [127:0] out_seq,
  output logic [255:0] out_map,
  output logic [7:0]   ack_valid,
  output logic [47:0]  ack_peer,
  output logic [63:0]  ack_session,
  output logic [127:0] ack_seq
);

  // LOCAL RESET
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // RECORD REGISTERS
  logic [7:0]   valid;
  logic [47:0]  peer;
  logic [63:0]  session;
  logic [127:0] seq;
  logic [255:0] map;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= in_valid;
  end

  // Fields are read only with their valid bit, so they take no reset
  (* keep *)
  always_ff @(posedge clk) begin
    peer    <= in_peer;
    session <= in_session;
    seq     <= in_seq;
    map     <= in_map;
  end

  // PARTNER PORTS
  // Slice p goes to port p and carries the record of port (p+4)%8.
  assign out_valid   = {valid[3:0], valid[7:4]};
  assign out_peer    = {peer[23:0], peer[47:24]};
  assign out_session = {session[31:0], session[63:32]};
  assign out_seq     = {seq[63:0], seq[127:64]};
  assign out_map     = {map[127:0], map[255:128]};

  // SEQUENCER
  // The sequencer's records come from a second, kept set of registers, so
  // the first set can stand by the band and this one by the sequencer.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n)
      ack_valid <= '0;
    else
      ack_valid <= in_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ack_peer    <= in_peer;
    ack_session <= in_session;
    ack_seq     <= in_seq;
  end

  // LATENCY CHECK
`ifndef SYNTHESIS
  logic [7:0]   entered_valid;
  logic [61:0]  entered_record [8];
  logic [7:0]   reset_history = '1;
  logic         reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge clk) begin
    entered_valid <= reset_n ? in_valid : '0;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], reset_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  for (genvar port = 0; port < 8; port++) begin : g_latency
    localparam int PARTNER = (port + 4) % 8;

    always @(posedge clk) begin
      entered_record[port] <= {in_peer[6*port +: 6], in_session[8*port +: 8], in_seq[16*port +: 16], in_map[32*port +: 32]};
    end

    // A record leaves the cycle after it enters and is never held
    always @(posedge clk) begin
      if (reset_n && reset_seen) begin
        assert (out_valid[PARTNER] == entered_valid[port] && ack_valid[port] == entered_valid[port])
          else $error("ack record of port %0d held or lost in the router", port);
        if (entered_valid[port])
          assert ({out_peer[6*PARTNER +: 6], out_session[8*PARTNER +: 8], out_seq[16*PARTNER +: 16], out_map[32*PARTNER +: 32]} == entered_record[port])
            else $error("ack record of port %0d changed in the router", port);
      end
    end
  end
`endif

endmodule
