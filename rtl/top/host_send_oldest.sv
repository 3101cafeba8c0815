module host_send_oldest (
  input  logic [7:0]      candidate,
  input  logic [7:0][7:0] older,
  output logic [7:0]      oldest
);

  // one-hot: the candidate older than every other candidate; an unwritten stamp of an empty queue
  // is never compared, since a non-candidate passes each term
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      oldest[a] = candidate[a];
      for (int b = 0; b < 8; b++) begin
        if (b != a) begin
          oldest[a] = oldest[a] & (!candidate[b] | older[a][b]);
        end
      end
    end
  end

endmodule
