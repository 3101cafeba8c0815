module host_send #(
  parameter int XBAR_CREDITS = 6,
  parameter int HOLD_BOUND = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  output logic        in_ready,
  output logic        to_xbar_valid,
  output logic [63:0] to_xbar_data,
  input  logic        to_xbar_credit,
  input  logic [7:0]  xbar_busy
);

  logic         ready_q;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_first;
  logic         beat_last;

  logic         message_open;
  logic [2:0]   word_count;
  logic         packet_first;
  logic [31:0]  route_tag;
  logic [5:0]   write_slot;
  logic [5:0]   packet_slot;
  logic [6:0]   free_slots;

  logic         descriptor;
  logic         payload;
  logic         cut;
  logic         close_payload;
  logic         close;
  logic [2:0]   close_count;
  logic         close_last;
  logic [63:0]  header;
  logic [2:0]   close_output;
  logic         allocate;

  logic         write_valid;
  logic [63:0]  row_low;
  logic [63:0]  row_high;

  logic [63:0]  free_map;
  logic [5:0]   next_free;
  logic [5:0]   lowest_free;

  logic [1:0]   link_pending;
  logic [5:0]   link_slot [2];
  logic [15:0]  link_entry [2];
  logic         link_drain;
  logic         link_wanted;
  logic         link_read;
  logic         link_return;
  logic         link_bypass;
  logic [15:0]  link_bypass_entry;
  logic [15:0]  link_read_entry;
  logic [7:0]   promote_queue;
  logic [7:0]   queue_valid;
  logic [5:0]   queue_head [8];
  logic [5:0]   queue_tail [8];
  logic [9:0]   head_stamp [8];
  logic [7:0]   queue_single;
  logic [9:0]   close_stamp;
  logic [7:0]   close_hot;
  logic         close_joins;
  logic         link_write;
  logic [7:0][7:0] older;

  logic [7:0]   busy_q;
  logic [7:0]   eligible;
  logic [7:0]   oldest_all;
  logic [7:0]   oldest_clear;
  logic         any_clear;
  logic         any_queued;
  logic [7:0]   held_cycles;
  logic         held_out;
  logic         boundary;
  logic         start;
  logic [7:0]   pick;
  logic [5:0]   pick_slot;
  logic         pick_single;

  logic         active;
  logic [2:0]   step;
  logic [2:0]   count;
  logic [5:0]   current_slot;
  logic [63:0]  header_word;
  logic [127:0] staging_read;
  logic [127:0] row_data;
  logic [127:0] row_source;
  logic [63:0]  hold;
  logic         row_full;
  logic         row_pending;
  logic [1:0]   rows_read;
  logic         row_wanted;
  logic         read_row;
  logic [3:0]   credits;
  logic         credit_pulse;

  logic         step_ready;
  logic [63:0]  step_word;
  logic         advance;
  logic         release_slot;
  logic         odd_leaving;

  // beat register at the stream pins
  assign in_ready = ready_q && rst_n;

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_first <= in_first;
    beat_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      beat_valid <= in_valid && ready_q;
      ready_q <= enable && (free_slots > 7'd3);
    end
  end

  // message framing
  assign descriptor = beat_valid && beat_first;
  assign payload = beat_valid && !beat_first && message_open;
  assign cut = descriptor && message_open && (word_count != 3'd0);
  assign close_payload = payload && ((word_count == 3'd5) || beat_last);
  assign close = close_payload || cut;
  assign close_count = cut ? word_count : word_count + 3'd1;
  assign close_last = cut || beat_last;
  assign header = {route_tag, close_count, packet_first, close_last, 27'd0};
  assign close_output = route_tag[10:8];
  assign allocate = payload && (word_count == 3'd0);

  always_ff @(posedge clk) begin
    if (descriptor) begin
      route_tag <= beat_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_open <= 1'b0;
      word_count <= 3'd0;
      packet_first <= 1'b0;
    end else begin
      if (descriptor) begin
        message_open <= !beat_last;
        word_count <= 3'd0;
        packet_first <= 1'b1;
      end else if (close_payload) begin
        message_open <= !beat_last;
        word_count <= 3'd0;
        packet_first <= 1'b0;
      end else if (payload) begin
        word_count <= word_count + 3'd1;
      end
    end
  end

  // slot of the open packet, taken at its first payload word
  assign packet_slot = allocate ? next_free : write_slot;

  always_ff @(posedge clk) begin
    if (allocate) begin
      write_slot <= next_free;
    end
  end

  // free map; two allocations are at least two cycles apart, so a registered pick is always current
  always_comb begin
    lowest_free = 6'd0;
    for (int s = 63; s >= 0; s--) begin
      if (free_map[s]) begin
        lowest_free = 6'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      next_free <= 6'd0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (allocate && (next_free == 6'(s))) begin
          free_map[s] <= 1'b0;
        end else if (release_slot && (current_slot == 6'(s))) begin
          free_map[s] <= 1'b1;
        end
      end
      next_free <= lowest_free;
    end
  end

  // row assembly, two payload words a row, written in the cycle the row completes
  assign write_valid = (payload && (word_count[0] || beat_last)) || (cut && word_count[0]);
  assign row_high = (payload && word_count[0]) ? beat_data : 64'd0;

  always_ff @(posedge clk) begin
    if (payload && !word_count[0]) begin
      row_low <= beat_data;
    end
  end

  // per-output queues of closed packets, linked through the slots; a close joins the queue of its
  // output, and a start leaves from the picked queue's head
  assign close_hot = 8'd1 << close_output;
  assign close_joins = !((queue_valid & close_hot) != 8'd0) || (start && ((pick & close_hot) != 8'd0) && pick_single);
  assign link_write = close && !close_joins;

  // links live in the descriptor queue's upper 64 rows, one per slot: the next slot of the queue and that
  // packet's stamp. A close writes its header, so a link waits in one of two registers for a cycle
  // without a close; closes never come three cycles in a row. Both kinds of row take the same write
  // data, a header's upper bits and a link, and each reader keeps its own part, so that no multiplexer
  // stands at the queue's pins.
  assign link_drain = link_pending[0] && !close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 2'd0;
    end else if (link_write) begin
      link_pending <= {link_pending[0], 1'b1};
    end else if (link_drain) begin
      link_pending <= {1'b0, link_pending[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (link_write && !link_pending[0]) begin
      link_slot[0] <= queue_tail[close_output];
      link_entry[0] <= {close_stamp, packet_slot};
    end else if (link_write) begin
      link_slot[1] <= queue_tail[close_output];
      link_entry[1] <= {close_stamp, packet_slot};
    end else if (link_drain) begin
      link_slot[0] <= link_slot[1];
      link_entry[0] <= link_entry[1];
    end
  end

  // a started packet's link is read once its header has left, and the queue's next head taken from it a
  // cycle later, long before the next boundary; a link still waiting in a register is taken from there
  assign link_read = link_wanted && (step != 3'd0);
  assign link_read_entry = link_bypass ? link_bypass_entry : header_word[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_wanted <= 1'b0;
      link_return <= 1'b0;
    end else begin
      if (start) begin
        link_wanted <= !pick_single;
      end else if (link_read) begin
        link_wanted <= 1'b0;
      end
      link_return <= link_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      promote_queue <= pick;
    end
    if (link_read) begin
      link_bypass <= (link_pending[0] && (link_slot[0] == current_slot))
                     || (link_pending[1] && (link_slot[1] == current_slot));
      link_bypass_entry <= (link_pending[0] && (link_slot[0] == current_slot)) ? link_entry[0] : link_entry[1];
    end
  end

  always_comb begin
    pick_slot = 6'd0;
    pick_single = 1'b0;
    for (int q = 0; q < 8; q++) begin
      queue_single[q] = (queue_head[q] == queue_tail[q]);
      pick_slot = pick_slot | ({6{pick[q]}} & queue_head[q]);
      pick_single = pick_single | (pick[q] & queue_single[q]);
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 8'd0;
      close_stamp <= 10'd0;
    end else begin
      queue_valid <= (queue_valid & ~(start && pick_single ? pick : 8'd0)) | (close ? close_hot : 8'd0);
      if (close) begin
        close_stamp <= close_stamp + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (close && close_hot[q]) begin
        queue_tail[q] <= packet_slot;
      end
      if (close && close_hot[q] && close_joins) begin
        queue_head[q] <= packet_slot;
        head_stamp[q] <= close_stamp;
      end else if (link_return && promote_queue[q]) begin
        queue_head[q] <= link_read_entry[5:0];
        head_stamp[q] <= link_read_entry[15:6];
      end
    end
  end

  // choice at a packet boundary: the oldest queue head whose output is clear, or the oldest of all once
  // it has been held HOLD_BOUND cycles. While a packet is queued, each older packet leaves once it has
  // been the oldest for HOLD_BOUND cycles, and at most HOLD_BOUND / 8 + 1 packets start in that time
  // (four at 32). Fewer than 64 x 4 + 64 packets therefore close after any queued packet, and the sign
  // of a 10-bit stamp difference orders any two heads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 8'hff;
    end else begin
      busy_q <= xbar_busy;
    end
  end

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        older[a][b] = !(10'(head_stamp[b] - head_stamp[a]) >= 10'd512);
      end
    end
  end

  assign eligible = queue_valid & ~busy_q;
  assign any_clear = (eligible != 8'd0);
  assign any_queued = (queue_valid != 8'd0);

  host_send_oldest u_oldest_all (
    .candidate (queue_valid),
    .older     (older),
    .oldest    (oldest_all)
  );

  host_send_oldest u_oldest_clear (
    .candidate (eligible),
    .older     (older),
    .oldest    (oldest_clear)
  );

  assign held_out = (held_cycles == 8'(HOLD_BOUND));
  assign boundary = !active || (step == 3'd7 && advance);
  assign start = boundary && (held_out ? any_queued : any_clear);
  assign pick = held_out ? oldest_all : oldest_clear;

  // the oldest packet's hold, counted whether the send side is busy or idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_cycles <= 8'd0;
    end else if (!any_queued || (start && ((pick & oldest_all) != 8'd0))) begin
      held_cycles <= 8'd0;
    end else if (!held_out) begin
      held_cycles <= held_cycles + 8'd1;
    end
  end

  // word sequence towards the crossbar: header, then six payload words and a closing word
  always_comb begin
    row_source = row_pending ? staging_read : row_data;
    step_ready = 1'b1;
    step_word = 64'd0;
    if (step == 3'd0) begin
      step_word = {header_word[63:27], 27'd0};
    end else if (step[0] && (step <= count)) begin
      step_ready = row_pending || row_full;
      step_word = row_source[63:0];
    end else if (!step[0] && (step <= count)) begin
      step_word = hold;
    end
  end

  assign advance = active && step_ready && (credits != 4'd0);
  assign release_slot = advance && (step == 3'd7);
  assign odd_leaving = advance && step[0] && (step <= count);

  // staging reads: the first row from the choice on, each later row once the row before has given
  // its low word; the row writer has the port first, since it never waits
  always_comb begin
    row_wanted = 1'b0;
    if (start) begin
      row_wanted = 1'b1;
    end else if (active && (rows_read == 2'd0)) begin
      row_wanted = 1'b1;
    end else if (active && (step != 3'd0) && ({rows_read, 1'b1} <= count)) begin
      row_wanted = (step >= {rows_read, 1'b0}) || ((step == {rows_read, 1'b0} - 3'd1) && odd_leaving);
    end
  end

  assign read_row = row_wanted && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 3'd0;
      count <= 3'd0;
      current_slot <= 6'd0;
      rows_read <= 2'd0;
      row_pending <= 1'b0;
      row_full <= 1'b0;
    end else begin
      row_pending <= read_row;
      if (start) begin
        active <= 1'b1;
        step <= 3'd0;
        current_slot <= pick_slot;
        rows_read <= read_row ? 2'd1 : 2'd0;
      end else begin
        if (read_row) begin
          rows_read <= rows_read + 2'd1;
        end
        if (advance) begin
          if (step == 3'd0) begin
            count <= header_word[31:29];
          end
          if (step == 3'd7) begin
            active <= 1'b0;
          end
          step <= step + 3'd1;
        end
      end
      row_full <= (row_full || row_pending) && !odd_leaving;
    end
  end

  always_ff @(posedge clk) begin
    if (row_pending) begin
      row_data <= staging_read;
    end
    if (odd_leaving) begin
      hold <= row_source[127:64];
    end
  end

  // crossbar input credits and output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credits <= 4'(XBAR_CREDITS);
      to_xbar_valid <= 1'b0;
      free_slots <= 7'd64;
    end else begin
      credit_pulse <= to_xbar_credit;
      credits <= credits + {3'd0, credit_pulse} - {3'd0, advance};
      to_xbar_valid <= advance;
      free_slots <= free_slots - {6'd0, allocate} + {6'd0, release_slot};
    end
  end

  always_ff @(posedge clk) begin
    to_xbar_data <= step_word;
  end

  sram_2p_128x64 u_descriptor_queue (
    .clk           (clk),
    .write_enable  (close || link_drain),
    .write_address (close ? {1'b0, packet_slot} : {1'b1, link_slot[0]}),
    .write_data    ({header[63:16], link_entry[0]}),
    .read_enable   (start || link_read),
    .read_address  (start ? {1'b0, pick_slot} : {1'b1, current_slot}),
    .read_data     (header_word)
  );

  sram_1p_256x128 u_send_staging (
    .clk        (clk),
    .enable     (write_valid || read_row),
    .write      (write_valid),
    .address    (write_valid ? {packet_slot, word_count[2:1]} : start ? {pick_slot, 2'd0} : {current_slot, rows_read}),
    .write_data ({row_high, (payload && !word_count[0]) ? beat_data : row_low}),
    .read_data  (staging_read)
  );

endmodule
