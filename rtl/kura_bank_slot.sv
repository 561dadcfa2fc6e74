module kura_bank_slot
  import kura_pkg::*;
(
  input  logic clk,
  input  logic upper_enable,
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

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = ROW_BITS / GROUPS;

  logic upper_selected;
  logic [ROW_BITS-1:0] selected_row;
  logic [GROUPS-1:0][7:0] selected_partial;
  logic [ROW_BITS-1:0] raw_row_l4;
  logic [GROUPS-1:0][7:0] partial_l4;
  logic [7:0] syndrome;
  logic parity_error;
  logic [6:0] error_position;
  logic [ROW_BITS-1:0] repaired_row;

  // Data bits fill the code positions that are not powers of two, check bit j sits at position 2^j and the
  // overall parity bit at position 0.
  function automatic logic [6:0] code_position(input int index);
    int position;
    if (index == ROW_BITS - 1) begin
      position = 0;
    end else if (index >= DATA_BITS) begin
      position = 1 << (index - DATA_BITS);
    end else begin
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
    end
    return 7'(position);
  endfunction

  // Each slot registers its own select from the enable of its upper macro. A copy of the bucket bit would be
  // merged into one flop driving all 512 multiplexers of the bank.
  always_ff @(posedge clk) begin
    upper_selected <= upper_enable;
  end

  // l4 select and partial syndromes
  // The first XOR levels of the syndrome run in L4, behind the macro read, because the full tree and the
  // correction do not fit one cycle at SS.
  assign selected_row = upper_selected ? upper_row : lower_row;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      selected_partial[group] = '0;
      for (int offset = 0; offset < GROUP_BITS; offset++) begin
        selected_partial[group] = selected_partial[group]
          ^ ({8{selected_row[group * GROUP_BITS + offset]}} & {1'b1, code_position(group * GROUP_BITS + offset)});
      end
    end
  end

  always_ff @(posedge clk) begin
    raw_row_l4 <= selected_row;
    partial_l4 <= selected_partial;
  end

  // l5 correction
  always_comb begin
    syndrome = '0;
    for (int group = 0; group < GROUPS; group++) begin
      syndrome = syndrome ^ partial_l4[group];
    end
  end

  assign parity_error = syndrome[7];
  assign error_position = syndrome[6:0];

  always_comb begin
    for (int index = 0; index < ROW_BITS; index++) begin
      repaired_row[index] = raw_row_l4[index] ^ (parity_error && error_position == code_position(index));
    end
  end

  always_ff @(posedge clk) begin
    entry_l5 <= repaired_row[DATA_BITS-1:0];
    corrected_l5 <= parity_error;
    bad_l5 <= !parity_error && error_position != 7'd0;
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
