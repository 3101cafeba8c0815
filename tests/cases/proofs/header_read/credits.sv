module proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [63:0]  in_data,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   xbar_busy,
  input  logic         granted,
  input  logic [127:0] store_read_data,
  input  logic [63:0]  queue_read_data
);

  logic        in_ready;
  logic        to_xbar_valid;
  logic [63:0] to_xbar_data;
  logic        to_xbar_credit;
  logic        head_valid;
  logic        head_bad;
  logic [63:0] head_data;
  logic [7:0]  head_request;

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

  // the crossbar input that the port feeds, as at the top, on the same reset
  crossbar_input #(
    .DEPTH (6)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (to_xbar_valid),
    .in_data      (to_xbar_data),
    .in_bad       (1'b0),
    .in_credit    (to_xbar_credit),
    .granted      (granted),
    .head_valid   (head_valid),
    .head_bad     (head_bad),
    .head_data    (head_data),
    .head_request (head_request)
  );

  logic first = 1'b1;
  logic initialized = 1'b0;
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      initialized <= 1'b1;
    end
  end

  // credit loop: six words or credits between the port and the input, and the input's word
  // position kept with the port's step
  logic [7:0] in_loop;
  logic [2:0] head_position;
  assign in_loop = 8'(u_send.credits) + 8'(u_send.credit_pulse) + 8'(u_input.in_credit)
                   + 8'(u_send.to_xbar_valid) + 8'(u_input.head_valid) + 8'(u_input.fill);
  assign head_position = u_input.arrival_position - u_input.fill - 3'd1;

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end

`ifndef UNASSUMED
    // the output's arbiter grants only an input whose head is a header
    assume (!granted || head_request != 8'd0);
`endif

`ifndef MAIN_ONLY
    assert (first || initialized);
`endif
    if (initialized && rst_n) begin
      // a started packet's header leaves in the cycle after its start. With MAIN_ONLY this
      // property stands alone, for a search on a broken copy.
      assert (!(u_send.active && u_send.step == 3'd0) || u_send.credits != 4'd0);

`ifndef MAIN_ONLY
      assert (in_loop == 8'd6);
      assert (3'(u_input.arrival_position + 3'(u_send.to_xbar_valid)) == u_send.step);
      assert (u_input.fill <= 3'd5);
      assert (!u_input.head_valid || u_input.head_header == (head_position == 3'd0));
      assert (u_input.head_valid || u_input.fill == 3'd0);
      assert (u_send.active || u_send.step == 3'd0);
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
`endif
    end
  end

endmodule
