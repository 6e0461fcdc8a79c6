`timescale 1ns/1ps

module rmp_tb_host #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         req_ready,
  input  logic         req_credit,
  output logic         req_valid,
  output logic [255:0] req_data,
  input  logic         rsp_valid,
  input  logic [255:0] rsp_data,
  output logic         rsp_credit
);

  import rmp_tb_pkg::*;

  request_t current = '0;
  bit busy = 0;
  int beat = 0;
  int credits = 0;
  bit ready_before = 0;
  int request_flush_seen = 0;

  int block_credits = RSP_CREDITS;
  int owed_credits = 0;
  int data_beats_left = 0;
  logic [255:0] header = '0;
  logic [511:0] payload = '0;
  int response_flush_seen = 0;

  initial begin
    req_valid = 0;
    req_data = '0;
    rsp_credit = 0;
  end

  function automatic int beats_of(request_t request);
    return request.opcode == OP_STORE ? 3 : 1;
  endfunction

  function automatic logic [255:0] beat_of(request_t request, int index);
    if (index == 1) return request.data[255:0];
    if (index == 2) return request.data[511:256];
    return {206'b0, request.address, request.peer, request.channel_field, request.opcode};
  endfunction

  // REQUEST CHANNEL
  always @(posedge clk) begin
    bit drive;

    if (checking) begin
      if (req_ready && !ready_before) begin
        credits = REQ_CREDITS;
        ready_rise_cycle[CHANNEL] = cycle;
        response_blocked[CHANNEL] = 0;
      end
      if (req_valid && req_ready) begin
        credits--;
        beat++;
        if (beat == beats_of(current)) begin
          accept_request(CHANNEL, current);
          busy = 0;
          beat = 0;
        end
      end else if (req_valid) begin
        beat = 0;
      end
      if (req_ready && req_credit) begin
        credits++;
        if (credits > REQ_CREDITS)
          fail($sformatf("channel %0d: request credit returned beyond the beats taken", CHANNEL));
      end
      if (!req_ready) credits = 0;
      ready_before = req_ready;
    end else begin
      credits = 0;
      ready_before = 0;
    end

    // Beats of a request cut by a core reset are dropped with it.
    if (request_flush_seen != host_flush_count) begin
      request_flush_seen = host_flush_count;
      busy = 0;
      beat = 0;
    end

    if (!busy && host_queue[CHANNEL].size() > 0 && !chance(host_gap_permille[CHANNEL])) begin
      current = host_queue[CHANNEL].pop_front();
      busy = 1;
      beat = 0;
    end
    host_busy[CHANNEL] = busy;

    drive = checking && busy && ((ready_before && credits > 0) || (!ready_before && host_speculative[CHANNEL]));
    req_valid <= drive;
    req_data <= drive ? beat_of(current, beat) : '0;
  end

  // RESPONSE CHANNEL
  always @(posedge clk) begin
    bit flushed;

    flushed = 0;
    if (response_flush_seen != host_flush_count) begin
      response_flush_seen = host_flush_count;
      block_credits = RSP_CREDITS;
      owed_credits = 0;
      data_beats_left = 0;
      flushed = 1;
    end

    if (checking) begin
      if (rsp_credit && !flushed) block_credits++;
      if (rsp_valid && response_blocked[CHANNEL]) begin
        fail($sformatf("channel %0d: response beat while the core logic is in reset or sweeping", CHANNEL));
      end else if (rsp_valid) begin
        if (block_credits == 0) fail($sformatf("channel %0d: response beat without a credit", CHANNEL));
        else block_credits--;
        owed_credits++;
        if (data_beats_left == 0) begin
          header = rsp_data;
          if (rsp_data[1:0] == KIND_READ_DATA) data_beats_left = 2;
          else check_response(CHANNEL, rsp_data, '0);
        end else if (data_beats_left == 2) begin
          payload[255:0] = rsp_data;
          data_beats_left = 1;
        end else begin
          payload[511:256] = rsp_data;
          data_beats_left = 0;
          check_response(CHANNEL, header, payload);
        end
      end
    end

    if (owed_credits > 0 && !chance(credit_hold_permille)) begin
      rsp_credit <= 1;
      owed_credits--;
    end else begin
      rsp_credit <= 0;
    end
  end

endmodule
