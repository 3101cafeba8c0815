  // runs: region stops with work in flight (R18). Software clears the port's enable, sets its
  // output's DISCARD bit and clears its CLOCK_ENABLE bit, then reads STATUS until the region's
  // clock has stopped, which happens only once the region is parked.

  localparam int REGION_HOLD_CYCLES = 60;
  localparam int REGION_STOP_TIMEOUT = 3000;

  // beats taken at each host out-stream, and beats equal to the one taken in the cycle before
  int          out_beats [HOSTS];
  int          repeated_beats [HOSTS];
  logic [65:0] previous_beat [HOSTS];
  bit          previous_taken [HOSTS];

  initial begin
    for (int h = 0; h < HOSTS; h++) begin
      out_beats[h] = 0;
      repeated_beats[h] = 0;
      previous_taken[h] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int h = 0; h < HOSTS; h++) begin
      if (core_rst_n && host_out_valid[h] === 1'b1 && host_out_ready[h] === 1'b1) begin
        if (previous_taken[h] && {host_out_first[h], host_out_last[h], host_out_data[h]} === previous_beat[h]) begin
          repeated_beats[h]++;
        end
        previous_beat[h] = {host_out_first[h], host_out_last[h], host_out_data[h]};
        previous_taken[h] = 1;
        out_beats[h]++;
      end else begin
        previous_taken[h] = 0;
      end
    end
  end

  // software stop and restart

  task automatic stop_region(input int region);
    if (region < LINKS) begin
      reg_write(12'h004, 32'hF & ~(32'h1 << region));
      reg_write(12'h010, 32'h1 << region);
    end else if (region < PORTS) begin
      reg_write(12'h008, 32'hF & ~(32'h1 << (region - LINKS)));
      host_enabled[region - LINKS] = 1'b0;
      reg_write(12'h010, 32'h1 << region);
    end
    reg_write(12'h00C, 32'h1FF & ~(32'h1 << region));
  endtask

  task automatic restart_region(input int region);
    reg_write(12'h00C, 32'h1FF);
    if (region < PORTS) begin
      reg_write(12'h010, 32'h0);
    end
    if (region < LINKS) begin
      pk_idle_required[region] = 0;
      pk_expect_init_first[region] = 1;
      start_quiet(region);
      reg_write(12'h004, 32'hF);
    end else if (region < PORTS) begin
      host_enabled[region - LINKS] = 1'b1;
      reg_write(12'h008, 32'hF);
    end
  endtask

  // reads STATUS until region's clock-stopped bit is `stopped`; waited is -1 after the timeout
  task automatic wait_region_status(input int region, input bit stopped, input int timeout_cycles,
                                    output int waited);
    logic [31:0] data;
    int start;
    start = core_cycle;
    waited = -1;
    while (core_cycle - start < timeout_cycles) begin
      reg_read(12'h018, data);
      if (data[4 + region] === stopped) begin
        waited = core_cycle - start;
        break;
      end
    end
  endtask

  task automatic expect_region_stopped(input int region, input int since, input string what);
    int waited;
    wait_region_status(region, 1'b1, REGION_STOP_TIMEOUT, waited);
    if (waited < 0) begin
      fail($sformatf("%s: STATUS[%0d] still reads 0 %0d core cycles after CLOCK_ENABLE[%0d] was cleared", what,
                     4 + region, core_cycle - since, region));
    end else begin
      $display("%s: region %0d's clock stopped %0d core cycles after CLOCK_ENABLE[%0d] was cleared", what,
               region, core_cycle - since, region);
    end
  endtask

  // a region that is not parked keeps its clock, however long the stop request stands
  task automatic expect_region_running(input int region, input int cycles, input string what);
    int waited;
    wait_region_status(region, 1'b1, cycles, waited);
    if (waited >= 0) begin
      fail($sformatf("%s: region %0d's clock stopped %0d core cycles after the request, before it was parked",
                     what, region, waited));
    end
  endtask

  task automatic expect_region_restarted(input int region, input string what);
    int waited;
    wait_region_status(region, 1'b0, 200, waited);
    if (waited < 0) begin
      fail($sformatf("%s: STATUS[%0d] still reads 1 after CLOCK_ENABLE[%0d] was set", what, 4 + region, region));
    end
  endtask

  task automatic wait_partners_idle(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (waited < timeout_cycles && (link_queue[0].size() + link_queue[1].size() + link_queue[2].size()
                                       + link_queue[3].size() != 0 || pk_outstanding[0] + pk_outstanding[1]
                                       + pk_outstanding[2] + pk_outstanding[3] != 0)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout_cycles) begin
      fail($sformatf("%s: the link partners still hold packets after %0d core cycles", what, timeout_cycles));
    end
  endtask

  task automatic wait_hosts_idle(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (waited < timeout_cycles && (host_beats[0].size() + host_beats[1].size() + host_beats[2].size()
                                       + host_beats[3].size() != 0 || host_presenting[0] || host_presenting[1]
                                       || host_presenting[2] || host_presenting[3])) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout_cycles) begin
      fail($sformatf("%s: the hosts still offer beats after %0d core cycles", what, timeout_cycles));
    end
  endtask

  // packets sent to a stopped region's output are dropped and counted
  task automatic send_discarded(input int region, input int packets, input string what);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    reg_read(12'h040 + 12'(4 * region), drops_before);
    for (int p = 0; p < packets; p++) begin
      if (p % 2 == 0) begin
        link_packet((region + 1 + p / 2) % LINKS, region, 3);
      end else begin
        host_message((region + p) % HOSTS, region, 6);
      end
      sb_set_fate(sb_count - 1, FATE_DROP);
    end
    wait_partners_idle(2000, what);
    wait_hosts_idle(2000, what);
    wait_cycles(REGION_HOLD_CYCLES);
    reg_read(12'h040 + 12'(4 * region), drops_after);
    if (16'(drops_after - drops_before) != 16'(packets)) begin
      fail($sformatf("%s: DROP_COUNT%0d grew by %0d while the region was stopped, expected %0d", what, region,
                     16'(drops_after - drops_before), packets));
    end
  endtask

  // counters and streams at the start of a run, compared at its end

  int          start_cycle;
  int          start_first_sent [LINKS];
  int          start_trailers [LINKS];
  int          start_link_faults [LINKS];
  logic [63:0] start_rx_bytes [LINKS];
  logic [63:0] start_tx_bytes [LINKS];
  int          start_out_beats [HOSTS];
  int          start_repeats [HOSTS];

  function automatic int link_faults(int link);
    return pk_stat_duplicates[link] + pk_stat_ahead[link] + pk_stat_failed[link] + pk_stat_inverted[link]
           + pk_stat_naks_received[link];
  endfunction

  task automatic region_run_begin(input string what);
    wait_delivered(20000, what);
    wait_cycles(300);
    for (int k = 0; k < LINKS; k++) begin
      counter_read(12'h100 + 12'(16 * k), start_rx_bytes[k]);
      counter_read(12'h108 + 12'(16 * k), start_tx_bytes[k]);
      start_first_sent[k] = pk_stat_first_sent[k];
      start_trailers[k] = pk_stat_trailers[k];
      start_link_faults[k] = link_faults(k);
    end
    for (int h = 0; h < HOSTS; h++) begin
      start_out_beats[h] = out_beats[h];
      start_repeats[h] = repeated_beats[h];
    end
    start_cycle = core_cycle;
  endtask

  task automatic region_run_end(input string what, input bit check_rx_bytes = 1);
    logic [63:0] value;
    wait_delivered(20000, what);
    check_credit_conservation(what);

    // each packet delivered at a host is one descriptor beat and its payload beats
    for (int h = 0; h < HOSTS; h++) begin
      int expected;
      expected = 0;
      for (int index = 0; index < sb_count; index++) begin
        if (sb_delivered[index] && sb_dst[index] == LINKS + h && sb_arrival_cycle[index] >= start_cycle) begin
          expected += 1 + payload_count(sb_words[index][0]);
        end
      end
      if (repeated_beats[h] != start_repeats[h]) begin
        fail($sformatf("%s: host %0d's out-stream gave %0d beats twice in a row", what, h,
                       repeated_beats[h] - start_repeats[h]));
      end
      if (out_beats[h] - start_out_beats[h] != expected) begin
        fail($sformatf("%s: host %0d's out-stream gave %0d beats for packets of %0d beats", what, h,
                       out_beats[h] - start_out_beats[h], expected));
      end
    end

    $display("%s: beats at hosts 0 to 3: %0d %0d %0d %0d, repeated %0d %0d %0d %0d", what,
             out_beats[0] - start_out_beats[0], out_beats[1] - start_out_beats[1], out_beats[2] - start_out_beats[2],
             out_beats[3] - start_out_beats[3], repeated_beats[0] - start_repeats[0],
             repeated_beats[1] - start_repeats[1], repeated_beats[2] - start_repeats[2],
             repeated_beats[3] - start_repeats[3]);

    // byte counters against the partners' counts, and no copy or fault on any link
    for (int k = 0; k < LINKS; k++) begin
      counter_read(12'h100 + 12'(16 * k), value);
      if (check_rx_bytes && value - start_rx_bytes[k] != 64'(64 * (pk_stat_first_sent[k] - start_first_sent[k]))) begin
        fail($sformatf("%s: LINK%0d_RX_BYTES grew by %0d for %0d packets sent by the partner", what, k,
                       value - start_rx_bytes[k], pk_stat_first_sent[k] - start_first_sent[k]));
      end
      counter_read(12'h108 + 12'(16 * k), value);
      if (value - start_tx_bytes[k] != 64'(64 * (pk_stat_trailers[k] - start_trailers[k]))) begin
        fail($sformatf("%s: LINK%0d_TX_BYTES grew by %0d for %0d trailers at the partner", what, k,
                       value - start_tx_bytes[k], pk_stat_trailers[k] - start_trailers[k]));
      end
      if (link_faults(k) != start_link_faults[k]) begin
        fail($sformatf("%s: link %0d saw %0d copies, NAKs or bad packets", what, k,
                       link_faults(k) - start_link_faults[k]));
      end
    end
  endtask

  // Exactly as many packets as the output's destination has slots pass the crossbar while it
  // takes nothing: 64 in a host's receive staging buffer, or 16 in the partner's queue and 64 in
  // the transmit store of a link. A marker from the same host to another output arrives behind
  // them, and a second marker behind one packet more waits.
  task automatic credit_probe(input int port, input int source, input string what);
    int capacity;
    int marker_port;
    int marker;
    int second;
    int waited;
    capacity = (port < LINKS) ? 80 : 64;
    marker_port = (port == 1) ? 2 : 1;

    // a held partner drains nothing, so it starts with every slot free and its credit known
    waited = 0;
    while (port < LINKS && pk_occupied[port] != 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(300);
    if (port < LINKS) begin
      pk_hold_drain[port] = 1;
    end else begin
      host_ready_permille[port - LINKS] = 0;
    end
    host_stream(source, port, capacity, 36);
    marker = sb_count;
    host_message(source, marker_port, 6);
    waited = 0;
    while (!sb_delivered[marker] && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!sb_delivered[marker]) begin
      fail($sformatf("%s: output %0d took fewer than %0d packets while its destination took none", what, port,
                     capacity));
    end
    host_message(source, port, 6);
    second = sb_count;
    host_message(source, marker_port, 6);
    wait_cycles(600);
    if (sb_delivered[second]) begin
      fail($sformatf("%s: output %0d took more than %0d packets while its destination took none", what, port,
                     capacity));
    end else if (sb_delivered[marker]) begin
      $display("%s: output %0d took exactly %0d packets while its destination took none", what, port, capacity);
    end
    if (port < LINKS) begin
      pk_hold_drain[port] = 0;
    end else begin
      host_ready_permille[port - LINKS] = 1000;
    end
    wait_delivered(20000, what);
  endtask

  // a host port that lost word credits at its crossbar input sends slower than one word a cycle
  task automatic source_rate_probe(input int host, input string what);
    int destination;
    int base;
    int cycles [$];
    real figure;
    destination = (host + 1) % HOSTS;
    base = host_out_cycle[destination].size();
    host_stream(host, LINKS + destination, 40, 36);
    wait_delivered(8000, what);
    cycles = host_out_cycle[destination][base:$];
    figure = rate(cycles, 8, 24);
    $display("%s: host %0d sends to host %0d at %0.2f core cycles per packet after the restart", what, host,
             destination, figure);
    if (figure < 0.0 || figure > 9.0) begin
      fail($sformatf("%s: host %0d sends at %0.2f core cycles per packet after the restart, at most 9 allowed",
                     what, host, figure));
    end
  endtask

  // an output's destination takes nothing, and the links send it 64 packets and four more,
  // which wait at their crossbar inputs
  task automatic fill_output(input int port, input string what);
    host_ready_permille[port - LINKS] = 0;
    for (int p = 0; p < 17; p++) begin
      for (int k = 0; k < LINKS; k++) begin
        link_packet(k, port, 6);
      end
    end
    wait_partners_idle(4000, what);
    wait_cycles(64 * 9);
  endtask

  // run: a host region stopped while one of its packets waits at its crossbar input

  task automatic run_region_stop_waiting();
    string what;
    int closed_before;
    int delivered_before;
    int waited;
    int stop_cycle;
    int held [$];
    what = "stop while waiting";
    region_run_begin(what);

    // host 3 takes nothing; host 0's packet for it waits at its crossbar input with its words
    // pushed, and two packets for link 1 wait behind it
    fill_output(7, what);
    closed_before = host_in_packets[0];
    host_message(0, 7, 6);
    held.push_back(sb_count - 1);
    host_message(0, 1, 12);
    held.push_back(sb_count - 2);
    held.push_back(sb_count - 1);
    wait_cycles(200);
    if (host_in_packets[0] != closed_before + 3) begin
      fail($sformatf("%s: host 0 closed %0d of its 3 packets", what, host_in_packets[0] - closed_before));
    end

    // stop host 0; its gate stays open while the packet waits
    stop_cycle = core_cycle;
    stop_region(4);
    expect_region_running(4, 300, what);

    // host 3 takes again: the 68 link packets, one more and host 0's packet arrive while host 0
    // stops, since a running port never waits behind a stopped one
    delivered_before = delivered_at[7];
    host_ready_permille[3] = 1000;
    link_packet(1, 7, 6);
    expect_region_stopped(4, stop_cycle, what);
    waited = 0;
    while (delivered_at[7] < delivered_before + 70 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    $display("%s: host 3 took %0d of 70 packets with host 0 stopping or stopped", what,
             delivered_at[7] - delivered_before);
    if (delivered_at[7] < delivered_before + 70) begin
      fail($sformatf("%s: host 3 took %0d of 70 packets with host 0 stopping or stopped", what,
                     delivered_at[7] - delivered_before));
    end
    if (sb_delivered[held[1]] || sb_delivered[held[2]]) begin
      fail($sformatf("%s: host 0 sent a packet after its stop request", what));
    end
    send_discarded(4, 4, what);

    // restart in the reverse order; the held packets and new traffic arrive
    restart_region(4);
    expect_region_restarted(4, what);
    host_message(0, 7, 12);
    host_message(0, 1, 12);
    wait_delivered(20000, what);
    source_rate_probe(0, what);
    credit_probe(4, 1, what);
    region_run_end(what);
  endtask

  // run: a link region stopped while its packet waits at its crossbar input

  task automatic run_region_stop_link_waiting();
    string what;
    int stop_cycle;
    int held [$];
    int first;
    int waited;
    int delivered_before;
    bit stranded;
    what = "link stop while waiting";
    region_run_begin(what);
    first = sb_count;
    delivered_before = delivered_at[5];

    // host 1 takes nothing; link 0's next packet for it waits at its crossbar input, and its
    // packets for link 2 and host 0 wait behind it in its receive queue
    fill_output(5, what);
    for (int h = 2; h < HOSTS; h++) begin
      host_stream(h, 5, 12, 36);
    end
    link_packet(0, 2, 6);
    held.push_back(sb_count - 1);
    link_packet(0, 4, 6);
    held.push_back(sb_count - 1);
    wait_partners_idle(2000, what);
    wait_hosts_idle(2000, what);
    wait_cycles(100);

    // stop link 0; its gate stays open while its packet waits
    stop_cycle = core_cycle;
    stop_region(0);
    dst_disturbed[0] = 1;
    expect_region_running(0, 300, what);
    pk_idle_required[0] = 1;

    // host 1 takes again, and the other inputs keep output 5 busy around link 0's packet
    host_ready_permille[1] = 1000;
    expect_region_stopped(0, stop_cycle, what);
    waited = 0;
    stranded = 1;
    while (stranded && waited < 4000) begin
      @(posedge core_clk);
      waited++;
      stranded = 0;
      for (int index = first; index < sb_count; index++) begin
        stranded |= sb_src[index] != 0 && sb_dst[index] == 5 && sb_fate[index] == FATE_DELIVER
                    && !sb_delivered[index];
      end
    end
    $display("%s: host 1 took %0d packets with link 0 stopping or stopped", what, delivered_at[5] - delivered_before);
    if (stranded) begin
      fail($sformatf("%s: packets for host 1 still wait %0d core cycles after link 0's stop", what, waited));
    end
    foreach (held[i]) begin
      if (sb_delivered[held[i]]) begin
        fail($sformatf("%s: link 0 sent %s after its stop request", what, describe(held[i])));
      end
    end
    send_discarded(0, 4, what);

    // restart in the reverse order; the held packets and new traffic arrive
    restart_region(0);
    expect_region_restarted(0, what);
    settle_links(400, what);
    for (int p = 0; p < 20; p++) begin
      link_packet(0, 1 + p % 7, 6);
    end
    host_message(3, 0, 36);
    wait_delivered(20000, what);
    credit_probe(0, 2, what);
    region_run_end(what);
  endtask

  // run: a host region stopped while its out-stream is busy

  task automatic run_region_stop_out_busy();
    string what;
    int stop_cycle;
    int delivered_before;
    int given_out;
    int beats_at_stop;
    what = "stop with the out-stream busy";
    region_run_begin(what);

    // host 2 takes nothing until 20 link packets wait in its receive staging buffer, and it
    // has closed packets for link 3 that it is still sending
    host_ready_permille[2] = 0;
    for (int p = 0; p < 20; p++) begin
      link_packet(p % LINKS, 6, 6);
    end
    wait_partners_idle(2000, what);
    wait_cycles(300);
    host_stream(2, 3, 48, 36);
    wait_hosts_idle(2000, what);

    // its neighbour then takes a beat every cycle, and software stops the region at once
    delivered_before = delivered_at[6];
    host_ready_permille[2] = 1000;
    stop_cycle = core_cycle;
    stop_region(6);
    expect_region_stopped(6, stop_cycle, what);
    given_out = delivered_at[6] - delivered_before;
    beats_at_stop = out_beats[2];
    $display("%s: host 2 gave out %0d of its 20 staged packets before its clock stopped", what, given_out);
    if (given_out >= 20) begin
      fail($sformatf("%s: host 2 gave out all 20 packets before its clock stopped", what));
    end
    send_discarded(6, 4, what);
    if (out_beats[2] != beats_at_stop) begin
      fail($sformatf("%s: host 2's out-stream gave %0d beats with its clock stopped", what,
                     out_beats[2] - beats_at_stop));
    end

    // restart in the reverse order; the staged packets and the rest for link 3 leave once
    restart_region(6);
    expect_region_restarted(6, what);
    host_message(1, 6, 12);
    wait_delivered(20000, what);
    source_rate_probe(2, what);
    credit_probe(6, 0, what);
    region_run_end(what);
  endtask

  // run: a link region stopped with unacknowledged packets (R18): the partner acknowledges
  // nothing, so link 3 sends 16 packets on its credits and keeps 24 more in its transmit store.
  // Clearing LINK_ENABLE returns the 40 slots one a cycle, and the gate must not close until
  // that walk has finished.

  task automatic run_region_stop_unacked();
    string what;
    int first;
    int stop_cycle;
    int accepted;
    int lost;
    what = "stop with unacknowledged packets";
    region_run_begin(what);

    pk_mute_ack[3] = 1;
    wait_cycles(20);
    accepted = pk_stat_good[3];
    first = sb_count;
    host_stream(1, 3, 40, 36);
    wait_hosts_idle(2000, what);
    wait_cycles(300);
    if (pk_stat_good[3] - accepted != 16) begin
      fail($sformatf("%s: link 3 sent %0d packets without acknowledge, expected 16", what,
                     pk_stat_good[3] - accepted));
    end

    // the packets left in the store are lost at the clearing, as are all unacknowledged ones
    // at this layer; those that reached the partner stay delivered
    stop_cycle = core_cycle;
    reg_write(12'h004, 32'h7);
    lost = 0;
    for (int index = first; index < sb_count; index++) begin
      if (!sb_delivered[index]) begin
        sb_set_fate(index, FATE_DROP);
        lost++;
      end
    end
    dst_disturbed[3] = 1;
    reg_write(12'h010, 32'h8);
    reg_write(12'h00C, 32'h1F7);
    expect_region_stopped(3, stop_cycle, what);
    wait_cycles(30);
    pk_idle_required[3] = 1;
    $display("%s: %0d packets left in link 3's store at the clearing", what, lost);
    send_discarded(3, 4, what);

    // restart in the reverse order with the partner acknowledging again
    pk_mute_ack[3] = 0;
    restart_region(3);
    expect_region_restarted(3, what);
    settle_links(400, what);
    host_stream(1, 3, 24, 36);
    for (int p = 0; p < 12; p++) begin
      link_packet(3, 4 + p % 4, 6);
    end
    wait_delivered(20000, what);
    credit_probe(3, 0, what);
    region_run_end(what);
  endtask

  // run: the crossbar and registers region stopped with packets in the crossbar. The sources go
  // quiet first, since the ports hold word credits; host 3 takes nothing, so each link's and
  // each other host's last packet for it waits at a crossbar input until host 3 takes again.

  task automatic run_region_stop_crossbar();
    string what;
    int stop_cycle;
    logic [31:0] timer_before;
    logic [31:0] timer_stopped;
    logic [31:0] timer_later;
    int stopped_cycle;
    int restart_cycle;
    what = "crossbar stop";
    region_run_begin(what);

    fill_output(7, what);
    for (int h = 0; h < 3; h++) begin
      host_message(h, 7, 6);
    end
    wait_hosts_idle(2000, what);
    wait_cycles(100);

    // the crossbar keeps its clock while it holds packets
    reg_read(12'h180, timer_before);
    stop_cycle = core_cycle;
    reg_write(12'h00C, 32'h0FF);
    expect_region_running(8, 300, what);

    // host 3 takes again; the crossbar parks once nothing is left in it or owed to it
    host_ready_permille[3] = 1000;
    expect_region_stopped(8, stop_cycle, what);
    stopped_cycle = core_cycle;
    reg_read(12'h180, timer_stopped);
    wait_cycles(REGION_HOLD_CYCLES);
    reg_read(12'h180, timer_later);
    $display("%s: TIMER_LO %0d before the request, %0d and %0d while stopped", what, timer_before,
             timer_stopped, timer_later);
    if (timer_later != timer_stopped) begin
      fail($sformatf("%s: TIMER_LO moved from %0d to %0d with the crossbar region stopped", what, timer_stopped,
                     timer_later));
    end
    wait_cycles(REGION_HOLD_CYCLES);

    // restart; the timer continues from where it stopped
    restart_cycle = core_cycle;
    reg_write(12'h00C, 32'h1FF);
    expect_region_restarted(8, what);
    reg_read(12'h180, timer_later);
    if (timer_later - timer_stopped > 32'(core_cycle - restart_cycle + 20)) begin
      fail($sformatf("%s: TIMER_LO went from %0d to %0d across a stop of %0d core cycles", what, timer_stopped,
                     timer_later, restart_cycle - stopped_cycle));
    end
    for (int k = 0; k < LINKS; k++) begin
      link_packet(k, (k + 1) % LINKS, 6);
      host_message(k, LINKS + (k + 2) % HOSTS, 12);
    end
    wait_delivered(20000, what);
    source_rate_probe(1, what);
    credit_probe(7, 2, what);
    credit_probe(2, 3, what);
    region_run_end(what);
  endtask

  // run: the crossbar and registers region stopped again and again while every host and link
  // partner keeps sending and every destination takes packets. While bit 8 is clear the ports
  // start no packet, so nothing reaches a crossbar input after its clock has stopped. A sweep
  // then gives one packet to its source at each offset around the register write, so that its
  // start falls in every cycle around the one in which the ports first see the request.

  localparam int RUNNING_STOPS = 24;
  localparam int SWEEP_FIRST_OFFSET = 12;
  localparam int SWEEP_OFFSETS = 24;
  localparam int SWEEP_HOLD_CYCLES = 20;

  // A link packet is not counted in LINKn_RX_BYTES when the link accepts it while region 8's
  // clock is off. The link accepts a packet about 18 core cycles after the partner starts it, and
  // the clock stops at least 8 cycles after the write, so every packet started outside the
  // windows from 32 cycles before a stop's write to its restart is counted.
  realtime stop_window_from [$];
  realtime stop_window_to [$];

  task automatic crossbar_stop_once(input int hold_cycles, input string what);
    int stop_cycle;
    stop_window_from.push_back($realtime - 32.0 * core_period);
    stop_cycle = core_cycle;
    reg_write(12'h00C, 32'h0FF);
    expect_region_stopped(8, stop_cycle, what);
    wait_cycles(hold_cycles);
    reg_write(12'h00C, 32'h1FF);
    stop_window_to.push_back($realtime);
    expect_region_restarted(8, what);
  endtask

  task automatic run_region_stop_crossbar_running();
    string what;
    int first;
    int errors_before;
    int closed_before;
    int sent_before;
    int closed_during;
    int sent_during;
    logic [63:0] before_bytes [LINKS];
    logic [63:0] value;
    what = "crossbar stop with sources running";
    stop_window_from.delete();
    stop_window_to.delete();
    region_run_begin(what);
    first = sb_count;

    // every source sends at a light load, so the crossbar inputs fall quiet now and then
    for (int h = 0; h < HOSTS; h++) begin
      host_valid_permille[h] = 300;
    end
    for (int k = 0; k < LINKS; k++) begin
      pk_gap_period[k] = 1;
      pk_gap_cycles[k] = 16;
    end
    random_traffic(4 * RUNNING_STOPS, 4 * RUNNING_STOPS, 24);
    closed_during = 0;
    sent_during = 0;
    for (int s = 0; s < RUNNING_STOPS; s++) begin
      wait_cycles(random_range(10, 90));
      closed_before = host_in_packets[0] + host_in_packets[1] + host_in_packets[2] + host_in_packets[3];
      sent_before = pk_stat_first_sent[0] + pk_stat_first_sent[1] + pk_stat_first_sent[2] + pk_stat_first_sent[3];
      crossbar_stop_once(REGION_HOLD_CYCLES, what);
      closed_during += host_in_packets[0] + host_in_packets[1] + host_in_packets[2] + host_in_packets[3]
                       - closed_before;
      sent_during += pk_stat_first_sent[0] + pk_stat_first_sent[1] + pk_stat_first_sent[2] + pk_stat_first_sent[3]
                     - sent_before;
    end
    $display("%s: %0d stops, the hosts closed %0d packets and the partners started %0d while they stood", what,
             RUNNING_STOPS, closed_during, sent_during);
    if (closed_during == 0 || sent_during == 0) begin
      fail($sformatf("%s: the sources were quiet while the crossbar region was stopping", what));
    end
    traffic_knobs_default();
    wait_delivered(20000, what);

    // sweep: a host packet, a link packet for a link and one for a host in turn
    for (int kind = 0; kind < 3; kind++) begin
      errors_before = error_count;
      for (int offset = SWEEP_FIRST_OFFSET; offset < SWEEP_FIRST_OFFSET + SWEEP_OFFSETS; offset++) begin
        wait_delivered(4000, what);
        wait_cycles(40);
        fork
          begin
            wait_cycles(24);
            crossbar_stop_once(SWEEP_HOLD_CYCLES, what);
          end
          begin
            wait_cycles(offset);
            case (kind)
              0: host_message(offset % HOSTS, LINKS + (offset + 1) % HOSTS, 6);
              1: link_packet(offset % LINKS, (offset + 2) % LINKS, 6);
              default: link_packet(offset % LINKS, LINKS + (offset + 3) % HOSTS, 6);
            endcase
          end
        join
        if (error_count != errors_before) begin
          $display("%s: errors in the sweep of kind %0d at offset %0d", what, kind, offset);
          errors_before = error_count;
        end
      end
    end
    $display("%s: %0d stops in all", what, stop_window_from.size());
    wait_delivered(20000, what);

    // with region 8 running again every link packet is counted
    for (int k = 0; k < LINKS; k++) begin
      counter_read(12'h100 + 12'(16 * k), before_bytes[k]);
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < LINKS; k++) begin
        link_packet(k, (k + 1 + p) % PORTS, 6);
      end
    end
    wait_delivered(4000, what);
    wait_cycles(100);
    for (int k = 0; k < LINKS; k++) begin
      counter_read(12'h100 + 12'(16 * k), value);
      if (value - before_bytes[k] != 64'd256) begin
        fail($sformatf("%s: LINK%0d_RX_BYTES grew by %0d for 4 packets after the last restart", what, k,
                       value - before_bytes[k]));
      end
    end

    source_rate_probe(2, what);
    credit_probe(6, 1, what);
    region_run_end(what, 0);

    // receive byte counters over the run, less what a link may have accepted while stopped
    for (int k = 0; k < LINKS; k++) begin
      int sent;
      int in_window;
      int counted;
      sent = 0;
      in_window = 0;
      for (int index = first; index < sb_count; index++) begin
        if (sb_src[index] == k && sb_inject_time[index] > 0.0) begin
          sent++;
          foreach (stop_window_from[w]) begin
            if (sb_inject_time[index] >= stop_window_from[w] && sb_inject_time[index] <= stop_window_to[w]) begin
              in_window++;
              break;
            end
          end
        end
      end
      counter_read(12'h100 + 12'(16 * k), value);
      counted = int'((value - start_rx_bytes[k]) / 64);
      $display("%s: LINK%0d_RX_BYTES counts %0d of %0d packets, %0d started in a stop window", what, k, counted,
               sent, in_window);
      if ((value - start_rx_bytes[k]) % 64 != 0 || counted > sent || counted < sent - in_window) begin
        fail($sformatf("%s: LINK%0d_RX_BYTES grew by %0d for %0d packets, %0d of them started in a stop window",
                       what, k, value - start_rx_bytes[k], sent, in_window));
      end
    end
  endtask
