module kura_hash
  import kura_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [WAYS-1:0][BUCKET_BITS-1:0] bucket
);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar bit_index = 0; bit_index < BUCKET_BITS; bit_index++) begin : g_bit
      localparam int ROW_LSB = (way * BUCKET_BITS + bit_index) * KEY_BITS;
      assign bucket[way][bit_index] = ^(key & kura_hash_pkg::HASH_ROWS[ROW_LSB +: KEY_BITS]);
    end
  end

endmodule
