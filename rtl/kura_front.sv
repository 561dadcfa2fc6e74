module kura_front
  import kura_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic lookup_valid,
  input  logic [KEY_BITS-1:0] lookup_key,
  input  logic [TAG_BITS-1:0] lookup_tag,

  input  logic sweep_active,
  input  logic engine_op_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  maint_op_t engine_op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic engine_grant,
  input  logic scrub_op_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  maint_op_t scrub_op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic scrub_grant,

  output logic [WAYS-1:0][1:0] read_op,
  output logic [WAYS-1:0][BUCKET_BITS-1:0] read_bucket,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic [KEY_BITS-1:0] read_key,

  output logic slot_lookup,
  output logic slot_compare,
  output logic slot_probe,
  output logic [TAG_BITS-1:0] slot_tag,
  output logic [1:0] slot_way,
  output logic [1:0] slot_stash_op,
  output logic [STASH_INDEX_BITS-1:0] slot_stash_index,
  output logic [RESULT_BITS-1:0] slot_stash_result,
  output logic [1:0] slot_aging_op
);

  logic lookup_valid_l0;
  logic [KEY_BITS-1:0] lookup_key_l0;
  logic [TAG_BITS-1:0] lookup_tag_l0;

  logic engine_waiting;
  logic [2:0] engine_kind;
  logic [KEY_BITS-1:0] engine_key;
  logic [1:0] engine_way;
  logic [BUCKET_BITS-1:0] engine_bucket;
  logic [SLOT_BITS-1:0] engine_slot;
  logic engine_bank_write;
  logic [1:0] engine_stash_op;
  logic [STASH_INDEX_BITS-1:0] engine_stash_index;
  logic [RESULT_BITS-1:0] engine_stash_result;
  logic [1:0] engine_aging_op;

  logic scrub_waiting;
  logic [2:0] scrub_kind;
  logic [BUCKET_BITS-1:0] scrub_bucket;

  logic slot_free;
  logic write_back_waiting;
  logic engine_probe;
  logic engine_entry_read;
  logic engine_entry_write;
  logic scrub_read;
  logic compare;
  logic hashed;
  logic [KEY_BITS-1:0] hash_key;
  logic [WAYS-1:0][BUCKET_BITS-1:0] hash_bucket;

  // lookup input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_l0 <= 1'b0;
    end else begin
      lookup_valid_l0 <= lookup_valid;
    end
  end

  // A slot without a lookup loads a zero key, so the lookup key needs no mask in front of the XOR trees.
  always_ff @(posedge clk) begin
    lookup_key_l0 <= lookup_valid ? lookup_key : '0;
    lookup_tag_l0 <= lookup_tag;
  end

  // request registers
  // The copies are one cycle behind the south strip, so a granted request is masked for the next cycle while its
  // owner replaces it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_waiting <= 1'b0;
      scrub_waiting <= 1'b0;
    end else begin
      engine_waiting <= engine_op_valid && !engine_grant;
      scrub_waiting <= scrub_op_valid && !scrub_grant;
    end
  end

  // An entry write carries its stash key on the key path, because the key delay line of the east strip feeds the stash.
  always_ff @(posedge clk) begin
    engine_kind <= engine_op.kind;
    if (engine_op.kind == MAINT_ENTRY_WRITE) begin
      engine_key <= engine_op.stash_key;
    end else begin
      engine_key <= engine_op.key;
    end
    engine_way <= engine_op.way;
    engine_bucket <= engine_op.bucket;
    engine_slot <= engine_op.slot;
    engine_bank_write <= engine_op.bank_write;
    engine_stash_op <= engine_op.stash_op;
    engine_stash_index <= engine_op.stash_index;
    engine_stash_result <= engine_op.stash_result;
    engine_aging_op <= engine_op.aging_op;
    scrub_kind <= scrub_op.kind;
    scrub_bucket <= scrub_op.bucket;
  end

  // slot scheduler
  assign slot_free = !lookup_valid_l0 && !sweep_active;
  assign write_back_waiting = scrub_waiting && (scrub_kind == MAINT_WRITE_BACK);
  assign scrub_grant = slot_free && scrub_waiting && (write_back_waiting || !engine_waiting);
  assign engine_grant = slot_free && engine_waiting && !write_back_waiting;

  assign engine_probe = engine_grant && (engine_kind == MAINT_PROBE);
  assign engine_entry_read = engine_grant && (engine_kind == MAINT_ENTRY_READ);
  assign engine_entry_write = engine_grant && (engine_kind == MAINT_ENTRY_WRITE);
  assign scrub_read = scrub_grant && (scrub_kind == MAINT_SCRUB_READ);
  assign compare = (lookup_valid_l0 && !sweep_active) || engine_probe;

  // hashes
  // A lookup slot masks the engine's key here rather than at its register, so that lookup_valid reaches only the
  // key input registers at the pins.
  assign hash_key = lookup_key_l0 | (lookup_valid_l0 ? '0 : engine_key);
  assign hashed = lookup_valid_l0 || engine_probe;

  kura_hash u_hash (
    .key    (hash_key),
    .bucket (hash_bucket)
  );

  // slot registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= '0;
      slot_lookup <= 1'b0;
      slot_compare <= 1'b0;
      slot_probe <= 1'b0;
      slot_stash_op <= STASH_KEEP;
      slot_aging_op <= AGING_KEEP;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        if (compare) begin
          read_op[way] <= READ_COMPARE;
        end else if (scrub_read) begin
          read_op[way] <= READ_SCRUB;
        end else if (engine_entry_read && (engine_way == 2'(way))) begin
          read_op[way] <= READ_ENTRY;
        end else begin
          read_op[way] <= READ_NONE;
        end
      end
      slot_lookup <= lookup_valid_l0;
      slot_compare <= compare;
      slot_probe <= engine_probe;
      slot_stash_op <= engine_entry_write ? engine_stash_op : STASH_KEEP;
      slot_aging_op <= (engine_entry_write && engine_bank_write) ? engine_aging_op : AGING_KEEP;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (hashed) begin
        read_bucket[way] <= hash_bucket[way];
      end else if (scrub_grant) begin
        read_bucket[way] <= scrub_bucket;
      end else begin
        read_bucket[way] <= engine_bucket;
      end
    end
    read_slot <= engine_slot;
    read_key <= hash_key;
    slot_tag <= lookup_tag_l0;
    slot_way <= engine_way;
    slot_stash_index <= engine_stash_index;
    slot_stash_result <= engine_stash_result;
  end

endmodule
