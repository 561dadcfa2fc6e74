module kura_hash
  import kura_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [WAYS-1:0][BUCKET_BITS-1:0] bucket
);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int bit_index = 0; bit_index < BUCKET_BITS; bit_index++) begin
        bucket[way][bit_index] = ^(key & kura_hash_pkg::HASH_ROW[way][bit_index]);
      end
    end
  end

endmodule
