module host_load_probe;
  import cardston_tb_pkg::*;

  // the host rate's window: from every host's 250th packet in to the first host's 400th
  bit window;
  int window_cycles;

  always @(posedge cardston_tb.core_clk) begin
    int fewest;
    int most;
    fewest = host_in_cycle[0].size();
    most = fewest;
    for (int h = 1; h < HOSTS; h++) begin
      fewest = (host_in_cycle[h].size() < fewest) ? host_in_cycle[h].size() : fewest;
      most = (host_in_cycle[h].size() > most) ? host_in_cycle[h].size() : most;
    end
    window <= fewest >= 250 && most < 400;
    if (window) begin
      window_cycles++;
    end
  end

  // crossbar heads and outputs
  logic [7:0]      head_valid;
  logic [7:0]      head_header;
  logic [7:0][7:0] head_request;
  logic [7:0]      granted;
  logic [7:0]      locked;
  logic [7:0][7:0] owner;
  logic [7:0]      credit_available;
  logic [7:0]      granting;

  for (genvar i = 0; i < 8; i++) begin : g_xbar
    assign head_valid[i] = cardston_tb.dut.u_xbar.g_input[i].u_input.head_valid;
    assign head_header[i] = cardston_tb.dut.u_xbar.g_input[i].u_input.head_header;
    assign head_request[i] = cardston_tb.dut.u_xbar.g_input[i].u_input.head_request;
    assign granted[i] = cardston_tb.dut.u_xbar.input_granted[i];
    assign locked[i] = cardston_tb.dut.u_xbar.g_output[i].u_output.locked;
    assign owner[i] = cardston_tb.dut.u_xbar.g_output[i].u_output.owner;
    assign credit_available[i] = cardston_tb.dut.u_xbar.g_output[i].u_output.credit_available;
    assign granting[i] = cardston_tb.dut.u_xbar.g_output[i].u_output.granting;
  end

  int packets [8];
  int host_bound [8];
  int moving [8];
  int empty [8];
  int wait_busy_link [8];
  int wait_busy_host [8];
  int wait_credit [8];
  int wait_arbitration [8];
  int output_busy [8];
  int output_idle [8];
  int output_idle_behind [8];
  int output_no_credit [8];

  always @(posedge cardston_tb.core_clk) begin
    bit host_head_waiting;
    if (window) begin
      host_head_waiting = 0;
      for (int i = 0; i < 8; i++) begin
        int target;
        bit moves;
        target = -1;
        moves = granted[i];
        for (int o = 0; o < 8; o++) begin
          if (head_request[i][o]) begin
            target = o;
          end
          if (locked[o] && owner[o][i] && head_valid[i]) begin
            moves = 1;
          end
        end
        if (granted[i]) begin
          packets[i]++;
          host_bound[i] += (target >= LINKS);
        end
        if (moves) begin
          moving[i]++;
        end else if (!head_valid[i] || !head_header[i] || target < 0) begin
          empty[i]++;
        end else begin
          host_head_waiting |= (i >= LINKS && target >= LINKS);
          if (locked[target] && target < LINKS) begin
            wait_busy_link[i]++;
          end else if (locked[target]) begin
            wait_busy_host[i]++;
          end else if (!credit_available[target]) begin
            wait_credit[i]++;
          end else begin
            wait_arbitration[i]++;
          end
        end
      end

      for (int o = 0; o < 8; o++) begin
        bit asked;
        asked = 0;
        for (int i = 0; i < 8; i++) begin
          asked |= head_request[i][o] && head_valid[i] && head_header[i];
        end
        if (locked[o] || granting[o]) begin
          output_busy[o]++;
        end else if (asked) begin
          output_no_credit[o]++;
        end else begin
          output_idle[o]++;
          output_idle_behind[o] += host_head_waiting;
        end
      end
    end
  end

  // host send side and link transmit side
  int send_in_not_ready [HOSTS];
  int send_row_wait [HOSTS];
  int send_credit_wait [HOSTS];
  int store_empty [LINKS];
  int store_ack [LINKS];
  int pin_idle [LINKS];
  int pin_control [LINKS];
  int pin_packet [LINKS];

  // a packet being sent that waits for its staging row, or for a word credit of its crossbar input
  `define HOST_LOAD_PROBE_HOST(h) \
    always @(posedge cardston_tb.core_clk) begin \
      if (window) begin \
        send_in_not_ready[h] += !cardston_tb.dut.u_host``h.u_send.in_ready; \
        send_row_wait[h] += cardston_tb.dut.u_host``h.u_send.active && !cardston_tb.dut.u_host``h.u_send.step_ready; \
        send_credit_wait[h] += cardston_tb.dut.u_host``h.u_send.active && cardston_tb.dut.u_host``h.u_send.step_ready \
                               && (cardston_tb.dut.u_host``h.u_send.credits == 4'd0); \
      end \
    end

  `define HOST_LOAD_PROBE_LINK(k) \
    always @(posedge cardston_tb.core_clk) begin \
      if (window && !cardston_tb.dut.u_link``k.u_tx_link_control.reader_active \
          && !cardston_tb.dut.u_link``k.u_tx_link_control.candidate_stored \
          && !cardston_tb.dut.u_link``k.u_tx_link_control.candidate_arriving) begin \
        store_empty[k]++; \
        store_ack[k] += cardston_tb.dut.u_link``k.u_tx_link_control.send_ack; \
      end \
    end \
    always @(posedge cardston_tb.tx_clk[k]) begin \
      if (window) begin \
        pin_idle[k] += (cardston_tb.link_tx_type[k] == 2'b00); \
        pin_control[k] += (cardston_tb.link_tx_type[k] == 2'b01); \
        pin_packet[k] += cardston_tb.link_tx_type[k][1]; \
      end \
    end

  `HOST_LOAD_PROBE_HOST(0)
  `HOST_LOAD_PROBE_HOST(1)
  `HOST_LOAD_PROBE_HOST(2)
  `HOST_LOAD_PROBE_HOST(3)
  `HOST_LOAD_PROBE_LINK(0)
  `HOST_LOAD_PROBE_LINK(1)
  `HOST_LOAD_PROBE_LINK(2)
  `HOST_LOAD_PROBE_LINK(3)

  function automatic real per(int count, int total);
    return (total > 0) ? real'(count) / real'(total) : 0.0;
  endfunction

  final begin
    if (window_cycles == 0) begin
      $error("host load probe: no host reached its 250th packet");
    end
    $display("PROBE window of %0d core cycles", window_cycles);
    for (int h = 0; h < HOSTS; h++) begin
      int i;
      i = LINKS + h;
      $display("PROBE host %0d crossbar input: %0d packets (%0d to hosts), core cycles a packet %0.2f: moving %0.2f, head empty %0.2f, at a header for a busy host output %0.2f, a busy link output %0.2f, an output without credit %0.2f, lost arbitration %0.2f",
               h, packets[i], host_bound[i], per(window_cycles, packets[i]), per(moving[i], packets[i]), per(empty[i], packets[i]),
               per(wait_busy_host[i], packets[i]), per(wait_busy_link[i], packets[i]), per(wait_credit[i], packets[i]),
               per(wait_arbitration[i], packets[i]));
      $display("PROBE host %0d send: in_ready low %0d cycles, a word waiting for its staging row %0d cycles, for a word credit %0d cycles",
               h, send_in_not_ready[h], send_row_wait[h], send_credit_wait[h]);
    end
    for (int o = 0; o < 8; o++) begin
      $display("PROBE output %0d: busy %0d, idle %0d (of them while a host input waits at a host-bound header %0d), requested without credit %0d",
               o, output_busy[o], output_idle[o], output_idle_behind[o], output_no_credit[o]);
    end
    for (int k = 0; k < LINKS; k++) begin
      $display("PROBE link %0d transmit: store empty %0d core cycles, ACK words written then %0d; pins idle %0d, control %0d, packet words %0d",
               k, store_empty[k], store_ack[k], pin_idle[k], pin_control[k], pin_packet[k]);
    end
  end

endmodule
