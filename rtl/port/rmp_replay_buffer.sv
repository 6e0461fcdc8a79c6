// Replay buffer of 102 five-beat slots in two banks of 256 x 192 bits; rmp_slot_address places the slots.
module rmp_replay_buffer (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic         bank,
  input  logic [7:0]   address,
  input  logic [191:0] write_data,
  output logic [191:0] read_data
);

  // BANKS
  logic [127:0] bank0_low;
  logic [63:0]  bank0_high;
  logic [127:0] bank1_low;
  logic [63:0]  bank1_high;

  rmp_sram_256x128 u_bank0_low (
    .clk       (clk),
    .enable    (enable & !bank),
    .write     (write),
    .address   (address),
    .write_data(write_data[127:0]),
    .read_data (bank0_low)
  );

  rmp_sram_256x64 u_bank0_high (
    .clk       (clk),
    .enable    (enable & !bank),
    .write     (write),
    .address   (address),
    .write_data(write_data[191:128]),
    .read_data (bank0_high)
  );

  rmp_sram_256x128 u_bank1_low (
    .clk       (clk),
    .enable    (enable & bank),
    .write     (write),
    .address   (address),
    .write_data(write_data[127:0]),
    .read_data (bank1_low)
  );

  rmp_sram_256x64 u_bank1_high (
    .clk       (clk),
    .enable    (enable & bank),
    .write     (write),
    .address   (address),
    .write_data(write_data[191:128]),
    .read_data (bank1_high)
  );

  // READ BANK
  logic read_bank;

  always_ff @(posedge clk) begin
    if (enable && !write)
      read_bank <= bank;
  end

  assign read_data = read_bank ? {bank1_high, bank1_low} : {bank0_high, bank0_low};

endmodule
