module kura_secded_encode (
  input  logic [119:0] data,
  output logic [127:0] codeword
);

  logic [6:0] check;

  // Data bit index sits at the (index+1)-th code position that is not a power of two.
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

  // hamming check bits
  always_comb begin
    check = '0;
    for (int index = 0; index < 120; index++) begin
      check = check ^ ({7{data[index]}} & code_position(index));
    end
  end

  assign codeword[119:0] = data;
  assign codeword[126:120] = check;
  assign codeword[127] = ^{check, data};

endmodule
