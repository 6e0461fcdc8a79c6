// Configuration ring node of the reorder window: RESPONSE_TIMEOUT, DROP_COUNT and ABORT_COUNT.
module rmp_reorder_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RING
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // REGISTERS
  output logic [15:0] response_timeout,
  input  logic [9:0]  drops,
  input  logic        aborted
);

  localparam logic [15:0] RESPONSE_TIMEOUT_ADDRESS = 16'h0018;
  localparam logic [15:0] DROP_COUNT_ADDRESS       = 16'h0030;
  localparam logic [15:0] ABORT_COUNT_ADDRESS      = 16'h0034;

  // RESPONSE TIMEOUT
  logic timeout_write;
  logic timeout_clock;

  assign timeout_write = ring_in_valid & ring_in_write & (ring_in_addr == RESPONSE_TIMEOUT_ADDRESS);

  rmp_clock_gate u_timeout_gate (
    .clk        (clk),
    .enable     (~rst_n | timeout_write),
    .test_enable(scan_en),
    .gated_clk  (timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (!rst_n)
      response_timeout <= 16'd16384;
    else
      response_timeout <= ring_in_data[15:0];
  end

  // COUNTERS
  // The drops of a cycle are counted first and added in the next.
  logic [31:0] abort_count;
  logic [3:0]  drop_sources;
  logic [3:0]  drop_step;
  logic        drop_moved;
  logic        abort_clock;

  always_comb begin
    drop_sources = 4'd0;
    for (int source = 0; source < 10; source++)
      drop_sources = drop_sources + {3'd0, drops[source]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_step  <= 4'd0;
      drop_moved <= 1'b0;
    end else begin
      drop_step  <= drop_sources;
      drop_moved <= drop_step != 4'd0;
    end
  end

  // DROP_COUNT is kept as a low byte and an upper part that takes the
  // byte's carry one cycle later, which keeps the wide adder off the count.
  // A carry needs at least 25 cycles of drops, so one is never pending when
  // the next is made. The register reads the low byte a cycle late, so the
  // value read is always the exact count of the cycle before.
  logic [7:0]  drop_low;
  logic [7:0]  drop_low_seen;
  logic [23:0] drop_upper;
  logic        drop_carry;
  logic        drop_upper_full;   // drop_upper is all ones
  logic [8:0]  drop_low_sum;
  logic        drop_low_clock;
  logic        drop_upper_clock;

  assign drop_low_sum = {1'b0, drop_low} + {5'd0, drop_step};

  rmp_clock_gate u_drop_low_gate (
    .clk        (clk),
    .enable     (~rst_n | (drop_step != 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (drop_low_clock)
  );

  // Saturates at 2^32 - 1
  always_ff @(posedge drop_low_clock) begin
    if (!rst_n)
      drop_low <= 8'd0;
    else if (drop_low_sum[8] && drop_upper_full)
      drop_low <= 8'hFF;
    else
      drop_low <= drop_low_sum[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_carry <= 1'b0;
    else
      drop_carry <= (drop_step != 4'd0) & drop_low_sum[8] & ~drop_upper_full;
  end

  rmp_clock_gate u_drop_upper_gate (
    .clk        (clk),
    .enable     (~rst_n | drop_moved),
    .test_enable(scan_en),
    .gated_clk  (drop_upper_clock)
  );

  always_ff @(posedge drop_upper_clock) begin
    if (!rst_n) begin
      drop_low_seen   <= 8'd0;
      drop_upper      <= 24'd0;
      drop_upper_full <= 1'b0;
    end else begin
      drop_low_seen <= drop_low;
      if (drop_carry) begin
        drop_upper      <= drop_upper + 24'd1;
        drop_upper_full <= drop_upper == 24'hFFFFFE;
      end
    end
  end

  rmp_clock_gate u_abort_gate (
    .clk        (clk),
    .enable     (~rst_n | (aborted & (abort_count != 32'hFFFF_FFFF))),
    .test_enable(scan_en),
    .gated_clk  (abort_clock)
  );

  always_ff @(posedge abort_clock) begin
    if (!rst_n)
      abort_count <= 32'd0;
    else
      abort_count <= abort_count + 32'd1;
  end

  // RING NODE
  logic        ring_read;
  logic [31:0] read_value;

  assign ring_read = ring_in_valid & ~ring_in_write;

  always_comb begin
    case (ring_in_addr)
      RESPONSE_TIMEOUT_ADDRESS: read_value = {16'd0, response_timeout};
      DROP_COUNT_ADDRESS:       read_value = {drop_upper, drop_low_seen};
      ABORT_COUNT_ADDRESS:      read_value = abort_count;
      default:                  read_value = ring_in_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    ring_out_write <= ring_in_write;
    ring_out_addr  <= ring_in_addr;
    ring_out_data  <= ring_read ? read_value : ring_in_data;
  end

endmodule
