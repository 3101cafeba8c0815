module host_send #(
  parameter int XBAR_CREDITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        stop,
  input  logic        start_hold,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  output logic        in_ready,
  output logic        to_xbar_valid,
  output logic [63:0] to_xbar_data,
  input  logic        to_xbar_credit,
  output logic        idle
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
  logic [6:0]   close_pointer;
  logic [5:0]   write_slot;
  logic [6:0]   free_slots;

  logic         descriptor;
  logic         payload;
  logic         cut;
  logic         close_payload;
  logic         close;
  logic [2:0]   close_count;
  logic         close_last;
  logic [36:0]  header;
  logic         allocate;

  logic         write_valid;
  logic [63:0]  row_low;
  logic [63:0]  row_high;

  logic [6:0]   start_pointer;
  logic         boundary;
  logic         start;

  logic         active;
  logic [2:0]   step;
  logic [2:0]   count;
  logic [5:0]   current_slot;
  logic [36:0]  header_word;
  logic [26:0]  header_unused;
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
      ready_q <= enable && !stop && (free_slots > 7'd3);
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
  assign header = {route_tag, close_count, packet_first, close_last};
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

  // slots in closing order; the pointers carry a wrap bit, so that 64 closed packets read as full
  assign write_slot = close_pointer[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pointer <= 7'd0;
      start_pointer <= 7'd0;
    end else begin
      if (close) begin
        close_pointer <= close_pointer + 7'd1;
      end
      if (start) begin
        start_pointer <= start_pointer + 7'd1;
      end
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

  // the oldest closed packet starts at a packet boundary, and its header is read in that cycle
  assign boundary = !active || (step == 3'd7 && advance);
  assign start = boundary && (close_pointer != start_pointer) && !stop && !start_hold;

  // word sequence towards the crossbar: header, then six payload words and a closing word
  always_comb begin
    row_source = row_pending ? staging_read : row_data;
    step_ready = 1'b1;
    step_word = 64'd0;
    if (step == 3'd0) begin
      step_word = {header_word, 27'd0};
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

  // staging reads: the first row with the header, each later row once the row before has given
  // its low word, so that a row write delays a read without emptying the head. The row writer has
  // the port first, since it never waits.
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
      rows_read <= 2'd0;
      row_pending <= 1'b0;
      row_full <= 1'b0;
    end else begin
      row_pending <= read_row;
      if (start) begin
        active <= 1'b1;
        step <= 3'd0;
        rows_read <= read_row ? 2'd1 : 2'd0;
      end else begin
        if (read_row) begin
          rows_read <= rows_read + 2'd1;
        end
        if (advance) begin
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
    if (start) begin
      current_slot <= start_pointer[5:0];
    end
    if (advance && (step == 3'd0)) begin
      count <= header_word[4:2];
    end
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

  // nothing in flight towards the crossbar: every word of the last packet has left its crossbar
  // input, and the in-port is not ready
  assign idle = !active && (credits == 4'(XBAR_CREDITS)) && !ready_q;

  sram_2p_128x64 u_descriptor_queue (
    .clk           (clk),
    .write_enable  (close),
    .write_address ({1'b0, write_slot}),
    .write_data    ({header, 27'd0}),
    .read_enable   (start),
    .read_address  ({1'b0, start_pointer[5:0]}),
    .read_data     ({header_word, header_unused})
  );

  sram_1p_256x128 u_send_staging (
    .clk        (clk),
    .enable     (write_valid || read_row),
    .write      (write_valid),
    .address    (write_valid ? {write_slot, word_count[2:1]} : start ? {start_pointer[5:0], 2'd0} : {current_slot, rows_read}),
    .write_data ({row_high, (payload && !word_count[0]) ? beat_data : row_low}),
    .read_data  (staging_read)
  );

endmodule
