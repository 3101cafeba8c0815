`timescale 1ns/1ps

module cardston_tb;

  import cardston_tb_pkg::*;

  localparam real LINK_PERIOD = 1.28;
  localparam int REPLAY_TIMEOUT_RESET = 1024;
  localparam int VECTOR_WORDS = 4096;

  localparam int KIND_CRC = 1;
  localparam int KIND_CONTROL = 2;
  localparam int KIND_HOST = 3;
  localparam int KIND_REGISTER = 4;
  localparam int KIND_LINK_OUT = 5;
  localparam int KIND_END = 255;

  // clocks and resets

  real  core_period;
  logic core_clk;
  logic [3:0] rx_clk;
  logic [3:0] tx_clk;
  logic core_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0] tx_rst_n;
  logic checking;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8889;
    end
    pk_core_period = core_period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // link clocks share the period with distinct phases. A held clock stops low after its next
  // falling edge and rises again half a period after the release.
  logic [3:0] rx_clk_hold = 4'b0000;
  logic [3:0] tx_clk_hold = 4'b0000;

  for (genvar k = 0; k < 4; k++) begin : g_link_clocks
    initial begin
      rx_clk[k] = 1'b0;
      #(0.13 + 0.29 * k);
      forever begin
        #(LINK_PERIOD / 2.0);
        rx_clk[k] = ~rx_clk[k];
        if (!rx_clk[k] && rx_clk_hold[k]) begin
          wait (!rx_clk_hold[k]);
        end
      end
    end
    initial begin
      tx_clk[k] = 1'b0;
      #(0.07 + 0.37 * k);
      forever begin
        #(LINK_PERIOD / 2.0);
        tx_clk[k] = ~tx_clk[k];
        if (!tx_clk[k] && tx_clk_hold[k]) begin
          wait (!tx_clk_hold[k]);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // design

  logic        cfg_clk_out;
  logic [63:0] link_rx_data [4];
  logic [1:0]  link_rx_type [4];
  logic [63:0] link_tx_data [4];
  logic [1:0]  link_tx_type [4];
  logic [63:0] host_in_data [4];
  logic [3:0]  host_in_valid;
  logic [3:0]  host_in_first;
  logic [3:0]  host_in_last;
  logic [3:0]  host_in_ready;
  logic [63:0] host_out_data [4];
  logic [3:0]  host_out_valid;
  logic [3:0]  host_out_first;
  logic [3:0]  host_out_last;
  logic [3:0]  host_out_ready;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [20:0] scan_out;

  cardston_nic dut (
    .core_clk       (core_clk),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .tx_clk0        (tx_clk[0]),
    .tx_clk1        (tx_clk[1]),
    .tx_clk2        (tx_clk[2]),
    .tx_clk3        (tx_clk[3]),
    .core_rst_n     (core_rst_n),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .tx_rst_n0      (tx_rst_n[0]),
    .tx_rst_n1      (tx_rst_n[1]),
    .tx_rst_n2      (tx_rst_n[2]),
    .tx_rst_n3      (tx_rst_n[3]),
    .cfg_clk_out    (cfg_clk_out),
    .link0_rx_data  (link_rx_data[0]),
    .link0_rx_type  (link_rx_type[0]),
    .link1_rx_data  (link_rx_data[1]),
    .link1_rx_type  (link_rx_type[1]),
    .link2_rx_data  (link_rx_data[2]),
    .link2_rx_type  (link_rx_type[2]),
    .link3_rx_data  (link_rx_data[3]),
    .link3_rx_type  (link_rx_type[3]),
    .link0_tx_data  (link_tx_data[0]),
    .link0_tx_type  (link_tx_type[0]),
    .link1_tx_data  (link_tx_data[1]),
    .link1_tx_type  (link_tx_type[1]),
    .link2_tx_data  (link_tx_data[2]),
    .link2_tx_type  (link_tx_type[2]),
    .link3_tx_data  (link_tx_data[3]),
    .link3_tx_type  (link_tx_type[3]),
    .host0_in_data  (host_in_data[0]),
    .host0_in_valid (host_in_valid[0]),
    .host0_in_first (host_in_first[0]),
    .host0_in_last  (host_in_last[0]),
    .host0_in_ready (host_in_ready[0]),
    .host1_in_data  (host_in_data[1]),
    .host1_in_valid (host_in_valid[1]),
    .host1_in_first (host_in_first[1]),
    .host1_in_last  (host_in_last[1]),
    .host1_in_ready (host_in_ready[1]),
    .host2_in_data  (host_in_data[2]),
    .host2_in_valid (host_in_valid[2]),
    .host2_in_first (host_in_first[2]),
    .host2_in_last  (host_in_last[2]),
    .host2_in_ready (host_in_ready[2]),
    .host3_in_data  (host_in_data[3]),
    .host3_in_valid (host_in_valid[3]),
    .host3_in_first (host_in_first[3]),
    .host3_in_last  (host_in_last[3]),
    .host3_in_ready (host_in_ready[3]),
    .host0_out_data (host_out_data[0]),
    .host0_out_valid(host_out_valid[0]),
    .host0_out_first(host_out_first[0]),
    .host0_out_last (host_out_last[0]),
    .host0_out_ready(host_out_ready[0]),
    .host1_out_data (host_out_data[1]),
    .host1_out_valid(host_out_valid[1]),
    .host1_out_first(host_out_first[1]),
    .host1_out_last (host_out_last[1]),
    .host1_out_ready(host_out_ready[1]),
    .host2_out_data (host_out_data[2]),
    .host2_out_valid(host_out_valid[2]),
    .host2_out_first(host_out_first[2]),
    .host2_out_last (host_out_last[2]),
    .host2_out_ready(host_out_ready[2]),
    .host3_out_data (host_out_data[3]),
    .host3_out_valid(host_out_valid[3]),
    .host3_out_first(host_out_first[3]),
    .host3_out_last (host_out_last[3]),
    .host3_out_ready(host_out_ready[3]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (1'b0),
    .scan_in        (21'h0),
    .scan_out       (scan_out)
  );

  // link partners, host stream drivers and monitors

  logic [3:0] host_enabled;

  for (genvar k = 0; k < 4; k++) begin : g_links
    link_partner #(.LINK(k)) u_partner (
      .rx_clk   (rx_clk[k]),
      .tx_clk   (tx_clk[k]),
      .tx_rst_n (tx_rst_n[k]),
      .checking (checking),
      .rx_data  (link_rx_data[k]),
      .rx_type  (link_rx_type[k]),
      .tx_data  (link_tx_data[k]),
      .tx_type  (link_tx_type[k])
    );
  end

  for (genvar h = 0; h < 4; h++) begin : g_hosts
    host_driver #(.HOST(h)) u_driver (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .checking (checking),
      .enabled  (host_enabled[h]),
      .data     (host_in_data[h]),
      .valid    (host_in_valid[h]),
      .first    (host_in_first[h]),
      .last     (host_in_last[h]),
      .ready    (host_in_ready[h])
    );
    host_monitor #(.HOST(h)) u_monitor (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .checking (checking),
      .data     (host_out_data[h]),
      .valid    (host_out_valid[h]),
      .first    (host_out_first[h]),
      .last     (host_out_last[h]),
      .ready    (host_out_ready[h])
    );
  end

  // AXI4-Lite outputs stay low while the register block is in reset

  int core_reset_age;

  always @(negedge core_clk) begin
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
    if (checking && core_reset_age > 4) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
        fail($sformatf("AXI ready or valid outputs %b in reset",
                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
      end
    end
  end

  // AXI4-Lite master, driven on the falling edge of cfg_clk_out

  int axi_timeout_cycles = 400;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  task automatic axi_access(input bit do_read, input logic [11:0] read_address, input bit do_write,
                            input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] write_strobe, output logic [31:0] read_data,
                            output logic [1:0] read_resp, output logic [1:0] write_resp,
                            output int read_cycle, output int write_cycle);
    bit ar_pending;
    bit aw_pending;
    bit w_pending;
    bit r_pending;
    bit b_pending;
    bit ar_fire;
    bit aw_fire;
    bit w_fire;
    bit r_fire;
    bit b_fire;
    int cycle;
    read_data = '0;
    read_resp = 2'b11;
    write_resp = 2'b11;
    read_cycle = -1;
    write_cycle = -1;
    ar_pending = do_read;
    r_pending = do_read;
    aw_pending = do_write;
    w_pending = do_write;
    b_pending = do_write;
    cycle = 0;
    @(negedge cfg_clk_out);
    while (ar_pending || r_pending || aw_pending || w_pending || b_pending) begin
      s_axi_arvalid = ar_pending;
      s_axi_araddr = read_address;
      s_axi_awvalid = aw_pending;
      s_axi_awaddr = write_address;
      s_axi_wvalid = w_pending;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      s_axi_rready = r_pending && !ar_pending;
      s_axi_bready = b_pending && !aw_pending && !w_pending;
      #0.01;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      r_fire = s_axi_rready && s_axi_rvalid === 1'b1;
      b_fire = s_axi_bready && s_axi_bvalid === 1'b1;
      if (ar_fire) begin
        ar_pending = 0;
        read_cycle = cycle;
      end
      if (aw_fire) begin
        aw_pending = 0;
      end
      if (w_fire) begin
        w_pending = 0;
        write_cycle = cycle;
      end
      if (r_fire) begin
        r_pending = 0;
        read_data = s_axi_rdata;
        read_resp = s_axi_rresp;
      end
      if (b_fire) begin
        b_pending = 0;
        write_resp = s_axi_bresp;
      end
      @(negedge cfg_clk_out);
      cycle++;
      if (cycle > axi_timeout_cycles) begin
        fail($sformatf("AXI access to %h / %h timed out", read_address, write_address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    int read_cycle;
    int write_cycle;
    axi_access(1, address, 0, '0, '0, '0, data, resp, unused_resp, read_cycle, write_cycle);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    logic [31:0] unused_data;
    logic [1:0] unused_resp;
    int read_cycle;
    int write_cycle;
    axi_access(0, '0, 1, address, data, strobe, unused_data, unused_resp, resp, read_cycle, write_cycle);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, 4'hF, resp);
    if (resp !== 2'b00) begin
      fail($sformatf("write of %h to %h answered %b", data, address, resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== 2'b00) begin
      fail($sformatf("read of %h answered %b", address, resp));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic counter_read(input logic [11:0] low_address, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(low_address, low);
    reg_read(low_address + 12'h4, high);
    value = {high, low};
  endtask

  // common steps

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_links_up(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (!(pk_state[0] == 2 && pk_state[1] == 2 && pk_state[2] == 2 && pk_state[3] == 2
             && pk_design_up[0] && pk_design_up[1] && pk_design_up[2] && pk_design_up[3])) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: links not up after %0d cycles (states %0d %0d %0d %0d)", what, timeout_cycles,
                       pk_state[0], pk_state[1], pk_state[2], pk_state[3]));
        break;
      end
    end
  endtask

  task automatic wait_delivered(input int timeout_cycles, input string what);
    wait_delivered_but(0, timeout_cycles, what);
  endtask

  task automatic wait_delivered_but(input int held, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (sb_pending > held) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: %0d packets still undelivered after %0d cycles", what, sb_pending,
                       timeout_cycles));
        break;
      end
    end
  endtask

  // resets are asserted and released just after a clock edge of their own domain; the edge
  // waits name each clock, because an event on a variable index does not build in Verilator

  task automatic rx_edge(input int link);
    case (link)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  task automatic tx_edge(input int link);
    case (link)
      0: @(posedge tx_clk[0]);
      1: @(posedge tx_clk[1]);
      2: @(posedge tx_clk[2]);
      default: @(posedge tx_clk[3]);
    endcase
  endtask

  // the link drops received words for REPLAY_TIMEOUT core cycles after the release, at its reset
  // value. A receive reset leaves the transmit FIFO as it is, so its words (up to a FIFO of 16 and
  // the packet being read) may still leave during the first 30 link cycles.
  function automatic void start_quiet(int link, bit transmit_kept = 0);
    pk_quiet_until[link] = $realtime + REPLAY_TIMEOUT_RESET * core_period;
    pk_quiet_from[link] = transmit_kept ? $realtime + 30.0 * LINK_PERIOD : 0.0;
    pk_init_rearmed[link] = 1;
  endfunction

  task automatic pulse_rx_reset(input int link, input int cycles);
    rx_edge(link);
    #0.1;
    rx_rst_n[link] = 1'b0;
    repeat (cycles) rx_edge(link);
    #0.1;
    rx_rst_n[link] = 1'b1;
    start_quiet(link, 1);
  endtask

  task automatic pulse_tx_reset(input int link, input int cycles);
    tx_edge(link);
    #0.1;
    tx_rst_n[link] = 1'b0;
    repeat (cycles) tx_edge(link);
    #0.1;
    tx_rst_n[link] = 1'b1;
    start_quiet(link);
  endtask

  task automatic settle_links(input int margin, input string what);
    wait_links_up(6000, what);
    wait_cycles(margin);
    for (int port = 0; port < PORTS; port++) begin
      sb_settle(port);
    end
  endtask

  function automatic real worst(real values [$]);
    real result;
    result = 0.0;
    foreach (values[i]) begin
      if (values[i] < 0.0) begin
        return 1.0e9;
      end
      if (values[i] > result) begin
        result = values[i];
      end
    end
    return result;
  endfunction

  task automatic check_no_link_errors(input string what);
    for (int k = 0; k < LINKS; k++) begin
      if (pk_stat_naks_received[k] != 0 || pk_stat_naks_sent[k] != 0 || pk_stat_inverted[k] != 0
          || pk_stat_duplicates[k] != 0 || pk_stat_ahead[k] != 0 || pk_stat_failed[k] != 0) begin
        fail($sformatf("%s: link %0d saw errors on a clean channel: naks in %0d out %0d, inverted %0d, duplicates %0d, ahead %0d, failed %0d",
                       what, k, pk_stat_naks_received[k], pk_stat_naks_sent[k], pk_stat_inverted[k],
                       pk_stat_duplicates[k], pk_stat_ahead[k], pk_stat_failed[k]));
      end
    end
  endtask

  // the partner's credits equal the design's free slots once everything has drained
  task automatic check_credit_conservation(input string what);
    wait_cycles(800);
    for (int k = 0; k < LINKS; k++) begin
      if (pk_credits[k] != 16 || pk_outstanding[k] != 0) begin
        fail($sformatf("%s: link %0d partner holds %0d credits and %0d unacknowledged packets, expected 16 and 0",
                       what, k, pk_credits[k], pk_outstanding[k]));
      end
    end
  endtask

  // reference vectors from the Python model

  logic [63:0] vectors [0:VECTOR_WORDS-1];
  host_beat_t  rule_beats [$];
  host_beat_t  rule_expect [$];
  int          register_address [$];
  logic [31:0] register_value [$];
  logic [1:0]  register_resp [$];

  task automatic check_vectors();
    int position;
    int kind;
    int length;
    int records;
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vectors[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh("tests/cases/reference_vectors.hex", vectors);
    position = 0;
    records = 0;
    forever begin
      if (position >= VECTOR_WORDS || vectors[position][63:48] != 16'hCA5E) begin
        fail($sformatf("reference vectors: no record tag at word %0d", position));
        break;
      end
      kind = int'(vectors[position][47:40]);
      length = int'(vectors[position][15:0]);
      position++;
      if (kind == KIND_END) begin
        break;
      end
      records++;
      case (kind)
        KIND_CRC: begin
          word_t words [8];
          for (int w = 0; w < 8; w++) begin
            words[w] = vectors[position + w];
          end
          if ({32'h0, packet_crc(words)} != words[7]) begin
            fail($sformatf("reference vectors: CRC %h, model %h", packet_crc(words), words[7]));
          end
        end
        KIND_CONTROL: begin
          logic [63:0] params;
          params = vectors[position];
          if (control_word(params[27:24], params[15:8], params[7:0], params[20]) != vectors[position + 1]) begin
            fail($sformatf("reference vectors: control word %h, model %h",
                           control_word(params[27:24], params[15:8], params[7:0], params[20]),
                           vectors[position + 1]));
          end
        end
        KIND_HOST: begin
          int beats;
          int outs;
          int offset;
          word_t packet [8];
          host_beat_t beat;
          host_beat_t model_out [$];
          beats = int'(vectors[position]);
          offset = position + 1;
          rule_beats.delete();
          rule_expect.delete();
          host_model_reset(3);
          for (int i = 0; i < beats; i++) begin
            beat = '0;
            beat.first = vectors[offset][1];
            beat.last = vectors[offset][0];
            beat.data = vectors[offset + 1];
            rule_beats.push_back(beat);
            offset += 2;
            if (host_model_take(3, beat.first, beat.last, beat.data, packet)) begin
              word_t header;
              header = shift_route(packet[0]);
              model_out.push_back(host_beat_t'{first: 1'b1, last: 1'b0, ends_packet: 1'b0,
                                               has_packet: 1'b0, packet: '0, data: header});
              for (int w = 1; w <= payload_count(header); w++) begin
                model_out.push_back(host_beat_t'{first: 1'b0, last: w == payload_count(header),
                                                 ends_packet: 1'b0, has_packet: 1'b0, packet: '0,
                                                 data: packet[w]});
              end
            end
          end
          host_model_reset(3);
          outs = int'(vectors[offset]);
          offset++;
          if (outs != model_out.size()) begin
            fail($sformatf("reference vectors: host rules give %0d beats, model %0d", model_out.size(), outs));
          end
          for (int i = 0; i < outs; i++) begin
            beat = '0;
            beat.first = vectors[offset][1];
            beat.last = vectors[offset][0];
            beat.data = vectors[offset + 1];
            rule_expect.push_back(beat);
            offset += 2;
            if (i < model_out.size() && model_out[i] != beat) begin
              fail($sformatf("reference vectors: host out beat %0d is %h, model %h", i, model_out[i].data,
                             beat.data));
            end
          end
        end
        KIND_REGISTER: begin
          register_address.push_back(int'(vectors[position]));
          register_value.push_back(vectors[position + 1][31:0]);
          register_resp.push_back(vectors[position + 2][1:0]);
        end
        KIND_LINK_OUT: begin
          logic [63:0] params;
          word_t words [8];
          params = vectors[position];
          for (int w = 0; w < 8; w++) begin
            words[w] = vectors[position + 1 + w];
          end
          link_frame(words, params[23:16], params[15:8], params[7:0], params[24]);
          for (int w = 0; w < 8; w++) begin
            if (words[w] != vectors[position + 9 + w]) begin
              fail($sformatf("reference vectors: link word %0d is %h, model %h", w, words[w],
                             vectors[position + 9 + w]));
            end
          end
        end
        default: begin
          fail($sformatf("reference vectors: unknown record kind %0d", kind));
        end
      endcase
      position += length;
    end
    if (records < 20) begin
      fail($sformatf("reference vectors: only %0d records read", records));
    end
  endtask

  // start of every run: all resets asserted, then released one domain at a time

  task automatic initial_reset();
    checking = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    tx_rst_n = 4'b0000;
    host_enabled = 4'hF;
    wait_cycles(24);
    for (int k = 0; k < LINKS; k++) begin
      rx_edge(k);
      #0.1;
      rx_rst_n[k] = 1'b1;
      tx_edge(k);
      #0.1;
      tx_rst_n[k] = 1'b1;
    end
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    for (int k = 0; k < LINKS; k++) begin
      start_quiet(k);
    end
    wait_links_up(4000, "initial reset");
    wait_cycles(50);
  endtask

  // traffic patterns

  function automatic void host_stream(int host, int dst, int packets, int message_words);
    int remaining;
    remaining = packets * 6;
    while (remaining > 0) begin
      int length;
      length = (remaining < message_words) ? remaining : message_words;
      host_message(host, dst, length);
      remaining -= length;
    end
  endfunction

  // a host port may name its own output; a link is never routed back to itself
  function automatic int other_port(int src);
    int dst;
    dst = random_range(0, 7);
    while (dst == src && src < 4) begin
      dst = random_range(0, 7);
    end
    return dst;
  endfunction

  function automatic void random_traffic(int messages_per_host, int packets_per_link, int max_words);
    for (int h = 0; h < HOSTS; h++) begin
      for (int m = 0; m < messages_per_host; m++) begin
        host_message(h, other_port(4 + h), random_range(1, max_words));
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < packets_per_link; p++) begin
        link_packet(k, other_port(k), random_range(1, 6));
      end
    end
  endfunction

  // run: sustained workload

  real hop_latency_worst;

  task automatic measure_hop_latency();
    hop_latency_worst = 0.0;
    for (int repeat_index = 0; repeat_index < 5; repeat_index++) begin
      for (int k = 0; k < LINKS; k++) begin
        int index;
        int dst;
        int waited;
        real cycles;
        dst = (k + 1 + repeat_index % 3) % 4;
        index = sb_count;
        link_packet(k, dst, 6);
        waited = 0;
        while (!sb_delivered[index] && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        if (!sb_delivered[index] || sb_latency[index] < 0.0) begin
          fail($sformatf("hop latency probe from link %0d to link %0d was not delivered", k, dst));
        end else begin
          cycles = sb_latency[index] / core_period;
          $display("hop latency link %0d to link %0d: %0.2f core cycles", k, dst, cycles);
          if (cycles > hop_latency_worst) begin
            hop_latency_worst = cycles;
          end
        end
        wait_cycles(random_range(20, 40));
      end
    end
  endtask

  task automatic run_workload();
    real host_rates [$];
    real link_rates [$];
    real host_figure;
    real link_figure;
    measure_hop_latency();

    for (int k = 0; k < LINKS; k++) begin
      pk_header_cycle[k].delete();
    end
    for (int h = 0; h < HOSTS; h++) begin
      host_in_cycle[h].delete();
      host_out_cycle[h].delete();
    end

    // every port at its rate: hosts to the next host, links to the next link
    for (int h = 0; h < HOSTS; h++) begin
      host_stream(h, 4 + (h + 1) % 4, 600, 60);
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < 500; p++) begin
        link_packet(k, (k + 1) % 4, 6);
      end
    end
    wait_delivered(40000, "workload");

    // steady state: the send staging buffers have filled long before packet 400
    for (int h = 0; h < HOSTS; h++) begin
      host_rates.push_back(rate(host_in_cycle[h], 400, 150));
      host_rates.push_back(rate(host_out_cycle[h], 400, 150));
      $display("host %0d: in %0.2f, out %0.2f core cycles per packet", h, rate(host_in_cycle[h], 400, 150),
               rate(host_out_cycle[h], 400, 150));
    end
    for (int k = 0; k < LINKS; k++) begin
      link_rates.push_back(rate(pk_header_cycle[k], 200, 250));
      $display("link %0d: out %0.2f link cycles per packet", k, rate(pk_header_cycle[k], 200, 250));
    end
    host_figure = worst(host_rates);
    link_figure = worst(link_rates);
    $display("FIGURE host_packet_cycles %0.2f", host_figure);
    $display("FIGURE link_packet_cycles %0.2f", link_figure);
    $display("FIGURE hop_latency_cycles %0.2f", hop_latency_worst);
    if (host_figure > 9.0) begin
      fail($sformatf("host ports need %0.2f core cycles per packet, at most 9 allowed", host_figure));
    end
    if (link_figure > 8.0) begin
      fail($sformatf("link transmitters need %0.2f link cycles per packet, at most 8 allowed", link_figure));
    end
    if (hop_latency_worst > 24.0) begin
      fail($sformatf("hop latency %0.2f core cycles, at most 24 allowed", hop_latency_worst));
    end

    // the probes cross an empty receive queue and an empty transmit store, and through both
    // bypasses the pipeline takes at most 16.2 core cycles at the worst phases
    if (hop_latency_worst > 16.2) begin
      fail($sformatf("hop latency %0.2f core cycles, more than the 16.2 of the pipeline through both bypasses",
                     hop_latency_worst));
    end
    check_no_link_errors("workload");
  endtask

  // run: CRC errors, dropped words and go-back-N under full load (R1, R2), replay timer

  task automatic run_errors();
    int headers_at_quiet [LINKS];
    int naks_at_quiet [LINKS];
    int duplicates_at_quiet [LINKS];
    real link_rates [$];
    real figure;
    logic [31:0] data;

    for (int h = 0; h < HOSTS; h++) begin
      host_stream(h, 4 + (h + 1) % 4, 80, 36);
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < 640; p++) begin
        link_packet(k, (k + 1) % 4, 6);
      end
      pk_tx_corrupt[k] = 20;
      pk_tx_drop[k] = 10;
      pk_rx_corrupt[k] = 20;
      pk_rx_drop[k] = 10;
      pk_control_corrupt[k] = 20;
      pk_tx_extra[k] = 10;
    end

    // errors for about 170 packets per link, then a clean channel
    while (pk_stat_first_sent[0] < 170) begin
      wait_cycles(10);
    end
    for (int k = 0; k < LINKS; k++) begin
      pk_tx_corrupt[k] = 0;
      pk_tx_drop[k] = 0;
      pk_rx_corrupt[k] = 0;
      pk_rx_drop[k] = 0;
      pk_control_corrupt[k] = 0;
      pk_tx_extra[k] = 0;
    end
    wait_cycles(2500);
    for (int k = 0; k < LINKS; k++) begin
      headers_at_quiet[k] = pk_header_cycle[k].size();
      naks_at_quiet[k] = pk_stat_naks_received[k] + pk_stat_naks_sent[k];
      duplicates_at_quiet[k] = pk_stat_duplicates[k] + pk_stat_ahead[k];
      $display("link %0d: %0d faults toward the design, %0d NAKs back, %0d NAKs sent, %0d replays seen",
               k, pk_stat_injected_to_dut[k], pk_stat_naks_received[k], pk_stat_naks_sent[k],
               pk_stat_duplicates[k] + pk_stat_ahead[k]);
    end
    wait_delivered(60000, "errors");

    // after recovery each transmitter is back at its rate, with no further replays
    for (int k = 0; k < LINKS; k++) begin
      int cycles [$];
      cycles = pk_header_cycle[k][headers_at_quiet[k]:$];
      link_rates.push_back(rate(cycles, 10, 60));
      $display("link %0d: %0.2f link cycles per packet after recovery", k, rate(cycles, 10, 60));
      if (pk_stat_naks_received[k] + pk_stat_naks_sent[k] != naks_at_quiet[k]
          || pk_stat_duplicates[k] + pk_stat_ahead[k] != duplicates_at_quiet[k]) begin
        fail($sformatf("link %0d: NAKs or replays continue after the channel is clean", k));
      end
    end
    figure = worst(link_rates);
    $display("FIGURE recovered_link_packet_cycles %0.2f", figure);
    if (figure > 8.0) begin
      fail($sformatf("link rate after recovery is %0.2f link cycles per packet, not 8", figure));
    end
    check_credit_conservation("errors");

    // the design spends exactly the partner's 16 free slots while the partner holds them
    for (int k = 0; k < LINKS; k++) begin
      pk_hold_drain[k] = 1;
      pk_accepted_while_held[k] = 0;
    end
    for (int h = 0; h < HOSTS; h++) begin
      host_stream(h, h, 24, 36);
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < 40; p++) begin
        link_packet(k, 4 + (k + p) % 4, 6, 1);
      end
    end
    wait_cycles(2500);
    for (int k = 0; k < LINKS; k++) begin
      if (pk_accepted_while_held[k] != 16) begin
        fail($sformatf("link %0d: the design sent %0d packets into 16 free slots", k,
                       pk_accepted_while_held[k]));
      end
      pk_hold_drain[k] = 0;
    end
    wait_delivered(20000, "held credits");
    check_credit_conservation("held credits");

    // a repeated NAK for a number already gone back to is ignored: no packet comes twice
    begin
      int duplicates_before [LINKS];
      for (int k = 0; k < LINKS; k++) begin
        duplicates_before[k] = pk_stat_duplicates[k];
        pk_double_nak[k] = 1;
        pk_rx_drop[k] = 20;
      end
      for (int h = 0; h < HOSTS; h++) begin
        host_stream(h, h, 60, 36);
      end
      wait_cycles(3000);
      for (int k = 0; k < LINKS; k++) begin
        pk_rx_drop[k] = 0;
      end
      wait_delivered(20000, "repeated NAK");
      for (int k = 0; k < LINKS; k++) begin
        pk_double_nak[k] = 0;
        if (pk_stat_duplicates[k] != duplicates_before[k]) begin
          fail($sformatf("link %0d: %0d packets came twice after repeated NAKs", k,
                         pk_stat_duplicates[k] - duplicates_before[k]));
        end
      end
    end

    // replay timer from REPLAY_TIMEOUT on every link while the partners withhold acknowledges
    begin
      int header_base [LINKS];
      real elapsed;
      reg_write(12'h014, 32'd427);
      wait_cycles(20);
      for (int k = 0; k < LINKS; k++) begin
        pk_mute_ack[k] = 1;
        pk_duplicate_time[k] = -1.0;
        header_base[k] = pk_header_time[k].size();
      end
      for (int h = 0; h < HOSTS; h++) begin
        host_message(h, h, 18);
      end
      wait_cycles(1500);
      for (int k = 0; k < LINKS; k++) begin
        if (pk_duplicate_time[k] < 0.0 || pk_header_time[k].size() <= header_base[k]) begin
          fail($sformatf("link %0d: no replay while acknowledges were withheld", k));
        end else begin
          elapsed = (pk_duplicate_time[k] - pk_header_time[k][header_base[k]]) / core_period;
          $display("link %0d: replay %0.1f core cycles after the first send, REPLAY_TIMEOUT 427", k, elapsed);
          if (elapsed < 425.0 || elapsed > 467.0) begin
            fail($sformatf("link %0d: replay after %0.1f core cycles, expected 427 and the pipeline", k,
                           elapsed));
          end
        end
        pk_mute_ack[k] = 0;
      end
    end
    wait_delivered(10000, "replay timer");
    reg_read(12'h014, data);
    if (data !== 32'd427) begin
      fail($sformatf("REPLAY_TIMEOUT reads %h", data));
    end
    check_credit_conservation("replay timer");

    // a duplicate draws an ACK word at once, long before the next keepalive ACK; the last probe
    // sends the packet 128 numbers behind, still a duplicate and not a packet ahead
    for (int k = 0; k < LINKS; k++) begin
      for (int probe = 0; probe < 4; probe++) begin
        int acks;
        int naks;
        int waited;
        link_packet(k, 4 + k, 6);
        wait_delivered(4000, "duplicate probe");
        wait_cycles(100);
        acks = pk_stat_acks_received[k];
        waited = 0;
        while (pk_stat_acks_received[k] == acks && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        wait_cycles(40);
        pk_repeat_sent_time[k] = -1.0;
        pk_repeat_ack_time[k] = -1.0;
        naks = pk_stat_naks_received[k];
        if (probe == 3) begin
          pk_repeat_far[k] = 1;
        end else begin
          pk_repeat_last[k] = 1;
        end
        waited = 0;
        while (pk_repeat_sent_time[k] < 0.0 && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        wait_cycles(90);
        if (pk_repeat_sent_time[k] < 0.0) begin
          fail($sformatf("link %0d: partner could not repeat its last packet", k));
        end else if (pk_repeat_ack_time[k] < 0.0 || pk_stat_naks_received[k] != naks) begin
          fail($sformatf("link %0d: no ACK within 90 core cycles of a duplicate %0s, or a NAK", k,
                         (probe == 3) ? "128 behind" : "just behind"));
        end else begin
          $display("link %0d: duplicate answered by an ACK word after %0.1f core cycles", k,
                   (pk_repeat_ack_time[k] - pk_repeat_sent_time[k]) / core_period);
        end
      end
    end

    // a packet held only by a link credit leaves within the hop bound of 24 core cycles after the
    // credit word reaches the receive pins, because the credit crosses the receive and transmit
    // pipelines of a hop without its queue and crossbar. The credit comes before, during and after
    // the packet's arrival from the crossbar, which its source link stretches with idle words.
    begin
      real credit_worst;
      credit_worst = 0.0;
      for (int k = 0; k < LINKS; k++) begin
        pk_stretch[(k + 1) % 4] = 1;
        for (int offset = 1; offset <= 15; offset += 2) begin
          int headers;
          real delay;
          pk_hold_drain[k] = 1;
          for (int p = 0; p < 16; p++) begin
            host_message(k, k, 6);
          end
          wait_delivered(20000, "credits used up");
          wait_cycles(100);
          headers = pk_header_time[k].size();
          rx_edge((k + 1) % 4);
          link_packet((k + 1) % 4, k, 6);
          repeat (offset) rx_edge(k);
          pk_credit_word_time[k] = -1.0;
          pk_hold_drain[k] = 0;
          wait_delivered(4000, "packet waiting for a credit");
          wait_cycles(30);
          if (pk_credit_word_time[k] < 0.0 || pk_header_time[k].size() <= headers) begin
            fail($sformatf("link %0d: no credit word or no header after the slots drained", k));
          end else begin
            delay = (pk_header_time[k][headers] - LINK_PERIOD / 2.0 - pk_credit_word_time[k])
                    / core_period;
            if (delay > credit_worst) begin
              credit_worst = delay;
            end
            if (delay > 24.0) begin
              fail($sformatf("link %0d: packet waiting for a credit left %0.2f core cycles after it", k,
                             delay));
            end
          end
        end
        pk_stretch[(k + 1) % 4] = 0;
      end
      $display("packets waiting for a credit left at most %0.2f core cycles after it", credit_worst);
    end

    slot_under_replay_probe(427);
  endtask

  // a transmit slot acknowledged or cleared while its replay is read from the store returns its
  // crossbar credit only after the read, so the crossbar cannot overwrite it. Link 0's store is
  // full (16 sent without acknowledge, 48 waiting for link credits) and host 1 keeps offering
  // packets; each ACK of the oldest seq is timed to reach the design around the read of that
  // seq's replay, one REPLAY_TIMEOUT after the previous ACK, over a sweep of offsets.
  task automatic slot_under_replay_probe(input int timeout_cycles);
    real reference;
    real delta;
    real best_delta;
    int best_offset;
    int copies;
    int accepted;
    int base;
    pk_mute_ack[0] = 1;
    copies = pk_stat_copies_checked[0];
    accepted = pk_stat_good[0];
    base = pk_expected[0];
    host_stream(1, 0, 96, 36);
    wait_cycles(1400);
    if (pk_stat_good[0] - accepted != 16) begin
      fail($sformatf("slot probe: link 0 sent %0d packets without acknowledge, expected 16",
                     pk_stat_good[0] - accepted));
    end
    pk_send_ack[0] = base;
    while (pk_send_ack[0] >= 0) begin
      @(posedge core_clk);
    end
    reference = pk_send_ack_time[0];
    best_offset = -2;
    best_delta = 1.0e9;
    for (int seq = 1; seq <= 14; seq++) begin
      int offset;
      offset = seq - 8;
      #(reference + timeout_cycles * core_period + offset * LINK_PERIOD - LINK_PERIOD - $realtime);
      pk_send_ack[0] = (base + seq) & 255;
      while (pk_send_ack[0] >= 0) begin
        @(posedge core_clk);
      end
      reference = pk_send_ack_time[0];
      delta = 1.0e9;
      repeat (40) begin
        @(posedge core_clk);
        if (pk_replay_header_seq[0] == ((base + seq) & 255) && delta > 1.0e8) begin
          delta = (pk_replay_header_time[0] - reference) / core_period;
        end
      end
      if (delta > -60.0 && delta < 60.0) begin
        $display("slot probe: ACK of seq %0d sent %0.1f core cycles before its replay header",
                 (base + seq) & 255, delta);
        if ((delta - 12.0) * (delta - 12.0) < (best_delta - 12.0) * (best_delta - 12.0)) begin
          best_delta = delta;
          best_offset = offset;
        end
      end
    end
    if (pk_stat_copies_checked[0] == copies) begin
      fail("slot probe: link 0 sent no replay to compare");
    end

    // the same timing with INIT in place of the ACK, which empties the store under the reader
    sb_disturb(0, 0, 1);
    #(reference + timeout_cycles * core_period + best_offset * LINK_PERIOD - LINK_PERIOD - $realtime);
    pk_reset_after_words[0] = -1;
    pk_reset_request[0] = 1;
    wait_cycles(20);
    pk_mute_ack[0] = 0;
    settle_links(300, "slot probe");
    wait_delivered(20000, "slot probe");
  endtask

  // load offered to each host output while the hosts send, by source, as a share of one packet
  // per 9 core cycles
  function automatic void report_output_load();
    int first;
    int last;
    first = host_in_cycle[0][0];
    last = host_in_cycle[0][$];
    for (int h = 1; h < HOSTS; h++) begin
      first = (host_in_cycle[h][0] < first) ? host_in_cycle[h][0] : first;
      last = (host_in_cycle[h][$] > last) ? host_in_cycle[h][$] : last;
    end
    for (int h = 0; h < HOSTS; h++) begin
      int from_links;
      int from_hosts;
      from_links = 0;
      from_hosts = 0;
      for (int index = 0; index < sb_count; index++) begin
        int cycle;
        if (sb_dst[index] != LINKS + h || !sb_injected[index]) begin
          continue;
        end

        // every host packet enters inside the window, which its own host_in_cycle entries bound
        if (sb_src[index] >= LINKS) begin
          from_hosts++;
          continue;
        end
        cycle = int'(sb_inject_time[index] / core_period);
        if (cycle >= first && cycle <= last) begin
          from_links++;
        end
      end
      $display("host %0d: offered out load %0.0f%% from links and %0.0f%% from hosts over core cycles %0d to %0d",
               h, 900.0 * from_links / (last - first), 900.0 * from_hosts / (last - first), first, last);
    end
  endfunction

  // run: host packets mostly to fully loaded links (R3)

  task automatic run_host_mix();
    int mix_link_packets;
    real host_rates [$];
    real link_rates [$];
    real figure;
    real link_figure;
    if (!$value$plusargs("mix_link_packets=%d", mix_link_packets)) begin
      mix_link_packets = 0;
    end
    for (int h = 0; h < HOSTS; h++) begin
      host_in_cycle[h].delete();
    end
    for (int k = 0; k < LINKS; k++) begin
      pk_gap_period[k] = 1;
      pk_gap_cycles[k] = 4;
      pk_header_cycle[k].delete();
    end

    // each host: 7 packets to a link, 2 to a host, rotating so that every link has one host at a time
    for (int round = 0; round < 48; round++) begin
      for (int h = 0; h < HOSTS; h++) begin
        host_message(h, (h + round) % 4, 42);
        host_message(h, 4 + (h + 1 + round % 3) % 4, 12);
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < mix_link_packets; p++) begin
        link_packet(k, 4 + (k + p) % 4, 6);
      end
    end
    wait_delivered(60000, "host mix");
    for (int h = 0; h < HOSTS; h++) begin
      host_rates.push_back(rate(host_in_cycle[h], 250, 150));
      $display("host %0d: in %0.2f core cycles per packet", h, rate(host_in_cycle[h], 250, 150));
    end
    for (int k = 0; k < LINKS; k++) begin
      link_rates.push_back(rate(pk_header_cycle[k], 150, 150));
      $display("link %0d: out %0.2f link cycles per packet", k, rate(pk_header_cycle[k], 150, 150));
    end
    if (mix_link_packets > 0) begin
      report_output_load();
    end
    figure = worst(host_rates);
    link_figure = worst(link_rates);
    $display("FIGURE mix_host_packet_cycles %0.2f", figure);
    $display("FIGURE mix_link_packet_cycles %0.2f", link_figure);
    // sign-off holds both figures to the specification's goals; both levels' bench lists and make
    // bench-host-mix-links also ask the bench to fail on them
    if ($test$plusargs("mix_rate_check") && figure > 9.0) begin
      fail($sformatf("with link-bound host traffic the host ports need %0.2f core cycles per packet", figure));
    end
    if ($test$plusargs("mix_rate_check") && link_figure > 8.0) begin
      fail($sformatf("with link-bound host traffic the link transmitters need %0.2f link cycles per packet",
                     link_figure));
    end
    check_no_link_errors("host mix");
  endtask

  // run: links keep host 1's output busy while host 0 sends to it

  int path_cycles;
  int path_to [PORTS];

  // close to arrival of one packet from host 0 to each output while nothing else moves
  task automatic measure_host_path(input string what);
    for (int port = 0; port < PORTS; port++) begin
      int index;
      index = sb_count;
      host_message(0, port, 6);
      wait_delivered(2000, what);
      path_to[port] = sb_arrival_cycle[index] - sb_close_cycle[index];
    end
    path_cycles = path_to[5];
    $display("%s: a packet from host 0 alone takes %0d %0d %0d %0d core cycles from close to arrival at links 0 to 3, %0d %0d %0d %0d at hosts 0 to 3",
             what, path_to[0], path_to[1], path_to[2], path_to[3], path_to[4], path_to[5], path_to[6], path_to[7]);
  endtask

  // Links 0 and 1 send short packets back to back to one host, more than its output carries, so
  // that a header always waits for the output. Their payload of 1 to 3 words leaves the receiving
  // host faster than the output delivers, so its receive staging buffer holds almost nothing.
  task automatic start_busy_load(input int host, input int packets, input string what);
    int delivered;
    int waited;
    for (int p = 0; p < packets; p++) begin
      link_packet(0, 4 + host, 1 + p % 3);
      link_packet(1, 4 + host, 1 + (p + 1) % 3);
    end
    delivered = delivered_at[4 + host];
    waited = 0;
    while (delivered_at[4 + host] < delivered + 8 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (delivered_at[4 + host] < delivered + 8) begin
      fail($sformatf("%s: the links' packets do not reach host %0d", what, host));
    end
  endtask

  task automatic wait_packets(input int first, input int last, input int timeout_cycles);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
      done = 1;
      for (int index = first; index < last; index++) begin
        done &= sb_delivered[index];
      end
    end
  endtask

  // A host port sends in closing order, so a packet closed after one for a busy output leaves only
  // once that one has been granted. A packet's departure is taken as its arrival less the unloaded
  // path to its output. A later packet may then seem to depart before the packet for the busy
  // output by at most ORDER_SLACK core cycles, for a short packet ahead of that one on the busy
  // host's out-stream and the phases of the link clocks.
  localparam int ORDER_SLACK = 8;

  task automatic check_closing_order(input int first, input int busy_port, input string what);
    int busy_index;
    int checked;
    int closest;
    busy_index = -1;
    checked = 0;
    closest = 1 << 30;
    for (int index = first; index < sb_count; index++) begin
      int margin;
      if (sb_src[index] != 4 || !sb_delivered[index]) begin
        continue;
      end
      if (sb_dst[index] == busy_port) begin
        busy_index = index;
        continue;
      end
      if (busy_index < 0) begin
        continue;
      end
      margin = (sb_arrival_cycle[index] - path_to[sb_dst[index]])
               - (sb_arrival_cycle[busy_index] - path_to[busy_port]);
      closest = (margin < closest) ? margin : closest;
      checked++;
      if (margin < -ORDER_SLACK) begin
        fail($sformatf("%s: %s departed %0d core cycles before the earlier closed %s", what, describe(index),
                       -margin, describe(busy_index)));
      end
    end
    $display("%s: %0d packets of host 0 closed after one for output %0d departed at least %0d core cycles after it (limit -%0d)",
             what, checked, busy_port, (checked > 0) ? closest : 0, ORDER_SLACK);
    if (checked == 0) begin
      fail($sformatf("%s: no packet of host 0 closed after one for output %0d", what, busy_port));
    end
  endtask

  // Each packet from host 0 to host 1 arrives within 56 core cycles more than the unloaded path,
  // counted from its close or from the arrival of the packet before it on that path, whichever is
  // later: the packet being sent when it closes and up to two older packets (8 cycles each), two
  // link packets granted ahead of it at output 5 (16) and two short link packets ahead of it in
  // host 1's receive staging buffer (16).
  task automatic check_busy_path(input int first, input string what);
    int late_limit;
    int load_end [2];
    int previous_arrival;
    int checked;
    int loaded;
    int longest;
    late_limit = path_cycles + 56;
    load_end[0] = 0;
    load_end[1] = 0;
    for (int index = first; index < sb_count; index++) begin
      if (sb_src[index] < 2 && sb_dst[index] == 5 && sb_injected[index]) begin
        int cycle;
        cycle = int'(sb_inject_time[index] / core_period);
        load_end[sb_src[index]] = (cycle > load_end[sb_src[index]]) ? cycle : load_end[sb_src[index]];
      end
    end
    previous_arrival = 0;
    checked = 0;
    loaded = 0;
    longest = 0;
    for (int index = first; index < sb_count; index++) begin
      int start;
      int waited;
      if (sb_src[index] != 4 || sb_dst[index] != 5 || !sb_delivered[index]) begin
        continue;
      end
      start = (sb_close_cycle[index] > previous_arrival) ? sb_close_cycle[index] : previous_arrival;
      waited = sb_arrival_cycle[index] - start;
      longest = (waited > longest) ? waited : longest;
      if (waited > late_limit) begin
        fail($sformatf("%s: %s arrived %0d core cycles after its close or the packet before it, at most %0d allowed",
                       what, describe(index), waited, late_limit));
      end
      if (sb_arrival_cycle[index] <= load_end[0] && sb_arrival_cycle[index] <= load_end[1]) begin
        loaded++;
      end
      previous_arrival = sb_arrival_cycle[index];
      checked++;
    end
    $display("%s: %0d packets from host 0 to host 1 took at most %0d core cycles (limit %0d), %0d of them arrived under load",
             what, checked, longest, late_limit, loaded);
    if (loaded == 0) begin
      fail($sformatf("%s: no packet from host 0 to host 1 arrived while the links kept output 5 busy", what));
    end
  endtask

  task automatic run_busy_output();
    int first;
    measure_host_path("busy output");
    first = sb_count;
    start_busy_load(1, 440, "busy output");

    // host 0 offers less than its send side takes, so that few packets wait in its staging buffer
    host_valid_permille[0] = 600;
    for (int round = 0; round < 12; round++) begin
      host_message(0, 5, (round % 4 == 3) ? 12 : 6);
      host_message(0, round % 4, 42);
      host_message(0, (round + 1) % 4, 42);
    end

    // 48 packets for host 1 at once, then link packets, which wait behind them
    host_message(0, 5, 288);
    for (int m = 0; m < 60; m++) begin
      host_message(0, m % 4, 42);
    end
    wait_delivered(40000, "busy output");
    host_valid_permille[0] = 1000;
    check_busy_path(first, "busy output");
    check_closing_order(first, 5, "busy output");
  endtask

  // host 0 sends only to host 1, two packets at a time, and then nothing; the second time its
  // HOST_ENABLE bit is cleared as soon as the message is in
  task automatic run_busy_output_quiet();
    int first;
    int index;
    measure_host_path("busy output, quiet host");
    first = sb_count;
    start_busy_load(1, 100, "busy output, quiet host");

    index = sb_count;
    host_message(0, 5, 12);
    wait_packets(index, sb_count, 4000);

    index = sb_count;
    host_message(0, 5, 12);
    while (host_beats[0].size() > 0 || host_presenting[0]) begin
      @(negedge core_clk);
    end
    reg_write(12'h008, 32'hE);
    host_enabled[0] = 1'b0;
    wait_packets(index, sb_count, 4000);
    host_enabled[0] = 1'b1;
    reg_write(12'h008, 32'hF);
    wait_delivered(20000, "busy output, quiet host");
    check_busy_path(first, "busy output, quiet host");
  endtask

  // run: a packet for a link directly behind one for a host on the same link (R17)

  // The link and core clocks meet again every 25 link cycles (36 core cycles). The partner sends a
  // header on the falling edge after the rx_clk edge at which it is queued, so queueing the probe
  // on rx_clk cycle n sets its phase to n modulo 25.
  task automatic wait_link_phase(input int link, input int phase);
    int cycle;
    cycle = -1;
    while (cycle % 25 != phase) begin
      rx_edge(link);
      cycle = int'($floor(($realtime - 0.13 - 0.29 * link) / LINK_PERIOD));
    end
  endtask

  // The partner sends a packet for a host port and at once one for another link, with both outputs
  // idle. The second packet's latency is the workload's hop latency, from its header at the receive
  // pins to its header at the transmit pins. Each link sends pairs for each other link at every one
  // of the 25 phases.
  task automatic run_link_behind_host();
    real worst_cycles;
    real best_cycles;
    worst_cycles = 0.0;
    best_cycles = 1.0e9;
    for (int k = 0; k < LINKS; k++) begin
      for (int step = 0; step < 75; step++) begin
        int index;
        int dst;
        int host;
        int phase;
        real cycles;
        dst = (k + 1 + step % 3) % 4;
        host = (k + step) % 4;
        phase = step % 25;
        wait_link_phase(k, phase);
        link_packet(k, 4 + host, 6);
        index = sb_count;
        link_packet(k, dst, 6);
        wait_delivered(2000, "link behind host");
        if (!sb_delivered[index] || sb_latency[index] < 0.0) begin
          fail($sformatf("link behind host: the packet from link %0d to link %0d was not delivered", k, dst));
          continue;
        end
        if (sb_inject_time[index] - sb_inject_time[index - 1] > 8.5 * LINK_PERIOD) begin
          fail($sformatf("link behind host: link %0d sent its packet for link %0d %0.1f link cycles after the one for host %0d",
                         k, dst, (sb_inject_time[index] - sb_inject_time[index - 1]) / LINK_PERIOD, host));
        end
        cycles = sb_latency[index] / core_period;
        $display("link behind host: link %0d to link %0d behind a packet for host %0d at phase %0d, %0.2f core cycles",
                 k, dst, host, phase, cycles);
        worst_cycles = (cycles > worst_cycles) ? cycles : worst_cycles;
        best_cycles = (cycles < best_cycles) ? cycles : best_cycles;
      end
    end
    $display("link behind host: %0.2f to %0.2f core cycles", best_cycles, worst_cycles);
    $display("FIGURE link_behind_host_cycles %0.2f", worst_cycles);
    if (worst_cycles > 24.0) begin
      fail($sformatf("a packet for a link behind one for a host took %0.2f core cycles from pin to pin, at most 24 allowed",
                     worst_cycles));
    end
  endtask

  // run: one host output kept saturated by link traffic while a host sends to it and to idle outputs

  // Links 0 to 3 send short packets back to back to host 1, nearly three times what output 5
  // carries. Host 0 sends rounds of a packet for host 2, three for host 1 and two for a link, at its
  // full rate, so its staging buffer fills and its rate is that of its send side. A packet can
  // start once the packet before it has left, which is that packet's arrival less its unloaded
  // path, plus 8 words. Beyond that and the unloaded path to host 1, a packet for host 1 waits only
  // at its crossbar input for its round-robin grant, which is at most seven packets of eight cycles.
  // The second and third packets for host 1 come directly after a grant to host 0, so they wait
  // for every link.
  localparam int SATURATED_ROUNDS = 40;
  localparam int SATURATED_WAIT = 7 * 8;

  task automatic run_saturated_output();
    int first;
    int delivered;
    int waited;
    int load_end;
    int previous;
    int checked;
    int loaded;
    int longest;
    int window_first;
    int window_last;
    int carried;
    real host_rate;
    real output_rate;
    measure_host_path("saturated output");
    host_in_cycle[0].delete();
    first = sb_count;
    for (int p = 0; p < 200; p++) begin
      for (int k = 0; k < LINKS; k++) begin
        link_packet(k, 5, 1 + (p + k) % 3);
      end
    end
    delivered = delivered_at[5];
    waited = 0;
    while (delivered_at[5] < delivered + 8 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end

    for (int round = 0; round < SATURATED_ROUNDS; round++) begin
      host_message(0, 6, 6);
      host_message(0, 5, 18);
      host_message(0, round % 4, 12);
    end
    wait_delivered(40000, "saturated output");

    // the load lasts until the first link has sent its last packet
    load_end = 1 << 30;
    for (int k = 0; k < LINKS; k++) begin
      int last;
      last = 0;
      for (int index = first; index < sb_count; index++) begin
        if (sb_src[index] == k && sb_injected[index]) begin
          last = int'(sb_inject_time[index] / core_period);
        end
      end
      load_end = (last < load_end) ? last : load_end;
    end

    previous = -1;
    checked = 0;
    loaded = 0;
    longest = 0;
    window_first = -1;
    window_last = -1;
    for (int index = first; index < sb_count; index++) begin
      int start;
      int extra;
      if (sb_src[index] != 4) begin
        continue;
      end
      if (sb_dst[index] == 5 && previous >= 0) begin
        start = sb_arrival_cycle[previous] - path_to[sb_dst[previous]] + 8;
        start = (sb_close_cycle[index] > start) ? sb_close_cycle[index] : start;
        extra = sb_arrival_cycle[index] - start - path_to[5];
        longest = (extra > longest) ? extra : longest;
        checked++;
        if (extra > SATURATED_WAIT) begin
          fail($sformatf("saturated output: %s waited %0d core cycles above the unloaded path, at most %0d allowed",
                         describe(index), extra, SATURATED_WAIT));
        end
        if (sb_arrival_cycle[index] < load_end) begin
          loaded++;
          window_first = (window_first < 0) ? sb_arrival_cycle[index] : window_first;
          window_last = sb_arrival_cycle[index];
        end
      end
      previous = index;
    end

    // output 5 carried a packet every 8 cycles while host 0's packets for it arrived under load
    carried = 0;
    for (int index = first; index < sb_count; index++) begin
      if (sb_dst[index] == 5 && sb_arrival_cycle[index] > window_first && sb_arrival_cycle[index] <= window_last) begin
        carried++;
      end
    end
    output_rate = (carried > 0) ? real'(window_last - window_first) / real'(carried) : 1.0e9;
    host_rate = rate(host_in_cycle[0], 3 * SATURATED_ROUNDS, 2 * SATURATED_ROUNDS);
    $display("saturated output: %0d of %0d packets from host 0 to host 1 arrived under load, output 5 carried a packet every %0.2f core cycles",
             loaded, checked, output_rate);
    $display("saturated output: host 0 took a packet every %0.2f core cycles; its packets for host 1 waited at most %0d core cycles above the unloaded path (limit %0d)",
             host_rate, longest, SATURATED_WAIT);
    $display("FIGURE saturated_host_packet_cycles %0.2f", host_rate);
    $display("FIGURE saturated_wait_cycles %0d", longest);
    if (loaded < SATURATED_ROUNDS || output_rate > 9.0) begin
      fail($sformatf("saturated output: output 5 was not kept saturated (%0d packets of host 0 under load, a packet every %0.2f core cycles)",
                     loaded, output_rate));
    end
    check_closing_order(first, 5, "saturated output");
  endtask

  // run: link packets for a host port: latency, a failed CRC, and a cut by a link reset

  task automatic link_to_host_latency();
    real worst_cycles;
    real best_cycles;
    worst_cycles = 0.0;
    best_cycles = 1.0e9;
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      for (int k = 0; k < LINKS; k++) begin
        for (int h = 0; h < HOSTS; h++) begin
          int index;
          real cycles;
          index = sb_count;
          link_packet(k, 4 + h, 6);
          wait_delivered(2000, "link to host latency");
          if (!sb_delivered[index] || sb_latency[index] < 0.0) begin
            fail($sformatf("link to host: the packet from link %0d to host %0d was not delivered", k, h));
            continue;
          end
          cycles = sb_latency[index] / core_period;
          $display("link to host: link %0d to host %0d, %0.2f core cycles", k, h, cycles);
          worst_cycles = (cycles > worst_cycles) ? cycles : worst_cycles;
          best_cycles = (cycles < best_cycles) ? cycles : best_cycles;
          wait_cycles(random_range(20, 40));
        end
      end
    end
    $display("link to host: %0.2f to %0.2f core cycles from the header at the receive pins to the descriptor beat",
             best_cycles, worst_cycles);
    $display("FIGURE link_to_host_cycles %0.2f", worst_cycles);
  endtask

  // Each round every link sends a packet for host 1 whose first copy fails its CRC, then one for a
  // host and one for a link, which the go-back resends. Host 1 rewinds 72 failed packets, more than
  // output 5's 64 credits, so each must return its credit. Every packet arrives once, each failure
  // draws one NAK, and the receive byte counters count only the packets accepted with a good trailer.
  localparam int FAILED_ROUNDS = 18;

  task automatic failed_crc_probe();
    int naks_before [LINKS];
    int sent_before [LINKS];
    logic [63:0] bytes_before [LINKS];
    logic [63:0] bytes;
    for (int k = 0; k < LINKS; k++) begin
      counter_read(12'h100 + 12'(16 * k), bytes_before[k]);
      naks_before[k] = pk_stat_naks_received[k];
      sent_before[k] = pk_stat_first_sent[k];
    end
    for (int round = 0; round < FAILED_ROUNDS; round++) begin
      for (int k = 0; k < LINKS; k++) begin
        pk_corrupt_next[k] = 1;
        link_packet(k, 5, 6);
        link_packet(k, 4 + (k + round) % 4, 1 + round % 6);
        link_packet(k, (k + 1 + round % 3) % 4, 6);
      end
      wait_delivered(4000, "failed CRC");
    end
    wait_cycles(300);
    for (int k = 0; k < LINKS; k++) begin
      int naks;
      int sent;
      naks = pk_stat_naks_received[k] - naks_before[k];
      sent = pk_stat_first_sent[k] - sent_before[k];
      counter_read(12'h100 + 12'(16 * k), bytes);
      $display("failed CRC: link %0d sent %0d packets, %0d failed once, %0d NAKs back, %0d bytes counted", k, sent,
               FAILED_ROUNDS, naks, bytes - bytes_before[k]);
      if (naks != FAILED_ROUNDS) begin
        fail($sformatf("failed CRC: link %0d drew %0d NAKs for %0d failed packets", k, naks, FAILED_ROUNDS));
      end
      if (bytes - bytes_before[k] != 64'(64 * sent)) begin
        fail($sformatf("failed CRC: LINK%0d_RX_BYTES grew by %0d for %0d packets accepted", k, bytes - bytes_before[k],
                       sent));
      end
    end
    check_credit_conservation("failed CRC");
  endtask

  // Host packets for every host output, which must arrive while the cut links restart: a cut packet
  // that was granted a host output ends at once and leaves it free.
  task automatic check_hosts_free(input string what);
    int first;
    first = sb_count;
    for (int h = 0; h < HOSTS; h++) begin
      host_message(h, 4 + (h + 2) % 4, 12);
    end
    wait_packets(first, sb_count, 400);
    for (int index = first; index < sb_count; index++) begin
      if (!sb_delivered[index]) begin
        fail($sformatf("%s: %s was not delivered within 400 core cycles", what, describe(index)));
      end
    end
  endtask

  // after the restart each cut link still delivers to the host and to a link
  task automatic check_links_after_cut(input string what);
    for (int k = 0; k < LINKS; k++) begin
      link_packet(k, 4 + (k + 1) % 4, 6);
      link_packet(k, (k + 1) % 4, 6);
    end
    wait_delivered(4000, what);
  endtask

  // A packet for a host is cut after 1 to 7 of its words by a reset of its partner (INIT), on each
  // link in two rounds, then after 1 and 5 words by a receive reset of the design. A cut packet never
  // leaves a host port.
  task automatic cut_packet_probe();
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < LINKS; k++) begin
        sb_disturb(k, 1, 1);
        link_packet(k, 4 + (k + 1) % 4, 6);
        sb_set_fate(sb_count - 1, FATE_DROP);
        pk_reset_after_words[k] = 1 + (4 * round + k) % 7;
        pk_reset_request[k] = 1;
      end
      while (pk_reset_request[0] || pk_reset_request[1] || pk_reset_request[2] || pk_reset_request[3]) begin
        @(negedge core_clk);
      end
      $display("cut packet: partners reset after words %0d %0d %0d %0d of packets for hosts 1 2 3 0",
               1 + 4 * round, 2 + 4 * round, 3 + 4 * round, 1 + (4 * round + 3) % 7);
      check_hosts_free("cut by a partner reset");
      settle_links(300, "cut by a partner reset");
      check_links_after_cut("after a partner reset");
    end

    for (int k = 0; k < LINKS; k += 2) begin
      int words;
      words = (k == 0) ? 1 : 5;
      sb_disturb(k, 1, 1);
      link_packet(k, 4 + (k + 1) % 4, 6);
      sb_set_fate(sb_count - 1, FATE_DROP);
      while (pk_tx_position[k] != words) begin
        @(negedge core_clk);
      end
      pulse_rx_reset(k, 8);
      $display("cut packet: receive reset of link %0d after word %0d of a packet for host %0d", k, words, (k + 1) % 4);
      check_hosts_free("cut by a receive reset");
      settle_links(300, "cut by a receive reset");
    end
    check_links_after_cut("after a receive reset");
    check_credit_conservation("cut packet");
  endtask

  task automatic run_link_to_host();
    link_to_host_latency();
    failed_crc_probe();
    cut_packet_probe();
  endtask

  // run: each reset alone in mid-traffic, with an access in the first cycle after it (R5, R7)

  task automatic background_traffic(int messages, int packets);
    for (int h = 0; h < HOSTS; h++) begin
      for (int m = 0; m < messages; m++) begin
        host_message(h, other_port(4 + h), 32);
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < packets; p++) begin
        link_packet(k, other_port(k), random_range(1, 6));
      end
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      sb_disturb(port, 1, 1);
    end
    for (int h = 0; h < HOSTS; h++) begin
      host_cut_message(h);
    end
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    for (int k = 0; k < LINKS; k++) begin
      start_quiet(k);
    end

    // a packet that enters after the reset is kept by every destination, links included
    wait_cycles(4);
    for (int port = 0; port < PORTS; port++) begin
      dst_disturbed[port] = 0;
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    for (int h = 0; h < HOSTS; h++) begin
      host_valid_permille[h] = 900;
      host_ready_permille[h] = 900;
    end
    background_traffic(12, 60);

    // host 1 waits at a message boundary; host 0 is cut after beat 10 of a 32-beat message
    host_pause_at_message[1] = 1;
    while (!(host_message_beats[0] == 10 && host_presenting[0] && !host_current[0].first)) begin
      @(negedge core_clk);
    end
    for (int k = 0; k < LINKS; k++) begin
      pk_hold_init[k] = 1;
    end
    core_reset_pulse(12);
    $display("core reset after beat 10 of host 0's message, at cycle %0d", core_cycle);

    // first cycle after the reset: host 1 offers a descriptor, and a register read starts
    host_pause_at_message[1] = 0;
    for (int port = 4; port < 8; port++) begin
      sb_settle(port);
    end
    axi_read(12'h000, data, resp);
    if (data !== 32'h434E_0001 || resp !== 2'b00) begin
      fail($sformatf("ID read just after core reset gave %h / %b", data, resp));
    end

    // no link is up while the partners hold back their INIT
    reg_expect(12'h018, 32'h0, "STATUS after a core reset, partners silent");
    reg_expect(12'h180 + 12'h4, 32'h0, "TIMER_HI after a core reset");
    for (int k = 0; k < LINKS; k++) begin
      pk_hold_init[k] = 0;
    end
    settle_links(300, "core reset");
    wait_delivered(40000, "core reset");

    // counters restart from zero with the core reset
    reg_read(12'h180, data);
    if (data > 32'(core_cycle)) begin
      fail($sformatf("TIMER_LO %0d exceeds the cycles since the run began", data));
    end
    check_credit_conservation("core reset");

    // the first message after a reset is delivered
    host_pause_at_message[2] = 1;
    host_message(2, 4, 8);
    while (host_beats[2].size() > 0 && !host_beats[2][0].first) begin
      @(negedge core_clk);
    end
    while (host_presenting[2]) begin
      @(negedge core_clk);
    end
    core_reset_pulse(6);
    host_pause_at_message[2] = 0;
    for (int port = 4; port < 8; port++) begin
      sb_settle(port);
    end
    settle_links(300, "second core reset");
    wait_delivered(20000, "message after core reset");
  endtask

  // run: a core reset while host 0's send queue holds packets for every output

  // Host h stops taking packets and the links fill its receive staging buffer, whose 64 slots are
  // its output's packet credits. The 8 packets beyond them wait at the link inputs. The packets
  // have six payload words, so that none can leave the staging buffer while the host takes nothing.
  task automatic block_host_output(input int host, input int fate, input string what);
    int waited;
    host_ready_permille[host] = 0;
    for (int p = 0; p < 18; p++) begin
      for (int k = 0; k < LINKS; k++) begin
        link_packet(k, 4 + host, 6);
        sb_set_fate(sb_count - 1, fate);
      end
    end
    waited = 0;
    while ((link_queue[0].size() > 0 || link_queue[1].size() > 0 || link_queue[2].size() > 0
            || link_queue[3].size() > 0) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("%s: the links did not send their packets to host %0d", what, host));
    end

    // the output grants one packet per 8 words, so its 64 credits may still be in use
    wait_cycles(64 * 9);
  endtask

  // The in-port stops only with fewer than 4 of its 64 slots free, and at most one slot in use
  // belongs to a packet still open, so a port that cannot send stops with 60 to 64 closed packets.
  localparam int HELD_PACKETS = 60;

  task automatic wait_in_port_stopped(input int host, input int closed_before, input string what,
                                      output int closed);
    int quiet;
    int waited;
    int last;
    quiet = 0;
    waited = 0;
    last = host_in_packets[host];
    while (quiet < 300 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
      quiet++;
      if (host_in_packets[host] != last) begin
        last = host_in_packets[host];
        quiet = 0;
      end
    end
    closed = host_in_packets[host] - closed_before;
    $display("%s: host %0d holds %0d closed packets as its in-port stops", what, host, closed);
    if (quiet < 300 || closed < HELD_PACKETS || closed > 64) begin
      fail($sformatf("%s: host %0d's in-port took %0d packets %0s, %0d to 64 expected and then a stop", what,
                     host, closed, (quiet < 300) ? "and went on" : "and stopped", HELD_PACKETS));
    end
  endtask

  // A packet for a full host 3 starts at once and waits at host 0's crossbar input, so that nothing
  // else leaves host 0. Packets for every output then fill its staging buffer behind it.
  task automatic fill_all_queues(input int fate, input string what, output int first);
    int closed_before;
    int closed;
    int per_output [PORTS];
    block_host_output(3, fate, what);
    closed_before = host_in_packets[0];
    first = sb_count;
    host_message(0, 7, 6);
    wait_cycles(100);
    for (int m = 0; m < 80; m++) begin
      host_message(0, m % 8, 6);
    end
    wait_in_port_stopped(0, closed_before, what, closed);
    for (int port = 0; port < PORTS; port++) begin
      per_output[port] = 0;
    end
    for (int index = first; index < sb_count; index++) begin
      if (sb_close_cycle[index] >= 0) begin
        per_output[sb_dst[index]]++;
      end
      if (sb_delivered[index]) begin
        fail($sformatf("%s: %s left host 0 while its crossbar input was held", what, describe(index)));
      end
    end
    $display("%s: closed packets queued for outputs 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", what, per_output[0],
             per_output[1], per_output[2], per_output[3], per_output[4], per_output[5], per_output[6],
             per_output[7]);
    for (int port = 0; port < PORTS; port++) begin
      if (per_output[port] == 0) begin
        fail($sformatf("%s: host 0 holds no packet for output %0d", what, port));
      end
    end
  endtask

  task automatic run_queue_reset();
    int first;
    int waited;
    int later [$];
    bit begun;

    fill_all_queues(FATE_LOSSY, "queue reset", first);

    // the queued packets never arrive, before the reset or after it, and the messages not yet
    // begun when the reset comes are taken after it
    for (int index = first; index < sb_count; index++) begin
      sb_set_fate(index, FATE_DROP);
    end
    host_pause_at_message[0] = 1;
    begun = host_presenting[0] && host_current[0].first;
    if (begun && host_current[0].has_packet) begin
      later.push_back(int'(host_current[0].packet));
    end
    foreach (host_beats[0][position]) begin
      begun |= host_beats[0][position].first;
      if (begun && host_beats[0][position].has_packet) begin
        later.push_back(int'(host_beats[0][position].packet));
      end
    end
    core_reset_pulse(12);
    foreach (later[i]) begin
      sb_set_fate(later[i], FATE_DELIVER);
    end
    for (int port = 4; port < 8; port++) begin
      sb_settle(port);
    end
    host_ready_permille[3] = 1000;
    host_pause_at_message[0] = 0;

    // the in-port takes the next message at once
    if (later.size() == 0) begin
      fail("queue reset: no message of host 0 was left for after the reset");
    end else begin
      waited = 0;
      while (!sb_injected[later[0]] && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      $display("queue reset: host 0 took the first word of its next message %0d core cycles after the reset",
               waited + 4);
      if (!sb_injected[later[0]] || waited + 4 > 32) begin
        fail("queue reset: host 0's in-port took no message within 32 core cycles of the reset");
      end
    end
    settle_links(300, "queue reset");
    wait_delivered(20000, "queue reset");

    // every slot is free again: the queues fill as before, then drain
    fill_all_queues(FATE_DELIVER, "queues after the reset", first);
    host_ready_permille[3] = 1000;
    wait_delivered(20000, "queues after the reset");
  endtask

  // run: every host port full, drained and full again

  // Host 3 takes nothing, so output 7 runs out of packet credits. Each host port, host 3's own
  // included, first closes a packet for host 3, which starts at once and waits at its crossbar
  // input with six words pushed and no word credit left. Packets for every output
  // then fill the port's staging buffer behind it until the in-port stops. When host 3 takes
  // again, the held packet's last words leave as its credits return one a cycle, and the queued
  // packets start back to back behind it.
  task automatic fill_every_host(input string what);
    int closed_before [HOSTS];
    int first;
    int closed;
    int per_output [PORTS];
    block_host_output(3, FATE_DELIVER, what);
    first = sb_count;
    for (int h = 0; h < HOSTS; h++) begin
      closed_before[h] = host_in_packets[h];
      host_message(h, 7, 6);
    end
    wait_cycles(100);
    for (int h = 0; h < HOSTS; h++) begin
      for (int m = 0; m < 80; m++) begin
        host_message(h, m % 8, 6);
      end
    end
    for (int h = 0; h < HOSTS; h++) begin
      wait_in_port_stopped(h, closed_before[h], what, closed);
    end

    // nothing leaves a port whose crossbar input holds a header for a full output
    for (int index = first; index < sb_count; index++) begin
      if (sb_src[index] >= 4 && sb_delivered[index]) begin
        fail($sformatf("%s: %s left its host port while its crossbar input was held", what, describe(index)));
      end
    end
    for (int h = 0; h < HOSTS; h++) begin
      for (int port = 0; port < PORTS; port++) begin
        per_output[port] = 0;
      end
      for (int index = first; index < sb_count; index++) begin
        if (sb_src[index] == 4 + h && sb_close_cycle[index] >= 0) begin
          per_output[sb_dst[index]]++;
        end
      end
      $display("%s: host %0d holds closed packets for outputs 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", what, h,
               per_output[0], per_output[1], per_output[2], per_output[3], per_output[4], per_output[5],
               per_output[6], per_output[7]);
      for (int port = 0; port < PORTS; port++) begin
        if (per_output[port] == 0) begin
          fail($sformatf("%s: host %0d holds no packet for output %0d", what, h, port));
        end
      end
    end

    // every packet arrives intact and in order once host 3 takes again
    host_ready_permille[3] = 1000;
    wait_delivered(20000, what);
  endtask

  task automatic run_full_every_host();
    fill_every_host("every host full");
    fill_every_host("every host full again");
  endtask

  // the partner sees the restart once the design's first INIT has crossed the link
  task automatic wait_link_restart(input int link, input int timeout_cycles);
    int waited;
    waited = 0;
    while (pk_state[link] == 2 && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (pk_state[link] == 2) begin
      fail($sformatf("link %0d: no INIT from the design within %0d core cycles of its reset", link,
                     timeout_cycles));
    end
  endtask

  // in UP an INIT with seen 1 is answered only until the first ACK, NAK or header from the
  // partner; the partner's ACK on entering UP is lost when lose_first_ack is set
  task automatic init_reply_probe(input bit lose_first_ack);
    int inits;
    sb_disturb(0, 1, 1);
    pk_corrupt_up_ack[0] = lose_first_ack;
    pulse_tx_reset(0, 4);
    wait_link_restart(0, 200);
    wait_links_up(4000, "INIT reply probe");
    wait_cycles(20);
    if (lose_first_ack) begin
      inits = pk_init_count[0];
      pk_send_init_seen[0] = 1;
      wait_cycles(80);
      if (pk_init_count[0] == inits || !pk_last_init_seen[0]) begin
        fail("link 0: INIT with seen 1 in UP not answered before any ACK from the partner arrived");
      end
      wait_cycles(320);
    end else begin
      pk_send_ack[0] = 255;
      wait_cycles(80);
    end
    if (pk_last_init_time[0] - pk_design_up_time[0] > (lose_first_ack ? 600.0 : 300.0) * core_period) begin
      fail($sformatf("link 0: INIT sent %0.1f core cycles after the link came up",
                     (pk_last_init_time[0] - pk_design_up_time[0]) / core_period));
    end
    inits = pk_init_count[0];
    pk_send_init_seen[0] = 1;
    wait_cycles(300);
    if (pk_init_count[0] != inits) begin
      fail("link 0: INIT with seen 1 answered after an ACK from the partner arrived in UP");
    end
    settle_links(100, "INIT reply probe");
  endtask

  // words of the old session still on the wire as the link leaves a reset: an INIT with seen 1
  // and a packet, or INIT with seen 0, INIT with seen 1 and a packet. The partner is deaf for 40
  // link cycles, as behind a long wire, so that it sends them while still UP in the old session.
  // The quiet time drops them (checked by the partner), and the stale packet must never arrive.
  task automatic stale_words_probe(input bit receive_reset, input bit with_init_zero);
    sb_disturb(0, 1, 1);
    if (with_init_zero) begin
      pulse_tx_reset(0, 4);
      wait_link_restart(0, 200);
      while (pk_state[0] != 2) begin
        @(posedge core_clk);
      end
    end
    pk_deaf_cycles[0] = 40;
    if (receive_reset) begin
      pulse_rx_reset(0, 2);
      repeat (8) rx_edge(0);
    end else begin
      pulse_tx_reset(0, 4);
    end
    pk_send_init_zero[0] = with_init_zero;
    pk_send_init_seen[0] = 1;
    link_packet(0, 5, 6);
    sb_set_fate(sb_count - 1, FATE_DROP);
    wait_link_restart(0, 400);
    settle_links(100, "stale words");
    for (int p = 0; p < 4; p++) begin
      link_packet(0, 4 + p, 6);
      host_message(p, 0, 6);
    end
    wait_delivered(10000, "after stale words");
  endtask

  // an INIT with seen 0 whose CRC fails is dropped at receive and restarts nothing
  task automatic bad_control_probe();
    for (int k = 0; k < LINKS; k++) begin
      int inits;
      inits = pk_init_count[k];
      pk_send_bad_init[k] = 1;
      wait_cycles(300);
      if (pk_init_count[k] != inits || pk_state[k] != 2) begin
        fail($sformatf("link %0d: restarted on an INIT with a failed CRC", k));
      end
    end
  endtask

  task automatic hold_link_clock(input int link, input bit transmit, input bit hold);
    if (transmit) begin
      tx_clk_hold[link] = hold;
    end else begin
      rx_clk_hold[link] = hold;
    end
  endtask

  // reset offsets from the last clock edge and reset lengths, in ns
  real stop_offsets [4] = '{0.001, 0.3, 1.9, 5.0};
  real stop_holds [4] = '{18.0, 266.0, 60.0, 140.0};

  // transmit reset offset_ns after the tx_clk edge that launched a body word in mid-packet or an
  // ACK word. With stop_clock set, the clock stops after that edge and restarts as the reset is
  // released. The partner's reset watch checks the pins.
  task automatic transmit_reset_probe(input int link, input bit stop_clock, input bit after_ack,
                                      input real offset_ns, input real hold_ns);
    int watches;
    int edges;
    bit found;
    if (after_ack) begin
      for (int p = 0; p < 6; p++) begin
        link_packet(link, 4 + link, 6);
      end
    end else begin
      for (int h = 0; h < HOSTS; h++) begin
        host_message(h, link, 24);
      end
    end

    // the edge that launched the word
    watches = pk_reset_watches[link];
    found = 0;
    edges = 0;
    while (!found && edges < 4000) begin
      tx_edge(link);
      #0.001;
      edges++;
      if (after_ack) begin
        found = link_tx_type[link] == 2'b01 && link_tx_data[link][63:60] == OP_ACK;
      end else begin
        found = link_tx_type[link] == 2'b11 && pk_rx_position[link] >= 2 && pk_rx_position[link] <= 5;
      end
    end
    if (!found) begin
      fail($sformatf("link %0d: no %s at the transmit pins to reset after", link,
                     after_ack ? "ACK word" : "packet body word"));
    end

    hold_link_clock(link, 1, stop_clock);
    #(offset_ns - 0.001);
    tx_rst_n[link] = 1'b0;
    sb_disturb(link, 1, 1);
    $display("tx reset of link %0d %0.3f ns after %s, tx_clk %s, held %0.1f ns", link, offset_ns,
             after_ack ? "an ACK word" : "a body word", stop_clock ? "stopped" : "running", hold_ns);
    #(hold_ns);
    tx_rst_n[link] = 1'b1;
    hold_link_clock(link, 1, 0);
    start_quiet(link);

    edges = 0;
    while (pk_reset_watches[link] == watches && edges < 3000) begin
      tx_edge(link);
      edges++;
    end
    if (pk_reset_watches[link] == watches) begin
      fail($sformatf("link %0d: transmit reset watch saw no INIT within 3000 tx_clk edges of the release", link));
    end

    settle_links(300, "transmit reset");
    wait_delivered(10000, "transmit reset");
  endtask

  // receive reset while rx_clk is stopped, released as the clock starts again. The partner falls
  // silent for 60 link cycles after four words of a packet, so the receive FIFO's write pointer has
  // moved and no word follows the release at once. An INIT with seen 1 from the design before an
  // INIT sent by the partner near the end of the quiet time can have arrived means that it took a
  // word of the old session.
  task automatic receive_reset_probe(input int link, input real offset_ns, input real hold_ns);
    int words;
    int waited;
    bit restarted;
    real release_time;
    real restart_delay;
    sb_disturb(link, 1, 1);
    pk_silent_after_words[link] = 4;
    pk_silent_cycles[link] = 60;
    link_packet(link, 4 + link, 6);
    sb_set_fate(sb_count - 1, FATE_LOSSY);
    waited = 0;
    while (pk_silent_cycles[link] != 0 && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (pk_silent_cycles[link] != 0) begin
      fail($sformatf("link %0d: partner never reached the fourth word of its packet", link));
    end

    repeat (2) rx_edge(link);
    hold_link_clock(link, 0, 1);
    #(offset_ns);
    rx_rst_n[link] = 1'b0;
    $display("rx reset of link %0d %0.3f ns after the last rx_clk edge, rx_clk stopped, held %0.1f ns", link,
             offset_ns, hold_ns);
    #(hold_ns);
    words = pk_words_to_design[link];
    rx_rst_n[link] = 1'b1;
    release_time = $realtime;
    if ($value$plusargs("rx_restart_delay_ns=%f", restart_delay)) begin
      #(restart_delay);
    end
    hold_link_clock(link, 0, 0);
    start_quiet(link, 1);

    // until the link is up again
    waited = 0;
    restarted = 0;
    while (!(restarted && pk_state[link] == 2 && pk_design_up[link]) && waited < 6000) begin
      @(posedge core_clk);
      waited++;
      restarted |= pk_state[link] != 2;
      if (link_tx_type[link] == 2'b01 && link_tx_data[link][63:60] == OP_INIT && link_tx_data[link][59]
          && pk_partner_init_time[link] < release_time + (REPLAY_TIMEOUT_RESET - 20) * core_period) begin
        fail($sformatf("link %0d: INIT with seen 1 %0.1f core cycles after the receive reset ended, before any INIT of the partner could be taken",
                       link, ($realtime - release_time) / core_period));
        break;
      end
    end
    if (!restarted) begin
      fail($sformatf("link %0d: no INIT from the design after the receive reset", link));
    end
    if (pk_words_to_design[link] == words) begin
      fail($sformatf("link %0d: the partner sent nothing after the receive reset", link));
    end

    settle_links(300, "receive reset with rx_clk stopped");
    wait_delivered(10000, "receive reset with rx_clk stopped");
  endtask

  // the partner restarts its session with the link up and packets accepted, so that the counts
  // change at the clearing; the design must send its ACK word on entering UP again, once
  task automatic entry_ack_probe(input int link);
    int entries;
    for (int p = 0; p < 3; p++) begin
      link_packet(link, 4 + link, 6);
    end
    wait_delivered(4000, "before the partner restart");
    wait_cycles(300);

    entries = pk_entry_acks[link];
    sb_disturb(link, 1, 1);
    pk_reset_after_words[link] = -1;
    pk_reset_request[link] = 1;

    wait_cycles(20);
    wait_links_up(4000, "partner restart");
    wait_cycles(150);
    if (pk_entry_acks[link] == entries) begin
      fail($sformatf("link %0d: no ACK word on entering UP after the partner restarted", link));
    end

    settle_links(100, "partner restart");
  endtask

  task automatic run_link_resets();
    init_reply_probe(0);
    init_reply_probe(1);
    stale_words_probe(0, 0);
    stale_words_probe(1, 0);
    stale_words_probe(1, 1);
    bad_control_probe();
    for (int h = 0; h < HOSTS; h++) begin
      host_valid_permille[h] = 950;
      host_ready_permille[h] = 950;
    end

    // receive reset of each link while the design holds an open packet from it, then a transmit
    // reset of each link in mid-packet; packets sent to the link after its clearing must arrive
    for (int round = 0; round < 2 * LINKS; round++) begin
      int k;
      k = round % LINKS;
      background_traffic(3, 40);
      wait_cycles(150);
      sb_disturb(k, 1, 1);
      if (round < LINKS) begin
        while (pk_tx_position[k] != 4) begin
          @(negedge core_clk);
        end
        $display("rx reset of link %0d after word %0d of a packet", k, pk_tx_position[k]);
        pulse_rx_reset(k, 8);
      end else begin
        while (pk_rx_position[k] != 4) begin
          @(negedge core_clk);
        end
        $display("tx reset of link %0d after word %0d of a packet", k, pk_rx_position[k]);
        pulse_tx_reset(k, 8);
      end
      wait_cycles(30);
      dst_disturbed[k] = 0;
      for (int h = 0; h < HOSTS; h++) begin
        host_message(h, k, 12);
      end
      settle_links(300, "link reset");
    end

    // receive and transmit reset of link 2 in turn, with traffic toward it
    for (int p = 0; p < 20; p++) begin
      link_packet(0, 2, 6);
    end
    sb_disturb(2, 1, 1);
    pulse_rx_reset(2, 3);
    pulse_tx_reset(2, 3);
    settle_links(300, "rx and tx reset");
    wait_delivered(40000, "link resets");
    check_credit_conservation("link resets");

    // transmit resets with tx_clk running and stopped, receive resets with rx_clk stopped, and the
    // ACK on entering UP after a partner restart
    for (int k = 0; k < LINKS; k++) begin
      transmit_reset_probe(k, 0, 0, 0.1 + 0.35 * k, 20.0 + 7.0 * k);
    end
    for (int k = 0; k < LINKS; k++) begin
      transmit_reset_probe(k, 1, 0, stop_offsets[k], stop_holds[k]);
      transmit_reset_probe(k, 1, 1, stop_offsets[3 - k], stop_holds[(k + 1) % 4]);
    end
    for (int k = 0; k < LINKS; k++) begin
      receive_reset_probe(k, stop_offsets[k], stop_holds[3 - k]);
    end
    for (int k = 0; k < LINKS; k++) begin
      entry_ack_probe(k);
    end
    wait_delivered(40000, "resets with stopped link clocks");
    check_credit_conservation("resets with stopped link clocks");
  endtask

  // run: the partner resets or falls silent in mid-packet (R5)

  // INIT clearing with two receive slots of link 0 still held (a CRC-failed packet and the open
  // replay, behind a full host 0): INIT carries C = 14, and both slots return a credit as they
  // drain, so the partner holds 16 credits again before it has sent anything new
  task automatic held_slot_probe();
    int first_sent;
    int timer_replays;
    host_ready_permille[0] = 0;
    host_stream(1, 4, 66, 36);
    wait_cycles(66 * 9 + 300);
    sb_disturb(0, 1, 0);
    pk_corrupt_next[0] = 1;
    first_sent = pk_stat_first_sent[0];
    link_packet(0, 4, 6);
    while (pk_stat_first_sent[0] == first_sent || pk_tx_position[0] != 0) begin
      @(negedge core_clk);
    end
    pk_reset_after_words[0] = 4;
    pk_reset_request[0] = 1;
    while (pk_reset_request[0]) begin
      @(negedge core_clk);
    end
    wait_links_up(3000, "held slots");
    wait_cycles(100);
    if (pk_last_init_credit[0] != 14 || !pk_last_init_seen[0]) begin
      fail($sformatf("link 0: INIT after clearing with 2 slots held carries credit %0d seen %0d, expected 14 and 1",
                     pk_last_init_credit[0], pk_last_init_seen[0]));
    end
    if (pk_credits[0] != 14) begin
      fail($sformatf("link 0: partner holds %0d credits with 2 slots held, expected 14", pk_credits[0]));
    end
    host_ready_permille[0] = 1000;
    sb_settle(0);
    wait_delivered(4000, "held slots drained");
    wait_cycles(400);
    if (pk_credits[0] != 16) begin
      fail($sformatf("link 0: partner holds %0d credits after the held slots drained, expected 16",
                     pk_credits[0]));
    end
    timer_replays = pk_stat_timer_replays[0];
    for (int p = 0; p < 16; p++) begin
      link_packet(0, 4 + p % 4, 6);
    end
    wait_delivered(4000, "16 packets after clearing");
    if (pk_stat_timer_replays[0] != timer_replays) begin
      fail("link 0: a packet sent with a credit after the clearing was dropped");
    end
  endtask

  task automatic run_partner_faults();
    int delivered_before [HOSTS];
    held_slot_probe();
    for (int h = 0; h < HOSTS; h++) begin
      host_valid_permille[h] = 950;
      host_ready_permille[h] = 1000;
    end

    // each partner in turn resets after four words of a packet
    for (int k = 0; k < LINKS; k++) begin
      background_traffic(2, 30);
      wait_cycles(150);
      sb_disturb(k, 1, 1);
      pk_reset_after_words[k] = 4;
      pk_reset_request[k] = 1;
      while (pk_reset_request[k]) begin
        @(negedge core_clk);
      end
      $display("partner %0d reset in mid-packet at cycle %0d", k, core_cycle);
      wait_cycles(60);
      dst_disturbed[k] = 0;
      for (int h = 0; h < HOSTS; h++) begin
        host_message(h, k, 12);
      end
      settle_links(300, "partner reset");
    end
    wait_delivered(30000, "partner resets");

    // every partner falls silent after five words of a packet bound for its own host port, which
    // another host also feeds; once the staging has drained, each output must still move. A packet
    // for a host starts towards the crossbar on its fourth stored word, so a shorter packet would
    // hold no output and the receive timeout would go unchecked.
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < 10; p++) begin
        link_packet(k, 4 + k, 6);
      end
      for (int p = 0; p < 150; p++) begin
        host_message((k + 1) % 4, 4 + k, 6);
      end
      pk_silent_cycles[k] = 1000;
      pk_silent_after_words[k] = 5;
    end
    while (pk_silent_cycles[0] != 0 || pk_silent_cycles[1] != 0 || pk_silent_cycles[2] != 0
           || pk_silent_cycles[3] != 0) begin
      @(negedge core_clk);
    end
    wait_cycles(700);
    for (int h = 0; h < HOSTS; h++) begin
      delivered_before[h] = delivered_at[4 + h];
    end
    wait_cycles(400);
    for (int h = 0; h < HOSTS; h++) begin
      $display("host %0d took %0d packets while partner %0d was silent in mid-packet", h,
               delivered_at[4 + h] - delivered_before[h], h);
      if (delivered_at[4 + h] - delivered_before[h] < 20) begin
        fail($sformatf("host %0d output stalled behind the packet that silent partner %0d left open", h, h));
      end
    end
    wait_delivered(40000, "partner faults");
    check_credit_conservation("partner faults");
  endtask

  // run: a stopped region with traffic addressed to it (R6), a stopped link reset (R8)

  task automatic run_region_stop();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] data;
    int accepts;
    real rates [$];
    int dropped;
    for (int h = 0; h < HOSTS; h++) begin
      host_in_cycle[h].delete();
    end

    // stop host 2: disable, discard, gate
    host_pause[2] = 1;
    reg_write(12'h008, 32'hB);
    host_enabled[2] = 1'b0;
    reg_write(12'h010, 32'h40);
    reg_write(12'h00C, 32'h1BF);
    reg_read(12'h058, drops_before);

    // traffic to host 2 while it is stopped; the other ports run at their rates
    dropped = 0;
    for (int round = 0; round < 12; round++) begin
      for (int h = 0; h < HOSTS; h++) begin
        if (h != 2) begin
          host_message(h, (h == 0) ? 5 : (h == 1) ? 7 : 4, 36);
          host_message(h, 6, 6);
          sb_set_fate(sb_count - 1, FATE_DROP);
          dropped++;
        end
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < 60; p++) begin
        link_packet(k, (k + 1) % 4, 6);
      end
      link_packet(k, 6, 3);
      sb_set_fate(sb_count - 1, FATE_DROP);
      dropped++;
    end
    host_message(2, 4, 12);
    host_pause[2] = 0;
    accepts = host_in_accepts[2];
    wait_delivered_but(2, 30000, "stopped host");
    for (int h = 0; h < HOSTS; h++) begin
      if (h != 2) begin
        rates.push_back(rate(host_in_cycle[h], 10, 60));
        $display("host %0d: in %0.2f core cycles per packet while host 2 is stopped", h,
                 rate(host_in_cycle[h], 10, 60));
      end
    end
    if (worst(rates) > 9.0) begin
      fail($sformatf("running host ports slowed to %0.2f cycles per packet behind a stopped region",
                     worst(rates)));
    end
    if (host_in_accepts[2] != accepts) begin
      fail("host 2 accepted beats while disabled");
    end
    wait_cycles(100);
    reg_read(12'h058, drops_after);
    if (drops_after - drops_before != 32'(dropped)) begin
      fail($sformatf("DROP_COUNT6 grew by %0d, expected %0d", drops_after - drops_before, dropped));
    end
    for (int port = 0; port < 8; port++) begin
      if (port != 6) begin
        reg_expect(12'h040 + 12'(4 * port), 32'h0, "drop counter of a running output");
      end
    end

    // restart in the reverse order; the queued message and new traffic reach host 2
    reg_write(12'h00C, 32'h1FF);
    reg_write(12'h010, 32'h00);
    host_enabled[2] = 1'b1;
    reg_write(12'h008, 32'hF);
    host_message(0, 6, 30);
    link_packet(1, 6, 6);
    wait_delivered(20000, "restarted host");

    // stop link 2 while its partner keeps sending, reset both its link domains, restart
    sb_disturb(2, 1, 1);
    for (int p = 0; p < 200; p++) begin
      link_packet(2, 4 + p % 4, 6);
    end
    wait_cycles(300);
    reg_write(12'h004, 32'hB);
    wait_cycles(30);
    pk_idle_required[2] = 1;
    reg_write(12'h010, 32'h04);
    reg_write(12'h00C, 32'h1FB);
    reg_read(12'h048, drops_before);
    for (int h = 0; h < HOSTS; h++) begin
      host_message(h, 2, 6);
      sb_set_fate(sb_count - 1, FATE_DROP);
    end
    wait_cycles(400);
    reg_read(12'h018, data);
    if (data[3:0] !== 4'hB) begin
      fail($sformatf("STATUS reads %h with link 2 disabled", data));
    end
    pulse_rx_reset(2, 4);
    pulse_tx_reset(2, 4);
    wait_cycles(200);
    reg_read(12'h048, drops_after);
    if (drops_after - drops_before != 32'd4) begin
      fail($sformatf("DROP_COUNT2 grew by %0d, expected 4", drops_after - drops_before));
    end
    reg_write(12'h00C, 32'h1FF);
    reg_write(12'h010, 32'h00);
    pk_idle_required[2] = 0;
    pk_expect_init_first[2] = 1;
    start_quiet(2);
    reg_write(12'h004, 32'hF);
    settle_links(400, "link 2 restart");
    for (int h = 0; h < HOSTS; h++) begin
      host_message(h, 2, 12);
    end
    for (int p = 0; p < 20; p++) begin
      link_packet(2, 4 + p % 4, 6);
    end
    wait_delivered(40000, "restarted link");
    reg_read(12'h018, data);
    if (data[3:0] !== 4'hF) begin
      fail($sformatf("STATUS reads %h with every link up", data));
    end
    check_credit_conservation("region stop");
  endtask

  // run: a stopped host with packets queued for it at another host port (R6 with queues)

  task automatic run_region_stop_queued();
    logic [31:0] drops_before;
    logic [31:0] drops;
    int delivered_before;
    int closed_before;
    int closed;
    int discard_cycle;
    int drained;
    int host_packets;

    reg_read(12'h05C, drops_before);
    delivered_before = delivered_at[7];
    block_host_output(3, FATE_LOSSY, "stopped host with queues");

    // host 0 sends only to host 3, so that its queue for output 7 takes nearly all 64 slots
    closed_before = host_in_packets[0];
    host_packets = 84;
    for (int m = 0; m < host_packets / 6; m++) begin
      host_message(0, 7, 36);
    end
    for (int index = sb_count - host_packets; index < sb_count; index++) begin
      sb_set_fate(index, FATE_DROP);
    end
    wait_in_port_stopped(0, closed_before, "host 0 toward a full host 3", closed);

    // stop host 3: disable, discard, gate. Output 7 then reads clear, so every packet waiting
    // for it leaves at the output's pace of one per 9 core cycles or less, and is dropped.
    reg_write(12'h008, 32'h7);
    host_enabled[3] = 1'b0;
    reg_write(12'h010, 32'h80);
    discard_cycle = core_cycle;
    reg_write(12'h00C, 32'h17F);
    drops = drops_before;
    while (16'(drops - drops_before) < 16'(host_packets + 8) && core_cycle - discard_cycle < 3000) begin
      reg_read(12'h05C, drops);
    end
    drained = core_cycle - discard_cycle;
    $display("stopped host with queues: DROP_COUNT7 grew by %0d within %0d core cycles of the discard",
             16'(drops - drops_before), drained);
    if (16'(drops - drops_before) != 16'(host_packets + 8) || drained > (host_packets + 8) * 9 + 100) begin
      fail($sformatf("stopped host with queues: %0d of %0d packets dropped after %0d core cycles, at most %0d allowed",
                     16'(drops - drops_before), host_packets + 8, drained, (host_packets + 8) * 9 + 100));
    end

    // host 0's slots are all free again: its queue for a full host 2 fills as far as before
    block_host_output(2, FATE_DELIVER, "host 0 after the drops");
    closed_before = host_in_packets[0];
    for (int m = 0; m < 11; m++) begin
      host_message(0, 6, 36);
    end
    wait_in_port_stopped(0, closed_before, "host 0 after the drops", closed);
    host_ready_permille[2] = 1000;
    wait_delivered(20000, "host 0 after the drops");

    // restart in the reverse order; host 3 gives out the 64 packets that it held
    reg_write(12'h00C, 32'h1FF);
    reg_write(12'h010, 32'h00);
    host_enabled[3] = 1'b1;
    reg_write(12'h008, 32'hF);
    host_ready_permille[3] = 1000;
    wait_cycles(64 * 9 + 300);
    reg_read(12'h05C, drops);
    if (delivered_at[7] - delivered_before != 64 || 16'(drops - drops_before) != 16'(host_packets + 8)) begin
      fail($sformatf("stopped host with queues: host 3 gave out %0d packets and %0d were dropped, expected 64 and %0d",
                     delivered_at[7] - delivered_before, 16'(drops - drops_before), host_packets + 8));
    end
    wait_delivered(20000, "stopped host with queues");
  endtask

  `include "region_stop_runs.svh"

  // run: register accesses and collisions

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] resp;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    int read_cycle;
    int write_cycle;
    logic [63:0] value;
    logic [63:0] previous;
    int first_sent [LINKS];

    // reset values and unmapped offsets from the model
    foreach (register_address[i]) begin
      axi_read(12'(register_address[i]), data, resp);
      if (data !== register_value[i] || resp !== register_resp[i]) begin
        fail($sformatf("register %h reads %h / %b, model %h / %b", register_address[i], data, resp,
                       register_value[i], register_resp[i]));
      end
    end
    reg_read(12'h018, data);
    if (data[3:0] !== 4'hF) begin
      fail($sformatf("STATUS reads %h with every link up", data));
    end

    // writes: unmapped gets SLVERR, read-only is ignored, strobes select bytes
    axi_write(12'h01C, 32'hFFFF_FFFF, 4'hF, resp);
    if (resp !== 2'b10) begin
      fail($sformatf("write to unmapped 01C answered %b", resp));
    end
    axi_write(12'hFFC, 32'h1, 4'hF, resp);
    if (resp !== 2'b10) begin
      fail($sformatf("write to unmapped FFC answered %b", resp));
    end
    axi_write(12'h000, 32'h0, 4'hF, resp);
    if (resp !== 2'b00) begin
      fail($sformatf("write to ID answered %b", resp));
    end
    reg_expect(12'h000, 32'h434E_0001, "ID after a write");
    axi_write(12'h180, 32'h0, 4'hF, resp);
    if (resp !== 2'b00) begin
      fail($sformatf("write to TIMER_LO answered %b", resp));
    end
    reg_write(12'h014, 32'h1234_5678);
    reg_expect(12'h014, 32'h0000_5678, "REPLAY_TIMEOUT keeps 16 bits");
    axi_write(12'h014, 32'hAAAA_AA9A, 4'b0010, resp);
    reg_expect(12'h014, 32'h0000_AA78, "byte strobe on REPLAY_TIMEOUT");
    axi_write(12'h014, 32'h0000_0400, 4'b0011, resp);
    reg_expect(12'h014, 32'h0000_0400, "REPLAY_TIMEOUT restored");
    reg_write(12'h010, 32'hFFFF_FF00);
    reg_expect(12'h010, 32'h0, "DISCARD keeps 8 bits");

    // a read and a write meeting on one address: the read returns the value before the write
    axi_access(1, 12'h014, 1, 12'h014, 32'h0000_0123, 4'hF, read_data, read_resp, write_resp, read_cycle,
               write_cycle);
    if (read_cycle == write_cycle) begin
      if (read_data !== 32'h0000_0400) begin
        fail($sformatf("read in the cycle of a write returned %h, expected the old 0400", read_data));
      end
    end else if (read_cycle > write_cycle && read_data !== 32'h0000_0123) begin
      fail($sformatf("read after a write returned %h", read_data));
    end else if (read_cycle < write_cycle && read_data !== 32'h0000_0400) begin
      fail($sformatf("read before a write returned %h", read_data));
    end
    $display("read and write handshaken %0s", (read_cycle == write_cycle) ? "in one cycle" : "apart");
    reg_expect(12'h014, 32'h0000_0123, "write that met a read");
    axi_access(1, 12'h00C, 1, 12'h010, 32'h0, 4'hF, read_data, read_resp, write_resp, read_cycle,
               write_cycle);
    if (read_data !== 32'h1FF || read_resp !== 2'b00 || write_resp !== 2'b00) begin
      fail($sformatf("read of CLOCK_ENABLE beside a write gave %h / %b / %b", read_data, read_resp,
                     write_resp));
    end
    axi_access(1, 12'h7F0, 1, 12'h014, 32'h0000_0400, 4'hF, read_data, read_resp, write_resp, read_cycle,
               write_cycle);
    if (read_data !== 32'h0 || read_resp !== 2'b10 || write_resp !== 2'b00) begin
      fail($sformatf("unmapped read beside a write gave %h / %b, write %b", read_data, read_resp,
                     write_resp));
    end

    // counters while they count: the timer advances by the cycles between reads
    counter_read(12'h180, previous);
    for (int i = 0; i < 4; i++) begin
      int cycle_before;
      cycle_before = core_cycle;
      counter_read(12'h180, value);
      if (value <= previous || value - previous > 64'(core_cycle - cycle_before + 40)
          || value - previous + 64'd40 < 64'(core_cycle - cycle_before)) begin
        fail($sformatf("TIMER went from %0d to %0d across %0d core cycles", previous, value,
                       core_cycle - cycle_before));
      end
      previous = value;
    end

    // byte counters against the partners' counts, read during and after traffic
    for (int k = 0; k < LINKS; k++) begin
      first_sent[k] = pk_stat_first_sent[k];
    end
    background_traffic(6, 40);
    previous = 0;
    repeat (6) begin
      counter_read(12'h108, value);
      if (value < previous || value[5:0] != 0) begin
        fail($sformatf("LINK0_TX_BYTES went from %0d to %0d", previous, value));
      end
      previous = value;
    end
    wait_delivered(30000, "register traffic");
    wait_cycles(300);
    for (int k = 0; k < LINKS; k++) begin
      counter_read(12'h100 + 12'(16 * k), value);
      if (value != 64'(64 * pk_stat_first_sent[k])) begin
        fail($sformatf("LINK%0d_RX_BYTES is %0d, expected %0d", k, value, 64 * pk_stat_first_sent[k]));
      end
      counter_read(12'h108 + 12'(16 * k), value);
      if (value != 64'(64 * pk_stat_trailers[k])) begin
        fail($sformatf("LINK%0d_TX_BYTES is %0d, expected %0d", k, value, 64 * pk_stat_trailers[k]));
      end
    end

    // every output discards while its DISCARD bit is set, and counts what it drops
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      reg_read(12'h040 + 12'(4 * port), drops_before);
      reg_write(12'h010, 32'(1 << port));
      host_message((port + 1) % 4, port, 12);
      sb_set_fate(sb_count - 1, FATE_DROP);
      sb_set_fate(sb_count - 2, FATE_DROP);
      link_packet((port + 2) % 4, port, 5);
      sb_set_fate(sb_count - 1, FATE_DROP);
      wait_cycles(300);
      reg_write(12'h010, 32'h0);
      reg_read(12'h040 + 12'(4 * port), drops_after);
      if (drops_after - drops_before != 32'd3) begin
        fail($sformatf("DROP_COUNT%0d grew by %0d, expected 3", port, drops_after - drops_before));
      end
      host_message((port + 1) % 4, port, 6);
    end
    wait_delivered(20000, "after discard");

    // HOST_ENABLE cleared in mid-message holds the message, which continues when set again
    host_message(0, 5, 120);
    while (host_message_beats[0] < 30) begin
      @(negedge core_clk);
    end
    reg_write(12'h008, 32'hE);
    host_enabled[0] = 1'b0;
    wait_cycles(20);
    begin
      int accepts;
      accepts = host_in_accepts[0];
      wait_cycles(300);
      if (host_in_accepts[0] != accepts) begin
        fail("host 0 accepted beats while HOST_ENABLE[0] was 0");
      end
    end
    host_enabled[0] = 1'b1;
    reg_write(12'h008, 32'hF);
    wait_delivered(20000, "message across HOST_ENABLE");

    // the timer stops with the crossbar and registers region, and reads hold its last value
    begin
      logic [31:0] before_stop;
      logic [31:0] stopped_first;
      logic [31:0] stopped_second;
      wait_cycles(100);
      reg_read(12'h180, before_stop);
      reg_expect(12'h000, 32'h434E_0001, "ID before the crossbar region stops");
      reg_write(12'h00C, 32'h0FF);
      wait_cycles(20);
      reg_read(12'h180, stopped_first);
      wait_cycles(200);
      reg_read(12'h180, stopped_second);
      $display("TIMER_LO %0d before the stop, %0d and %0d while stopped", before_stop, stopped_first,
               stopped_second);
      if (stopped_first !== stopped_second) begin
        fail($sformatf("TIMER_LO moved from %0d to %0d with CLOCK_ENABLE[8] clear", stopped_first,
                       stopped_second));
      end
      if (stopped_first < before_stop || stopped_first - before_stop > 32'd100) begin
        fail($sformatf("TIMER_LO reads %0d with CLOCK_ENABLE[8] clear, %0d just before the stop",
                       stopped_first, before_stop));
      end
      reg_expect(12'h00C, 32'h0FF, "CLOCK_ENABLE while the crossbar region is stopped");
      reg_write(12'h00C, 32'h1FF);
      wait_cycles(100);
      reg_read(12'h180, data);
      if (data - before_stop < 32'd100 || data - before_stop > 32'd250) begin
        fail($sformatf("TIMER_LO went from %0d before the stop to %0d after the restart", before_stop, data));
      end
    end

    // an idle link with its region clock stopped sends no keepalive ACK, and carries on without
    // INIT once its CLOCK_ENABLE bit is set again
    for (int k = 0; k < LINKS; k++) begin
      int acks;
      reg_write(12'h00C, 32'h1FF & ~(32'h1 << k));
      wait_cycles(60);
      acks = pk_stat_acks_received[k];
      wait_cycles(600);
      if (pk_stat_acks_received[k] != acks) begin
        fail($sformatf("link %0d sent %0d ACK words with CLOCK_ENABLE[%0d] clear", k,
                       pk_stat_acks_received[k] - acks, k));
      end
      reg_write(12'h00C, 32'h1FF);
      acks = pk_stat_acks_received[k];
      wait_cycles(400);
      if (pk_stat_acks_received[k] == acks) begin
        fail($sformatf("link %0d sent no keepalive ACK after its clock restarted", k));
      end
    end

    // stray body words are dropped before the receive FIFO. With link 0's region clock stopped,
    // two packets with 8 stray words between them fill exactly the 16 entries of the FIFO, and
    // both must arrive once the clock runs again, with no replay. The partner sends no ACK
    // word meanwhile, so nothing else takes an entry.
    begin
      int replays;
      int second;
      int waited;
      pk_mute_ack[0] = 1;
      wait_cycles(20);
      reg_write(12'h00C, 32'h1FE);
      wait_cycles(60);
      replays = pk_stat_replays_sent[0];
      pk_stray_words[0] = 8;
      link_packet(0, 4, 6);
      link_packet(0, 5, 6);
      second = sb_count - 1;
      wait_cycles(60);
      reg_write(12'h00C, 32'h1FF);
      waited = 0;
      while (!sb_delivered[second] && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      if (!sb_delivered[second] || pk_stat_replays_sent[0] != replays) begin
        fail($sformatf("link 0: a packet sent with stray words while its clock was stopped was %0s",
                       sb_delivered[second] ? "resent" : "not delivered within 300 core cycles of the restart"));
      end else begin
        $display("link 0: packets sent while its clock was stopped arrived %0d core cycles after the restart",
                 waited);
      end
      pk_mute_ack[0] = 0;
    end

    host_message(1, 6, 12);
    link_packet(2, 7, 6);
    for (int k = 0; k < LINKS; k++) begin
      link_packet(k, (k + 1) % 4, 6);
    end
    wait_delivered(20000, "traffic after the crossbar restart");
    check_no_link_errors("registers");
  endtask

  // run: host in-port rules from the reference vectors

  task automatic run_host_rules();
    host_valid_permille[0] = 700;
    host_ready_permille[1] = 600;
    host_directed[1] = 1;
    foreach (rule_beats[i]) begin
      host_beats[0].push_back(rule_beats[i]);
    end
    foreach (rule_expect[i]) begin
      host_expect[1].push_back(rule_expect[i]);
    end
    begin
      int waited;
      waited = 0;
      while ((host_expect[1].size() > 0 || host_beats[0].size() > 0) && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    wait_cycles(200);
    if (host_expect[1].size() != 0) begin
      fail($sformatf("host rules: %0d expected out beats never came", host_expect[1].size()));
    end
    $display("host rules: %0d beats in, %0d beats out compared", rule_beats.size(), rule_expect.size());
    host_directed[1] = 0;
  endtask

  // run: random traffic with back-pressure and a faulty channel

  task automatic run_random();
    // seeds above 2 draw heavy back-pressure and short messages
    bit heavy;
    heavy = seed > 2;
    for (int h = 0; h < HOSTS; h++) begin
      host_valid_permille[h] = heavy ? random_range(200, 600) : random_range(500, 1000);
      host_ready_permille[h] = heavy ? random_range(150, 500) : random_range(400, 1000);
    end
    for (int k = 0; k < LINKS; k++) begin
      pk_drain_max[k] = random_range(0, 40);
      pk_gap_period[k] = random_range(0, 5);
      pk_tx_corrupt[k] = 5;
      pk_rx_corrupt[k] = 5;
      pk_tx_drop[k] = 3;
      pk_rx_drop[k] = 3;
      pk_control_corrupt[k] = 5;
      pk_tx_extra[k] = 5;
    end
    random_traffic(heavy ? 80 : 40, 120, heavy ? 8 : 30);
    wait_cycles(3000);
    for (int k = 0; k < LINKS; k++) begin
      pk_tx_corrupt[k] = 0;
      pk_rx_corrupt[k] = 0;
      pk_tx_drop[k] = 0;
      pk_rx_drop[k] = 0;
      pk_control_corrupt[k] = 0;
      pk_tx_extra[k] = 0;
    end
    wait_delivered(80000, "random");
    check_credit_conservation("random");
  endtask

  // run selection, watchdog and verdict

  string test_name;
  int    seed;
  real   watchdog_ns;

  initial begin
    error_count = 0;
    core_cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 200000.0;
    end
    random_seed(seed);
    knobs_default();
    for (int k = 0; k < LINKS; k++) begin
      pk_trace[k] = $test$plusargs($sformatf("trace_link%0d", k));
    end
    sb_clear();
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);
    check_vectors();
    initial_reset();

    // a run may name several tests, separated by commas, which follow each other
    begin
      int start;
      start = 0;
      for (int position = 0; position <= test_name.len(); position++) begin
        if (position == test_name.len() || test_name.getc(position) == ",") begin
          if (start > 0) begin
            traffic_knobs_default();
          end
          run_test(test_name.substr(start, position - 1));
          start = position + 1;
        end
      end
    end

    wait_delivered(40000, "end of run");
    sb_final_check();
    $display("%0d packets checked, %0d lost where loss is allowed", sb_count, lost_count);
    for (int k = 0; k < LINKS; k++) begin
      $display("partner %0d: sent %0d (+%0d replays, %0d on its timer), %0d acknowledged, took %0d good and %0d nullified, NAKs in %0d out %0d, restarts by the design %0d",
               k, pk_stat_first_sent[k], pk_stat_replays_sent[k], pk_stat_timer_replays[k], pk_stat_acked[k],
               pk_stat_good[k], pk_stat_inverted[k], pk_stat_naks_received[k], pk_stat_naks_sent[k],
               pk_stat_reinit[k]);
    end
    for (int h = 0; h < HOSTS; h++) begin
      $display("host %0d: %0d packets in, %0d out", h, host_in_packets[h], delivered_at[4 + h]);
    end
    finish_run();
  end

  // host stream rates and link gaps as at the start of a run
  function automatic void traffic_knobs_default();
    for (int h = 0; h < HOSTS; h++) begin
      host_valid_permille[h] = 1000;
      host_ready_permille[h] = 1000;
      host_pause[h] = 0;
      host_pause_at_message[h] = 0;
      host_directed[h] = 0;
    end
    for (int k = 0; k < LINKS; k++) begin
      pk_gap_period[k] = 0;
      pk_gap_cycles[k] = 1;
    end
  endfunction

  task automatic run_test(input string name);
    if (name != test_name) begin
      $display("test %s", name);
    end
    case (name)
      "workload": run_workload();
      "errors": run_errors();
      "host_mix": run_host_mix();
      "busy_output": run_busy_output();
      "busy_output_quiet": run_busy_output_quiet();
      "link_behind_host": run_link_behind_host();
      "saturated_output": run_saturated_output();
      "link_to_host": run_link_to_host();
      "core_reset": run_core_reset();
      "queue_reset": run_queue_reset();
      "full_every_host": run_full_every_host();
      "link_resets": run_link_resets();
      "partner_faults": run_partner_faults();
      "region_stop": run_region_stop();
      "region_stop_queued": run_region_stop_queued();
      "region_stop_waiting": run_region_stop_waiting();
      "region_stop_link_waiting": run_region_stop_link_waiting();
      "region_stop_out_busy": run_region_stop_out_busy();
      "region_stop_unacked": run_region_stop_unacked();
      "region_stop_crossbar": run_region_stop_crossbar();
      "region_stop_crossbar_running": run_region_stop_crossbar_running();
      "registers": run_registers();
      "host_rules": run_host_rules();
      "random": run_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
    wait_delivered(40000, $sformatf("end of %s", name));
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $error("BENCH FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
