module cfg_regs (
  input  logic        cfg_clk,
  input  logic        core_clk,
  input  logic        free_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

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

  input  logic [3:0]  stat_link_up,
  input  logic [3:0]  stat_rx_packet,
  input  logic [3:0]  stat_tx_packet,
  input  logic [7:0]  drop,
  input  logic [8:0]  region_stopped,

  output logic [3:0]  link_enable,
  output logic [3:0]  host_enable,
  output logic [8:0]  clock_enable,
  output logic [7:0]  discard,
  output logic [15:0] replay_timeout
);

  localparam logic [31:0] ID_VALUE = 32'h434E_0001;
  localparam logic [3:0]  LINK_ENABLE_RESET = 4'hf;
  localparam logic [3:0]  HOST_ENABLE_RESET = 4'hf;
  localparam logic [8:0]  CLOCK_ENABLE_RESET = 9'h1ff;
  localparam logic [7:0]  DISCARD_RESET = 8'h00;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'h0400;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // register codes after address decode
  localparam logic [5:0] CODE_ID = 6'd0;
  localparam logic [5:0] CODE_LINK_ENABLE = 6'd1;
  localparam logic [5:0] CODE_HOST_ENABLE = 6'd2;
  localparam logic [5:0] CODE_CLOCK_ENABLE = 6'd3;
  localparam logic [5:0] CODE_DISCARD = 6'd4;
  localparam logic [5:0] CODE_REPLAY_TIMEOUT = 6'd5;
  localparam logic [5:0] CODE_STATUS = 6'd6;
  localparam logic [5:0] CODE_TIMER_LO = 6'd32;
  localparam logic [5:0] CODE_TIMER_HI = 6'd33;

  logic core_rst_sync_n;

  logic [3:0]       link_up_q;
  logic [3:0]       rx_pulse;
  logic [3:0]       tx_pulse;
  logic [7:0]       drop_pulse;
  logic [3:0][57:0] rx_packets;
  logic [3:0][57:0] tx_packets;
  logic [63:0]      timer;
  logic [7:0][15:0] drop_count;

  logic [3:0]       link_enable_q;
  logic [3:0]       host_enable_q;
  logic [8:0]       clock_enable_q;
  logic [7:0]       discard_q;
  logic [15:0]      replay_timeout_q;

  logic             aw_full;
  logic [11:0]      aw_address;
  logic             w_full;
  logic [15:0]      w_data;
  logic [1:0]       w_strb;
  logic             write_decoded;
  logic             write_commit;
  logic [5:0]       write_code;
  logic             write_error;
  logic             b_valid;
  logic [1:0]       b_resp;
  logic [15:0]      write_mask;

  logic             ar_full;
  logic [11:0]      ar_address;
  logic             read_decoded;
  logic             read_taken;
  logic [31:0]      read_snapshot;
  logic [5:0]       read_code;
  logic             read_error;
  logic             r_valid;
  logic [1:0]       r_resp;
  logic [31:0]      r_data;
  logic [3:0][31:0] rx_high;
  logic [3:0][31:0] tx_high;
  logic [31:0]      timer_high;
  logic             output_enable;
  logic [31:0]      read_value;
  logic [31:0]      control_value;
  logic             read_control;

  logic [5:0]       aw_code;
  logic             aw_error;
  logic [5:0]       ar_code;
  logic             ar_error;

  function automatic logic [6:0] decode(input logic [11:0] address);
    logic [6:0] result;
    logic [9:0] word;
    word = address[11:2];
    result = {1'b1, 6'd0};
    if (address[1:0] != 2'd0) begin
      result = {1'b1, 6'd0};
    end else if (word[9:3] == 7'd0 && word[2:0] <= 3'd6) begin
      result = {1'b0, 3'd0, word[2:0]};
    end else if (word[9:3] == 7'b0000010) begin
      result = {1'b0, 3'b001, word[2:0]};
    end else if (word[9:4] == 6'b000100) begin
      result = {1'b0, 2'b01, word[3:0]};
    end else if (word[9:1] == 9'b000110000) begin
      result = {1'b0, 5'b10000, word[0]};
    end
    return result;
  endfunction

  // the cfg reset comes from a core_clk register; the outputs are held quiet from cfg_clk registers
  // instead, so that their paths start on cfg_clk, and cleared at once while cfg_clk is stopped in reset
  reset_sync u_output_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (output_enable)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  // status, counters and timer on core_clk
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      link_up_q <= 4'd0;
      rx_pulse <= 4'd0;
      tx_pulse <= 4'd0;
      drop_pulse <= 8'd0;
      rx_packets <= '0;
      tx_packets <= '0;
      timer <= 64'd0;
      drop_count <= '0;
    end else begin
      link_up_q <= stat_link_up;
      rx_pulse <= stat_rx_packet;
      tx_pulse <= stat_tx_packet;
      drop_pulse <= drop;
      timer <= timer + 64'd1;
      for (int k = 0; k < 4; k++) begin
        if (rx_pulse[k]) begin
          rx_packets[k] <= rx_packets[k] + 58'd1;
        end
        if (tx_pulse[k]) begin
          tx_packets[k] <= tx_packets[k] + 58'd1;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (drop_pulse[k]) begin
          drop_count[k] <= drop_count[k] + 16'd1;
        end
      end
    end
  end

  // write channels
  assign {aw_error, aw_code} = decode(aw_address);
  assign write_mask = {{8{w_strb[1]}}, {8{w_strb[0]}}};

  always_ff @(posedge cfg_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata[15:0];
      w_strb <= s_axi_wstrb[1:0];
    end
    write_code <= aw_code;
    write_error <= aw_error;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_decoded <= 1'b0;
      write_commit <= 1'b0;
      b_valid <= 1'b0;
      b_resp <= OKAY;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_full <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_full <= 1'b1;
      end
      write_decoded <= aw_full && w_full && !write_decoded && !write_commit && !b_valid;
      write_commit <= write_decoded;
      if (write_commit) begin
        b_valid <= 1'b1;
        b_resp <= write_error ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        b_valid <= 1'b0;
      end
      if (b_valid && s_axi_bready) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
      end
    end
  end

  assign s_axi_awready = output_enable && !aw_full;
  assign s_axi_wready = output_enable && !w_full;
  assign s_axi_bvalid = output_enable && b_valid;
  assign s_axi_bresp = b_resp & {2{output_enable}};

  // control registers, byte strobes applied; a write lands one cfg_clk cycle after the read
  // sample of an access taken on the same edge, so that read sees the old value
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      link_enable_q <= LINK_ENABLE_RESET;
      host_enable_q <= HOST_ENABLE_RESET;
      clock_enable_q <= CLOCK_ENABLE_RESET;
      discard_q <= DISCARD_RESET;
      replay_timeout_q <= REPLAY_TIMEOUT_RESET;
    end else if (write_commit && !write_error) begin
      case (write_code)
        CODE_LINK_ENABLE: link_enable_q <= (link_enable_q & ~write_mask[3:0]) | (w_data[3:0] & write_mask[3:0]);
        CODE_HOST_ENABLE: host_enable_q <= (host_enable_q & ~write_mask[3:0]) | (w_data[3:0] & write_mask[3:0]);
        CODE_CLOCK_ENABLE: clock_enable_q <= (clock_enable_q & ~write_mask[8:0]) | (w_data[8:0] & write_mask[8:0]);
        CODE_DISCARD: discard_q <= (discard_q & ~write_mask[7:0]) | (w_data[7:0] & write_mask[7:0]);
        CODE_REPLAY_TIMEOUT: replay_timeout_q <= (replay_timeout_q & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);
        default: ;
      endcase
    end
  end

  // reset values reach the core side while cfg_clk has not yet run the reset through
  assign link_enable = cfg_rst_n ? link_enable_q : LINK_ENABLE_RESET;
  assign host_enable = cfg_rst_n ? host_enable_q : HOST_ENABLE_RESET;
  assign clock_enable = cfg_rst_n ? clock_enable_q : CLOCK_ENABLE_RESET;
  assign discard = cfg_rst_n ? discard_q : DISCARD_RESET;
  assign replay_timeout = cfg_rst_n ? replay_timeout_q : REPLAY_TIMEOUT_RESET;

  // read channel
  assign {ar_error, ar_code} = decode(ar_address);

  always_ff @(posedge cfg_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      ar_address <= s_axi_araddr;
    end
    read_code <= ar_code;
    read_error <= ar_error;
  end

  // Counters and status are taken on core_clk while read_decoded is high and stay still for a whole
  // cfg_clk cycle before cfg_clk samples them. A direct sample of a running counter at a shared edge
  // would see the old value in the cells and the new one in simulation.
  always_comb begin
    control_value = 32'd0;
    case (read_code)
      CODE_ID: control_value = ID_VALUE;
      CODE_LINK_ENABLE: control_value = {28'd0, link_enable_q};
      CODE_HOST_ENABLE: control_value = {28'd0, host_enable_q};
      CODE_CLOCK_ENABLE: control_value = {23'd0, clock_enable_q};
      CODE_DISCARD: control_value = {24'd0, discard_q};
      CODE_REPLAY_TIMEOUT: control_value = {16'd0, replay_timeout_q};
      default: ;
    endcase
  end

  assign read_control = (read_code[5:3] == 3'd0) && (read_code != CODE_STATUS);

  always_comb begin
    read_value = 32'd0;
    case (read_code)
      CODE_STATUS: read_value = {19'd0, region_stopped, link_up_q};
      CODE_TIMER_LO: read_value = timer[31:0];
      CODE_TIMER_HI: read_value = timer_high;
      default: begin
        if (read_code[5:3] == 3'b001) begin
          read_value = {16'd0, drop_count[read_code[2:0]]};
        end else if (read_code[5:4] == 2'b01) begin
          case (read_code[1:0])
            2'd0: read_value = {rx_packets[read_code[3:2]][25:0], 6'd0};
            2'd1: read_value = rx_high[read_code[3:2]];
            2'd2: read_value = {tx_packets[read_code[3:2]][25:0], 6'd0};
            default: read_value = tx_high[read_code[3:2]];
          endcase
        end
      end
    endcase
  end

  // the snapshot runs on the ungated clock, so that counters read correctly while their region is stopped
  always_ff @(posedge free_clk) begin
    if (!core_rst_sync_n) begin
      read_snapshot <= 32'd0;
      rx_high <= '0;
      tx_high <= '0;
      timer_high <= 32'd0;
    end else if (read_decoded) begin
      read_snapshot <= read_value;
      if (read_code == CODE_TIMER_LO) begin
        timer_high <= timer[63:32];
      end
      for (int k = 0; k < 4; k++) begin
        if (read_code == 6'(16 + 4 * k)) begin
          rx_high[k] <= rx_packets[k][57:26];
        end
        if (read_code == 6'(18 + 4 * k)) begin
          tx_high[k] <= tx_packets[k][57:26];
        end
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_full <= 1'b0;
      read_decoded <= 1'b0;
      read_taken <= 1'b0;
      r_valid <= 1'b0;
      r_resp <= OKAY;
      r_data <= 32'd0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        ar_full <= 1'b1;
      end
      read_decoded <= ar_full && !read_decoded && !read_taken && !r_valid;
      read_taken <= read_decoded;
      if (read_taken) begin
        r_valid <= 1'b1;
        r_resp <= read_error ? SLVERR : OKAY;
        if (read_error) begin
          r_data <= 32'd0;
        end else if (read_control) begin
          r_data <= control_value;
        end else begin
          r_data <= read_snapshot;
        end
      end else if (r_valid && s_axi_rready) begin
        r_valid <= 1'b0;
        ar_full <= 1'b0;
      end
    end
  end

  assign s_axi_arready = output_enable && !ar_full;
  assign s_axi_rvalid = output_enable && r_valid;
  assign s_axi_rresp = r_resp & {2{output_enable}};
  assign s_axi_rdata = r_data;

endmodule
