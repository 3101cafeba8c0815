module proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [63:0]  in_data,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         to_xbar_credit,
  input  logic [7:0]   xbar_busy,
  input  logic [127:0] store_read_data,
  input  logic [63:0]  queue_read_data
);

  logic        in_ready;
  logic        to_xbar_valid;
  logic [63:0] to_xbar_data;

  host_send u_send (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .to_xbar_valid  (to_xbar_valid),
    .to_xbar_data   (to_xbar_data),
    .to_xbar_credit (to_xbar_credit),
    .xbar_busy      (xbar_busy)
  );

  // slots in use: taken by an allocation, given back by a release
  logic        first = 1'b1;
  logic        initialized = 1'b0;
  logic [63:0] in_use;
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      initialized <= 1'b1;
      in_use <= 64'd0;
    end else begin
      if (u_send.allocate) begin
        in_use[u_send.next_free] <= 1'b1;
      end
      if (u_send.release_slot) begin
        in_use[u_send.current_slot] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end

`ifndef UNASSUMED
    // release_slot and current_slot are cut from the send side, which gives back only a slot
    // that holds a closed packet
    if (u_send.release_slot) begin
      assume (in_use[u_send.current_slot]);
    end
`endif

    // no allocation takes a slot in use; slot 53 leaves the map for good once taken. With
    // MAIN_ONLY the first property stands alone, for a search on a broken copy.
`ifndef MAIN_ONLY
    assert (first || initialized);
`endif
    if (initialized && rst_n) begin
      if (u_send.allocate) begin
        assert (!in_use[u_send.next_free]);
      end
`ifndef MAIN_ONLY
      assert ((u_send.free_map | 64'(1) << 53) == (~in_use | 64'(1) << 53));
      assert (!(u_send.free_map[53] && in_use[53]));
      assert (7'($countones(~in_use)) == u_send.free_slots);
`endif
    end
  end

endmodule
