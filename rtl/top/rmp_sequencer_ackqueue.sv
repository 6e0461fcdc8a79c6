// Queue of cumulative acks waiting for a free cycle of one channel's context bank.
module rmp_sequencer_ackqueue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   in_valid,
  input  logic [11:0]  in_peer,
  input  logic [15:0]  in_session,
  input  logic [31:0]  in_seq,
  output logic         out_valid,
  output logic [5:0]   out_peer,
  output logic [7:0]   out_session,
  output logic [15:0]  out_seq,
  input  logic         out_take,
  output logic         urgent
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // SAME-CYCLE MERGE
  // Both ports of the channel can deliver a record of one peer in one cycle;
  // they become one entry carrying the later of the two acks.
  logic        same_record;
  logic        second_later;
  logic [15:0] first_seq;
  logic        first_valid;
  logic        second_valid;
  logic [5:0]  first_peer;
  logic [7:0]  first_session;

  assign same_record = &in_valid & (in_peer[5:0] == in_peer[11:6]) & (in_session[7:0] == in_session[15:8]);
  assign second_later = 16'(in_seq[31:16] - in_seq[15:0]) < 16'h8000;

  assign first_valid   = |in_valid;
  assign first_peer    = in_valid[0] ? in_peer[5:0] : in_peer[11:6];
  assign first_session = in_valid[0] ? in_session[7:0] : in_session[15:8];
  assign second_valid  = &in_valid & ~same_record;

  assign first_seq = (!in_valid[0] || (same_record && second_later)) ? in_seq[31:16] : in_seq[15:0];

  // MERGE INTO A WAITING ENTRY
  // A record of a peer that already has an entry waiting updates that entry
  // to the later ack instead of taking a new one. A peer then holds at most
  // one entry, and a busy bank spends one update on it however many records
  // came. The head entry being taken in this cycle is left alone, because its
  // value has already gone to the pipeline.
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_open;
  logic [DEPTH-1:0] first_hit;
  logic [DEPTH-1:0] second_hit;
  logic [5:0]       entry_peer    [DEPTH];
  logic [7:0]       entry_session [DEPTH];
  logic [15:0]      entry_seq     [DEPTH];
  logic [15:0]      first_hit_seq;
  logic [15:0]      second_hit_seq;
  logic [15:0]      first_merged;
  logic [15:0]      second_merged;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign entry_open[entry]   = entry_valid[entry] & ~(out_take & (head == INDEX_BITS'(entry)));
    assign first_hit[entry]  = first_valid & entry_open[entry] & (entry_peer[entry] == first_peer) & (entry_session[entry] == first_session);
    assign second_hit[entry] = second_valid & entry_open[entry] & (entry_peer[entry] == in_peer[11:6]) & (entry_session[entry] == in_session[15:8]);
  end

  always_comb begin
    first_hit_seq  = '0;
    second_hit_seq = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      first_hit_seq  = first_hit_seq | (first_hit[entry] ? entry_seq[entry] : 16'd0);
      second_hit_seq = second_hit_seq | (second_hit[entry] ? entry_seq[entry] : 16'd0);
    end
  end

  assign first_merged  = (16'(first_seq - first_hit_seq) < 16'h8000) ? first_seq : first_hit_seq;
  assign second_merged = (16'(in_seq[31:16] - second_hit_seq) < 16'h8000) ? in_seq[31:16] : second_hit_seq;

  // POINTERS
  logic                  write_first;
  logic                  write_second;
  logic [INDEX_BITS-1:0] second_index;

  assign write_first  = first_valid & ~|first_hit & (count < (INDEX_BITS+1)'(DEPTH));
  assign write_second = second_valid & ~|second_hit & ((count + (INDEX_BITS+1)'(write_first)) < (INDEX_BITS+1)'(DEPTH));
  assign second_index = tail + INDEX_BITS'(write_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + INDEX_BITS'(out_take);
      tail  <= tail + INDEX_BITS'(write_first) + INDEX_BITS'(write_second);
      count <= count + (INDEX_BITS+1)'(write_first) + (INDEX_BITS+1)'(write_second) - (INDEX_BITS+1)'(out_take);
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic        take_first;
    logic        take_second;
    logic        taken;
    logic [5:0]  peer;
    logic [7:0]  session;
    logic [15:0] seq;

    assign take_first  = write_first & (tail == INDEX_BITS'(entry));
    assign take_second = write_second & (second_index == INDEX_BITS'(entry));
    assign taken       = out_take & (head == INDEX_BITS'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_valid[entry] <= 1'b0;
      else if (take_first || take_second)
        entry_valid[entry] <= 1'b1;
      else if (taken)
        entry_valid[entry] <= 1'b0;
    end

    rmp_clock_gate u_gate (
      .clk        (clk),
      .enable     (take_first | take_second | first_hit[entry] | second_hit[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (take_first) begin
        peer    <= first_peer;
        session <= first_session;
        seq     <= first_seq;
      end else if (take_second) begin
        peer    <= in_peer[11:6];
        session <= in_session[15:8];
        seq     <= in_seq[31:16];
      end else if (first_hit[entry]) begin
        seq <= first_merged;
      end else begin
        seq <= second_merged;
      end
    end

    assign entry_peer[entry]    = peer;
    assign entry_session[entry] = session;
    assign entry_seq[entry]     = seq;
  end

  assign out_valid   = count != '0;
  assign out_peer    = entry_peer[head];
  assign out_session = entry_session[head];
  assign out_seq     = entry_seq[head];
  assign urgent      = count >= (INDEX_BITS+1)'(DEPTH / 2);

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(first_valid && !write_first && !(|first_hit)) && !(second_valid && !write_second && !(|second_hit)))
        else $error("ack queue full, a cumulative ack was dropped");
      assert (!(out_take && count == '0))
        else $error("ack queue read while empty");
      assert ($countones(first_hit) <= 1 && $countones(second_hit) <= 1)
        else $error("ack queue holds two entries of one peer");
    end
  end
`endif

endmodule
