module crc32_step #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      state,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      next_state
);

  // reflected polynomial, data taken from bit 0 upward
  always_comb begin
    next_state = state;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      next_state = {1'b0, next_state[31:1]} ^ ({32{next_state[0] ^ data[bit_index]}} & 32'hEDB88320);
    end
  end

endmodule
