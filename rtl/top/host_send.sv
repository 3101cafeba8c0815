module host_send #(
  parameter int XBAR_CREDITS = 6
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
  input  logic        to_xbar_credit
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
  logic [6:0]   free_slots;

  logic         descriptor;
  logic         payload;
  logic         cut;
  logic         close_payload;
  logic         close;
  logic [2:0]   close_count;
  logic         close_last;
  logic [63:0]  header;
  logic         allocate;

  logic         write_valid;
  logic [63:0]  row_low;
  logic [63:0]  row_high;

  logic [6:0]   pending;
  logic [5:0]   header_slot;
  logic         header_ready;
  logic         read_header;
  logic [63:0]  header_word;

  logic         busy;
  logic [2:0]   step;
  logic [2:0]   count;
  logic [5:0]   current_slot;
  logic [63:0]  hold;
  logic         row_pending;
  logic [3:0]   credits;
  logic         credit_pulse;

  logic         step_ready;
  logic [63:0]  step_word;
  logic         advance;
  logic         release_slot;
  logic [2:0]   next_count;
  logic         row_ahead;
  logic         row_late;
  logic         read_row;
  logic [7:0]   read_address;
  logic [127:0] staging_read;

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
      write_slot <= 6'd0;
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
      if (close) begin
        write_slot <= write_slot + 6'd1;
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

  // closed packets waiting for their header read
  assign read_header = !header_ready && (pending != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 7'd0;
      header_ready <= 1'b0;
    end else begin
      pending <= pending + {6'd0, close} - {6'd0, read_header};
      if (read_header) begin
        header_ready <= 1'b1;
      end else if (advance && !busy) begin
        header_ready <= 1'b0;
      end
    end
  end

  // word sequence towards the crossbar
  always_comb begin
    step_ready = 1'b1;
    step_word = 64'd0;
    if (!busy) begin
      step_ready = header_ready;
      step_word = header_word;
    end else if (step[0] && (step <= count)) begin
      step_ready = row_pending;
      step_word = staging_read[63:0];
    end else if (!step[0] && (step <= count)) begin
      step_word = hold;
    end
  end

  assign advance = step_ready && (credits != 4'd0);
  assign release_slot = advance && busy && (step == 3'd7);

  // a row is read one cycle ahead of its first word, only when that word is sure to leave
  assign next_count = busy ? count : header_word[31:29];
  assign row_ahead = advance && !step[0] && (step != 3'd6) && ((step + 3'd1) <= next_count) && (credits > 4'd1);
  assign row_late = busy && step[0] && (step <= count) && !row_pending && (credits != 4'd0);
  assign read_row = (row_ahead || row_late) && !write_valid;
  assign read_address = busy ? {current_slot, step[2:1]} : {header_slot, 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 3'd0;
      count <= 3'd0;
      current_slot <= 6'd0;
      header_slot <= 6'd0;
      row_pending <= 1'b0;
    end else begin
      row_pending <= read_row;
      if (advance) begin
        if (!busy) begin
          busy <= 1'b1;
          step <= 3'd1;
          count <= header_word[31:29];
          current_slot <= header_slot;
          header_slot <= header_slot + 6'd1;
        end else if (step == 3'd7) begin
          busy <= 1'b0;
          step <= 3'd0;
        end else begin
          step <= step + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step[0]) begin
      hold <= staging_read[127:64];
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
    .write_enable  (close),
    .write_address ({1'b0, write_slot}),
    .write_data    (header),
    .read_enable   (read_header),
    .read_address  ({1'b0, header_slot}),
    .read_data     (header_word)
  );

  // the row writer has the port first, since it never waits
  sram_1p_256x128 u_send_staging (
    .clk        (clk),
    .enable     (write_valid || read_row),
    .write      (write_valid),
    .address    (write_valid ? {write_slot, word_count[2:1]} : read_address),
    .write_data ({row_high, (payload && !word_count[0]) ? beat_data : row_low}),
    .read_data  (staging_read)
  );

endmodule
