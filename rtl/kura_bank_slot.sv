module kura_bank_slot
  import kura_pkg::*;
(
  input  logic clk,
  input  logic upper_half_l3,
  input  logic [ROW_BITS-1:0] lower_row,
  input  logic [ROW_BITS-1:0] upper_row,
  input  logic buffer_load,
  input  logic [KEY_BITS-1:0] key_l5,
  output logic [DATA_BITS-1:0] entry_l5,
  output logic corrected_l5,
  output logic bad_l5,
  output logic hit_l6,
  output logic free_l6,
  output logic [RESULT_BITS-1:0] result_l6,
  output logic [ROW_BITS-1:0] write_back_row
);

  logic [ROW_BITS-1:0] raw_row_l4;
  logic [DATA_BITS-1:0] decoded;
  logic decoded_corrected;
  logic decoded_bad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_BITS-1:0] recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] syndrome;
  logic [ROW_BITS-1:0] repaired_row;

  // l4 macro select
  always_ff @(posedge clk) begin
    raw_row_l4 <= upper_half_l3 ? upper_row : lower_row;
  end

  // l5 correction
  kura_secded_decode u_decode (
    .row           (raw_row_l4),
    .data          (decoded),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_bad)
  );

  always_ff @(posedge clk) begin
    entry_l5 <= decoded;
    corrected_l5 <= decoded_corrected;
    bad_l5 <= decoded_bad;
  end

  // The buffer needs the check bits repaired as well as the data. This encoder repeats the one inside the
  // decoder on the same inputs, so synthesis merges the two once the bank is flattened.
  kura_secded_encode u_check (
    .data     (raw_row_l4[DATA_BITS-1:0]),
    .codeword (recomputed)
  );

  assign syndrome = raw_row_l4[ROW_BITS-2:DATA_BITS] ^ recomputed[ROW_BITS-2:DATA_BITS];

  always_comb begin
    repaired_row[DATA_BITS-1:0] = decoded;
    for (int check = 0; check < 7; check++) begin
      repaired_row[DATA_BITS + check] = raw_row_l4[DATA_BITS + check] ^ (decoded_corrected && syndrome == 7'(1 << check));
    end
    repaired_row[ROW_BITS-1] = raw_row_l4[ROW_BITS-1] ^ (decoded_corrected && syndrome == 7'd0);
  end

  // write-back buffer
  always_ff @(posedge clk) begin
    if (buffer_load)
      write_back_row <= repaired_row;
  end

  // l6 compare
  always_ff @(posedge clk) begin
    hit_l6 <= entry_l5[VALID_BIT] && !bad_l5 && entry_l5[KEY_LSB +: KEY_BITS] == key_l5;
    free_l6 <= !entry_l5[VALID_BIT] && !bad_l5;
    result_l6 <= entry_l5[RESULT_BITS-1:0];
  end

endmodule
