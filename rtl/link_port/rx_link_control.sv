module rx_link_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic [1:0]  word_type,
  input  logic [63:0] word_data,
  input  logic        link_up,
  input  logic        clear,
  input  logic [4:0]  queue_head,
  input  logic        drain_valid,
  input  logic        drain_credit,
  input  logic        nak_done,
  output logic [4:0]  queue_tail,
  output logic        write_valid,
  output logic [3:0]  write_slot,
  output logic [2:0]  write_word,
  output logic [63:0] write_data,
  output logic        write_last,
  output logic        write_bad,
  output logic        write_credit,
  output logic        end_valid,
  output logic [3:0]  end_slot,
  output logic        end_credit,
  output logic        mark_credit,
  output logic [7:0]  expected,
  output logic [7:0]  credit_count,
  output logic        nak_due,
  output logic        ack_request,
  output logic        ack_valid,
  output logic [7:0]  ack_value,
  output logic        nak_valid,
  output logic [7:0]  nak_value,
  output logic        credit_valid,
  output logic        credit_from_init,
  output logic [7:0]  credit_value,
  output logic        init_valid,
  output logic        init_seen,
  output logic        partner_active,
  output logic        packet_accepted,
  output logic        idle
);

  localparam logic [1:0] TYPE_TRAILER = 2'b00;
  localparam logic [1:0] TYPE_CONTROL = 2'b01;
  localparam logic [1:0] TYPE_HEADER  = 2'b10;
  localparam logic [1:0] TYPE_BODY    = 2'b11;

  localparam logic [3:0] OPCODE_ACK  = 4'b0001;
  localparam logic [3:0] OPCODE_NAK  = 4'b0010;
  localparam logic [3:0] OPCODE_INIT = 4'b0100;

  localparam logic [2:0] FATE_IGNORE    = 3'd0;
  localparam logic [2:0] FATE_ACCEPT    = 3'd1;
  localparam logic [2:0] FATE_FULL      = 3'd2;
  localparam logic [2:0] FATE_DUPLICATE = 3'd3;
  localparam logic [2:0] FATE_AHEAD     = 3'd4;

  logic       nak_sent;
  logic       open;
  logic [2:0] fate;
  logic [2:0] index;
  logic [3:0] open_slot;
  logic [5:0] idle_cycles;
  logic [7:0] header_ack;
  logic [7:0] header_credit;

  logic       is_control;
  logic       is_header;
  logic       is_body;
  logic       is_trailer;
  logic       is_ack;
  logic       is_nak;
  logic       is_init;
  logic [7:0] distance;
  logic       in_sequence;
  logic       behind;
  logic [4:0] queue_used;
  logic       queue_full;
  logic [2:0] header_fate;
  logic       accept;
  logic       packet_word;
  logic       timeout;
  logic       misframed;
  logic       cut;
  logic       trailer;
  logic       body_write;
  logic       trailer_good;
  logic       trailer_passed;
  logic       nak_trigger;
  logic       in_sequence_passed;

  // word decode
  assign is_control = word_valid && word_type == TYPE_CONTROL;
  assign is_header = word_valid && word_type == TYPE_HEADER;
  assign is_body = word_valid && word_type == TYPE_BODY;
  assign is_trailer = word_valid && word_type == TYPE_TRAILER;
  assign is_ack = is_control && word_data[63:60] == OPCODE_ACK;
  assign is_nak = is_control && word_data[63:60] == OPCODE_NAK;
  assign is_init = is_control && word_data[63:60] == OPCODE_INIT;

  // sequence check of a header
  assign distance = expected - word_data[23:16];
  assign in_sequence = distance == 8'd0;
  assign behind = !in_sequence && (!distance[7] || distance == 8'd128);
  assign queue_used = queue_tail - queue_head;
  assign queue_full = queue_used[4];

  always_comb begin
    if (!link_up || clear) begin
      header_fate = FATE_IGNORE;
    end else if (in_sequence) begin
      header_fate = queue_full ? FATE_FULL : FATE_ACCEPT;
    end else if (behind) begin
      header_fate = FATE_DUPLICATE;
    end else begin
      header_fate = FATE_AHEAD;
    end
  end

  assign accept = is_header && header_fate == FATE_ACCEPT;

  // end of the open packet, normal or cut short
  assign packet_word = open && (is_body || is_trailer);
  assign timeout = open && !packet_word && idle_cycles == 6'd63;
  assign misframed = (is_trailer && index != 3'd7) || (is_body && index == 3'd7);
  assign cut = open && (is_header || is_init || clear || timeout || misframed);
  assign trailer = open && is_trailer && index == 3'd7 && !clear;
  assign body_write = open && is_body && index != 3'd7 && fate == FATE_ACCEPT && !clear;
  assign trailer_good = word_data[0];
  assign trailer_passed = word_data[0] || word_data[1];
  assign in_sequence_passed = trailer && fate == FATE_ACCEPT && trailer_passed;
  assign nak_trigger = trailer && !nak_sent &&
                       (fate == FATE_AHEAD || (fate != FATE_IGNORE && !trailer_passed));

  // queue write stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      write_valid <= accept || body_write || (trailer && fate == FATE_ACCEPT);
      end_valid <= cut && fate == FATE_ACCEPT;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= accept ? queue_tail[3:0] : open_slot;
    write_word <= accept ? 3'd0 : index;
    write_data <= trailer ? 64'd0 : word_data;
    write_last <= trailer;
    write_bad <= !trailer_good;
    write_credit <= trailer_passed;
    end_slot <= open_slot;
    end_credit <= clear;
  end

  // slots that hold a packet at clearing return their credit when they drain, because C
  // restarts from the free slots alone
  assign mark_credit = clear;

  // open packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
      fate <= FATE_IGNORE;
      index <= 3'd0;
      open_slot <= 4'd0;
      idle_cycles <= 6'd0;
      header_ack <= 8'd0;
      header_credit <= 8'd0;
      queue_tail <= 5'd0;
    end else begin
      if (is_header) begin
        open <= 1'b1;
        fate <= header_fate;
        index <= 3'd1;
        idle_cycles <= 6'd0;
        header_ack <= word_data[15:8];
        header_credit <= word_data[7:0];
      end else if (cut || trailer) begin
        open <= 1'b0;
      end else if (packet_word) begin
        index <= index + 3'd1;
        idle_cycles <= 6'd0;
      end else if (open) begin
        idle_cycles <= idle_cycles + 6'd1;
      end
      if (accept) begin
        open_slot <= queue_tail[3:0];
        queue_tail <= queue_tail + 5'd1;
      end
    end
  end

  // expected sequence, NAK and credit count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected <= 8'd0;
      nak_sent <= 1'b0;
      nak_due <= 1'b0;
      credit_count <= 8'd16;
    end else begin
      if (clear) begin
        expected <= 8'd0;
        nak_sent <= 1'b0;
        nak_due <= 1'b0;
      end else if (in_sequence_passed) begin
        expected <= expected + 8'd1;
        nak_sent <= 1'b0;
        nak_due <= 1'b0;
      end else if (nak_trigger) begin
        nak_sent <= 1'b1;
        nak_due <= 1'b1;
      end else if (nak_done) begin
        nak_due <= 1'b0;
      end
      if (clear) begin
        credit_count <= 8'd16 - 8'(queue_used) + 8'(drain_valid);
      end else if (drain_valid && drain_credit) begin
        credit_count <= credit_count + 8'd1;
      end
    end
  end

  // events for the transmit side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid <= 1'b0;
      nak_valid <= 1'b0;
      credit_valid <= 1'b0;
      init_valid <= 1'b0;
      ack_request <= 1'b0;
      partner_active <= 1'b0;
      packet_accepted <= 1'b0;
    end else begin
      ack_valid <= (is_ack && link_up) || (trailer && fate != FATE_IGNORE && trailer_passed);
      nak_valid <= is_nak && link_up;
      credit_valid <= ((is_ack || is_nak) && link_up) || is_init ||
                      (trailer && fate != FATE_IGNORE && trailer_passed);
      init_valid <= is_init;
      ack_request <= trailer && fate == FATE_DUPLICATE && trailer_passed;
      partner_active <= (is_ack || is_nak || is_header) && link_up;
      packet_accepted <= trailer && fate == FATE_ACCEPT && trailer_good;
    end
  end

  // no accept pulse now, and none next cycle since no packet is open
  assign idle = !open && !packet_accepted;

  always_ff @(posedge clk) begin
    ack_value <= is_control ? word_data[55:48] : header_ack;
    nak_value <= word_data[55:48];
    credit_value <= is_control ? word_data[47:40] : header_credit;
    credit_from_init <= is_init;
    init_seen <= word_data[59];
  end

endmodule
