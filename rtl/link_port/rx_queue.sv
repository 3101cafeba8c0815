module rx_queue #(
  parameter int XBAR_CREDITS = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_valid,
  input  logic [3:0]  write_slot,
  input  logic [2:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic        write_bad,
  input  logic        write_credit,
  input  logic        end_valid,
  input  logic [3:0]  end_slot,
  input  logic        end_credit,
  input  logic        mark_credit,
  input  logic [4:0]  queue_tail,
  output logic [4:0]  queue_head,
  output logic        drain_valid,
  output logic        drain_credit,
  output logic        to_xbar_valid,
  output logic [63:0] to_xbar_data,
  output logic        to_xbar_bad,
  input  logic        to_xbar_credit,
  input  logic        stop,
  output logic        idle
);

  logic [3:0]  slot_words [16];
  logic [15:0] slot_done;
  logic [15:0] slot_bad;
  logic [15:0] slot_credit;
  logic [15:0] slot_host;
  logic [2:0]  read_word;
  logic [4:0]  xbar_credits;
  logic        credit_return;
  logic        pipe_valid;
  logic        pipe_zero;
  logic        pipe_last;
  logic        pipe_bad;
  logic [63:0] ram_read_data;

  logic [3:0]  head_slot;
  logic        present;
  logic        stored;
  logic        head_done;
  logic        first_word;
  logic        head_ready;
  logic        bypass_ready;
  logic        zero_fill;
  logic        catch_up;
  logic        can_send;
  logic        issue;
  logic        bypass;
  logic        send;
  logic        last;

  // head slot: words in the ram are read, words of an ended packet past its end are
  // supplied as 0, and the word in the write stage is taken directly when the reader
  // has caught up with the writer
  assign head_slot = queue_head[3:0];
  assign present = queue_head != queue_tail;
  assign stored = {1'b0, read_word} < slot_words[head_slot];
  assign head_done = slot_done[head_slot];
  assign zero_fill = !stored && head_done;
  assign catch_up = write_valid && write_slot == head_slot && write_word == read_word && !pipe_valid;
  assign can_send = present && xbar_credits != 5'd0;

  // packet start: a packet for a host output waits for four stored words or its end, so that
  // it then leaves at one word a cycle; none starts during a stop request
  assign first_word = read_word == 3'd0;
  assign head_ready = !slot_host[head_slot] || slot_words[head_slot][3:2] != 2'd0 || head_done;
  assign bypass_ready = !first_word || (!stop && !write_data[42]);
  assign issue = can_send && (stored || zero_fill) && (!first_word || (!stop && head_ready));
  assign bypass = can_send && !stored && !head_done && catch_up && bypass_ready;
  assign send = issue || bypass;
  assign last = read_word == 3'd7;
  assign drain_valid = send && last;
  assign drain_credit = bypass ? write_credit : slot_credit[head_slot];
  assign idle = first_word && xbar_credits == 5'(XBAR_CREDITS);

  sram_2p_128x64 u_queue_ram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({write_slot, write_word}),
    .write_data    (write_data),
    .read_enable   (issue && stored),
    .read_address  ({head_slot, read_word}),
    .read_data     (ram_read_data)
  );

  // slot state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int slot = 0; slot < 16; slot++) begin
        slot_words[slot] <= 4'd0;
      end
      slot_done <= 16'd0;
      slot_bad <= 16'd0;
      slot_credit <= 16'd0;
    end else begin
      if (write_valid) begin
        slot_words[write_slot] <= {1'b0, write_word} + 4'd1;
      end
      if (write_valid && write_last) begin
        slot_done[write_slot] <= 1'b1;
        slot_bad[write_slot] <= write_bad;
        slot_credit[write_slot] <= write_credit;
      end
      if (end_valid) begin
        slot_done[end_slot] <= 1'b1;
        slot_bad[end_slot] <= 1'b1;
        slot_credit[end_slot] <= end_credit;
      end
      if (mark_credit) begin
        slot_credit <= 16'hFFFF;
      end
      if (drain_valid) begin
        slot_words[head_slot] <= 4'd0;
        slot_done[head_slot] <= 1'b0;
      end
    end
  end

  // read side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= 5'd0;
      read_word <= 3'd0;
      xbar_credits <= 5'(XBAR_CREDITS);
      credit_return <= 1'b0;
      pipe_valid <= 1'b0;
      to_xbar_valid <= 1'b0;
      to_xbar_data <= 64'd0;
      to_xbar_bad <= 1'b0;
    end else begin
      if (send) begin
        read_word <= read_word + 3'd1;
      end
      if (drain_valid) begin
        queue_head <= queue_head + 5'd1;
      end
      credit_return <= to_xbar_credit;
      xbar_credits <= xbar_credits - 5'(send) + 5'(credit_return);
      pipe_valid <= issue;
      to_xbar_valid <= bypass || pipe_valid;
      if (bypass) begin
        to_xbar_data <= write_last ? 64'd0 : write_data;
        to_xbar_bad <= write_last && write_bad;
      end else begin
        to_xbar_data <= (pipe_zero || pipe_last) ? 64'd0 : ram_read_data;
        to_xbar_bad <= pipe_last && pipe_bad;
      end
    end
  end

  // route bit 42 of the first word selects a host output
  always_ff @(posedge clk) begin
    if (write_valid && write_word == 3'd0) begin
      slot_host[write_slot] <= write_data[42];
    end
  end

  always_ff @(posedge clk) begin
    pipe_zero <= zero_fill;
    pipe_last <= last;
    pipe_bad <= slot_bad[head_slot];
  end

endmodule
