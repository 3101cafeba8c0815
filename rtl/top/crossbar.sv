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
  input  logic             stop,
  output logic             parked
);

  logic [7:0]       head_valid;
  logic [7:0]       head_bad;
  logic [7:0][63:0] head_data;
  logic [7:0][7:0]  head_request;
  logic [7:0][7:0]  output_request;
  logic [7:0][7:0]  output_grant;
  logic [7:0]       input_granted;
  logic [7:0]       input_idle;
  logic [7:0]       output_settled;
  logic             stop_q;
  logic             quiet;
  logic [2:0]       quiet_edges;
  logic             rst_n;

  // A packet that a port starts just before its hold register rises, on the edge that sets stop_q,
  // reaches its input after two quiet edges, and a header that waits for a word credit never sees
  // its input quiet, since at least four of the six credits are then words held or in flight.
  // Parking needs three quiet edges in a row, and three more are kept as margin.
  localparam int PARK_EDGES = 6;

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

  // stop request and parked report. An output moves a word only as its input gives one up, so
  // idle inputs leave every output idle too. Every destination must also have returned all of its
  // packet credits, since a credit that arrives while the clock is off is lost. Grants wait while
  // parked, because the gate may close after any edge from then on.
  assign quiet = stop_q && (input_idle == 8'hff) && (output_settled == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      quiet_edges <= 3'd0;
      parked <= 1'b0;
    end else begin
      stop_q <= stop;
      if (!quiet) begin
        quiet_edges <= 3'd0;
      end else if (quiet_edges != 3'(PARK_EDGES - 1)) begin
        quiet_edges <= quiet_edges + 3'd1;
      end
      parked <= quiet && (quiet_edges == 3'(PARK_EDGES - 1));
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
      .head_request (head_request[i]),
      .idle         (input_idle[i])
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
      .hold       (parked),
      .grant      (output_grant[o]),
      .out_valid  (out_valid[o]),
      .out_data   (out_data[o]),
      .out_bad    (out_bad[o]),
      .drop       (drop[o]),
      .settled    (output_settled[o])
    );
  end

endmodule
