`timescale 1ns/1ps

module host_driver #(
  parameter int HOST = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checking,
  input  logic        enabled,
  output logic [63:0] data,
  output logic        valid,
  output logic        first,
  output logic        last,
  input  logic        ready
);

  import cardston_tb_pkg::*;

  bit         holding;
  bit         will_transfer;
  host_beat_t beat;
  int         reset_age;
  int         disabled_age;

  initial begin
    data = '0;
    valid = 1'b0;
    first = 1'b0;
    last = 1'b0;
    holding = 0;
    will_transfer = 0;
    reset_age = 0;
    disabled_age = 0;
  end

  // drive on the falling edge, so that the design samples settled inputs
  always @(negedge clk) begin
    if (will_transfer) begin
      if (beat.has_packet) begin
        sb_inject(int'(beat.packet));
      end
      if (beat.ends_packet) begin
        if (beat.has_packet) begin
          sb_close_cycle[beat.packet] = core_cycle;
        end
        host_in_packets[HOST]++;
        host_in_cycle[HOST].push_back(core_cycle);
      end
      host_in_accepts[HOST]++;
      host_message_beats[HOST] = beat.first ? 0 : host_message_beats[HOST] + 1;
      holding = 0;
      will_transfer = 0;
    end

    if (!holding && !host_pause[HOST] && host_beats[HOST].size() > 0
        && !(host_pause_at_message[HOST] && host_beats[HOST][0].first)
        && random_permille(host_valid_permille[HOST])) begin
      beat = host_beats[HOST].pop_front();
      holding = 1;
    end
    host_presenting[HOST] = holding;
    host_current[HOST] = beat;

    valid = holding;
    data = holding ? beat.data : random64();
    first = holding ? beat.first : 1'b0;
    last = holding ? beat.last : 1'b0;

    #0.01;
    will_transfer = holding && (ready === 1'b1);

    // no port accepts a transfer while the logic behind it is in reset or disabled
    reset_age = rst_n ? 0 : reset_age + 1;
    disabled_age = enabled ? 0 : disabled_age + 1;
    if (checking && ready !== 1'b0 && (reset_age > 2 || disabled_age > 8)) begin
      fail($sformatf("host %0d: in_ready is %b while the port is in reset or disabled", HOST, ready));
    end
    if (checking && rst_n && ready !== 1'b0 && ready !== 1'b1) begin
      fail($sformatf("host %0d: in_ready is unknown", HOST));
    end
  end

endmodule
