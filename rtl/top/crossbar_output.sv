module crossbar_output (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      request,
  input  logic [7:0]      head_valid,
  input  logic [7:0]      head_bad,
  input  logic [7:0][63:0] head_data,
  input  logic            credit,
  input  logic            discard,
  input  logic            hold,
  output logic [7:0]      grant,
  output logic            out_valid,
  output logic [63:0]     out_data,
  output logic            out_bad,
  output logic            drop,
  output logic            settled
);

  logic       locked;
  logic [7:0] owner;
  logic [2:0] remaining;
  logic       owner_discard;
  logic [7:0] priority_mask;
  logic [6:0] credits;
  logic       credit_pulse;
  logic       credit_available;

  logic [7:0] masked_request;
  logic [7:0] masked_grant;
  logic [7:0] plain_grant;
  logic [7:0] select;
  logic       granting;
  logic       move;
  logic       spend;
  logic [6:0] credits_next;
  logic [63:0] steered_data;
  logic       steered_bad;

  function automatic logic [7:0] lowest_set(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [7:0] bits_above(input logic [7:0] one_hot);
    logic [7:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      above[i] = above[i-1] | one_hot[i-1];
    end
    return above;
  endfunction

  // round-robin grant, inputs above the last winner first; none while the crossbar is parked
  assign masked_request = request & priority_mask;
  assign masked_grant = lowest_set(masked_request);
  assign plain_grant = lowest_set(request);
  assign grant = (locked || hold || !(credit_available || discard)) ? 8'd0 : ((masked_request != 8'd0) ? masked_grant : plain_grant);
  assign granting = (grant != 8'd0);

  // steering, an and-or over the one-hot select
  assign select = locked ? owner : grant;
  assign move = locked ? ((owner & head_valid) != 8'd0) : granting;

  always_comb begin
    steered_data = 64'd0;
    steered_bad = 1'b0;
    for (int i = 0; i < 8; i++) begin
      steered_data = steered_data | ({64{select[i]}} & head_data[i]);
      steered_bad = steered_bad | (select[i] & head_bad[i]);
    end
  end

  always_ff @(posedge clk) begin
    out_data <= steered_data;
    out_bad <= steered_bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      out_valid <= move && !(locked ? owner_discard : discard);
      drop <= granting && discard;
    end
  end

  // packet lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= 8'd0;
      remaining <= 3'd0;
      owner_discard <= 1'b0;
      priority_mask <= 8'hff;
    end else if (granting) begin
      locked <= 1'b1;
      owner <= grant;
      remaining <= 3'd7;
      owner_discard <= discard;
      priority_mask <= bits_above(grant);
    end else if (locked && move) begin
      remaining <= remaining - 3'd1;
      if (remaining == 3'd1) begin
        locked <= 1'b0;
      end
    end
  end

  // packet credits of the destination
  assign spend = granting && !discard;
  assign credits_next = credits + {6'd0, credit_pulse} - {6'd0, spend};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credits <= 7'd64;
      credit_available <= 1'b1;
    end else begin
      credit_pulse <= credit;
      credits <= credits_next;
      credit_available <= (credits_next != 7'd0);
    end
  end

  // every packet credit back from the destination; the count never exceeds 64, so bit 6 alone
  // marks it full
  assign settled = credits[6];

endmodule
