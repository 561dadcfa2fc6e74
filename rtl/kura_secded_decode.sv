module kura_secded_decode (
  input  logic [127:0] row,
  output logic [119:0] data,
  output logic corrected,
  output logic uncorrectable
);

  // only the recomputed check bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] syndrome;
  logic parity_error;

  function automatic logic [6:0] code_position(input int index);
    int position;
    position = index + 3;
    if (index >= 1)
      position = position + 1;
    if (index >= 4)
      position = position + 1;
    if (index >= 11)
      position = position + 1;
    if (index >= 26)
      position = position + 1;
    if (index >= 57)
      position = position + 1;
    return 7'(position);
  endfunction

  // syndrome and parity
  kura_secded_encode u_encode (
    .data     (row[119:0]),
    .codeword (recomputed)
  );

  assign syndrome = row[126:120] ^ recomputed[126:120];
  assign parity_error = ^row;

  // correction
  always_comb begin
    for (int index = 0; index < 120; index++) begin
      data[index] = row[index] ^ (parity_error && syndrome == code_position(index));
    end
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != 7'd0;

endmodule
