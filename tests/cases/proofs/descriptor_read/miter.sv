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
  input  logic         granted,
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
  logic        to_xbar_credit;
  logic        head_valid;
  logic        head_bad;
  logic [63:0] head_data;
  logic [7:0]  head_request;
  logic        input_idle;

  host_send gold (`HOST_SEND_PORTS(gold));
  host_send_mutant mutant (`HOST_SEND_PORTS(mutant));

  // the crossbar input that the original feeds, as at the top, on the same reset; its credits go
  // to both copies
  crossbar_input #(
    .DEPTH (6)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (gold_to_xbar_valid),
    .in_data      (gold_to_xbar_data),
    .in_bad       (1'b0),
    .in_credit    (to_xbar_credit),
    .granted      (granted),
    .head_valid   (head_valid),
    .head_bad     (head_bad),
    .head_data    (head_data),
    .head_request (head_request),
    .idle         (input_idle)
  );

  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // credit loop: six words or credits between the port and the input, and the input's word
  // position kept with the port's step
  logic [7:0] in_loop;
  logic [2:0] head_position;
  assign in_loop = 8'(gold.credits) + 8'(gold.credit_pulse) + 8'(u_input.in_credit)
                   + 8'(gold.to_xbar_valid) + 8'(u_input.head_valid) + 8'(u_input.fill);
  assign head_position = u_input.arrival_position - u_input.fill - 3'd1;

  always_comb begin
    // a start from reset, with the registers that reset leaves alone equal in both copies
    if (first) begin
      assume (!rst_n);
      assume (`include "registers.svh" && gold.to_xbar_data == mutant.to_xbar_data &&
              gold.header_word == mutant.header_word);
    end

`ifndef UNASSUMED
    // the output's arbiter grants only an input whose head is a header
    assume (!granted || head_request != 8'd0);
`endif

    // ports and the pins of both SRAMs; the mutant's descriptor queue reads in every cycle
    assert (gold_in_ready == mutant_in_ready);
    assert (gold_to_xbar_valid == mutant_to_xbar_valid);
    assert (!gold_to_xbar_valid || gold_to_xbar_data == mutant_to_xbar_data);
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
    assert (!gold.u_descriptor_queue.read_enable ||
            gold.u_descriptor_queue.read_address == mutant.u_descriptor_queue.read_address);

    // every register but the word register towards the crossbar, and the header while it is used
    assert (`include "registers.svh" );
    assert (!gold.to_xbar_valid || gold.to_xbar_data == mutant.to_xbar_data);
    assert (!(gold.active && gold.step == 3'd0) || gold.header_word == mutant.header_word);

    if (!first && rst_n) begin
      // a started packet's header leaves in the cycle after its start, so the header is read from
      // the queue's read register in that cycle only
      assert (!(gold.active && gold.step == 3'd0) || gold.credits != 4'd0);

      assert (in_loop == 8'd6);
      assert (3'(u_input.arrival_position + 3'(gold.to_xbar_valid)) == gold.step);
      assert (u_input.fill <= 3'd5);
      assert (!u_input.head_valid || u_input.head_header == (head_position == 3'd0));
      assert (u_input.head_valid || u_input.fill == 3'd0);
      assert (gold.active || gold.step == 3'd0);
      assert (u_input.read_select inside {5'd1, 5'd2, 5'd4, 5'd8, 5'd16});
      for (int r = 0; r < 5; r++) begin
        if (u_input.read_select == 5'(1 << r)) begin
          assert (u_input.write_select == 5'(1 << ((r + int'(u_input.fill)) % 5)));
          for (int i = 0; i < 5; i++) begin
            if (i < int'(u_input.fill)) begin
              assert (u_input.slot_word[(r + i) % 5][65]
                      == (3'(u_input.arrival_position - u_input.fill + 3'(i)) == 3'd0));
            end
          end
        end
      end
    end
  end

endmodule
