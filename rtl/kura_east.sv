module kura_east
  import kura_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [KEY_BITS-1:0] read_key,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0] read_bucket,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic slot_lookup,
  input  logic slot_compare,
  input  logic slot_probe,
  input  logic [TAG_BITS-1:0] slot_tag,
  input  logic [1:0] slot_way,
  input  logic [1:0] slot_stash_op,
  input  logic [STASH_INDEX_BITS-1:0] slot_stash_index,
  input  logic [RESULT_BITS-1:0] slot_stash_result,
  input  logic [1:0] slot_aging_op,

  input  logic [WAYS-1:0] match_hit,
  input  logic [WAYS-1:0][SLOT_BITS-1:0] match_slot,
  input  logic [WAYS-1:0][RESULT_BITS-1:0] match_result,
  input  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] match_free,
  input  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] match_bad,

  output logic result_valid,
  output logic result_hit,
  output logic [RESULT_BITS-1:0] result_value,
  output logic result_error,
  output logic [TAG_BITS-1:0] result_tag,

  output logic probe_answer_valid,
  output probe_answer_t probe_answer,
  output logic aging_update_valid,
  output aging_update_t aging_update
);

  // slot state from L2 to L8, indexed by stage
  logic [8:2] lookup;
  logic [8:2] compare;
  logic [8:2] probe;
  logic [1:0] aging_op [8:2];
  logic [1:0] stash_op [7:2];
  logic [KEY_BITS-1:0] key [7:2];
  logic [STASH_INDEX_BITS-1:0] stash_index [7:2];
  logic [RESULT_BITS-1:0] stash_result [7:2];
  logic [TAG_BITS-1:0] tag [8:2];
  logic [1:0] way [8:2];
  logic [SLOT_BITS-1:0] slot [8:2];
  logic [WAYS-1:0][BUCKET_BITS-1:0] bucket [8:2];

  logic [WAYS-1:0] bank_hit;
  logic [WAYS-1:0][SLOT_BITS-1:0] bank_slot;
  logic [WAYS-1:0][RESULT_BITS-1:0] bank_result;
  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] bank_free;
  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] bank_bad;

  logic stash_hit;
  logic [STASH_INDEX_BITS-1:0] stash_hit_index;
  logic [RESULT_BITS-1:0] stash_hit_result;

  logic [WAYS-1:0] table_hit;
  logic any_hit;
  logic any_bad;
  logic [RESULT_BITS-1:0] merged_result;
  logic [1:0] hit_way;

  logic result_valid_l9;
  logic result_hit_l9;
  logic [RESULT_BITS-1:0] result_value_l9;
  logic result_error_l9;
  logic [TAG_BITS-1:0] result_tag_l9;

  // transport and delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup <= '0;
      compare <= '0;
      probe <= '0;
      for (int stage = 2; stage <= 8; stage++) begin
        aging_op[stage] <= AGING_KEEP;
      end
      for (int stage = 2; stage <= 7; stage++) begin
        stash_op[stage] <= STASH_KEEP;
      end
    end else begin
      lookup <= {lookup[7:2], slot_lookup};
      compare <= {compare[7:2], slot_compare};
      probe <= {probe[7:2], slot_probe};
      aging_op[2] <= slot_aging_op;
      for (int stage = 3; stage <= 8; stage++) begin
        aging_op[stage] <= aging_op[stage-1];
      end
      stash_op[2] <= slot_stash_op;
      for (int stage = 3; stage <= 7; stage++) begin
        stash_op[stage] <= stash_op[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    key[2] <= read_key;
    stash_index[2] <= slot_stash_index;
    stash_result[2] <= slot_stash_result;
    for (int stage = 3; stage <= 7; stage++) begin
      key[stage] <= key[stage-1];
      stash_index[stage] <= stash_index[stage-1];
      stash_result[stage] <= stash_result[stage-1];
    end
    tag[2] <= slot_tag;
    way[2] <= slot_way;
    slot[2] <= read_slot;
    bucket[2] <= read_bucket;
    for (int stage = 3; stage <= 8; stage++) begin
      tag[stage] <= tag[stage-1];
      way[stage] <= way[stage-1];
      slot[stage] <= slot[stage-1];
      bucket[stage] <= bucket[stage-1];
    end
  end

  // bank results
  always_ff @(posedge clk) begin
    bank_hit <= match_hit;
    bank_slot <= match_slot;
    bank_result <= match_result;
    bank_free <= match_free;
    bank_bad <= match_bad;
  end

  // stash
  kura_stash u_stash (
    .clk           (clk),
    .rst_n         (rst_n),
    .key           (key[7]),
    .hit           (stash_hit),
    .hit_index     (stash_hit_index),
    .hit_result    (stash_hit_result),
    .change_op     (stash_op[7]),
    .change_index  (stash_index[7]),
    .change_result (stash_result[7])
  );

  // merge
  assign table_hit = bank_hit & {WAYS{compare[8]}};
  assign any_hit = (|table_hit) || (stash_hit && compare[8]);
  assign any_bad = compare[8] && (|bank_bad);

  always_comb begin
    merged_result = stash_hit ? stash_hit_result : '0;
    hit_way = '0;
    for (int index = 0; index < WAYS; index++) begin
      merged_result = merged_result | ({RESULT_BITS{table_hit[index]}} & bank_result[index]);
    end
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (table_hit[index]) begin
        hit_way = 2'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_l9 <= 1'b0;
      probe_answer_valid <= 1'b0;
      aging_update_valid <= 1'b0;
    end else begin
      result_valid_l9 <= lookup[8];
      probe_answer_valid <= probe[8];
      aging_update_valid <= (lookup[8] && (|table_hit)) || (aging_op[8] != AGING_KEEP);
    end
  end

  always_ff @(posedge clk) begin
    result_hit_l9 <= lookup[8] && any_hit;
    result_value_l9 <= any_hit ? merged_result : '0;
    result_error_l9 <= lookup[8] && any_bad;
    result_tag_l9 <= tag[8];
  end

  // probe answer, registered on its way down to the south strip
  always_ff @(posedge clk) begin
    probe_answer.hit <= table_hit;
    probe_answer.hit_slot <= bank_slot;
    probe_answer.hit_result <= bank_result;
    probe_answer.free <= bank_free;
    probe_answer.bad <= bank_bad;
    probe_answer.bucket <= bucket[8];
    probe_answer.stash_hit <= stash_hit && compare[8];
    probe_answer.stash_index <= stash_hit_index;
    probe_answer.stash_result <= stash_hit_result;
  end

  // aging update
  always_ff @(posedge clk) begin
    if (lookup[8]) begin
      aging_update.op <= AGING_SET;
      aging_update.way <= hit_way;
      aging_update.bucket <= bucket[8][hit_way];
      aging_update.slot <= bank_slot[hit_way];
    end else begin
      aging_update.op <= aging_op[8];
      aging_update.way <= way[8];
      aging_update.bucket <= bucket[8][0];
      aging_update.slot <= slot[8];
    end
  end

  // result output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_valid_l9;
    end
  end

  always_ff @(posedge clk) begin
    result_hit <= result_hit_l9;
    result_value <= result_value_l9;
    result_error <= result_error_l9;
    result_tag <= result_tag_l9;
  end

endmodule
