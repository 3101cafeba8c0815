`timescale 1ns/1ps

module host_monitor #(
  parameter int HOST = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checking,
  input  logic [63:0] data,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  output logic        ready
);

  import cardston_tb_pkg::*;

  word_t words [8];
  int    received;
  int    expected_beats;
  bit    open;
  bit    was_stalled;
  word_t stalled_data;
  logic  stalled_first;
  logic  stalled_last;
  int    reset_age;
  int    in_reset_age;
  real   beat_time;
  real   descriptor_time;

  initial begin
    ready = 1'b0;
    open = 0;
    received = 0;
    expected_beats = 0;
    was_stalled = 0;
    reset_age = 0;
    in_reset_age = 0;
  end

  task automatic take_beat(word_t beat_data, logic beat_first, logic beat_last);
    if (host_directed[HOST]) begin
      host_beat_t expected;
      if (host_expect[HOST].size() == 0) begin
        fail($sformatf("host %0d: unexpected out beat %h first %b last %b", HOST, beat_data, beat_first,
                       beat_last));
        return;
      end
      expected = host_expect[HOST].pop_front();
      if (beat_data !== expected.data || beat_first !== expected.first || beat_last !== expected.last) begin
        fail($sformatf("host %0d: out beat %h first %b last %b, expected %h first %b last %b", HOST,
                       beat_data, beat_first, beat_last, expected.data, expected.first, expected.last));
      end
      if (beat_first) begin
        host_out_cycle[HOST].push_back(core_cycle);
      end
      return;
    end

    if (beat_first) begin
      if (open) begin
        fail($sformatf("host %0d: descriptor after %0d of %0d payload beats", HOST, received,
                       expected_beats));
      end
      open = 1;
      words[0] = beat_data;
      for (int w = 1; w < 8; w++) begin
        words[w] = '0;
      end
      received = 0;
      expected_beats = payload_count(beat_data);
      descriptor_time = beat_time;
      host_out_cycle[HOST].push_back(core_cycle);
      if (beat_last) begin
        fail($sformatf("host %0d: descriptor beat with last set", HOST));
      end
      return;
    end

    if (!open) begin
      fail($sformatf("host %0d: payload beat %h outside a packet", HOST, beat_data));
      return;
    end
    received++;
    words[received] = beat_data;
    if (beat_last !== (received == expected_beats)) begin
      fail($sformatf("host %0d: last is %b on payload beat %0d of %0d", HOST, beat_last, received,
                     expected_beats));
    end
    if (received == expected_beats) begin
      open = 0;
      sb_arrival(4 + HOST, words, descriptor_time);
    end
  endtask

  always @(negedge clk) begin
    real falling_time;
    falling_time = $realtime;
    ready = random_permille(host_ready_permille[HOST]);
    #0.01;
    reset_age = rst_n ? reset_age + 1 : 0;
    in_reset_age = rst_n ? 0 : in_reset_age + 1;
    if (!rst_n) begin
      open = 0;
      was_stalled = 0;
    end

    if (checking && in_reset_age > 2 && valid !== 1'b0) begin
      fail($sformatf("host %0d: out_valid is %b in reset", HOST, valid));
    end

    if (checking && rst_n && reset_age > 2) begin
      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail($sformatf("host %0d: out_valid is unknown", HOST));
      end
      // a beat's time is the core_clk edge that first presented it
      if (valid === 1'b1 && !was_stalled) begin
        beat_time = falling_time - pk_core_period / 2.0;
      end
      if (was_stalled) begin
        if (valid !== 1'b1 || data !== stalled_data || first !== stalled_first || last !== stalled_last) begin
          fail($sformatf("host %0d: out beat changed or withdrawn before ready", HOST));
        end
      end
      was_stalled = (valid === 1'b1) && !ready;
      stalled_data = data;
      stalled_first = first;
      stalled_last = last;
      if (valid === 1'b1 && ready) begin
        take_beat(data, first, last);
      end
    end
  end

endmodule
