module host_gap_probe;
  import cardston_tb_pkg::*;

  // the host rate's window, as the load probe takes it
  bit window;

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
  end

  // output locks by owner
  logic [7:0]      locked;
  logic [7:0][7:0] owner;
  logic [7:0]      granting;
  logic [7:0][7:0] grant;

  for (genvar o = 0; o < 8; o++) begin : g_output
    assign locked[o] = cardston_tb.dut.u_xbar.g_output[o].u_output.locked;
    assign owner[o] = cardston_tb.dut.u_xbar.g_output[o].u_output.owner;
    assign granting[o] = cardston_tb.dut.u_xbar.g_output[o].u_output.granting;
    assign grant[o] = cardston_tb.dut.u_xbar.g_output[o].u_output.grant;
  end

  int cycles;
  int link_locked [8];
  int host_locked [8];
  int link_grants [8];
  int host_grants [8];

  always @(posedge cardston_tb.core_clk) begin
    if (window) begin
      cycles++;
      for (int o = 0; o < 8; o++) begin
        if (locked[o] && owner[o][7:4] != 4'd0) host_locked[o]++;
        if (locked[o] && owner[o][7:4] == 4'd0) link_locked[o]++;
        if (granting[o] && grant[o][7:4] != 4'd0) host_grants[o]++;
        if (granting[o] && grant[o][7:4] == 4'd0) link_grants[o]++;
      end
    end
  end

  // host 0: how long each header waits at its crossbar input for its grant, by the kind of
  // output that it names; the host's later packets wait behind it
  logic [7:0] request;
  logic       granted;

  assign request = cardston_tb.dut.u_xbar.g_input[4].u_input.head_request;
  assign granted = cardston_tb.dut.u_xbar.input_granted[4];

  int headers [2];
  int waits [2][16];
  int wait_total [2];
  int wait_longest [2];
  int waiting;

  always @(posedge cardston_tb.core_clk) begin
    int kind;
    if (request != 8'd0) begin
      kind = ((request & 8'hf0) != 8'd0) ? 1 : 0;
      if (granted) begin
        if (window) begin
          headers[kind]++;
          waits[kind][waiting > 15 ? 15 : waiting]++;
          wait_total[kind] += waiting;
          wait_longest[kind] = (waiting > wait_longest[kind]) ? waiting : wait_longest[kind];
        end
        waiting = 0;
      end else begin
        waiting++;
      end
    end
  end

  final begin
    string text;
    for (int o = 4; o < 8; o++) begin
      $display("GAP output %0d: locked by links %0d of %0d cycles (%0d packets), by hosts %0d (%0d packets)",
               o, link_locked[o], cycles, link_grants[o], host_locked[o], host_grants[o]);
    end
    for (int kind = 0; kind < 2; kind++) begin
      text = "";
      for (int length = 0; length < 16; length++) begin
        if (waits[kind][length] != 0) text = {text, $sformatf(" %0d:%0d", length, waits[kind][length])};
      end
      $display("GAP host 0: %0d headers for %0s outputs waited %0d cycles for their grant in all, at most %0d; cycles:count%s",
               headers[kind], (kind == 1) ? "host" : "link", wait_total[kind], wait_longest[kind], text);
    end
  end

endmodule
