// Payload macros of the reorder window, with reads ahead of writes.
module rmp_reorder_memory (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // WRITES FROM THE FRAME REGISTERS
  input  logic [7:0]             write_request,
  input  logic [7:0]             write_ready,     // the port's payload waits for its write
  input  logic [7:0][5:0]        write_index,
  input  logic [7:0][511:0]      write_payload_n, // each port's oldest payload, inverted
  output logic [7:0]             write_done,
  output logic                   stored_valid,    // a payload reached the macros in this cycle
  output logic [5:0]             stored_index,

  // READS FOR THE WALKERS
  input  logic [3:0]             read_request,
  input  logic [3:0][5:0]        read_index,
  output logic [3:0]             read_grant,
  output logic [511:0]           read_data_n      // inverted
);

  // WRITE CHOICE
  // The port is chosen a cycle ahead, round-robin from the one after the
  // last chosen, so the payload mux starts from flops. A chosen port keeps
  // its payload until it is taken into the write stage, which frees it.
  logic [7:0] eligible;
  logic [2:0] last_write;
  logic [2:0] write_port;
  logic [7:0] chosen;
  logic       taking;
  logic       writing;
  logic       reading;

  assign eligible = write_request & ~chosen;

  // The first port above the last one chosen wins, else the first from 0.
  logic [7:0] eligible_above;
  logic [7:0] write_search;

  always_comb begin
    for (int port = 0; port < 8; port++)
      eligible_above[port] = eligible[port] & (3'(port) > last_write);
  end

  assign write_search = (|eligible_above) ? eligible_above : eligible;

  always_comb begin
    write_port = last_write;
    for (int port = 7; port >= 0; port--) begin
      if (write_search[port])
        write_port = 3'(port);
    end
  end

  // A spill asks for its write in the cycle it is carried out, before the
  // lanes have said whether it goes ahead. A chosen port that does not show
  // a payload waiting in the next cycle lost its spill, and is dropped.
  logic chosen_ready;
  logic choose;

  assign chosen_ready = |(chosen & write_ready);
  assign choose       = ~chosen_ready | taking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen     <= 8'd0;
      last_write <= 3'd0;
    end else if (choose) begin
      chosen <= (|eligible) ? (8'd1 << write_port) : 8'd0;
      if (|eligible)
        last_write <= write_port;
    end
  end

  // SOURCE SELECTS
  // The chosen port is kept one-hot in eight copies, each steering 64 bits
  // of the payload mux, so that no select fans out to the whole word. The
  // keep attribute stops synthesis from merging them. A chosen port's exit
  // stays the same until its payload is taken, so the port's exit payload
  // is the one to write.
  logic [7:0]       source_next;
  logic [7:0][7:0]  source;
  logic             source_clock;

  assign source_next = (|eligible) ? (8'd1 << write_port) : 8'd0;

  rmp_clock_gate u_source_gate (
    .clk        (clk),
    .enable     (choose),
    .test_enable(scan_en),
    .gated_clk  (source_clock)
  );

  for (genvar copy = 0; copy < 8; copy++) begin : g_source
    (* keep *) always_ff @(posedge source_clock) begin
      source[copy] <= source_next;
    end
  end

  logic [5:0]   take_address;
  logic [511:0] take_data_n;  // inverted

  always_comb begin
    take_address = 6'd0;
    for (int port = 0; port < 8; port++)
      take_address = take_address | (write_index[port] & {6{chosen[port]}});
  end

  for (genvar part = 0; part < 8; part++) begin : g_take
    logic [7:0]       select;
    logic [7:0][63:0] masked;
    logic [63:0]      data;

    assign select = source[part];

    for (genvar port = 0; port < 8; port++) begin : g_mask
      assign masked[port] = write_payload_n[port][64*part +: 64] & {64{select[port]}};
    end

    always_comb begin
      data = 64'd0;
      for (int port = 0; port < 8; port++)
        data = data | masked[port];
    end

    assign take_data_n[64*part +: 64] = data;
  end

  // WRITE STAGE
  // The macro's setup and the wire to it leave no room for the payload mux,
  // so the chosen payload is registered first and written from here. The
  // tag table marks a payload stored only when the macro write happens,
  // which keeps every read of it behind the write. The macros hold every
  // payload inverted, as the ports pass it, and the stage holds it true, so
  // the kit's inverted-output flops drive the macros directly.
  logic         staged;
  logic [5:0]   staged_address;
  logic [511:0] staged_data;
  logic         stage_clock;

  assign taking = chosen_ready & (~staged | writing);

  always_ff @(posedge clk) begin
    if (!rst_n)
      staged <= 1'b0;
    else
      staged <= taking | (staged & ~writing);
  end

  rmp_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (taking),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_address <= take_address;
    staged_data    <= ~take_data_n;
  end

  assign write_done   = taking ? chosen : 8'd0;
  assign stored_valid = writing;
  assign stored_index = staged_address;

  // READ CHOICE
  // Round-robin from the channel after the last one served. Each channel is
  // picked one-hot against the requests that come before it in this turn's
  // order, so the macro address is an AND-OR of the walkers' indices and no
  // encoded channel lies on the late request path.
  logic [1:0]      last_read;
  logic [1:0]      read_channel;
  logic [3:0]      read_pick;
  logic [3:0][1:0] read_order;  // place of each channel in this turn

  for (genvar index = 0; index < 4; index++) begin : g_read_pick
    logic [3:0] ahead;  // channels served before this one

    assign read_order[index] = 2'(index) - last_read - 2'd1;

    for (genvar other = 0; other < 4; other++) begin : g_ahead
      assign ahead[other] = read_order[other] < read_order[index];
    end

    assign read_pick[index] = read_request[index] & ~|(read_request & ahead);
  end

  always_comb begin
    read_channel = last_read;
    for (int index = 0; index < 4; index++) begin
      if (read_pick[index])
        read_channel = 2'(index);
    end
  end

  // Reads go first, because a read that waits costs a response cycle on the
  // host channel for good. A staged write goes ahead of the reads only once it
  // has lost three cycles in a row to them, since taking turns after every
  // lost cycle leaves the walkers every other cycle just when the window is
  // behind. A walker asks for a payload only once the tag table has seen it
  // written.
  logic write_turn;
  logic [1:0] write_waited;  // cycles in a row that the staged write lost

  assign reading    = |read_request & ~(staged & write_turn);
  assign writing    = staged & ~reading;
  assign read_grant = read_pick & {4{~(staged & write_turn)}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read  <= 2'd0;
      write_turn <= 1'b0;
      write_waited <= 2'd0;
    end else begin
      if (reading)
        last_read <= read_channel;
      write_turn <= staged & ~writing & (write_waited == 2'd2);
      write_waited <= (staged & ~writing) ? write_waited + 2'(write_waited != 2'd2) : 2'd0;
    end
  end

  // MACROS
  logic       enable;
  logic [5:0] address;
  logic [5:0] read_address;

  always_comb begin
    read_address = 6'd0;
    for (int index = 0; index < 4; index++)
      read_address = read_address | (read_index[index] & {6{read_grant[index]}});
  end

  assign enable  = writing | reading;
  assign address = read_address | (staged_address & {6{~reading}});

  rmp_sram_64x256 u_low (
    .clk       (clk),
    .enable    (enable),
    .write     (writing),
    .address   (address),
    .write_data(~staged_data[255:0]),
    .read_data (read_data_n[255:0])
  );

  rmp_sram_64x256 u_high (
    .clk       (clk),
    .enable    (enable),
    .write     (writing),
    .address   (address),
    .write_data(~staged_data[511:256]),
    .read_data (read_data_n[511:256])
  );

  // WRITE STAGE CHECKS
`ifndef SYNTHESIS
  logic [7:0] reset_history = '1;
  logic       reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && chosen_ready)
      assert (source[0] == chosen && source[7] == source[0])
        else $error("payload source select differs from the chosen port");
  end
`endif

endmodule
