`timescale 1ns/1ps

module link_partner #(
  parameter int LINK = 0
) (
  input  logic        rx_clk,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        checking,
  output logic [63:0] rx_data,
  output logic [1:0]  rx_type,
  input  logic [63:0] tx_data,
  input  logic [1:0]  tx_type
);

  import cardston_tb_pkg::*;

  localparam int DOWN = 0;
  localparam int SEEN = 1;
  localparam int UP = 2;
  localparam int SLOTS = 16;
  localparam int WINDOW = 64;
  localparam real HALF_PERIOD = 0.64;

  int state;

  // sending side: packets to the design
  int    next_seq;
  int    send_seq;
  int    oldest;
  int    first_sent;
  int    dut_credit;
  int    window_index [256];
  bit    gone_back [256];
  int    replay_timer;
  int    init_timer;
  bit    sent_seen;
  bit    init_reply_due;
  bit    ack_force;
  int    ack_idle_timer;
  int    last_sent_ack;
  int    last_sent_credit;
  int    muted_ack;
  int    muted_credit;
  bit    sending;
  int    word_position;
  word_t current [8];
  int    drop_position;
  int    packets_since_gap;
  int    gap_cycles;
  int    silent_remaining;
  bit    silent_done;
  int    rx_cycle;
  bit    sent_since_init;
  bit    repeat_active;
  int    stretch_remaining;
  int    repeat_seq;

  // receiving side: packets from the design
  int    expected;
  bit    nak_sent;
  bit    nak_due;
  int    credit_count;
  int    occupied;
  int    drain_cycle [$];
  bit    open;
  int    open_count;
  word_t open_words [8];
  bit    open_injected;
  real   open_header_time;
  int    open_idle;
  bit    stray_allowed;
  int    seen_copies [256];
  bit    nak_watch;
  int    nak_watch_seq;
  int    nak_watch_headers;
  int    tx_cycle;
  int    tx_reset_age;
  bit    design_nak_open;
  int    design_nak_seq;
  int    second_nak_timer;
  int    second_nak_seq;
  bit    extra_pending;
  int    stray_remaining;
  real   up_time;
  real   last_init_sent;
  bit    was_design_up;
  bit    design_counts_known;
  int    design_last_ack;
  int    design_last_credit;
  real   design_last_count_time;
  int    up_ack_window;
  int    duplicate_acks_allowed;
  word_t copy_words [256][7];
  bit    copy_valid [256];
  int    headers_to_design;
  bit    entry_open;
  int    entry_acks;
  int    entry_ack;
  int    entry_credit;
  int    entry_headers;
  real   entry_time;
  bit    reset_watch;
  int    reset_watch_edges;
  int    reset_watch_faults;

  function automatic bit disturbed();
    return src_disturbed[LINK] || dst_disturbed[LINK];
  endfunction

  function automatic int outstanding();
    return (next_seq - oldest) & 255;
  endfunction

  // entering INIT: the window is given up, sequence numbers restart
  function automatic void init_clear(int new_state);
    state = new_state;
    pk_state[LINK] = new_state;
    pk_design_up[LINK] = 0;
    next_seq = 0;
    send_seq = 0;
    oldest = 0;
    first_sent = 0;
    sent_since_init = 0;
    repeat_active = 0;
    for (int seq = 0; seq < 256; seq++) begin
      gone_back[seq] = 0;
      seen_copies[seq] = 0;
    end
    replay_timer = 0;
    init_timer = 16;
    sent_seen = 0;
    init_reply_due = 0;
    sending = 0;
    expected = 0;
    nak_sent = 0;
    nak_due = 0;
    open = 0;
    nak_watch = 0;
    design_nak_open = 0;
    second_nak_timer = 0;
    extra_pending = 0;
    stray_remaining = 0;
    credit_count = (SLOTS - occupied) & 255;
    dut_credit = 0;
    last_sent_ack = -1;
    last_sent_credit = -1;
  endfunction

  // a second NAK for one expected number is an error, until the design acknowledges past it
  function automatic void design_acknowledged(int ack);
    if (design_nak_open && ack != ((design_nak_seq - 1) & 255)) begin
      design_nak_open = 0;
    end
  endfunction

  function automatic void apply_ack(int ack);
    int distance;
    design_acknowledged(ack);
    distance = (ack - oldest) & 255;
    if (distance < outstanding()) begin
      for (int count = 0; count <= distance; count++) begin
        gone_back[oldest] = 0;
        pk_stat_acked[LINK]++;
        oldest = (oldest + 1) & 255;
      end
      replay_timer = 0;
      if (((send_seq - oldest) & 255) > outstanding()) begin
        send_seq = oldest;
      end
    end
  endfunction

  // the design acknowledges only what this end has sent in the session, while neither end resets
  function automatic void check_ack_window(int ack, string what);
    if (checking && !disturbed() && ack != ((oldest - 1) & 255) && ((ack - oldest) & 255) >= outstanding()) begin
      fail($sformatf("link %0d: %s acknowledges seq %0d, not sent in this session (oldest %0d, next %0d)",
                     LINK, what, ack, oldest, next_seq));
    end
  endfunction

  // every copy of one seq in one session of the design carries the same packet
  function automatic void check_copy(int seq);
    word_t first_header;
    if (!copy_valid[seq]) begin
      copy_valid[seq] = 1;
      copy_valid[(seq + 128) & 255] = 0;
      copy_words[seq][0] = open_words[0] & SURVIVING_FIELDS;
      for (int w = 1; w < 7; w++) begin
        copy_words[seq][w] = open_words[w];
      end
      return;
    end
    pk_stat_copies_checked[LINK]++;
    if (checking && (open_words[0] & SURVIVING_FIELDS) != copy_words[seq][0]) begin
      fail($sformatf("link %0d: copy of seq %0d has header %h, earlier copy %h", LINK, seq, open_words[0],
                     copy_words[seq][0]));
    end
    for (int w = 1; w < 7; w++) begin
      if (checking && open_words[w] != copy_words[seq][w]) begin
        fail($sformatf("link %0d: copy of seq %0d has word %0d %h, earlier copy %h", LINK, seq, w,
                       open_words[w], copy_words[seq][w]));
      end
    end
  endfunction

  function automatic void send_nak();
    if (!nak_sent) begin
      nak_sent = 1;
      nak_due = 1;
    end
  endfunction

  initial begin
    rx_data = '0;
    rx_type = 2'b00;
    occupied = 0;
    rx_cycle = 0;
    tx_cycle = 0;
    tx_reset_age = 0;
    packets_since_gap = 0;
    gap_cycles = 0;
    silent_remaining = 0;
    silent_done = 0;
    ack_force = 0;
    ack_idle_timer = 0;
    stray_allowed = 0;
    open_count = 0;
    open_injected = 0;
    open_idle = 0;
    dut_credit = 0;
    muted_ack = 0;
    up_time = 0.0;
    last_init_sent = 0.0;
    muted_credit = 0;
    word_position = 0;
    stretch_remaining = 0;
    repeat_seq = 0;
    drop_position = -1;
    was_design_up = 0;
    design_counts_known = 0;
    design_last_ack = 0;
    design_last_credit = 0;
    design_last_count_time = 0.0;
    up_ack_window = 0;
    duplicate_acks_allowed = 0;
    for (int seq = 0; seq < 256; seq++) begin
      copy_valid[seq] = 0;
    end
    headers_to_design = 0;
    entry_open = 0;
    entry_acks = 0;
    entry_ack = 0;
    entry_credit = 0;
    entry_headers = 0;
    entry_time = 0.0;
    reset_watch = 0;
    reset_watch_edges = 0;
    reset_watch_faults = 0;
    init_clear(DOWN);
  end

  // words to the design, driven on the falling edge of its receive clock

  function automatic bit start_packet();
    int seq;
    int index;
    int available;
    bit replay;
    available = (dut_credit - first_sent) & 255;

    // the last packet once more, which the design must take as a duplicate
    if (pk_repeat_last[LINK] && send_seq == next_seq && sent_since_init) begin
      send_seq = (next_seq - 1) & 255;
      pk_repeat_last[LINK] = 0;
      repeat_active = 1;
      repeat_seq = send_seq;
    end

    // the last packet 128 numbers behind, the far edge of what the design must take as a duplicate
    if (pk_repeat_far[LINK] && send_seq == next_seq && sent_since_init) begin
      pk_repeat_far[LINK] = 0;
      seq = (next_seq + 128) & 255;
      index = window_index[(next_seq - 1) & 255];
      replay = 1;
      repeat_active = 1;
      repeat_seq = (next_seq - 1) & 255;
    end else if (send_seq != next_seq) begin
      seq = send_seq;
      send_seq = (send_seq + 1) & 255;
      replay = 1;
      index = window_index[seq];
      pk_stat_replays_sent[LINK]++;
    end else if (link_queue[LINK].size() > 0 && outstanding() < WINDOW && available >= 1
                 && available <= 128) begin
      seq = next_seq;
      next_seq = (next_seq + 1) & 255;
      send_seq = next_seq;
      first_sent = (first_sent + 1) & 255;
      sent_since_init = 1;
      gone_back[seq] = 0;
      replay = 0;
      index = link_queue[LINK].pop_front();
      window_index[seq] = index;
      sb_inject(index);
      sb_inject_time[index] = $realtime + HALF_PERIOD;
      pk_stat_first_sent[LINK]++;
    end else begin
      return 0;
    end

    // any copy sent again may be a duplicate at the design, which may answer it with an ACK word
    if (replay) begin
      duplicate_acks_allowed++;
    end

    for (int w = 0; w < 8; w++) begin
      current[w] = sb_words[index][w];
    end
    if (pk_mute_ack[LINK]) begin
      link_frame(current, 8'(seq), 8'(muted_ack), 8'(muted_credit), 0);
    end else begin
      link_frame(current, 8'(seq), 8'(expected - 1), 8'(credit_count), 0);
      if (credit_count != last_sent_credit && pk_credit_word_time[LINK] < 0.0) begin
        pk_credit_word_time[LINK] = $realtime + HALF_PERIOD;
      end
      last_sent_ack = (expected - 1) & 255;
      last_sent_credit = credit_count;
    end

    sb_sent_header[index] = current[0];
    sb_copies[index]++;

    // channel faults toward the design
    drop_position = -1;
    if (!replay && pk_corrupt_next[LINK]) begin
      pk_corrupt_next[LINK] = 0;
      current[3][5] = ~current[3][5];
      pk_stat_injected_to_dut[LINK]++;
    end else if (random_permille(pk_tx_corrupt[LINK])) begin
      int corrupt_word;
      int corrupt_bit;
      corrupt_word = random_range(1, 7);
      corrupt_bit = random_range(0, 63);
      current[corrupt_word][corrupt_bit] = ~current[corrupt_word][corrupt_bit];
      pk_stat_injected_to_dut[LINK]++;
      if (pk_trace[LINK]) begin
        $display("%0t link %0d corrupts word %0d of seq %0d", $realtime, LINK, corrupt_word, seq);
      end
    end else if (random_permille(pk_tx_drop[LINK])) begin
      drop_position = random_range(0, 7);
      pk_stat_injected_to_dut[LINK]++;
      if (pk_trace[LINK]) begin
        $display("%0t link %0d drops word %0d of seq %0d", $realtime, LINK, drop_position, seq);
      end
    end
    sending = 1;
    word_position = 0;
    return 1;
  endfunction

  always @(negedge rx_clk) begin
    logic [1:0] out_type;
    word_t out_data;
    rx_cycle++;
    out_type = 2'b00;
    out_data = '0;

    // replay timer
    if (state == UP && outstanding() > 0) begin
      replay_timer++;
      if (replay_timer >= pk_replay_timeout[LINK]) begin
        send_seq = oldest;
        replay_timer = 0;
        pk_stat_timer_replays[LINK]++;
      end
    end else begin
      replay_timer = 0;
    end
    ack_idle_timer++;
    if (second_nak_timer > 1) begin
      second_nak_timer--;
    end

    // a reset of the partner alone, at once or after a set number of words of a packet
    if (pk_reset_request[LINK] && pk_reset_after_words[LINK] < 0) begin
      pk_reset_request[LINK] = 0;
      init_clear(DOWN);
    end

    // headers keep the acknowledge of the moment the partner fell mute
    if (!pk_mute_ack[LINK]) begin
      muted_ack = (expected - 1) & 255;
      muted_credit = credit_count;
    end

    if (silent_remaining > 0) begin
      silent_remaining--;
    end else if (state != UP) begin
      init_timer++;
      if (init_timer >= 16 && !pk_hold_init[LINK]) begin
        out_type = 2'b01;
        out_data = control_word(OP_INIT, 8'h00, 8'(credit_count), state == SEEN);
        if (state == SEEN) begin
          sent_seen = 1;
        end
        init_timer = 0;
        last_init_sent = $realtime;
      end
    end else if (extra_pending) begin
      out_type = 2'b11;
      out_data = random64();
      extra_pending = 0;
    end else if (stray_remaining > 0) begin
      out_type = 2'b11;
      out_data = random64();
      stray_remaining--;
    end else if (sending && stretch_remaining > 0) begin
      stretch_remaining--;
    end else if (sending) begin
      stretch_remaining = pk_stretch[LINK];
      out_type = (word_position == 0) ? 2'b10 : 2'b11;
      out_data = current[word_position];
      if (word_position == drop_position) begin
        out_type = 2'b00;
        out_data = '0;
      end
      word_position++;
      pk_tx_position[LINK] = word_position;
      if (word_position == 8) begin
        sending = 0;
        packets_since_gap++;
        if (repeat_active) begin
          repeat_active = 0;
          pk_repeat_sent_time[LINK] = $realtime + HALF_PERIOD;
        end
        pk_tx_position[LINK] = 0;
        if (random_permille(pk_tx_extra[LINK])) begin
          extra_pending = 1;
          pk_stat_injected_to_dut[LINK]++;
        end
        stray_remaining = pk_stray_words[LINK];
        pk_stray_words[LINK] = 0;
      end
      if (sending && pk_reset_request[LINK] && word_position == pk_reset_after_words[LINK]) begin
        pk_reset_request[LINK] = 0;
        pk_reset_after_words[LINK] = -1;
        init_clear(DOWN);
        pk_tx_position[LINK] = 0;
      end
      if (sending && pk_silent_cycles[LINK] > 0 && word_position == pk_silent_after_words[LINK]) begin
        silent_remaining = pk_silent_cycles[LINK];
        pk_silent_cycles[LINK] = 0;
        pk_silent_after_words[LINK] = -1;
      end
    end else if (pk_send_bad_init[LINK]) begin
      out_type = 2'b01;
      out_data = control_word(OP_INIT, 8'h00, 8'(credit_count), 1'b0) ^ 64'h1;
      pk_send_bad_init[LINK] = 0;
    end else if (pk_send_init_zero[LINK]) begin
      out_type = 2'b01;
      out_data = control_word(OP_INIT, 8'h00, 8'(credit_count), 1'b0);
      pk_send_init_zero[LINK] = 0;
    end else if (pk_send_init_seen[LINK]) begin
      out_type = 2'b01;
      out_data = control_word(OP_INIT, 8'h00, 8'(credit_count), 1'b1);
      pk_send_init_seen[LINK] = 0;
      last_init_sent = $realtime;
    end else if (pk_send_ack[LINK] >= 0) begin
      out_type = 2'b01;
      out_data = control_word(OP_ACK, 8'(pk_send_ack[LINK]), 8'(muted_credit), 1'b0);
      pk_send_ack[LINK] = -1;
      pk_send_ack_time[LINK] = $realtime + HALF_PERIOD;
    end else if (init_reply_due) begin
      out_type = 2'b01;
      out_data = control_word(OP_INIT, 8'h00, 8'(credit_count), 1'b1);
      init_reply_due = 0;
      last_init_sent = $realtime;
    end else if (second_nak_timer == 1) begin
      out_type = 2'b01;
      out_data = control_word(OP_NAK, 8'(second_nak_seq), 8'(credit_count), 1'b0);
      second_nak_timer = 0;
    end else if (nak_due && !pk_mute_ack[LINK]) begin
      out_type = 2'b01;
      out_data = control_word(OP_NAK, 8'(expected), 8'(credit_count), 1'b0);
      nak_due = 0;
      pk_stat_naks_sent[LINK]++;
      if (pk_double_nak[LINK]) begin
        second_nak_timer = 40;
        second_nak_seq = expected;
      end
      if (seen_copies[expected] <= 1) begin
        nak_watch = 1;
        nak_watch_seq = expected;
        nak_watch_headers = 0;
      end
    end else if (pk_gap_period[LINK] > 0 && packets_since_gap >= pk_gap_period[LINK]) begin
      gap_cycles++;
      if (gap_cycles >= pk_gap_cycles[LINK]) begin
        packets_since_gap = 0;
        gap_cycles = 0;
      end
    end else if (start_packet()) begin
      out_type = 2'b10;
      out_data = current[0];
      if (drop_position == 0) begin
        out_type = 2'b00;
        out_data = '0;
      end
      word_position = 1;
      stretch_remaining = pk_stretch[LINK];
      pk_tx_position[LINK] = 1;
      if (pk_reset_request[LINK] && pk_reset_after_words[LINK] == 1) begin
        pk_reset_request[LINK] = 0;
        pk_reset_after_words[LINK] = -1;
        init_clear(DOWN);
        pk_tx_position[LINK] = 0;
      end
    end else if (!pk_mute_ack[LINK] && (ack_force || ack_idle_timer >= 180
                 || last_sent_ack != ((expected - 1) & 255) || last_sent_credit != credit_count)) begin
      out_type = 2'b01;
      out_data = control_word(OP_ACK, 8'(expected - 1), 8'(credit_count), 1'b0);
      if (credit_count != last_sent_credit && pk_credit_word_time[LINK] < 0.0) begin
        pk_credit_word_time[LINK] = $realtime + HALF_PERIOD;
      end
      last_sent_ack = (expected - 1) & 255;
      last_sent_credit = credit_count;
      if (pk_corrupt_up_ack[LINK] && ack_force) begin
        pk_corrupt_up_ack[LINK] = 0;
        out_data = out_data ^ 64'h1;
      end
      ack_force = 0;
      ack_idle_timer = 0;
    end

    // channel faults on control words toward the design
    if (out_type == 2'b01 && random_permille(pk_control_corrupt[LINK])) begin
      if (out_data[63:60] == OP_NAK) begin
        nak_watch = 0;
      end
      out_data = out_data ^ (64'h1 << random_range(0, 63));
    end

    if (pk_trace[LINK] && out_type != 2'b00) begin
      $display("%0t link %0d to design: type %b %h state %0d", $realtime, LINK, out_type, out_data, state);
    end
    if (out_type != 2'b00) begin
      pk_words_to_design[LINK]++;
    end
    if (out_type == 2'b10) begin
      headers_to_design++;
    end
    if (out_type == 2'b01 && out_data[63:60] == OP_INIT) begin
      pk_partner_init_time[LINK] = $realtime;
    end
    rx_type = out_type;
    rx_data = out_data;
    pk_credits[LINK] = (dut_credit - first_sent) & 255;
    pk_outstanding[LINK] = outstanding();
  end

  // words from the design, sampled on the falling edge of its transmit clock

  function automatic void handle_control(word_t word);
    logic [3:0] opcode;
    opcode = word[63:60];
    case (opcode)
      OP_INIT: begin
        pk_init_count[LINK]++;
        pk_last_init_time[LINK] = $realtime - HALF_PERIOD;
        pk_last_init_credit[LINK] = int'(word[47:40]);
        pk_last_init_seen[LINK] = word[59];
        // after a reset of the link one INIT with seen 0 leaves at once and the next one 64
        // core cycles later. The first can wait behind words still in the transmit FIFO after a
        // receive reset (16 words and a packet, about 35 core cycles), so only INIT words closer
        // than 28 core cycles with no reset between them count as a burst
        if (!word[59]) begin
          if (checking && !pk_init_rearmed[LINK] && pk_last_init_zero_time[LINK] >= 0.0 &&
              pk_last_init_time[LINK] - pk_last_init_zero_time[LINK] < 28.0 * pk_core_period) begin
            fail($sformatf("link %0d: INIT with seen 0 %0.1f core cycles after the one before it, with no reset between",
                           LINK, (pk_last_init_time[LINK] - pk_last_init_zero_time[LINK]) / pk_core_period));
          end
          pk_last_init_zero_time[LINK] = pk_last_init_time[LINK];
          pk_init_rearmed[LINK] = 0;
        end
        for (int seq = 0; seq < 256; seq++) begin
          copy_valid[seq] = 0;
        end
        dut_credit = int'(word[47:40]);
        if (state == DOWN) begin
          state = SEEN;
          pk_state[LINK] = SEEN;
          sent_seen = 0;
          init_timer = 16;
        end else if (state == SEEN) begin
          if (word[59] && sent_seen) begin
            state = UP;
            pk_state[LINK] = UP;
            ack_force = 1;
            up_time = $realtime;
          end
        end else if (!word[59]) begin
          pk_stat_reinit[LINK]++;
          if (checking && !disturbed()) begin
            fail($sformatf("link %0d: the design restarted the link without a cause", LINK));
          end
          init_clear(SEEN);
          dut_credit = int'(word[47:40]);
        end else if (!pk_design_up[LINK]) begin
          // answered only until the design's first ACK, NAK or header, so that two ends in UP
          // do not answer each other without end
          init_reply_due = 1;
        end else if (checking && $realtime - last_init_sent > 100.0 * 1.28) begin
          fail($sformatf("link %0d: the design sent INIT in UP with no INIT of ours to answer", LINK));
        end
      end
      OP_ACK: begin
        if (state == UP) begin
          pk_design_up[LINK] = 1;
          pk_stat_acks_received[LINK]++;
          if (pk_repeat_sent_time[LINK] >= 0.0 && pk_repeat_ack_time[LINK] < 0.0
              && int'(word[55:48]) == repeat_seq) begin
            pk_repeat_ack_time[LINK] = $realtime - HALF_PERIOD;
          end
          check_ack_window(int'(word[55:48]), "ACK word");
          apply_ack(int'(word[55:48]));
          dut_credit = int'(word[47:40]);
        end
      end
      OP_NAK: begin
        if (state == UP) begin
          int seq;
          seq = int'(word[55:48]);
          pk_stat_naks_received[LINK]++;
          pk_design_up[LINK] = 1;
          if (design_nak_open && design_nak_seq == seq && checking) begin
            fail($sformatf("link %0d: the design sent a second NAK for seq %0d", LINK, seq));
          end
          design_nak_open = 1;
          design_nak_seq = seq;
          check_ack_window((seq - 1) & 255, "NAK");
          apply_ack((seq - 1) & 255);
          dut_credit = int'(word[47:40]);
          if (((seq - oldest) & 255) < outstanding() && !gone_back[seq]) begin
            gone_back[seq] = 1;
            send_seq = seq;
          end
        end
      end
      default: begin
        if (checking) begin
          fail($sformatf("link %0d: control word %h has an unknown opcode", LINK, word));
        end
      end
    endcase
  endfunction

  // an ACK word that repeats the counts of the last header, ACK or NAK needs the entry to UP, a
  // duplicate or the 255-cycle keepalive. UP follows an INIT, and the entry ACK can follow an ACK
  // for a change of counts sent in the same cycle, so one repeat is allowed among the first two
  // ACK words after each INIT. Each copy this end sends again may be a duplicate. A full transmit
  // FIFO and its synchronizer (18 link cycles) can shorten the keepalive gap at the pins.
  function automatic void check_ack_rule(logic [1:0] word_type, word_t word);
    int  ack;
    int  credit;
    real gap;
    bit  keepalive;
    bit  counts_word;
    counts_word = 0;
    if (word_type == 2'b10) begin
      ack = int'(word[15:8]);
      credit = int'(word[7:0]);
      counts_word = 1;
    end else if (word_type == 2'b01 && control_word_good(word)) begin
      ack = int'(word[55:48]);
      credit = int'(word[47:40]);
      case (word[63:60])
        OP_INIT: begin
          up_ack_window = 2;

          // the transmit FIFO may have been reset, so its last counts are unknown
          if (!word[59]) begin
            design_counts_known = 0;
            duplicate_acks_allowed = 0;
          end
        end
        OP_NAK: begin
          ack = (ack - 1) & 255;
          counts_word = 1;
        end
        OP_ACK: begin
          gap = $realtime - design_last_count_time;
          keepalive = gap >= 255.0 * pk_core_period - 18.0 * 2.0 * HALF_PERIOD;
          if (design_counts_known && ack == design_last_ack && credit == design_last_credit
              && !keepalive) begin
            if (up_ack_window > 0) begin
              up_ack_window = 0;
            end else if (duplicate_acks_allowed > 0) begin
              duplicate_acks_allowed--;
            end else if (checking) begin
              fail($sformatf("link %0d: ACK word %h repeats the acknowledge and credit sent %0.1f core cycles before",
                             LINK, word, gap / pk_core_period));
            end
          end
          if (up_ack_window > 0) begin
            up_ack_window--;
          end
          counts_word = 1;
        end
        default: begin
        end
      endcase
    end
    if (counts_word) begin
      design_counts_known = 1;
      design_last_ack = ack;
      design_last_credit = credit;
      design_last_count_time = $realtime;
    end
  endfunction

  // exactly one ACK word on entering UP. The window opens at each INIT from the design and closes
  // at its first header or NAK, at a header from this end, or 100 core cycles after the entry ACK;
  // inside it a second ACK word with the counts of the first is an error.
  function automatic void check_entry_ack(logic [1:0] word_type, word_t word);
    int ack;
    int credit;
    if (word_type == 2'b10) begin
      entry_open = 0;
    end else if (word_type == 2'b01 && control_word_good(word)) begin
      ack = int'(word[55:48]);
      credit = int'(word[47:40]);
      case (word[63:60])
        OP_INIT: begin
          entry_open = 1;
          entry_acks = 0;
          entry_headers = headers_to_design;
        end
        OP_NAK: begin
          entry_open = 0;
        end
        OP_ACK: begin
          if (entry_open && (headers_to_design != entry_headers
                             || (entry_acks > 0 && $realtime - entry_time > 100.0 * pk_core_period))) begin
            entry_open = 0;
          end
          if (entry_open && entry_acks == 0) begin
            entry_acks = 1;
            entry_ack = ack;
            entry_credit = credit;
            entry_time = $realtime;
            pk_entry_acks[LINK]++;
          end else if (entry_open) begin
            if (ack == entry_ack && credit == entry_credit && checking) begin
              fail($sformatf("link %0d: second ACK word %h on entering UP, %0.1f core cycles after the first, with the same acknowledge %0d and credit %0d",
                             LINK, word, ($realtime - entry_time) / pk_core_period, ack, credit));
            end
            entry_open = 0;
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  function automatic void end_packet();
    int status;
    int seq;
    int behind;
    status = (open_count == 8) ? classify_trailer(open_words) : CRC_FAILED;
    seq = int'(open_words[0][23:16]);
    open = 0;
    pk_rx_position[LINK] = 0;
    if (open_count == 8) begin
      pk_stat_trailers[LINK]++;
    end
    if (open_count == 8 && status != CRC_FAILED) begin
      check_copy(seq);
    end
    if (state != UP) begin
      return;
    end
    pk_design_up[LINK] = 1;
    if (status == CRC_FAILED) begin
      pk_stat_failed[LINK]++;
      if (checking && !open_injected && !disturbed()) begin
        fail($sformatf("link %0d: the design sent packet seq %0d with a failed CRC or cut short", LINK,
                       seq));
      end
    end
    seen_copies[seq]++;
    seen_copies[(seq + 128) & 255] = 0;
    behind = (expected - seq) & 255;

    // a packet ended before its trailer is dropped without a NAK
    if (open_count < 8) begin
      return;
    end

    if (seq == expected) begin
      if (occupied >= SLOTS) begin
        if (status != CRC_FAILED && checking) begin
          fail($sformatf("link %0d: the design sent packet seq %0d with no credit", LINK, seq));
        end
        if (status == CRC_FAILED) begin
          send_nak();
        end
      end else if (status == CRC_FAILED) begin
        send_nak();
      end else begin
        occupied++;
        drain_cycle.push_back(tx_cycle + random_range(0, pk_drain_max[LINK]));
        if (pk_hold_drain[LINK]) begin
          pk_accepted_while_held[LINK]++;
        end
        expected = (expected + 1) & 255;
        nak_sent = 0;
        if (status == CRC_GOOD) begin
          pk_stat_good[LINK]++;
          sb_arrival(LINK, open_words, open_header_time);
        end else begin
          pk_stat_inverted[LINK]++;
        end
      end
    end else if (behind >= 1 && behind <= 128) begin
      pk_stat_duplicates[LINK]++;
      pk_replay_header_time[LINK] = open_header_time;
      pk_replay_header_seq[LINK] = seq;
      if (pk_duplicate_time[LINK] < 0.0) begin
        pk_duplicate_time[LINK] = open_header_time;
      end
      if (status != CRC_FAILED) begin
        ack_force = 1;
      end
    end else begin
      pk_stat_ahead[LINK]++;
      send_nak();
    end

    if (status != CRC_FAILED) begin
      check_ack_window(int'(open_words[0][15:8]), "header");
      apply_ack(int'(open_words[0][15:8]));
      dut_credit = int'(open_words[0][7:0]);
    end
  endfunction

  always @(negedge tx_clk) begin
    logic [1:0] in_type;
    word_t in_data;
    bit corrupted;
    tx_cycle++;
    in_type = tx_type;
    in_data = tx_data;
    corrupted = 0;
    tx_reset_age = tx_rst_n ? 0 : tx_reset_age + 1;

    // idle in reset and while the link is disabled
    if (checking && ((!tx_rst_n && tx_reset_age > 3) || pk_idle_required[LINK])) begin
      if (in_type !== 2'b00 || in_data !== 64'h0) begin
        fail($sformatf("link %0d: transmit pins %b %h are not idle", LINK, in_type, in_data));
      end
    end
    if (checking && tx_rst_n && (^{in_type, in_data} === 1'bx)) begin
      fail($sformatf("link %0d: transmit pins are unknown", LINK));
      in_type = 2'b00;
    end
    if (tx_rst_n && (^{in_type, in_data} !== 1'bx)) begin
      check_ack_rule(in_type, in_data);
      check_entry_ack(in_type, in_data);
    end

    // slots drain toward the partner's own consumer
    while (!pk_hold_drain[LINK] && drain_cycle.size() > 0 && drain_cycle[0] <= tx_cycle) begin
      void'(drain_cycle.pop_front());
      occupied--;
      credit_count = (credit_count + 1) & 255;
    end
    pk_occupied[LINK] = occupied;
    pk_expected[LINK] = expected;
    if (pk_design_up[LINK] && !was_design_up) begin
      pk_design_up_time[LINK] = $realtime;
    end
    was_design_up = pk_design_up[LINK];

    // the design sends an ACK word on entering UP and a keepalive every 255 core cycles; its ACK
    // on entering UP is lost when it comes up before this end
    if (checking && state == UP && !pk_design_up[LINK] && !pk_hold_init[LINK]
        && $realtime - up_time > 200.0 * 1.28) begin
      fail($sformatf("link %0d: no ACK, NAK or header from the design since UP", LINK));
      up_time = $realtime;
    end

    if (!checking || !tx_rst_n) begin
      in_type = 2'b00;
    end

    // a long wire: words from the design do not reach this end for a while
    if (pk_deaf_cycles[LINK] > 0) begin
      pk_deaf_cycles[LINK]--;
      in_type = 2'b00;
    end

    // after a reset or enable of the link, it drops every received word for REPLAY_TIMEOUT core
    // cycles and meanwhile sends INIT with seen 0 as its only control word; words that were
    // already in the transmit FIFO still leave after a receive reset
    if (in_type == 2'b01 && $realtime < pk_quiet_until[LINK] && $realtime >= pk_quiet_from[LINK]
        && !(in_data[63:60] == OP_INIT && !in_data[59])) begin
      fail($sformatf("link %0d: the design sent %b %h %0.1f core cycles before its quiet time ended",
                     LINK, in_type, in_data, (pk_quiet_until[LINK] - $realtime) / 0.8889));
    end

    // channel faults from the design
    if (in_type != 2'b00) begin
      if (random_permille(pk_rx_drop[LINK])) begin
        if (in_type == 2'b10) begin
          stray_allowed = 1;
          nak_watch = 0;
        end
        if (open) begin
          open_injected = 1;
        end
        in_type = 2'b00;
      end else if (in_type == 2'b01 ? random_permille(pk_control_corrupt[LINK])
                                    : random_permille(pk_rx_corrupt[LINK])) begin
        in_data = in_data ^ (64'h1 << random_range(0, 63));
        corrupted = 1;
      end
    end

    if (in_type != 2'b00 && pk_expect_init_first[LINK]) begin
      pk_expect_init_first[LINK] = 0;
      if (in_type != 2'b01 || in_data[63:60] != OP_INIT) begin
        fail($sformatf("link %0d: first word after restart is type %b %h, not INIT", LINK, in_type,
                       in_data));
      end
    end

    if (pk_trace[LINK] && in_type != 2'b00) begin
      $display("%0t link %0d from design: type %b %h state %0d", $realtime, LINK, in_type, in_data, state);
    end

    case (in_type)
      2'b00: begin
        if (open) begin
          open_idle++;
          if (open_idle >= 48) begin
            if (checking && !open_injected && !disturbed()) begin
              fail($sformatf("link %0d: the design left a packet open", LINK));
            end
            open_injected = 1;
            end_packet();
          end
        end
      end
      2'b01: begin
        if (open && checking && !open_injected && !disturbed()) begin
          fail($sformatf("link %0d: control word inside a packet", LINK));
        end
        if (!control_word_good(in_data)) begin
          if (checking && !corrupted) begin
            fail($sformatf("link %0d: control word %h has a bad CRC", LINK, in_data));
          end
        end else begin
          handle_control(in_data);
        end
      end
      2'b10: begin
        if (open) begin
          if (checking && !open_injected && !disturbed()) begin
            fail($sformatf("link %0d: header after %0d words of a packet", LINK, open_count));
          end
          open_injected = 1;
          end_packet();
        end
        open = 1;
        open_count = 1;
        open_words[0] = in_data;
        open_injected = corrupted;
        open_idle = 0;
        open_header_time = $realtime - HALF_PERIOD;
        stray_allowed = 0;
        pk_rx_position[LINK] = 1;
        pk_header_cycle[LINK].push_back(tx_cycle);
        pk_header_time[LINK].push_back($realtime);
        if (corrupted) begin
          nak_watch = 0;
        end
        if (nak_watch) begin
          if (int'(in_data[23:16]) == nak_watch_seq) begin
            nak_watch = 0;
          end else begin
            nak_watch_headers++;
            if (nak_watch_headers > 4 && state == UP) begin
              fail($sformatf("link %0d: no go-back to seq %0d after NAK", LINK, nak_watch_seq));
              nak_watch = 0;
            end
          end
        end
      end
      default: begin
        if (!open) begin
          if (checking && !stray_allowed && !disturbed()) begin
            fail($sformatf("link %0d: body word %h outside a packet", LINK, in_data));
          end
        end else begin
          open_words[open_count] = in_data;
          open_count++;
          open_idle = 0;
          pk_rx_position[LINK] = open_count;
          if (corrupted) begin
            open_injected = 1;
          end
          if (open_count == 8) begin
            end_packet();
          end
        end
      end
    endcase
  end

  // from the fall of tx_rst_n until the design's next INIT, which has seen 0, every word that the
  // PHY takes at a rising edge of tx_clk is idle. The pins are read before the edge's updates, as
  // the PHY's input register takes them. pk_reset_watches counts the watches that have ended.
  always @(negedge tx_rst_n) begin
    if (checking) begin
      reset_watch = 1;
      reset_watch_edges = 0;
      reset_watch_faults = 0;
    end
  end

  always @(posedge tx_clk) begin
    if (reset_watch) begin
      reset_watch_edges++;
      if (tx_rst_n && tx_type === 2'b01 && control_word_good(tx_data) && tx_data[63:60] == OP_INIT
          && !tx_data[59]) begin
        reset_watch = 0;
        pk_reset_watches[LINK]++;
      end else if (tx_type !== 2'b00 || tx_data !== 64'h0) begin
        reset_watch_faults++;
        if (reset_watch_faults <= 3) begin
          fail($sformatf("link %0d: transmit pins %b %h at tx_clk edge %0d after tx_rst_n fell, before the new INIT",
                         LINK, tx_type, tx_data, reset_watch_edges));
        end
      end else if (reset_watch_edges > 6000) begin
        fail($sformatf("link %0d: no INIT with seen 0 within 6000 tx_clk edges of a transmit reset", LINK));
        reset_watch = 0;
        pk_reset_watches[LINK]++;
      end
    end
  end

endmodule
