module kura_stash
  import kura_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [KEY_BITS-1:0] key,
  output logic hit,
  output logic [STASH_INDEX_BITS-1:0] hit_index,
  output logic [RESULT_BITS-1:0] hit_result,

  input  logic [1:0] change_op,
  input  logic [STASH_INDEX_BITS-1:0] change_index,
  input  logic [RESULT_BITS-1:0] change_result
);

  logic [STASH_ENTRIES-1:0] entry_valid;
  logic [KEY_BITS-1:0] entry_key [STASH_ENTRIES];
  logic [RESULT_BITS-1:0] entry_result [STASH_ENTRIES];

  logic [STASH_ENTRIES-1:0] match;
  logic [STASH_INDEX_BITS-1:0] match_index;
  logic [RESULT_BITS-1:0] match_result;

  // compare
  always_comb begin
    match_index = '0;
    match_result = '0;
    for (int index = 0; index < STASH_ENTRIES; index++) begin
      match[index] = entry_valid[index] && (entry_key[index] == key);
    end
    for (int index = STASH_ENTRIES - 1; index >= 0; index--) begin
      if (match[index]) begin
        match_index = STASH_INDEX_BITS'(index);
      end
    end
    for (int index = 0; index < STASH_ENTRIES; index++) begin
      match_result = match_result | ({RESULT_BITS{match[index]}} & entry_result[index]);
    end
  end

  // The compare and the change share an edge, so a change made by slot n is first seen by slot n+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= |match;
    end
  end

  always_ff @(posedge clk) begin
    hit_index <= match_index;
    hit_result <= match_result;
  end

  // changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (change_op == STASH_ADD) begin
      entry_valid[change_index] <= 1'b1;
    end else if (change_op == STASH_RELEASE) begin
      entry_valid[change_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (change_op == STASH_ADD) begin
      entry_key[change_index] <= key;
    end
    if ((change_op == STASH_ADD) || (change_op == STASH_REWRITE)) begin
      entry_result[change_index] <= change_result;
    end
  end

endmodule
