module cardston_nic (
  input  logic        core_clk,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        tx_clk0,
  input  logic        tx_clk1,
  input  logic        tx_clk2,
  input  logic        tx_clk3,
  input  logic        core_rst_n,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic        tx_rst_n0,
  input  logic        tx_rst_n1,
  input  logic        tx_rst_n2,
  input  logic        tx_rst_n3,
  output logic        cfg_clk_out,
  input  logic [63:0] link0_rx_data,
  input  logic [1:0]  link0_rx_type,
  output logic [63:0] link0_tx_data,
  output logic [1:0]  link0_tx_type,
  input  logic [63:0] link1_rx_data,
  input  logic [1:0]  link1_rx_type,
  output logic [63:0] link1_tx_data,
  output logic [1:0]  link1_tx_type,
  input  logic [63:0] link2_rx_data,
  input  logic [1:0]  link2_rx_type,
  output logic [63:0] link2_tx_data,
  output logic [1:0]  link2_tx_type,
  input  logic [63:0] link3_rx_data,
  input  logic [1:0]  link3_rx_type,
  output logic [63:0] link3_tx_data,
  output logic [1:0]  link3_tx_type,
  input  logic [63:0] host0_in_data,
  input  logic        host0_in_valid,
  input  logic        host0_in_first,
  input  logic        host0_in_last,
  output logic        host0_in_ready,
  output logic [63:0] host0_out_data,
  output logic        host0_out_valid,
  output logic        host0_out_first,
  output logic        host0_out_last,
  input  logic        host0_out_ready,
  input  logic [63:0] host1_in_data,
  input  logic        host1_in_valid,
  input  logic        host1_in_first,
  input  logic        host1_in_last,
  output logic        host1_in_ready,
  output logic [63:0] host1_out_data,
  output logic        host1_out_valid,
  output logic        host1_out_first,
  output logic        host1_out_last,
  input  logic        host1_out_ready,
  input  logic [63:0] host2_in_data,
  input  logic        host2_in_valid,
  input  logic        host2_in_first,
  input  logic        host2_in_last,
  output logic        host2_in_ready,
  output logic [63:0] host2_out_data,
  output logic        host2_out_valid,
  output logic        host2_out_first,
  output logic        host2_out_last,
  input  logic        host2_out_ready,
  input  logic [63:0] host3_in_data,
  input  logic        host3_in_valid,
  input  logic        host3_in_first,
  input  logic        host3_in_last,
  output logic        host3_in_ready,
  output logic [63:0] host3_out_data,
  output logic        host3_out_valid,
  output logic        host3_out_first,
  output logic        host3_out_last,
  input  logic        host3_out_ready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  logic [8:0]       region_clk;
  logic             cfg_clk;
  logic             cfg_rst_n;
  logic             xbar_clk;

  logic [3:0]       rx_clk;
  logic [3:0]       tx_clk;
  logic [3:0]       rx_rst_n;
  logic [3:0]       tx_rst_n;
  logic [3:0][63:0] rx_data;
  logic [3:0][1:0]  rx_type;
  logic [3:0][63:0] tx_data;
  logic [3:0][1:0]  tx_type;

  logic [3:0][63:0] host_in_data;
  logic [3:0]       host_in_valid;
  logic [3:0]       host_in_first;
  logic [3:0]       host_in_last;
  logic [3:0]       host_in_ready;
  logic [3:0][63:0] host_out_data;
  logic [3:0]       host_out_valid;
  logic [3:0]       host_out_first;
  logic [3:0]       host_out_last;
  logic [3:0]       host_out_ready;

  logic [7:0]       xbar_in_valid;
  logic [7:0][63:0] xbar_in_data;
  logic [7:0]       xbar_in_bad;
  logic [7:0]       xbar_in_credit;
  logic [7:0]       xbar_out_valid;
  logic [7:0][63:0] xbar_out_data;
  logic [7:0]       xbar_out_bad;
  logic [7:0]       xbar_out_credit;
  logic [7:0]       xbar_drop;

  logic [3:0]       stat_link_up;
  logic [3:0]       stat_rx_packet;
  logic [3:0]       stat_tx_packet;

  logic [3:0]       link_enable;
  logic [3:0]       host_enable;
  logic [8:0]       clock_enable;
  logic [7:0]       discard;
  logic [15:0]      replay_timeout;

  logic [3:0]       link_enable_core;
  logic [3:0][15:0] replay_timeout_core;
  logic [3:0]       host_enable_core;
  logic [7:0]       discard_core;

  logic [15:0]      link_scan_out;

  logic [8:0]       region_stop;
  logic [8:0]       region_parked;
  logic [8:0]       region_stopped;
  logic [3:0]       link_stop;

  // port bundles
  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign tx_clk = {tx_clk3, tx_clk2, tx_clk1, tx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign tx_rst_n = {tx_rst_n3, tx_rst_n2, tx_rst_n1, tx_rst_n0};
  assign rx_data = {link3_rx_data, link2_rx_data, link1_rx_data, link0_rx_data};
  assign rx_type = {link3_rx_type, link2_rx_type, link1_rx_type, link0_rx_type};
  assign {link3_tx_data, link2_tx_data, link1_tx_data, link0_tx_data} = tx_data;
  assign {link3_tx_type, link2_tx_type, link1_tx_type, link0_tx_type} = tx_type;

  assign host_in_data = {host3_in_data, host2_in_data, host1_in_data, host0_in_data};
  assign host_in_valid = {host3_in_valid, host2_in_valid, host1_in_valid, host0_in_valid};
  assign host_in_first = {host3_in_first, host2_in_first, host1_in_first, host0_in_first};
  assign host_in_last = {host3_in_last, host2_in_last, host1_in_last, host0_in_last};
  assign {host3_in_ready, host2_in_ready, host1_in_ready, host0_in_ready} = host_in_ready;
  assign {host3_out_data, host2_out_data, host1_out_data, host0_out_data} = host_out_data;
  assign {host3_out_valid, host2_out_valid, host1_out_valid, host0_out_valid} = host_out_valid;
  assign {host3_out_first, host2_out_first, host1_out_first, host0_out_first} = host_out_first;
  assign {host3_out_last, host2_out_last, host1_out_last, host0_out_last} = host_out_last;
  assign host_out_ready = {host3_out_ready, host2_out_ready, host1_out_ready, host0_out_ready};

  // clocks
  clock_ctrl u_clock (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .tx_rst_n       (tx_rst_n),
    .scan_en        (scan_en),
    .clock_enable   (clock_enable),
    .region_parked  (region_parked),
    .region_stop    (region_stop),
    .region_stopped (region_stopped),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .region_clk     (region_clk)
  );

  assign xbar_clk = region_clk[8];
  assign cfg_clk_out = cfg_clk;

  // a stop of the crossbar region holds the packet starts of every port, so that none is sent
  // to a crossbar input once its clock has stopped
  assign link_stop = region_stop[3:0] | {4{region_stop[8]}};

  // configuration retimed on core_clk before it reaches the partitions and ports
  always_ff @(posedge xbar_clk) begin
    link_enable_core <= link_enable;
    host_enable_core <= host_enable;
    discard_core <= discard;
    for (int k = 0; k < 4; k++) begin
      replay_timeout_core[k] <= replay_timeout;
    end
  end

  // link partitions, crossbar ports 0 to 3
  link_port u_link0 (
    .core_clk           (region_clk[0]),
    .rx_clk             (rx_clk[0]),
    .tx_clk             (tx_clk[0]),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n[0]),
    .tx_rst_n           (tx_rst_n[0]),
    .rx_data            (rx_data[0]),
    .rx_type            (rx_type[0]),
    .tx_data            (tx_data[0]),
    .tx_type            (tx_type[0]),
    .to_xbar_valid      (xbar_in_valid[0]),
    .to_xbar_data       (xbar_in_data[0]),
    .to_xbar_bad        (xbar_in_bad[0]),
    .to_xbar_credit     (xbar_in_credit[0]),
    .from_xbar_valid    (xbar_out_valid[0]),
    .from_xbar_data     (xbar_out_data[0]),
    .from_xbar_bad      (xbar_out_bad[0]),
    .from_xbar_credit   (xbar_out_credit[0]),
    .cfg_link_enable    (link_enable_core[0]),
    .cfg_replay_timeout (replay_timeout_core[0]),
    .cfg_stop           (link_stop[0]),
    .stat_parked        (region_parked[0]),
    .stat_link_up       (stat_link_up[0]),
    .stat_rx_packet     (stat_rx_packet[0]),
    .stat_tx_packet     (stat_tx_packet[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (link_scan_out[3:0])
  );

  link_port u_link1 (
    .core_clk           (region_clk[1]),
    .rx_clk             (rx_clk[1]),
    .tx_clk             (tx_clk[1]),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n[1]),
    .tx_rst_n           (tx_rst_n[1]),
    .rx_data            (rx_data[1]),
    .rx_type            (rx_type[1]),
    .tx_data            (tx_data[1]),
    .tx_type            (tx_type[1]),
    .to_xbar_valid      (xbar_in_valid[1]),
    .to_xbar_data       (xbar_in_data[1]),
    .to_xbar_bad        (xbar_in_bad[1]),
    .to_xbar_credit     (xbar_in_credit[1]),
    .from_xbar_valid    (xbar_out_valid[1]),
    .from_xbar_data     (xbar_out_data[1]),
    .from_xbar_bad      (xbar_out_bad[1]),
    .from_xbar_credit   (xbar_out_credit[1]),
    .cfg_link_enable    (link_enable_core[1]),
    .cfg_replay_timeout (replay_timeout_core[1]),
    .cfg_stop           (link_stop[1]),
    .stat_parked        (region_parked[1]),
    .stat_link_up       (stat_link_up[1]),
    .stat_rx_packet     (stat_rx_packet[1]),
    .stat_tx_packet     (stat_tx_packet[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (link_scan_out[7:4])
  );

  link_port u_link2 (
    .core_clk           (region_clk[2]),
    .rx_clk             (rx_clk[2]),
    .tx_clk             (tx_clk[2]),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n[2]),
    .tx_rst_n           (tx_rst_n[2]),
    .rx_data            (rx_data[2]),
    .rx_type            (rx_type[2]),
    .tx_data            (tx_data[2]),
    .tx_type            (tx_type[2]),
    .to_xbar_valid      (xbar_in_valid[2]),
    .to_xbar_data       (xbar_in_data[2]),
    .to_xbar_bad        (xbar_in_bad[2]),
    .to_xbar_credit     (xbar_in_credit[2]),
    .from_xbar_valid    (xbar_out_valid[2]),
    .from_xbar_data     (xbar_out_data[2]),
    .from_xbar_bad      (xbar_out_bad[2]),
    .from_xbar_credit   (xbar_out_credit[2]),
    .cfg_link_enable    (link_enable_core[2]),
    .cfg_replay_timeout (replay_timeout_core[2]),
    .cfg_stop           (link_stop[2]),
    .stat_parked        (region_parked[2]),
    .stat_link_up       (stat_link_up[2]),
    .stat_rx_packet     (stat_rx_packet[2]),
    .stat_tx_packet     (stat_tx_packet[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (link_scan_out[11:8])
  );

  link_port u_link3 (
    .core_clk           (region_clk[3]),
    .rx_clk             (rx_clk[3]),
    .tx_clk             (tx_clk[3]),
    .core_rst_n         (core_rst_n),
    .rx_rst_n           (rx_rst_n[3]),
    .tx_rst_n           (tx_rst_n[3]),
    .rx_data            (rx_data[3]),
    .rx_type            (rx_type[3]),
    .tx_data            (tx_data[3]),
    .tx_type            (tx_type[3]),
    .to_xbar_valid      (xbar_in_valid[3]),
    .to_xbar_data       (xbar_in_data[3]),
    .to_xbar_bad        (xbar_in_bad[3]),
    .to_xbar_credit     (xbar_in_credit[3]),
    .from_xbar_valid    (xbar_out_valid[3]),
    .from_xbar_data     (xbar_out_data[3]),
    .from_xbar_bad      (xbar_out_bad[3]),
    .from_xbar_credit   (xbar_out_credit[3]),
    .cfg_link_enable    (link_enable_core[3]),
    .cfg_replay_timeout (replay_timeout_core[3]),
    .cfg_stop           (link_stop[3]),
    .stat_parked        (region_parked[3]),
    .stat_link_up       (stat_link_up[3]),
    .stat_rx_packet     (stat_rx_packet[3]),
    .stat_tx_packet     (stat_tx_packet[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (link_scan_out[15:12])
  );

  // host ports, crossbar ports 4 to 7
  host_port u_host0 (
    .clk              (region_clk[4]),
    .core_rst_n       (core_rst_n),
    .cfg_host_enable  (host_enable_core[0]),
    .stop             (region_stop[4]),
    .send_hold        (region_stop[8]),
    .parked           (region_parked[4]),
    .in_data          (host_in_data[0]),
    .in_valid         (host_in_valid[0]),
    .in_first         (host_in_first[0]),
    .in_last          (host_in_last[0]),
    .in_ready         (host_in_ready[0]),
    .out_data         (host_out_data[0]),
    .out_valid        (host_out_valid[0]),
    .out_first        (host_out_first[0]),
    .out_last         (host_out_last[0]),
    .out_ready        (host_out_ready[0]),
    .to_xbar_valid    (xbar_in_valid[4]),
    .to_xbar_data     (xbar_in_data[4]),
    .to_xbar_credit   (xbar_in_credit[4]),
    .from_xbar_valid  (xbar_out_valid[4]),
    .from_xbar_data   (xbar_out_data[4]),
    .from_xbar_bad    (xbar_out_bad[4]),
    .from_xbar_credit (xbar_out_credit[4])
  );

  host_port u_host1 (
    .clk              (region_clk[5]),
    .core_rst_n       (core_rst_n),
    .cfg_host_enable  (host_enable_core[1]),
    .stop             (region_stop[5]),
    .send_hold        (region_stop[8]),
    .parked           (region_parked[5]),
    .in_data          (host_in_data[1]),
    .in_valid         (host_in_valid[1]),
    .in_first         (host_in_first[1]),
    .in_last          (host_in_last[1]),
    .in_ready         (host_in_ready[1]),
    .out_data         (host_out_data[1]),
    .out_valid        (host_out_valid[1]),
    .out_first        (host_out_first[1]),
    .out_last         (host_out_last[1]),
    .out_ready        (host_out_ready[1]),
    .to_xbar_valid    (xbar_in_valid[5]),
    .to_xbar_data     (xbar_in_data[5]),
    .to_xbar_credit   (xbar_in_credit[5]),
    .from_xbar_valid  (xbar_out_valid[5]),
    .from_xbar_data   (xbar_out_data[5]),
    .from_xbar_bad    (xbar_out_bad[5]),
    .from_xbar_credit (xbar_out_credit[5])
  );

  host_port u_host2 (
    .clk              (region_clk[6]),
    .core_rst_n       (core_rst_n),
    .cfg_host_enable  (host_enable_core[2]),
    .stop             (region_stop[6]),
    .send_hold        (region_stop[8]),
    .parked           (region_parked[6]),
    .in_data          (host_in_data[2]),
    .in_valid         (host_in_valid[2]),
    .in_first         (host_in_first[2]),
    .in_last          (host_in_last[2]),
    .in_ready         (host_in_ready[2]),
    .out_data         (host_out_data[2]),
    .out_valid        (host_out_valid[2]),
    .out_first        (host_out_first[2]),
    .out_last         (host_out_last[2]),
    .out_ready        (host_out_ready[2]),
    .to_xbar_valid    (xbar_in_valid[6]),
    .to_xbar_data     (xbar_in_data[6]),
    .to_xbar_credit   (xbar_in_credit[6]),
    .from_xbar_valid  (xbar_out_valid[6]),
    .from_xbar_data   (xbar_out_data[6]),
    .from_xbar_bad    (xbar_out_bad[6]),
    .from_xbar_credit (xbar_out_credit[6])
  );

  host_port u_host3 (
    .clk              (region_clk[7]),
    .core_rst_n       (core_rst_n),
    .cfg_host_enable  (host_enable_core[3]),
    .stop             (region_stop[7]),
    .send_hold        (region_stop[8]),
    .parked           (region_parked[7]),
    .in_data          (host_in_data[3]),
    .in_valid         (host_in_valid[3]),
    .in_first         (host_in_first[3]),
    .in_last          (host_in_last[3]),
    .in_ready         (host_in_ready[3]),
    .out_data         (host_out_data[3]),
    .out_valid        (host_out_valid[3]),
    .out_first        (host_out_first[3]),
    .out_last         (host_out_last[3]),
    .out_ready        (host_out_ready[3]),
    .to_xbar_valid    (xbar_in_valid[7]),
    .to_xbar_data     (xbar_in_data[7]),
    .to_xbar_credit   (xbar_in_credit[7]),
    .from_xbar_valid  (xbar_out_valid[7]),
    .from_xbar_data   (xbar_out_data[7]),
    .from_xbar_bad    (xbar_out_bad[7]),
    .from_xbar_credit (xbar_out_credit[7])
  );

  // host packets are never nullified
  assign xbar_in_bad[7:4] = 4'd0;

  crossbar u_xbar (
    .clk        (xbar_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (xbar_in_valid),
    .in_data    (xbar_in_data),
    .in_bad     (xbar_in_bad),
    .in_credit  (xbar_in_credit),
    .out_valid  (xbar_out_valid),
    .out_data   (xbar_out_data),
    .out_bad    (xbar_out_bad),
    .out_credit (xbar_out_credit),
    .discard    (discard_core),
    .drop       (xbar_drop),
    .stop       (region_stop[8]),
    .parked     (region_parked[8])
  );

  cfg_regs u_regs (
    .cfg_clk        (cfg_clk),
    .core_clk       (xbar_clk),
    .free_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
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
    .stat_link_up   (stat_link_up),
    .stat_rx_packet (stat_rx_packet),
    .stat_tx_packet (stat_tx_packet),
    .drop           (xbar_drop),
    .region_stopped (region_stopped),
    .link_enable    (link_enable),
    .host_enable    (host_enable),
    .clock_enable   (clock_enable),
    .discard        (discard),
    .replay_timeout (replay_timeout)
  );

  // top chains are stitched after placement
  assign scan_out = {5'd0, link_scan_out};

endmodule
