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

  // host 0: runs of clear bits of the host outputs, and for each host-bound packet started on a clear
  // bit, how long the bit had been clear and whether its header then waited at the crossbar
  logic [7:0] busy;
  logic       start;
  logic       held_out;
  logic [7:0] pick;
  logic [7:0] request;
  logic       granted;

  assign busy = cardston_tb.dut.u_host0.u_send.busy_q;
  assign start = cardston_tb.dut.u_host0.u_send.start;
  assign held_out = cardston_tb.dut.u_host0.u_send.held_out;
  assign pick = cardston_tb.dut.u_host0.u_send.pick;
  assign request = cardston_tb.dut.u_xbar.g_input[4].u_input.head_request;
  assign granted = cardston_tb.dut.u_xbar.input_granted[4];

  int run [8];
  int runs [8][16];
  int starts [16];
  int waited [16];
  int wait_cycles [16];
  int tracked_age;
  int tracked_wait;
  bit tracking;

  always @(posedge cardston_tb.core_clk) begin
    for (int o = 4; o < 8; o++) begin
      if (!busy[o]) begin
        run[o]++;
      end else begin
        if (window && run[o] > 0) runs[o][run[o] > 15 ? 15 : run[o]]++;
        run[o] = 0;
      end
    end
    if (tracking && request != 8'd0) begin
      if (granted) begin
        if (window) begin
          starts[tracked_age]++;
          waited[tracked_age] += (tracked_wait > 0);
          wait_cycles[tracked_age] += tracked_wait;
        end
        tracking = 0;
      end else begin
        tracked_wait++;
      end
    end
    if (start && !held_out && (pick & 8'hf0) != 8'd0 && !tracking) begin
      tracked_age = run[$clog2(pick)] > 15 ? 15 : run[$clog2(pick)];
      tracked_wait = 0;
      tracking = 1;
    end
  end

  final begin
    string text;
    for (int o = 4; o < 8; o++) begin
      $display("GAP output %0d: locked by links %0d of %0d cycles (%0d packets), by hosts %0d (%0d packets)",
               o, link_locked[o], cycles, link_grants[o], host_locked[o], host_grants[o]);
      text = "";
      for (int length = 1; length < 16; length++) begin
        if (runs[o][length] != 0) text = {text, $sformatf(" %0d:%0d", length, runs[o][length])};
      end
      $display("GAP output %0d: runs of a clear bit at host 0, cycles:count%s", o, text);
    end
    for (int age = 1; age < 16; age++) begin
      if (starts[age] != 0) begin
        $display("GAP host 0: host-bound starts on a bit clear for %0d cycles: %0d, of them %0d waited at the crossbar, %0d cycles in all",
                 age, starts[age], waited[age], wait_cycles[age]);
      end
    end
  end

endmodule
