module rde_hash (
  input  logic [127:0] key,
  input  logic [31:0] seed,
  output logic [31:0] way_index
);

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // way w turns key byte k left by (k + 3w) mod 8
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_index[8*w +: 8] = seed[8*w +: 8];
      for (int k = 0; k < 16; k++)
        way_index[8*w +: 8] ^= rotate_left(key[8*k +: 8], (k + 3*w) % 8);
    end
  end

endmodule
