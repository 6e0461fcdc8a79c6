// Configuration ring node of a port: its counters and its copies of the retry settings.
module rmp_port_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  port_id,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        resend_event,
  input  logic        timeout_event,
  input  logic        discard_event,
  input  logic [6:0]  free_slots,
  output logic [15:0] retry_timeout,
  output logic [3:0]  retry_limit
);

  localparam logic [15:0] RETRY_TIMEOUT_ADDR = 16'h0010;
  localparam logic [15:0] RETRY_LIMIT_ADDR   = 16'h0014;
  localparam logic [7:0]  RESEND_COUNT_ADDR  = 8'h00;
  localparam logic [7:0]  TIMEOUT_COUNT_ADDR = 8'h04;
  localparam logic [7:0]  DISCARD_COUNT_ADDR = 8'h08;
  localparam logic [7:0]  SLOTS_FREE_ADDR    = 8'h0C;

  // RING INPUT REGISTERS
  logic        transfer_valid;
  logic        transfer_write;
  logic [15:0] transfer_addr;
  logic [31:0] transfer_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      transfer_valid <= 1'b0;
    else
      transfer_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    transfer_write <= ring_in_write;
    transfer_addr  <= ring_in_addr;
    transfer_data  <= ring_in_data;
  end

  // DECODE
  logic       write_access;
  logic       read_access;
  logic       in_block;
  logic [7:0] offset;
  logic timeout_hit;
  logic limit_hit;

  assign write_access = transfer_valid & transfer_write;
  assign read_access  = transfer_valid & !transfer_write;
  assign in_block     = transfer_addr[15:8] == {5'b00010, port_id};
  assign offset       = transfer_addr[7:0];
  assign timeout_hit  = transfer_addr == RETRY_TIMEOUT_ADDR;
  assign limit_hit    = transfer_addr == RETRY_LIMIT_ADDR;

  // RETRY SETTINGS
  // Every port takes the writes; only port 0 answers reads, so that a read
  // returns the value once.
  logic timeout_clk;
  logic limit_clk;

  rmp_clock_gate u_timeout_gate (
    .clk        (clk),
    .enable     ((write_access & timeout_hit) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (timeout_clk)
  );

  rmp_clock_gate u_limit_gate (
    .clk        (clk),
    .enable     ((write_access & limit_hit) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (limit_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n)
      retry_timeout <= 16'd1024;
    else
      retry_timeout <= transfer_data[15:0];
  end

  always_ff @(posedge limit_clk) begin
    if (!rst_n)
      retry_limit <= 4'd8;
    else
      retry_limit <= transfer_data[3:0];
  end

  // COUNTERS
  logic [31:0] resend_count;
  logic [31:0] timeout_count;
  logic [31:0] discard_count;

  rmp_saturating_counter u_resend_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .increment(resend_event),
    .count    (resend_count)
  );

  rmp_saturating_counter u_timeout_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .increment(timeout_event),
    .count    (timeout_count)
  );

  rmp_saturating_counter u_discard_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .increment(discard_event),
    .count    (discard_count)
  );

  // READ DATA
  logic [31:0] read_value;
  logic        read_hit;

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    if (timeout_hit && port_id == 3'd0)
      read_value = {16'd0, retry_timeout};
    else if (limit_hit && port_id == 3'd0)
      read_value = {28'd0, retry_limit};
    else if (in_block && offset == RESEND_COUNT_ADDR)
      read_value = resend_count;
    else if (in_block && offset == TIMEOUT_COUNT_ADDR)
      read_value = timeout_count;
    else if (in_block && offset == DISCARD_COUNT_ADDR)
      read_value = discard_count;
    else if (in_block && offset == SLOTS_FREE_ADDR)
      read_value = {25'd0, free_slots};
    else
      read_hit = 1'b0;
  end

  // RING OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= transfer_valid;
  end

  always_ff @(posedge clk) begin
    ring_out_write <= transfer_write;
    ring_out_addr  <= transfer_addr;
    ring_out_data  <= (read_access & read_hit) ? read_value : transfer_data;
  end

endmodule
