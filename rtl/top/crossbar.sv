module crossbar #(
  parameter int XBAR_IN_DEPTH = 6
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic [7:0]       in_valid,
  input  logic [7:0][63:0] in_data,
  input  logic [7:0]       in_bad,
  output logic [7:0]       in_credit,
  output logic [7:0]       out_valid,
  output logic [7:0][63:0] out_data,
  output logic [7:0]       out_bad,
  input  logic [7:0]       out_credit,
  input  logic [7:0]       discard,
  output logic [7:0]       drop,
  output logic [3:0][7:0]  host_busy
);

  logic [7:0]       head_valid;
  logic [7:0]       head_bad;
  logic [7:0][63:0] head_data;
  logic [7:0][7:0]  head_request;
  logic [7:0][7:0]  output_request;
  logic [7:0][7:0]  output_grant;
  logic [7:0]       input_granted;
  logic [7:0][7:0]  output_busy;
  logic             rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (rst_n)
  );

  // requests and grants, transposed between inputs and outputs
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int i = 0; i < 8; i++) begin
        output_request[o][i] = head_request[i][o];
      end
    end
    for (int i = 0; i < 8; i++) begin
      input_granted[i] = 1'b0;
      for (int o = 0; o < 8; o++) begin
        input_granted[i] = input_granted[i] | output_grant[o][i];
      end
    end
  end

  // each host port's view of the outputs, crossbar inputs 4 to 7
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int o = 0; o < 8; o++) begin
        host_busy[h][o] = output_busy[o][4+h];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_input
    crossbar_input #(
      .DEPTH (XBAR_IN_DEPTH)
    ) u_input (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (in_valid[i]),
      .in_data      (in_data[i]),
      .in_bad       (in_bad[i]),
      .in_credit    (in_credit[i]),
      .granted      (input_granted[i]),
      .head_valid   (head_valid[i]),
      .head_bad     (head_bad[i]),
      .head_data    (head_data[i]),
      .head_request (head_request[i])
    );
  end

  for (genvar o = 0; o < 8; o++) begin : g_output
    crossbar_output u_output (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (output_request[o]),
      .head_valid (head_valid),
      .head_bad   (head_bad),
      .head_data  (head_data),
      .credit     (out_credit[o]),
      .discard    (discard[o]),
      .grant      (output_grant[o]),
      .out_valid  (out_valid[o]),
      .out_data   (out_data[o]),
      .out_bad    (out_bad[o]),
      .drop       (drop[o]),
      .busy       (output_busy[o])
    );
  end

endmodule
