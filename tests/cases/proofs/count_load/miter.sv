module proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         stop,
  input  logic         start_hold,
  input  logic [63:0]  in_data,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         to_xbar_credit,
  input  logic [127:0] store_read_data,
  input  logic [63:0]  queue_read_data
);

  `define HOST_SEND_PORTS(side) \
    .clk (clk), .rst_n (rst_n), .enable (enable), .stop (stop), .start_hold (start_hold), \
    .in_data (in_data), .in_valid (in_valid), .in_first (in_first), .in_last (in_last), \
    .in_ready (side``_in_ready), .to_xbar_valid (side``_to_xbar_valid), .to_xbar_data (side``_to_xbar_data), \
    .to_xbar_credit (to_xbar_credit), .idle (side``_idle)

  logic        gold_in_ready;
  logic        gold_to_xbar_valid;
  logic [63:0] gold_to_xbar_data;
  logic        gold_idle;
  logic        mutant_in_ready;
  logic        mutant_to_xbar_valid;
  logic [63:0] mutant_to_xbar_data;
  logic        mutant_idle;

  host_send gold (`HOST_SEND_PORTS(gold));
  host_send_mutant mutant (`HOST_SEND_PORTS(mutant));

  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    // a start from reset, with the registers that reset leaves alone equal in both copies
    if (first) begin
`ifndef UNASSUMED
      assume (!rst_n);
`endif
      assume (`include "registers.svh" && gold.count == mutant.count && gold.header_word == mutant.header_word);
    end

    // ports and the pins of both SRAMs
    assert (gold_in_ready == mutant_in_ready);
    assert (gold_to_xbar_valid == mutant_to_xbar_valid);
    assert (gold_to_xbar_data == mutant_to_xbar_data);
    assert (gold_idle == mutant_idle);
    assert (gold.u_send_staging.enable == mutant.u_send_staging.enable);
    assert (!gold.u_send_staging.enable || (gold.u_send_staging.write == mutant.u_send_staging.write &&
                                            gold.u_send_staging.address == mutant.u_send_staging.address));
    assert (!(gold.u_send_staging.enable && gold.u_send_staging.write) ||
            gold.u_send_staging.write_data == mutant.u_send_staging.write_data);
    assert (gold.u_descriptor_queue.write_enable == mutant.u_descriptor_queue.write_enable);
    assert (!gold.u_descriptor_queue.write_enable ||
            (gold.u_descriptor_queue.write_address == mutant.u_descriptor_queue.write_address &&
             gold.u_descriptor_queue.write_data == mutant.u_descriptor_queue.write_data));
    assert (gold.u_descriptor_queue.read_enable == mutant.u_descriptor_queue.read_enable);
    assert (!gold.u_descriptor_queue.read_enable ||
            gold.u_descriptor_queue.read_address == mutant.u_descriptor_queue.read_address);

    // every register, and count while a packet leaves. The header read at the start holds until
    // the packet's last word, so the mutant's later loads of count take the value that it holds.
    assert (`include "registers.svh" );
    assert (gold.header_word == mutant.header_word);
    if (!first && gold.active && gold.step != 3'd0) begin
      assert (gold.count == mutant.count && gold.count == gold.header_word[4:2]);
    end
  end

endmodule
