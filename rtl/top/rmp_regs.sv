// Register port on reg_clk and the master of the configuration ring on core_clk.
module rmp_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data
);

  localparam logic [15:0] ID_ADDRESS      = 16'h0000;
  localparam logic [15:0] SCRATCH_ADDRESS = 16'h0004;
  localparam logic [31:0] ID_VALUE        = 32'h524D_5001;

  // REGISTER CLOCK SIDE
  logic        reg_side_rst_n;
  logic        request_level;  // held until the answer is seen
  logic        answer_seen;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] answer_data;

  rmp_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reg_side_rst_n)
  );

  // The host holds the fields while reg_req is high, so they are copied every
  // cycle and read on core_clk only after the request level has crossed.
  always_ff @(posedge reg_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      if (request_level)
        request_level <= ~answer_seen;
      else
        request_level <= reg_req & ~reg_ack & ~answer_seen;

      if (reg_ack)
        reg_ack <= reg_req;
      else
        reg_ack <= request_level & answer_seen;
    end
  end

  // Read data is taken only while the synchronized answer or reg_ack is high,
  // when answer_data cannot change, and is zero otherwise.
  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n)
      reg_rdata <= '0;
    else
      reg_rdata <= ((request_level & answer_seen) | reg_ack) ? answer_data : '0;
  end

  // CORE CLOCK SIDE
  // The core reset is registered here, so the unit puts one load on the
  // synchronizer in the centre. Every unit's copy acts in the same cycle.
  logic core_reset_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // A reset of the register port alone clears the handshake here too. The ring
  // itself is cleared only by the core reset, so ring_busy waits for a transfer
  // still in flight and its answer is dropped.
  logic reg_core_rst_n;
  logic handshake_rst_n;
  logic request_seen;
  logic answer_level;
  logic answer_pending;
  logic ring_busy;
  logic inject;

  rmp_reset_sync u_reg_reset_core (
    .clk      (core_clk),
    .rst_n_in (reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reg_core_rst_n)
  );

  assign handshake_rst_n = core_reset_n & reg_core_rst_n;

  rmp_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (core_clk),
    .rst_n(handshake_rst_n),
    .d    (request_level),
    .q    (request_seen)
  );

  rmp_sync #(
    .WIDTH(1)
  ) u_answer_sync (
    .clk  (reg_clk),
    .rst_n(reg_side_rst_n),
    .d    (answer_level),
    .q    (answer_seen)
  );

  // The transfer comes back from the east end of the ring, so it is
  // registered before it meets the handshake and the answer register.
  logic        returned_valid;
  logic        returned_write;
  logic [15:0] returned_addr;
  logic [31:0] returned_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      returned_valid <= 1'b0;
    else
      returned_valid <= ring_in_valid;
  end

  always_ff @(posedge core_clk) begin
    returned_write <= ring_in_write;
    returned_addr  <= ring_in_addr;
    returned_data  <= ring_in_data;
  end

  assign inject = handshake_rst_n & request_seen & ~answer_level & ~answer_pending & ~ring_busy;

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      answer_pending <= 1'b0;
      answer_level   <= 1'b0;
    end else begin
      if (inject)
        answer_pending <= 1'b1;
      else if (returned_valid)
        answer_pending <= 1'b0;

      if (returned_valid && answer_pending)
        answer_level <= 1'b1;
      else if (!request_seen)
        answer_level <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      ring_busy <= 1'b0;
    else if (inject)
      ring_busy <= 1'b1;
    else if (returned_valid)
      ring_busy <= 1'b0;
  end

  // ANSWER AND SCRATCH
  // The module has no scan_en pin, and a clock gate whose test enable sits on
  // scan_mode is held open in shift, where OpenSTA passes no clock through it.
  // These two registers therefore hold their value through a multiplexer.
  logic [31:0] scratch;

  always_ff @(posedge core_clk) begin
    if (returned_valid && answer_pending)
      answer_data <= returned_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      scratch <= '0;
    else if (inject && request_write && request_addr == SCRATCH_ADDRESS)
      scratch <= request_wdata;
  end

  // RING MASTER
  // Reads go out with the value of the ID or SCRATCH register, or with zero,
  // and the node that owns the address fills in its own.
  logic [31:0] local_value;

  always_comb begin
    case (request_addr)
      ID_ADDRESS:      local_value = ID_VALUE;
      SCRATCH_ADDRESS: local_value = scratch;
      default:         local_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= inject;
  end

  always_ff @(posedge core_clk) begin
    ring_out_write <= inject & request_write;
    ring_out_addr  <= inject ? request_addr : '0;
    ring_out_data  <= inject ? (request_write ? request_wdata : local_value) : '0;
  end

  // RING RETURN CHECK
`ifndef SYNTHESIS
  logic [7:0] reset_history = '1;
  logic       reset_seen = 1'b0;  // eight cycles of reset, since gate-level runs start from random register values

  always @(posedge core_clk) begin
    reset_history <= {reset_history[6:0], handshake_rst_n};
    if (reset_history == '0)
      reset_seen <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (handshake_rst_n && reset_seen && returned_valid && answer_pending)
      assert (returned_addr == request_addr && returned_write == request_write)
        else $error("configuration ring returned another transfer");
  end
`endif

endmodule
