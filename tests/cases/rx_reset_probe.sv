module rx_reset_probe;
  import cardston_tb_pkg::*;

  // the core side of each receive FIFO, which the bench cannot see
  logic [3:0] read_valid;
  assign read_valid[0] = cardston_tb.dut.u_link0.u_rx_fifo.read_valid;
  assign read_valid[1] = cardston_tb.dut.u_link1.u_rx_fifo.read_valid;
  assign read_valid[2] = cardston_tb.dut.u_link2.u_rx_fifo.read_valid;
  assign read_valid[3] = cardston_tb.dut.u_link3.u_rx_fifo.read_valid;

  int resets [4];
  int stale [4];
  bit [3:0] watching;

  // an rx reset that falls while rx_clk is held, from its release up to the first word that the
  // partner sends after it: any word that the read side takes then is one of the old session
  for (genvar k = 0; k < 4; k++) begin : g_link
    bit held;
    int words;

    always @(negedge cardston_tb.rx_rst_n[k]) begin
      held = cardston_tb.rx_clk_hold[k];
    end

    always @(posedge cardston_tb.rx_rst_n[k]) begin
      if (held) begin
        watching[k] = 1;
        words = pk_words_to_design[k];
        resets[k]++;
      end
    end

    always @(posedge cardston_tb.core_clk) begin
      if (watching[k] && pk_words_to_design[k] != words) begin
        watching[k] = 0;
      end
      if (watching[k] && read_valid[k]) begin
        stale[k]++;
      end
    end
  end

  final begin
    for (int k = 0; k < 4; k++) begin
      $display("PROBE link %0d: %0d receive resets with rx_clk stopped, %0d words read before the partner sent one",
               k, resets[k], stale[k]);
      if (resets[k] == 0 || stale[k] != 0 || watching[k]) begin
        $display("PROBE FAIL link %0d", k);
      end
    end
  end
endmodule
