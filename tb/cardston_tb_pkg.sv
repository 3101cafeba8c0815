`timescale 1ns/1ps

package cardston_tb_pkg;

  localparam int MAX_PACKETS = 16384;
  localparam int LINKS = 4;
  localparam int HOSTS = 4;
  localparam int PORTS = 8;

  localparam int FATE_DELIVER = 0;
  localparam int FATE_LOSSY = 1;
  localparam int FATE_DROP = 2;

  localparam logic [3:0] OP_ACK = 4'b0001;
  localparam logic [3:0] OP_NAK = 4'b0010;
  localparam logic [3:0] OP_INIT = 4'b0100;

  localparam int CRC_GOOD = 0;
  localparam int CRC_INVERTED = 1;
  localparam int CRC_FAILED = 2;

  localparam logic [63:0] SURVIVING_FIELDS = 64'hFFFF_FFFF_FF00_0000;
  localparam logic [7:0] ID_MARK = 8'hB5;

  typedef logic [63:0] word_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        ends_packet;
    logic        has_packet;
    logic [23:0] packet;
    logic [63:0] data;
  } host_beat_t;

  int error_count;
  int core_cycle;

  // pseudo-random numbers, seeded by +seed so that every simulator draws the same
  int unsigned random_state = 32'h1234_5678;

  // host in-port rules, one state per host port
  bit          in_open [HOSTS];
  logic [23:0] in_route [HOSTS];
  logic [7:0]  in_tag [HOSTS];
  int          in_words [HOSTS];
  bit          in_first_packet [HOSTS];
  word_t       in_payload [HOSTS][6];

  // scoreboard state
  word_t sb_words [MAX_PACKETS][8];
  int    sb_src [MAX_PACKETS];
  int    sb_dst [MAX_PACKETS];
  int    sb_fate [MAX_PACKETS];
  bit    sb_injected [MAX_PACKETS];
  bit    sb_delivered [MAX_PACKETS];
  real   sb_inject_time [MAX_PACKETS];
  real   sb_latency [MAX_PACKETS];
  int    sb_close_cycle [MAX_PACKETS];
  int    sb_arrival_cycle [MAX_PACKETS];
  word_t sb_sent_header [MAX_PACKETS];
  int    sb_copies [MAX_PACKETS];
  int    sb_count;
  int    sb_pending;
  int    pair_queue [PORTS*PORTS][$];
  bit    src_disturbed [PORTS];
  bit    dst_disturbed [PORTS];
  int    delivered_at [PORTS];
  int    lost_count;

  // host streams
  host_beat_t host_beats [HOSTS][$];
  host_beat_t host_expect [HOSTS][$];
  bit         host_directed [HOSTS];
  int         host_valid_permille [HOSTS];
  int         host_ready_permille [HOSTS];
  bit         host_pause [HOSTS];
  bit         host_pause_at_message [HOSTS];
  int         host_message_beats [HOSTS];
  int         host_in_packets [HOSTS];
  int         host_in_cycle [HOSTS][$];
  int         host_out_cycle [HOSTS][$];
  int         host_in_accepts [HOSTS];
  bit         host_presenting [HOSTS];
  host_beat_t host_current [HOSTS];

  int in_pending_index [HOSTS];

  // link partners
  int  link_queue [LINKS][$];
  int  pk_state [LINKS];
  bit  pk_design_up [LINKS];
  int  pk_credits [LINKS];
  int  pk_outstanding [LINKS];
  int  pk_rx_corrupt [LINKS];
  int  pk_rx_drop [LINKS];
  int  pk_tx_corrupt [LINKS];
  int  pk_tx_drop [LINKS];
  int  pk_control_corrupt [LINKS];
  int  pk_drain_max [LINKS];
  bit  pk_hold_drain [LINKS];
  int  pk_gap_period [LINKS];
  int  pk_gap_cycles [LINKS];
  bit  pk_reset_request [LINKS];
  int  pk_reset_after_words [LINKS];
  int  pk_silent_cycles [LINKS];
  int  pk_silent_after_words [LINKS];
  bit  pk_mute_ack [LINKS];
  bit  pk_double_nak [LINKS];
  int  pk_tx_extra [LINKS];
  bit  pk_hold_init [LINKS];
  real pk_header_time [LINKS][$];
  real pk_duplicate_time [LINKS];
  bit  pk_expect_init_first [LINKS];
  bit  pk_idle_required [LINKS];
  int  pk_occupied [LINKS];
  int  pk_tx_position [LINKS];
  int  pk_rx_position [LINKS];
  int  pk_accepted_while_held [LINKS];
  int  pk_header_cycle [LINKS][$];
  int  pk_stat_good [LINKS];
  int  pk_stat_inverted [LINKS];
  int  pk_stat_failed [LINKS];
  int  pk_stat_trailers [LINKS];
  int  pk_stat_duplicates [LINKS];
  int  pk_stat_ahead [LINKS];
  int  pk_stat_naks_sent [LINKS];
  int  pk_stat_naks_received [LINKS];
  int  pk_stat_replays_sent [LINKS];
  int  pk_stat_first_sent [LINKS];
  int  pk_stat_acked [LINKS];
  int  pk_stat_injected_to_dut [LINKS];
  int  pk_stat_reinit [LINKS];
  int  pk_stat_timer_replays [LINKS];
  int  pk_replay_timeout [LINKS];
  bit  pk_trace [LINKS];
  bit  pk_repeat_last [LINKS];
  int  pk_stretch [LINKS];
  int  pk_stray_words [LINKS];
  real pk_repeat_sent_time [LINKS];
  real pk_repeat_ack_time [LINKS];
  real pk_credit_word_time [LINKS];
  int  pk_stat_acks_received [LINKS];
  bit  pk_corrupt_next [LINKS];
  int  pk_send_ack [LINKS];
  real pk_send_ack_time [LINKS];
  bit  pk_send_init_seen [LINKS];
  bit  pk_send_init_zero [LINKS];
  int  pk_deaf_cycles [LINKS];
  int  pk_expected [LINKS];
  bit  pk_repeat_far [LINKS];
  bit  pk_send_bad_init [LINKS];
  bit  pk_corrupt_up_ack [LINKS];
  int  pk_init_count [LINKS];
  real pk_last_init_time [LINKS];
  int  pk_last_init_credit [LINKS];
  bit  pk_last_init_seen [LINKS];
  // INIT with seen 0 from the design: the time of the last one, and whether a reset of the link
  // came after it (interface specification, link start: one INIT at once, then one every 64 cycles)
  real pk_last_init_zero_time [LINKS];
  bit  pk_init_rearmed [LINKS];
  real pk_core_period;
  real pk_quiet_until [LINKS];
  real pk_quiet_from [LINKS];
  real pk_design_up_time [LINKS];
  real pk_replay_header_time [LINKS];
  int  pk_replay_header_seq [LINKS];
  int  pk_stat_copies_checked [LINKS];
  int  pk_words_to_design [LINKS];
  int  pk_entry_acks [LINKS];
  int  pk_reset_watches [LINKS];
  real pk_partner_init_time [LINKS];

  // the bodies live in a class, whose methods Verilator compiles once; as package functions they
  // would be inlined at every call, which made the build take minutes

  class bench;

    static function void fail(string message);
      error_count++;
      if (error_count <= 30) begin
        $error("%s", message);
      end
    endfunction

    static function void random_seed(int unsigned seed);
      random_state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
      if (random_state == 0) begin
        random_state = 32'h1234_5678;
      end
    endfunction

    static function int unsigned random32();
      int unsigned x;
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      return x;
    endfunction

    static function word_t random64();
      return {random32(), random32()};
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function bit random_permille(int permille);
      return int'(random32() % 1000) < permille;
    endfunction

    // CRC-32 of IEEE 802.3, bytes little-endian within each word
    static function logic [31:0] crc_update_byte(logic [31:0] crc, logic [7:0] data);
      logic [31:0] value;
      value = crc ^ {24'h0, data};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (value[0]) begin
          value = (value >> 1) ^ 32'hEDB8_8320;
        end else begin
          value = value >> 1;
        end
      end
      return value;
    endfunction

    static function logic [31:0] packet_crc(word_t words [8]);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int index = 0; index < 7; index++) begin
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          crc = crc_update_byte(crc, words[index][8*byte_index +: 8]);
        end
      end
      return ~crc;
    endfunction

    static function int classify_trailer(word_t words [8]);
      logic [31:0] crc;
      crc = packet_crc(words);
      if (words[7][63:32] == 32'h0 && words[7][31:0] == crc) begin
        return CRC_GOOD;
      end
      if (words[7][63:32] == 32'h0 && words[7][31:0] == ~crc) begin
        return CRC_INVERTED;
      end
      return CRC_FAILED;
    endfunction

    static function word_t control_word(logic [3:0] opcode,
                                        logic [7:0] value,
                                        logic [7:0] credit,
                                        logic seen);
      logic [31:0] upper;
      logic [31:0] crc;
      upper = {opcode, seen, 3'b000, value, credit, 8'h00};
      crc = 32'hFFFF_FFFF;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        crc = crc_update_byte(crc, upper[8*byte_index +: 8]);
      end
      return {upper, ~crc};
    endfunction

    static function bit control_word_good(word_t word);
      return control_word(word[63:60], word[55:48], word[47:40], word[59]) == word;
    endfunction

    // header fields and the crossbar's route shift
    static function word_t make_header(logic [23:0] route, logic [7:0] tag, int count, bit first, bit last);
      word_t header;
      header = '0;
      header[63:40] = route;
      header[39:32] = tag;
      header[31:29] = 3'(count);
      header[28] = first;
      header[27] = last;
      return header;
    endfunction

    static function int header_port(word_t header);
      return int'(header[42:40]);
    endfunction

    static function word_t shift_route(word_t header);
      word_t shifted;
      shifted = header;
      shifted[63:40] = {3'b000, header[63:43]};
      return shifted;
    endfunction

    static function int payload_count(word_t header);
      if (header[31:29] == 3'd0 || header[31:29] == 3'd7) begin
        return 6;
      end
      return int'(header[31:29]);
    endfunction

    static function void link_frame(ref word_t words [8],
                                    input logic [7:0] seq,
                                    input logic [7:0] ack,
                                    input logic [7:0] credit,
                                    input bit bad);
      words[0][23:0] = {seq, ack, credit};
      words[7] = '0;
      words[7][31:0] = packet_crc(words);
      if (bad) begin
        words[7][31:0] = ~words[7][31:0];
      end
    endfunction

    static function void host_model_reset(int host);
      in_open[host] = 0;
      in_words[host] = 0;
      in_first_packet[host] = 1;
      in_route[host] = '0;
      in_tag[host] = '0;
    endfunction

    // takes one accepted beat; returns 1 with the packet when one is complete
    static function bit host_model_take(int host, bit first, bit last, word_t data, ref word_t packet [8]);
      bit emitted;
      emitted = 0;
      if (first) begin
        if (in_open[host] && in_words[host] > 0) begin
          host_model_emit(host, 1, packet);
          emitted = 1;
        end
        in_open[host] = !last;
        in_route[host] = data[63:40];
        in_tag[host] = data[39:32];
        in_words[host] = 0;
        in_first_packet[host] = 1;
        return emitted;
      end
      if (!in_open[host]) begin
        return 0;
      end
      in_payload[host][in_words[host]] = data;
      in_words[host]++;
      if (last) begin
        host_model_emit(host, 1, packet);
        in_open[host] = 0;
        return 1;
      end
      if (in_words[host] == 6) begin
        host_model_emit(host, 0, packet);
        return 1;
      end
      return 0;
    endfunction

    static function void host_model_emit(int host, bit last, ref word_t packet [8]);
      packet[0] = make_header(in_route[host], in_tag[host], in_words[host], in_first_packet[host], last);
      for (int index = 0; index < 6; index++) begin
        packet[1 + index] = (index < in_words[host]) ? in_payload[host][index] : '0;
      end
      packet[7] = '0;
      in_first_packet[host] = 0;
      in_words[host] = 0;
    endfunction

    static function void sb_clear();
      sb_count = 0;
      sb_pending = 0;
      lost_count = 0;
      for (int pair = 0; pair < PORTS*PORTS; pair++) begin
        pair_queue[pair].delete();
      end
      for (int port = 0; port < PORTS; port++) begin
        src_disturbed[port] = 0;
        dst_disturbed[port] = 0;
        delivered_at[port] = 0;
      end
    endfunction

    static function word_t id_word(int src, int dst, int index);
      word_t id;
      id = random64();
      id[63:56] = ID_MARK;
      id[55:52] = 4'(src);
      id[51:48] = 4'(dst);
      id[47:24] = 24'(index);
      return id;
    endfunction

    static function int sb_allocate();
      if (sb_count >= MAX_PACKETS) begin
        fail("scoreboard full");
        return MAX_PACKETS - 1;
      end
      sb_fate[sb_count] = FATE_LOSSY;
      sb_injected[sb_count] = 0;
      sb_delivered[sb_count] = 0;
      sb_src[sb_count] = 0;
      sb_dst[sb_count] = 0;
      sb_words[sb_count][1] = '0;
      sb_count++;
      return sb_count - 1;
    endfunction

    // words as they enter the crossbar: route not yet shifted, link fields zero
    static function void sb_store(int index, int src, word_t words [8]);
      int dst;
      dst = header_port(words[0]);
      for (int w = 0; w < 8; w++) begin
        sb_words[index][w] = words[w];
      end
      sb_words[index][0][23:0] = '0;
      sb_words[index][7] = '0;
      sb_src[index] = src;
      sb_dst[index] = dst;
      sb_injected[index] = 0;
      sb_delivered[index] = 0;
      sb_latency[index] = -1.0;
      sb_close_cycle[index] = -1;
      sb_arrival_cycle[index] = -1;
      sb_copies[index] = 0;
      if (src_disturbed[src] || dst_disturbed[dst]) begin
        sb_fate[index] = FATE_LOSSY;
      end else begin
        sb_fate[index] = FATE_DELIVER;
        sb_pending++;
      end
      pair_queue[src*PORTS + dst].push_back(index);
    endfunction

    static function void sb_set_fate(int index, int fate);
      if (sb_delivered[index]) begin
        return;
      end
      if (sb_fate[index] == FATE_DELIVER && fate != FATE_DELIVER) begin
        sb_pending--;
      end
      if (sb_fate[index] != FATE_DELIVER && fate == FATE_DELIVER) begin
        sb_pending++;
      end
      sb_fate[index] = fate;
    endfunction

    static function void sb_inject(int index);
      if (index < 0 || index >= sb_count) begin
        return;
      end
      if (!sb_injected[index]) begin
        sb_injected[index] = 1;
        if (src_disturbed[sb_src[index]] || dst_disturbed[sb_dst[index]]) begin
          if (sb_fate[index] == FATE_DELIVER) begin
            sb_set_fate(index, FATE_LOSSY);
          end
        end
      end
    endfunction

    // packets already handed to the port may be lost by a reset of that port
    static function void sb_mark_port(int port, bit as_source, bit as_destination);
      for (int index = 0; index < sb_count; index++) begin
        if (sb_injected[index] && !sb_delivered[index] && sb_fate[index] == FATE_DELIVER) begin
          if ((as_source && sb_src[index] == port) || (as_destination && sb_dst[index] == port)) begin
            sb_set_fate(index, FATE_LOSSY);
          end
        end
      end
    endfunction

    static function void sb_disturb(int port, bit as_source, bit as_destination);
      if (as_source) begin
        src_disturbed[port] = 1;
      end
      if (as_destination) begin
        dst_disturbed[port] = 1;
      end
      sb_mark_port(port, as_source, as_destination);
    endfunction

    static function void sb_settle(int port);
      src_disturbed[port] = 0;
      dst_disturbed[port] = 0;
    endfunction

    static function string describe(int index);
      return $sformatf("packet %0d (source %0d, destination %0d)", index, sb_src[index], sb_dst[index]);
    endfunction

    // a packet seen leaving the design at a destination port; payload beyond count is zero
    static function void sb_arrival(int port, word_t words [8], real header_time);
      int index;
      int pair;
      word_t expected_header;
      bit queued;
      bit found;
      if (words[1][63:56] != ID_MARK) begin
        fail($sformatf("port %0d: packet without a known identity, header %h word1 %h", port, words[0],
                       words[1]));
        return;
      end
      index = int'(words[1][47:24]);
      if (index >= sb_count || sb_words[index][1] != words[1]) begin
        fail($sformatf("port %0d: packet identity %h matches no packet sent", port, words[1]));
        return;
      end
      if (sb_dst[index] != port) begin
        fail($sformatf("port %0d: %s arrived at the wrong port", port, describe(index)));
        return;
      end
      expected_header = shift_route(sb_words[index][0]);
      if ((words[0] & SURVIVING_FIELDS) != (expected_header & SURVIVING_FIELDS)) begin
        fail($sformatf("port %0d: %s header %h, expected %h in [63:24]", port, describe(index), words[0],
                       expected_header));
      end
      for (int w = 1; w < 7; w++) begin
        if (words[w] !== sb_words[index][w]) begin
          fail($sformatf("port %0d: %s payload word %0d is %h, expected %h", port, describe(index), w,
                         words[w], sb_words[index][w]));
        end
      end
      // a host port writes 0 into seq, ack and credit; a packet from a link keeps the fields
      // of its one transmission
      if (port >= 4 && sb_src[index] >= 4 && words[0][23:0] !== 24'h0) begin
        fail($sformatf("port %0d: %s has link fields %h, expected 0", port, describe(index), words[0][23:0]));
      end
      if (port >= 4 && sb_src[index] < 4 && sb_copies[index] == 1
          && words[0][23:0] !== sb_sent_header[index][23:0]) begin
        fail($sformatf("port %0d: %s has link fields %h, sent as %h", port, describe(index), words[0][23:0],
                       sb_sent_header[index][23:0]));
      end
      if (sb_delivered[index]) begin
        fail($sformatf("port %0d: %s delivered twice", port, describe(index)));
        return;
      end
      if (sb_fate[index] == FATE_DROP) begin
        fail($sformatf("port %0d: %s should have been discarded", port, describe(index)));
      end

      // order per source and destination; a packet that comes after a later one of its path is no
      // longer queued, and the packets queued behind it stay
      pair = sb_src[index]*PORTS + sb_dst[index];
      queued = 0;
      foreach (pair_queue[pair][position]) begin
        queued |= (pair_queue[pair][position] == index);
      end
      if (!queued) begin
        fail($sformatf("port %0d: %s arrived out of order, after a later packet of its source and destination",
                       port, describe(index)));
      end
      found = 0;
      while (queued && !found) begin
        int head;
        head = pair_queue[pair].pop_front();
        if (head == index) begin
          found = 1;
        end else if (sb_fate[head] == FATE_DELIVER && !sb_delivered[head]) begin
          fail($sformatf("port %0d: %s arrived while the earlier %s is missing", port, describe(index),
                         describe(head)));
          sb_set_fate(head, FATE_LOSSY);
        end else if (!sb_delivered[head]) begin
          lost_count++;
        end
      end
      if (sb_fate[index] == FATE_DELIVER) begin
        sb_pending--;
      end
      sb_delivered[index] = 1;
      sb_arrival_cycle[index] = core_cycle;
      delivered_at[port]++;
      if (header_time >= 0.0) begin
        sb_latency[index] = header_time - sb_inject_time[index];
      end
    endfunction

    static function void sb_final_check();
      int missing;
      missing = 0;
      for (int index = 0; index < sb_count; index++) begin
        if (!sb_delivered[index] && sb_fate[index] == FATE_DELIVER) begin
          missing++;
          if (missing <= 10) begin
            fail($sformatf("%s was never delivered", describe(index)));
          end
        end
      end
      if (missing > 10) begin
        fail($sformatf("%0d packets were never delivered", missing));
      end
    endfunction

    static function void host_model_store(int host, word_t packet [8]);
      int index;
      index = in_pending_index[host];
      if (packet[1][63:56] != ID_MARK || int'(packet[1][47:24]) != index) begin
        fail("host model and generator disagree on packet numbering");
      end
      sb_store(index, 4 + host, packet);
    endfunction

    // a message of payload words, cut into packets by the host model; a packet's index is
    // reserved at its first word and filled when the model completes the packet
    static function void host_message(int host, int dst, int length, int cut_after = -1);
      word_t descriptor;
      word_t packet [8];
      host_beat_t beat;
      int beats_sent;
      int index;
      descriptor = random64();
      descriptor[63:40] = {21'(random32()), 3'(dst)};
      beats_sent = (cut_after >= 0) ? cut_after : length;
      beat = '0;
      beat.first = 1;
      beat.data = descriptor;
      host_beats[host].push_back(beat);
      if (host_model_take(host, 1, 0, descriptor, packet)) begin
        host_model_store(host, packet);
      end
      index = -1;
      for (int word = 0; word < beats_sent; word++) begin
        beat = '0;
        if (word % 6 == 0) begin
          index = sb_allocate();
          in_pending_index[host] = index;
          beat.data = id_word(4 + host, dst, index);
        end else begin
          beat.data = random64();
        end
        beat.last = (word == length - 1);
        beat.has_packet = 1;
        beat.packet = 24'(index);
        beat.ends_packet = beat.last || (word % 6 == 5);
        host_beats[host].push_back(beat);
        if (host_model_take(host, 0, beat.last, beat.data, packet)) begin
          host_model_store(host, packet);
        end
      end
    endfunction

    // after a core reset, the rest of a cut message must never arrive
    static function void host_cut_message(int host);
      if (host_presenting[host] && !host_current[host].first && host_current[host].has_packet) begin
        sb_set_fate(int'(host_current[host].packet), FATE_DROP);
      end
      foreach (host_beats[host][position]) begin
        if (host_beats[host][position].first) begin
          break;
        end
        if (host_beats[host][position].has_packet) begin
          sb_set_fate(int'(host_beats[host][position].packet), FATE_DROP);
        end
      end
    endfunction

    static function void link_packet(int link, int dst, int count = 6, bit ack_like = 0);
      word_t packet [8];
      int index;
      index = sb_allocate();
      packet[0] = make_header({21'(random32()), 3'(dst)}, 8'(random32()), count, random32() % 2,
                              random32() % 2);
      for (int w = 1; w < 7; w++) begin
        packet[w] = (w <= count) ? random64() : '0;
        // payload that reads as an ACK word with a large credit, if the opcode alone were decoded
        if (ack_like && w <= count) begin
          packet[w][63:40] = {4'b0001, 4'b0000, packet[w][55:48], 8'hF0};
        end
      end
      packet[1] = id_word(link, dst, index);
      packet[7] = '0;
      sb_store(index, link, packet);
      link_queue[link].push_back(index);
    endfunction

    static function void knobs_default();
      for (int link = 0; link < LINKS; link++) begin
        link_queue[link].delete();
        pk_rx_corrupt[link] = 0;
        pk_rx_drop[link] = 0;
        pk_tx_corrupt[link] = 0;
        pk_tx_drop[link] = 0;
        pk_control_corrupt[link] = 0;
        pk_drain_max[link] = 4;
        pk_hold_drain[link] = 0;
        pk_gap_period[link] = 0;
        pk_gap_cycles[link] = 1;
        pk_reset_request[link] = 0;
        pk_reset_after_words[link] = -1;
        pk_silent_cycles[link] = 0;
        pk_silent_after_words[link] = -1;
        pk_mute_ack[link] = 0;
        pk_double_nak[link] = 0;
        pk_tx_extra[link] = 0;
        pk_hold_init[link] = 0;
        pk_header_time[link].delete();
        pk_duplicate_time[link] = -1.0;
        pk_expect_init_first[link] = 0;
        pk_idle_required[link] = 0;
        pk_replay_timeout[link] = 600;
        pk_repeat_last[link] = 0;
        pk_stretch[link] = 0;
        pk_stray_words[link] = 0;
        pk_repeat_sent_time[link] = -1.0;
        pk_repeat_ack_time[link] = -1.0;
        pk_credit_word_time[link] = -1.0;
        pk_stat_acks_received[link] = 0;
        pk_corrupt_next[link] = 0;
        pk_send_ack[link] = -1;
        pk_send_ack_time[link] = -1.0;
        pk_send_init_seen[link] = 0;
        pk_send_init_zero[link] = 0;
        pk_deaf_cycles[link] = 0;
        pk_expected[link] = 0;
        pk_repeat_far[link] = 0;
        pk_send_bad_init[link] = 0;
        pk_corrupt_up_ack[link] = 0;
        pk_init_count[link] = 0;
        pk_last_init_time[link] = -1.0;
        pk_last_init_credit[link] = -1;
        pk_last_init_seen[link] = 0;
        pk_last_init_zero_time[link] = -1.0;
        pk_init_rearmed[link] = 1;
        pk_quiet_until[link] = -1.0;
        pk_quiet_from[link] = -1.0;
        pk_design_up_time[link] = -1.0;
        pk_replay_header_time[link] = -1.0;
        pk_replay_header_seq[link] = -1;
        pk_stat_copies_checked[link] = 0;
        pk_words_to_design[link] = 0;
        pk_entry_acks[link] = 0;
        pk_reset_watches[link] = 0;
        pk_partner_init_time[link] = -1.0;
        pk_header_cycle[link].delete();
        pk_state[link] = 0;
        pk_design_up[link] = 0;
        pk_tx_position[link] = 0;
        pk_rx_position[link] = 0;
        pk_accepted_while_held[link] = 0;
        pk_trace[link] = 0;
        pk_stat_good[link] = 0;
        pk_stat_inverted[link] = 0;
        pk_stat_failed[link] = 0;
        pk_stat_trailers[link] = 0;
        pk_stat_duplicates[link] = 0;
        pk_stat_ahead[link] = 0;
        pk_stat_naks_sent[link] = 0;
        pk_stat_naks_received[link] = 0;
        pk_stat_replays_sent[link] = 0;
        pk_stat_first_sent[link] = 0;
        pk_stat_acked[link] = 0;
        pk_stat_injected_to_dut[link] = 0;
        pk_stat_reinit[link] = 0;
        pk_stat_timer_replays[link] = 0;
      end
      for (int host = 0; host < HOSTS; host++) begin
        host_beats[host].delete();
        host_expect[host].delete();
        host_directed[host] = 0;
        host_valid_permille[host] = 1000;
        host_ready_permille[host] = 1000;
        host_pause[host] = 0;
        host_pause_at_message[host] = 0;
        host_in_cycle[host].delete();
        host_out_cycle[host].delete();
        host_model_reset(host);
        host_in_packets[host] = 0;
        host_in_accepts[host] = 0;
        host_message_beats[host] = 0;
        host_presenting[host] = 0;
        host_current[host] = '0;
        in_pending_index[host] = 0;
      end
    endfunction

    // steady-state rate over a list of event cycles: cycles per event from skip to skip+count
    static function real rate(int cycles [$], int skip, int count);
      if (cycles.size() < skip + count + 1) begin
        return -1.0;
      end
      return real'(cycles[skip + count] - cycles[skip]) / real'(count);
    endfunction

  endclass

  // package-level names for the bench modules

  function automatic void fail(string message);
    bench::fail(message);
  endfunction

  function automatic void random_seed(int unsigned seed);
    bench::random_seed(seed);
  endfunction

  function automatic int unsigned random32();
    return bench::random32();
  endfunction

  function automatic word_t random64();
    return bench::random64();
  endfunction

  function automatic int random_range(int low, int high);
    return bench::random_range(low, high);
  endfunction

  function automatic bit random_permille(int permille);
    return bench::random_permille(permille);
  endfunction

  function automatic logic [31:0] crc_update_byte(logic [31:0] crc, logic [7:0] data);
    return bench::crc_update_byte(crc, data);
  endfunction

  function automatic logic [31:0] packet_crc(word_t words [8]);
    return bench::packet_crc(words);
  endfunction

  function automatic int classify_trailer(word_t words [8]);
    return bench::classify_trailer(words);
  endfunction

  function automatic word_t control_word(logic [3:0] opcode, logic [7:0] value, logic [7:0] credit,
                                         logic seen);
    return bench::control_word(opcode, value, credit, seen);
  endfunction

  function automatic bit control_word_good(word_t word);
    return bench::control_word_good(word);
  endfunction

  function automatic word_t make_header(logic [23:0] route, logic [7:0] tag, int count, bit first,
                                        bit last);
    return bench::make_header(route, tag, count, first, last);
  endfunction

  function automatic int header_port(word_t header);
    return bench::header_port(header);
  endfunction

  function automatic word_t shift_route(word_t header);
    return bench::shift_route(header);
  endfunction

  function automatic int payload_count(word_t header);
    return bench::payload_count(header);
  endfunction

  function automatic void link_frame(ref word_t words [8], input logic [7:0] seq,
                                     input logic [7:0] ack, input logic [7:0] credit, input bit bad);
    bench::link_frame(words, seq, ack, credit, bad);
  endfunction

  function automatic void host_model_reset(int host);
    bench::host_model_reset(host);
  endfunction

  function automatic bit host_model_take(int host, bit first, bit last, word_t data,
                                         ref word_t packet [8]);
    return bench::host_model_take(host, first, last, data, packet);
  endfunction

  function automatic void host_model_emit(int host, bit last, ref word_t packet [8]);
    bench::host_model_emit(host, last, packet);
  endfunction

  function automatic void sb_clear();
    bench::sb_clear();
  endfunction

  function automatic word_t id_word(int src, int dst, int index);
    return bench::id_word(src, dst, index);
  endfunction

  function automatic int sb_allocate();
    return bench::sb_allocate();
  endfunction

  function automatic void sb_store(int index, int src, word_t words [8]);
    bench::sb_store(index, src, words);
  endfunction

  function automatic void sb_set_fate(int index, int fate);
    bench::sb_set_fate(index, fate);
  endfunction

  function automatic void sb_inject(int index);
    bench::sb_inject(index);
  endfunction

  function automatic void sb_mark_port(int port, bit as_source, bit as_destination);
    bench::sb_mark_port(port, as_source, as_destination);
  endfunction

  function automatic void sb_disturb(int port, bit as_source, bit as_destination);
    bench::sb_disturb(port, as_source, as_destination);
  endfunction

  function automatic void sb_settle(int port);
    bench::sb_settle(port);
  endfunction

  function automatic string describe(int index);
    return bench::describe(index);
  endfunction

  function automatic void sb_arrival(int port, word_t words [8], real header_time);
    bench::sb_arrival(port, words, header_time);
  endfunction

  function automatic void sb_final_check();
    bench::sb_final_check();
  endfunction

  function automatic void host_model_store(int host, word_t packet [8]);
    bench::host_model_store(host, packet);
  endfunction

  function automatic void host_message(int host, int dst, int length, int cut_after = -1);
    bench::host_message(host, dst, length, cut_after);
  endfunction

  function automatic void host_cut_message(int host);
    bench::host_cut_message(host);
  endfunction

  function automatic void link_packet(int link, int dst, int count = 6, bit ack_like = 0);
    bench::link_packet(link, dst, count, ack_like);
  endfunction

  function automatic void knobs_default();
    bench::knobs_default();
  endfunction

  function automatic real rate(int cycles [$], int skip, int count);
    return bench::rate(cycles, skip, count);
  endfunction

endpackage
