module tx_link_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fifo_reset_n,
  input  logic        from_xbar_valid,
  input  logic [63:0] from_xbar_data,
  input  logic        from_xbar_bad,
  output logic        from_xbar_credit,
  input  logic        link_up,
  input  logic        clear,
  input  logic        init_due,
  input  logic        init_seen,
  input  logic        up_entry,
  output logic        init_sent,
  input  logic [7:0]  expected,
  input  logic [7:0]  credit_count,
  input  logic        nak_due,
  output logic        nak_done,
  input  logic        ack_request,
  input  logic        ack_valid,
  input  logic [7:0]  ack_value,
  input  logic        nak_valid,
  input  logic [7:0]  nak_value,
  input  logic        credit_valid,
  input  logic        credit_from_init,
  input  logic [7:0]  credit_value,
  input  logic [15:0] replay_timeout,
  input  logic [4:0]  fifo_free,
  output logic        fifo_write,
  output logic [65:0] fifo_data,
  output logic        packet_sent,
  output logic        idle
);

  localparam logic [1:0] TYPE_TRAILER = 2'b00;
  localparam logic [1:0] TYPE_CONTROL = 2'b01;
  localparam logic [1:0] TYPE_HEADER  = 2'b10;
  localparam logic [1:0] TYPE_BODY    = 2'b11;

  localparam logic [3:0] OPCODE_ACK  = 4'b0001;
  localparam logic [3:0] OPCODE_NAK  = 4'b0010;
  localparam logic [3:0] OPCODE_INIT = 4'b0100;

  // crossbar entry register
  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_bad;
  logic [2:0]  entry_index;
  logic [2:0]  arrival_count;

  // store writer; ring positions are 7 bits over the 64 slots
  logic [63:0] even_word;
  logic        arriving;
  logic        discard_arriving;
  logic [1:0]  rows_written;
  logic [6:0]  tail;
  logic [6:0]  base;
  logic [6:0]  release_slot;

  // sequence window
  logic [7:0]  window_seq;
  logic [7:0]  next_seq;
  logic [6:0]  send_offset;
  logic [7:0]  last_credit;
  logic [7:0]  sent;
  logic [6:0]  stored;
  logic [7:0]  credit_left;
  logic        rewound;
  logic [7:0]  rewound_seq;
  logic [15:0] replay_timer;

  // reader
  logic         reader_active;
  logic [6:0]   reader_slot;
  logic [7:0]   reader_seq;
  logic [2:0]   reader_word;
  logic         read_pending;
  logic         row0_valid;
  logic [127:0] row0_data;
  logic         row1_valid;
  logic [127:0] row1_data;
  logic [127:0] ram_read_data;

  // acknowledge bookkeeping
  logic [7:0]  sent_ack;
  logic [7:0]  sent_credit;
  logic        ack_force;
  logic [7:0]  keepalive;

  logic         header_in;
  logic         ram_write;
  logic         completing;
  logic         discard_complete;
  logic [6:0]   tail_next;
  logic         events_open;
  logic [7:0]   ack_step;
  logic [7:0]   nak_step;
  logic         ack_ok;
  logic         nak_ok;
  logic [7:0]   advance;
  logic [7:0]   remaining;
  logic         nak_rewind;
  logic         timer_fire;
  logic         rewind;
  logic         offset_replay;
  logic [6:0]   candidate_slot;
  logic         candidate_stored;
  logic         candidate_arriving;
  logic         first_start;
  logic [7:0]   last_credit_next;
  logic [7:0]   credit_base;
  logic         credit_ok;
  logic         packet_ready;
  logic         space;
  logic [7:0]   ack_number;
  logic         control_due;
  logic         nak_now;
  logic         ack_due;
  logic         send_control;
  logic         send_ack;
  logic         start;
  logic         active;
  logic [6:0]   slot;
  logic [2:0]   word;
  logic [7:0]   seq;
  logic         at_tail;
  logic         from_buffer;
  logic         caught_up;
  logic         from_entry;
  logic         from_even;
  logic         push;
  logic [63:0]  packet_word;
  logic         packet_bad;
  logic         row_finished;
  logic [2:0]   next_row;
  logic         row_ready;
  logic [1:0]   rows_after;
  logic         issue;
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [6:0]   offset_started;
  logic [6:0]   offset_after_ack;
  logic         carries_ack;

  // crossbar entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      arrival_count <= 3'd0;
    end else begin
      entry_valid <= from_xbar_valid;
      if (from_xbar_valid) begin
        arrival_count <= arrival_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= from_xbar_data;
    entry_bad <= from_xbar_bad;
    entry_index <= arrival_count;
  end

  assign header_in = entry_valid && entry_index == 3'd0;
  assign ram_write = entry_valid && entry_index[0];
  assign completing = entry_valid && entry_index == 3'd7;
  assign discard_complete = completing && discard_arriving;
  assign tail_next = tail + 7'(completing);

  // acknowledges and NAKs
  assign events_open = link_up && !clear;
  assign ack_step = ack_value + 8'd1 - window_seq;
  assign nak_step = nak_value - window_seq;
  assign ack_ok = events_open && ack_valid && ack_step != 8'd0 && ack_step <= sent;
  assign nak_ok = events_open && nak_valid && nak_step <= sent;

  always_comb begin
    if (ack_ok) begin
      advance = ack_step;
    end else if (nak_ok) begin
      advance = nak_step;
    end else begin
      advance = 8'd0;
    end
  end

  assign remaining = sent - advance;
  assign nak_rewind = nak_ok && remaining != 8'd0 && !(rewound && rewound_seq == nak_value);
  assign timer_fire = events_open && remaining != 8'd0 && advance == 8'd0 && !nak_rewind &&
                      ({1'b0, replay_timer} + 17'd1 >= {1'b0, replay_timeout});
  assign rewind = nak_rewind || timer_fire;

  // next packet to send
  assign offset_replay = {1'b0, send_offset} < sent;
  assign candidate_slot = base + send_offset;
  assign candidate_stored = send_offset < stored;
  assign candidate_arriving = send_offset == stored && ((arriving && !discard_arriving) || header_in);
  assign credit_ok = offset_replay || (credit_left != 8'd0 && !credit_left[7]);
  assign packet_ready = events_open && (candidate_stored || candidate_arriving) && credit_ok;

  // choice between packets: NAK, then INIT, then a packet, then ACK
  assign space = fifo_free != 5'd0;
  assign ack_number = expected - 8'd1;
  assign nak_now = link_up && nak_due;
  assign control_due = nak_now || init_due;
  assign ack_due = link_up && (ack_force || keepalive == 8'd255 || ack_number != sent_ack ||
                               credit_count != sent_credit);
  assign send_control = !reader_active && control_due && space;
  assign start = !reader_active && !control_due && packet_ready;
  assign send_ack = !reader_active && !control_due && !packet_ready && ack_due && space;

  // the reader as it stands in this cycle, including a packet that starts now
  assign active = reader_active || start;
  assign slot = reader_active ? reader_slot : candidate_slot;
  assign word = reader_active ? reader_word : 3'd0;
  assign seq = reader_active ? reader_seq : window_seq + 8'(send_offset);
  assign at_tail = slot == tail;

  // a word comes from the row queue, or straight from the entry register when the
  // reader has caught up with the crossbar (always so when the store was empty); an even
  // word held for its row write is still taken from there when the fifo was full a cycle
  assign from_buffer = active && row0_valid;
  assign caught_up = active && !row0_valid && !row1_valid && !read_pending && entry_valid && at_tail;
  assign from_entry = caught_up && entry_index == word;
  assign from_even = caught_up && !word[0] && entry_index == word + 3'd1;
  assign push = (from_buffer || from_entry || from_even) && space;

  always_comb begin
    if (from_buffer) begin
      packet_word = word[0] ? row0_data[127:64] : row0_data[63:0];
    end else if (from_even) begin
      packet_word = even_word;
    end else begin
      packet_word = entry_data;
    end
  end

  assign packet_bad = from_buffer ? row0_data[64] : entry_bad;

  // row reads: the queue holds two rows, so that a word is ready whenever the fifo frees
  // an entry; a read is issued only when its row will find a free place on landing
  assign row_finished = push && from_buffer && word[0];
  assign next_row = {1'b0, word[2:1]} + 3'(row0_valid) + 3'(row1_valid) + 3'(read_pending);
  assign row_ready = !at_tail || {1'b0, rows_written} > next_row;
  assign rows_after = 2'(row0_valid) + 2'(row1_valid) + 2'(read_pending) - 2'(row_finished);
  assign issue = active && next_row < 3'd4 && row_ready && !ram_write && rows_after <= 2'd1;

  // store ram: crossbar writes take the port first
  assign ram_enable = ram_write || issue;
  assign ram_address = ram_write ? {tail[5:0], entry_index[2:1]} : {slot[5:0], next_row[1:0]};
  assign ram_write_data = {completing ? {63'd0, entry_bad} : entry_data, even_word};

  sram_1p_256x128 u_store_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // tx fifo word
  assign fifo_write = push || send_control || send_ack;

  always_comb begin
    if (send_control && nak_now) begin
      fifo_data = {TYPE_CONTROL, OPCODE_NAK, 4'd0, expected, credit_count, 8'd0, 32'd0};
    end else if (send_control) begin
      fifo_data = {TYPE_CONTROL, OPCODE_INIT, init_seen, 3'd0, 8'd0, credit_count, 8'd0, 32'd0};
    end else if (send_ack) begin
      fifo_data = {TYPE_CONTROL, OPCODE_ACK, 4'd0, ack_number, credit_count, 8'd0, 32'd0};
    end else if (word == 3'd0) begin
      fifo_data = {TYPE_HEADER, packet_word[63:24], seq, ack_number, credit_count};
    end else if (word == 3'd7) begin
      fifo_data = {TYPE_TRAILER, 63'd0, packet_bad};
    end else begin
      fifo_data = {TYPE_BODY, packet_word};
    end
  end

  assign init_sent = send_control && !nak_now;
  assign nak_done = send_control && nak_now;

  // store writer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arriving <= 1'b0;
      discard_arriving <= 1'b0;
      rows_written <= 2'd0;
      tail <= 7'd0;
    end else begin
      tail <= tail_next;
      if (completing) begin
        arriving <= 1'b0;
      end else if (header_in) begin
        arriving <= 1'b1;
      end
      // a packet still arriving at clearing is dropped as it completes
      if (completing) begin
        discard_arriving <= 1'b0;
      end else if (clear && arriving) begin
        discard_arriving <= 1'b1;
      end
      if (completing) begin
        rows_written <= 2'd0;
      end else if (ram_write) begin
        rows_written <= entry_index[2:1] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && !entry_index[0]) begin
      even_word <= entry_data;
    end
  end

  // window and replay; the sent, stored and credit counts are kept as registers so that
  // the choice of the next packet starts from flops
  assign offset_started = send_offset + 7'(start);
  assign offset_after_ack = (offset_started > advance[6:0]) ? offset_started - advance[6:0] : 7'd0;
  assign first_start = start && !offset_replay;

  always_comb begin
    if (clear) begin
      last_credit_next = (credit_valid && credit_from_init) ? credit_value : 8'd0;
    end else if (credit_valid && (credit_from_init || link_up)) begin
      last_credit_next = credit_value;
    end else begin
      last_credit_next = last_credit;
    end
  end

  assign credit_base = last_credit_next - next_seq;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base <= 7'd0;
      window_seq <= 8'd0;
      next_seq <= 8'd0;
      send_offset <= 7'd0;
      last_credit <= 8'd0;
      sent <= 8'd0;
      stored <= 7'd0;
      credit_left <= 8'd0;
      rewound <= 1'b0;
      rewound_seq <= 8'd0;
      replay_timer <= 16'd0;
    end else begin
      last_credit <= last_credit_next;
      if (clear) begin
        base <= tail_next;
        window_seq <= 8'd0;
        next_seq <= 8'd0;
        send_offset <= 7'd0;
        sent <= 8'd0;
        stored <= 7'd0;
        credit_left <= last_credit_next;
      end else begin
        base <= base + advance[6:0] + 7'(discard_complete);
        window_seq <= window_seq + advance;
        next_seq <= next_seq + 8'(first_start);
        send_offset <= rewind ? 7'd0 : offset_after_ack;
        sent <= remaining + 8'(first_start);
        stored <= stored + 7'(completing) - advance[6:0] - 7'(discard_complete);
        credit_left <= first_start ? credit_base - 8'd1 : credit_base;
      end

      if (clear) begin
        rewound <= 1'b0;
      end else if (rewind) begin
        rewound <= 1'b1;
        rewound_seq <= nak_rewind ? nak_value : window_seq;
      end else if (first_start && next_seq == rewound_seq) begin
        rewound <= 1'b0;
      end

      if (clear || remaining == 8'd0 || advance != 8'd0 || rewind) begin
        replay_timer <= 16'd0;
      end else begin
        replay_timer <= replay_timer + 16'd1;
      end
    end
  end

  // reader
  always_ff @(posedge clk) begin
    if (!reset_n || !fifo_reset_n) begin
      reader_active <= 1'b0;
      reader_word <= 3'd0;
      read_pending <= 1'b0;
      row0_valid <= 1'b0;
      row1_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      if (push && word == 3'd7) begin
        reader_active <= 1'b0;
      end else if (start) begin
        reader_active <= 1'b1;
      end
      if (push) begin
        reader_word <= word + 3'd1;
      end else if (start) begin
        reader_word <= 3'd0;
      end
      if (!row0_valid || row_finished) begin
        row0_valid <= row1_valid || read_pending;
        row1_valid <= row1_valid && read_pending;
      end else if (read_pending) begin
        row1_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reader_slot <= candidate_slot;
      reader_seq <= seq;
    end
    if (!row0_valid || row_finished) begin
      row0_data <= row1_valid ? row1_data : ram_read_data;
      row1_data <= ram_read_data;
    end else if (read_pending) begin
      row1_data <= ram_read_data;
    end
  end

  // slots behind the window go back to the crossbar one a cycle, except one still being read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_slot <= 7'd0;
      from_xbar_credit <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      if (release_slot != base && !(reader_active && reader_slot == release_slot)) begin
        release_slot <= release_slot + 7'd1;
        from_xbar_credit <= 1'b1;
      end else begin
        from_xbar_credit <= 1'b0;
      end
      packet_sent <= push && word == 3'd7;
    end
  end

  // nothing that would pulse from_xbar_credit or packet_sent in the next two cycles: slots all
  // released with no window move under way, no packet arriving from the crossbar, reader at rest
  assign idle = release_slot == base && !from_xbar_credit && !ack_ok && !nak_ok && !clear &&
                !entry_valid && !arriving && !reader_active && !packet_sent;

  // acknowledge and credit last sent
  assign carries_ack = (push && word == 3'd0) || send_ack || (send_control && nak_now);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_ack <= 8'd255;
      sent_credit <= 8'd0;
      ack_force <= 1'b0;
      keepalive <= 8'd0;
    end else begin
      if (carries_ack) begin
        sent_ack <= ack_number;
        sent_credit <= credit_count;
      end
      // a word that carries the counts in the cycle of the request answers it
      if (carries_ack) begin
        ack_force <= 1'b0;
      end else if (ack_request || up_entry) begin
        ack_force <= 1'b1;
      end
      if (carries_ack || !link_up) begin
        keepalive <= 8'd0;
      end else if (keepalive != 8'd255) begin
        keepalive <= keepalive + 8'd1;
      end
    end
  end

endmodule
