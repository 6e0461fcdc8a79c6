`timescale 1ns/1ps

module rmp_tb_registers (
  input  logic        clk,
  input  logic        port_reset_n,
  output logic        reset_n,
  output logic        req,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        ack,
  input  logic [31:0] read_data
);

  import rmp_tb_pkg::*;

  typedef enum int {IDLE, WAIT_ACK, WAIT_RELEASE, IN_RESET} state_t;

  state_t state = IDLE;
  int elapsed = 0;
  int reset_cycles = 0;
  int low_cycles = 0;

  initial begin
    reset_n = 1;
    req = 0;
    write = 0;
    address = '0;
    write_data = '0;
  end

  // The access in progress is abandoned by any reset of the register port.
  function automatic void abandon();
    if (state == WAIT_ACK || state == WAIT_RELEASE) begin
      register_abandoned = 1;
      register_done++;
    end
  endfunction

  always @(posedge clk) begin
    register_command_t command;

    // reset of the register port
    if (!port_reset_n) begin
      if (low_cycles == 0) abandon();
      low_cycles++;
      req <= 0;
      if (state != IN_RESET) state = IDLE;
      if (low_cycles >= 4 && ack) fail("reg_ack high while the register port is in reset");
    end else begin
      low_cycles = 0;
    end

    if (state == IN_RESET) begin
      reset_cycles++;
      if (reset_cycles >= REG_RESET_CYCLES) begin
        reset_n <= 1;
        register_resets_done++;
        state = IDLE;
      end
    end else if (port_reset_n) begin
      case (state)
        IDLE: begin
          if (checking && ack) fail("reg_ack high with no request");
          if (register_queue.size() > 0) begin
            command = register_queue.pop_front();
            write <= command.write;
            address <= command.address;
            write_data <= command.data;
            req <= 1;
            register_abandoned = 0;
            elapsed = 0;
            state = WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          elapsed++;
          if (ack) begin
            register_result = read_data;
            req <= 0;
            state = WAIT_RELEASE;
          end else if (elapsed > 400) begin
            fail($sformatf("register access to %h got no reg_ack in 400 reg_clk cycles", address));
            req <= 0;
            register_abandoned = 1;
            register_done++;
            state = IDLE;
          end
        end
        WAIT_RELEASE: begin
          elapsed++;
          if (!ack) begin
            register_done++;
            state = IDLE;
          end else if (elapsed > 800) begin
            fail("reg_ack stayed high after reg_req fell");
            register_done++;
            state = IDLE;
          end
        end
        default: state = IDLE;
      endcase

      // reset in mid-access
      if ((state == WAIT_ACK || state == WAIT_RELEASE) && register_reset_offset >= 0
          && elapsed == register_reset_offset) begin
        abandon();
        register_reset_offset = -1;
        reset_n <= 0;
        req <= 0;
        reset_cycles = 0;
        state = IN_RESET;
      end
    end
  end

endmodule
