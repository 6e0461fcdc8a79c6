// Payload macros of the reorder window, with reads ahead of writes.
module rmp_reorder_memory (
  input  logic              clk,
  input  logic              rst_n,

  // WRITES FROM THE FRAME REGISTERS
  input  logic [7:0]        write_request,
  input  logic [7:0][5:0]   write_index,
  input  logic [7:0][511:0] write_payload,
  output logic [7:0]        write_done,
  output logic              stored_valid,    // a payload reached the macros in this cycle
  output logic [5:0]        stored_index,

  // READS FOR THE WALKERS
  input  logic [3:0]        read_request,
  input  logic [3:0][5:0]   read_index,
  output logic [3:0]        read_grant,
  output logic [511:0]      read_data
);

  // WRITE CHOICE
  // The port is chosen a cycle ahead, round-robin from the one after the
  // last chosen, so the payload mux and the macro inputs start from flops.
  // A chosen port keeps its payload until the write, which frees it.
  logic [7:0]   eligible;
  logic [2:0]   last_write;
  logic [2:0]   write_port;
  logic [7:0]   chosen;
  logic [7:0]   chosen_high;  // copy that steers the upper half of the data, without reset to keep it apart
  logic [5:0]   write_address;
  logic         writing;
  logic [511:0] write_data;
  logic         reading;

  // Reads go first, because a read that waits costs a response cycle on the
  // host channel for good. A chosen write that lost its cycle to a read is
  // carried out in the next one, ahead of the reads.
  logic write_turn;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen     <= 8'd0;
      last_write <= 3'd0;
    end else begin
      if (!(|chosen) || writing) begin
        chosen <= (|eligible) ? (8'd1 << write_port) : 8'd0;
        if (|eligible)
          last_write <= write_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!(|chosen) || writing)
      chosen_high <= (|eligible) ? (8'd1 << write_port) : 8'd0;
  end

  // A chosen port holds its tag index from its hold or spill until the write.
  always_comb begin
    write_address = 6'd0;
    write_data    = 512'd0;
    for (int port = 0; port < 8; port++) begin
      write_address = write_address | (write_index[port] & {6{chosen[port]}});
      write_data    = write_data | (write_payload[port] & {{256{chosen_high[port]}}, {256{chosen[port]}}});
    end
  end

  assign writing      = |chosen & ~reading;
  assign write_done   = writing ? chosen : 8'd0;
  assign stored_valid = writing;
  assign stored_index = write_address;

  // READ CHOICE
  // Round-robin from the channel after the last one served.
  logic [1:0] last_read;
  logic [1:0] read_channel;

  always_comb begin
    read_channel = last_read;
    for (int step = 4; step >= 1; step--) begin
      if (read_request[2'(last_read + 2'(step))])
        read_channel = 2'(last_read + 2'(step));
    end
  end

  // A walker asks for a payload only once the tag table has seen it
  // written, so reads need not wait for other ports' writes.
  assign reading    = |read_request & ~(|chosen & write_turn);
  assign read_grant = reading ? (4'd1 << read_channel) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read  <= 2'd0;
      write_turn <= 1'b0;
    end else begin
      if (reading)
        last_read <= read_channel;
      write_turn <= (|chosen) & ~writing;
    end
  end

  // MACROS
  logic       enable;
  logic [5:0] address;

  assign enable  = writing | reading;
  assign address = writing ? write_address : read_index[read_channel];

  rmp_sram_64x256 u_low (
    .clk       (clk),
    .enable    (enable),
    .write     (writing),
    .address   (address),
    .write_data(write_data[255:0]),
    .read_data (read_data[255:0])
  );

  rmp_sram_64x256 u_high (
    .clk       (clk),
    .enable    (enable),
    .write     (writing),
    .address   (address),
    .write_data(write_data[511:256]),
    .read_data (read_data[511:256])
  );

endmodule
