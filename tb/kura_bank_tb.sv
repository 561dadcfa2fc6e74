`timescale 1ns/1ps

interface kura_bank_tb_if (
  input logic clk
);

  import kura_pkg::*;
  import kura_bank_ref_pkg::*;

  logic rst_n = 1'b0;
  bank_op_t drive = '0;
  logic match_hit;
  logic [SLOT_BITS-1:0] match_slot;
  logic [RESULT_BITS-1:0] match_result;
  logic [ENTRIES_PER_BUCKET-1:0] match_free;
  logic [ENTRIES_PER_BUCKET-1:0] match_bad;
  logic event_valid;
  logic event_scrub;
  logic event_pending;
  logic [BUCKET_BITS-1:0] event_bucket;
  logic [ENTRIES_PER_BUCKET-1:0] event_corrected;
  logic [ENTRIES_PER_BUCKET-1:0] event_bad;
  logic event_entry_valid;
  logic [KEY_BITS-1:0] event_entry_key;
  logic [RESULT_BITS-1:0] event_entry_result;
  logic event_entry_bad;

endinterface

// The bench is a class because module tasks are inlined into every caller and the C++ grows too large.
package kura_bank_bench_pkg;

  import kura_pkg::*;
  import kura_bank_ref_pkg::*;

  class kura_bank_bench;

    kura_bank_model model = new();
    virtual kura_bank_tb_if vif;

    function new(virtual kura_bank_tb_if vif);
      this.vif = vif;
    endfunction


    string test_name = "random";
    int seed = 1;
    int errors = 0;
    int edge_number = 0;
    int key_count = 0;

    // per-edge records
    bit reset_sampled [int];
    bank_op_t sampled [int];
    outcome_t due [int];
    logic [KEY_BITS-1:0] upset_key [int];
    logic [ROW_BITS-1:0] upset_mask [int];
    int written_bucket [int];
    logic [ENTRIES_PER_BUCKET-1:0] written_slots [int];
    int unsigned upsets_expected = 0;

    // scrub sequencing of the random traffic
    bit scrub_busy = 0;
    bit scrub_pending = 0;
    int scrub_read_edge = 0;
    int scrub_allowed_edge = 0;
    int write_back_edge = 0;

    // tallies
    int reads_checked = 0;
    int hits_checked = 0;
    int corrected_seen = 0;
    int bad_seen = 0;
    int write_backs = 0;
    int hazards = 0;
    int resets = 0;
    int reset_cycles = 0;

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at edge %0d: %s", edge_number, message);
      if (errors >= 20) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

    function bit in_reset(int edge_index);
      return !reset_sampled.exists(edge_index - 1) || !reset_sampled[edge_index - 1];
    endfunction

    function logic [KEY_BITS-1:0] fresh_key();
      key_count++;
      return {$urandom(), $urandom(), 8'($urandom()), 32'(key_count)};
    endfunction

    function logic [ROW_BITS-1:0] one_bit(int index);
      return ROW_BITS'(1) << index;
    endfunction

    // macro access of the previous edge's operation
    function void access(bank_op_t op);
      if (op.read_op != READ_NONE && op.write_op != WRITE_NONE)
        fail("bench presented a read and a write in one cycle");

      case (op.write_op)
        WRITE_ENTRY: begin
          if (model.window_open && model.window_bucket == op.write_bucket)
            hazards++;
          model.write_entry(op.write_bucket, op.write_slot, op.write_codeword);
          written_bucket[edge_number] = op.write_bucket;
          written_slots[edge_number] = 4'b0001 << op.write_slot;
        end
        WRITE_BACK: begin
          written_bucket[edge_number] = model.window_bucket;
          written_slots[edge_number] = model.write_back();
          write_backs++;
        end
        WRITE_CLEAR: begin
          model.clear(op.write_bucket);
          written_bucket[edge_number] = op.write_bucket;
          written_slots[edge_number] = '1;
        end
        default: ;
      endcase

      if (op.read_op != READ_NONE) begin
        outcome_t outcome = model.read(op.read_op, op.read_bucket, op.read_slot, op.read_key);
        due[edge_number + 4] = outcome;
        if (op.read_op == READ_SCRUB)
          scrub_pending = outcome.corrected != 0;
      end
    endfunction

    function void land_upset();
      int bucket;
      int slot;
      int targets = model.upset_targets(upset_key[edge_number], bucket, slot);
      if (targets != 1) begin
        fail($sformatf("bench planted an upset whose key matches %0d rows", targets));
        return;
      end
      if (written_bucket.exists(edge_number) && written_bucket[edge_number] == bucket
          && written_slots[edge_number][slot])
        fail("bench planted an upset on a row written at the same edge");
      model.memory[bucket][slot] ^= upset_mask[edge_number];
      upsets_expected++;
    endfunction

    function void compare(string name, logic [127:0] actual, logic [127:0] expected);
      if (actual !== expected)
        fail($sformatf("%s is %0h, expected %0h", name, actual, expected));
    endfunction

    // checks of every output in every cycle
    function void check_ports();
      outcome_t outcome = '0;
      bit read_due = due.exists(edge_number);
      bit is_compare;
      bit is_entry;
      bit is_scrub;
      if (read_due)
        outcome = due[edge_number];
      is_compare = read_due && outcome.op == READ_COMPARE;
      is_entry = read_due && outcome.op == READ_ENTRY;
      is_scrub = read_due && outcome.op == READ_SCRUB;

      compare("match_hit", vif.match_hit, is_compare && outcome.hit);
      if (!is_compare || outcome.hit)
        compare("match_slot", vif.match_slot, is_compare ? outcome.hit_slot : '0);
      compare("match_result", vif.match_result, is_compare && outcome.hit ? outcome.hit_result : '0);
      compare("match_free", vif.match_free, is_compare ? outcome.free : '0);
      compare("match_bad", vif.match_bad, is_compare ? outcome.bad : '0);

      compare("event_valid", vif.event_valid, read_due);
      compare("event_scrub", vif.event_scrub, is_scrub);
      compare("event_pending", vif.event_pending, is_scrub && outcome.corrected != 0);
      compare("event_bucket", vif.event_bucket, read_due ? outcome.bucket : '0);
      compare("event_corrected", vif.event_corrected, read_due ? outcome.corrected : '0);
      compare("event_bad", vif.event_bad, read_due ? outcome.bad : '0);
      compare("event_entry_bad", vif.event_entry_bad, is_entry && outcome.entry_bad);
      if (!is_entry || !outcome.entry_bad)
        compare("event_entry_valid", vif.event_entry_valid, is_entry && outcome.entry[VALID_BIT]);
      if (is_entry && !outcome.entry_bad) begin
        compare("event_entry_key", vif.event_entry_key, outcome.entry[KEY_LSB +: KEY_BITS]);
        compare("event_entry_result", vif.event_entry_result, outcome.entry[RESULT_BITS-1:0]);
      end

      if (read_due) begin
        reads_checked++;
        hits_checked += is_compare && outcome.hit;
        corrected_seen += outcome.corrected != 0;
        bad_seen += outcome.bad != 0;
      end
    endfunction

    task tick();
      @(negedge vif.clk);
      edge_number++;

      if (!in_reset(edge_number - 1) && sampled.exists(edge_number - 1))
        access(sampled[edge_number - 1]);
      if (upset_key.exists(edge_number))
        land_upset();
      if (kura_upset_pkg::applied != upsets_expected) begin
        fail($sformatf("%0d upsets applied by the macro models, %0d planted", kura_upset_pkg::applied,
                       upsets_expected));
        upsets_expected = kura_upset_pkg::applied;
      end
      kura_upset_pkg::pending = 0;

      if (in_reset(edge_number)) begin
        model.reset();
        for (int index = edge_number; index <= edge_number + 5; index++)
          due.delete(index);
        scrub_busy = 0;
        scrub_allowed_edge = edge_number + 1;
        reset_cycles++;
      end

      if (edge_number >= 2)
        check_ports();

      due.delete(edge_number);
      sampled.delete(edge_number - 2);
      reset_sampled.delete(edge_number - 2);
      upset_key.delete(edge_number);
      upset_mask.delete(edge_number);
      written_bucket.delete(edge_number);
      written_slots.delete(edge_number);
    endtask

    // inputs for the next edge
    task present(bank_op_t op, bit reset_level = 1'b1);
      if ((!reset_level || in_reset(edge_number + 1)) && (op.read_op != READ_NONE || op.write_op != WRITE_NONE))
        fail("bench presented an operation during reset");
      vif.drive = op;
      vif.rst_n = reset_level;
      sampled[edge_number + 1] = op;
      reset_sampled[edge_number + 1] = reset_level;
      if (op.read_op == READ_SCRUB) begin
        scrub_busy = 1;
        scrub_pending = 0;
        scrub_read_edge = edge_number + 1;
      end
      if (op.write_op == WRITE_BACK) begin
        scrub_busy = 0;
        scrub_allowed_edge = edge_number + 2;
      end
    endtask

    task issue(bank_op_t op);
      present(op);
      tick();
    endtask

    task idle(int count);
      repeat (count) issue(noise());
    endtask

    task hold_reset(int count);
      resets++;
      repeat (count) begin
        present(noise(), 1'b0);
        tick();
      end
      present(noise());
      tick();
    endtask

    // upset landing at the next edge
    task plant(logic [KEY_BITS-1:0] key, logic [ROW_BITS-1:0] mask);
      kura_upset_pkg::key = key;
      kura_upset_pkg::mask = mask;
      kura_upset_pkg::pending = 1;
      upset_key[edge_number + 1] = key;
      upset_mask[edge_number + 1] = mask;
    endtask

    // operation builders with unused fields random
    function bank_op_t noise();
      bank_op_t op;
      op.read_bucket = BUCKET_BITS'($urandom());
      op.read_slot = SLOT_BITS'($urandom());
      op.read_key = {$urandom(), $urandom(), $urandom(), $urandom()};
      op.write_bucket = BUCKET_BITS'($urandom());
      op.write_slot = SLOT_BITS'($urandom());
      op.write_codeword = {$urandom(), $urandom(), $urandom(), $urandom()};
      op.read_op = READ_NONE;
      op.write_op = WRITE_NONE;
      return op;
    endfunction

    function bank_op_t compare_op(int bucket, logic [KEY_BITS-1:0] key);
      bank_op_t op = noise();
      op.read_op = READ_COMPARE;
      op.read_bucket = BUCKET_BITS'(bucket);
      op.read_key = key;
      return op;
    endfunction

    function bank_op_t entry_read_op(int bucket, int slot);
      bank_op_t op = noise();
      op.read_op = READ_ENTRY;
      op.read_bucket = BUCKET_BITS'(bucket);
      op.read_slot = SLOT_BITS'(slot);
      return op;
    endfunction

    function bank_op_t scrub_op(int bucket);
      bank_op_t op = noise();
      op.read_op = READ_SCRUB;
      op.read_bucket = BUCKET_BITS'(bucket);
      return op;
    endfunction

    function bank_op_t write_op(int bucket, int slot, row_t row);
      bank_op_t op = noise();
      op.write_op = WRITE_ENTRY;
      op.write_bucket = BUCKET_BITS'(bucket);
      op.write_slot = SLOT_BITS'(slot);
      op.write_codeword = row;
      return op;
    endfunction

    function bank_op_t clear_op(int bucket);
      bank_op_t op = noise();
      op.write_op = WRITE_CLEAR;
      op.write_bucket = BUCKET_BITS'(bucket);
      return op;
    endfunction

    function bank_op_t write_back_op();
      bank_op_t op = noise();
      op.write_op = WRITE_BACK;
      op.write_bucket = model.window_bucket;
      return op;
    endfunction

    function logic [KEY_BITS-1:0] stored_key(int bucket, int slot);
      decoded_t decoded = decode(model.memory[bucket][slot]);
      return decoded.row[KEY_LSB +: KEY_BITS];
    endfunction

    // random traffic
    int pool [8] = '{5, 6, 130, 255, 256, 257, 400, 511};

    function row_t random_row();
      int kind = $urandom_range(0, 99);
      row_t row = make_entry(1'b1, fresh_key(), RESULT_BITS'($urandom()));
      if (kind < 8)
        row = '0;
      else if (kind < 16)
        row = make_entry(1'b0, fresh_key(), RESULT_BITS'($urandom()));
      else if (kind < 26)
        row ^= one_bit($urandom_range(0, ROW_BITS - 1));
      else if (kind < 32)
        row ^= one_bit($urandom_range(0, 59)) | one_bit($urandom_range(60, ROW_BITS - 1));
      return row;
    endfunction

    function bank_op_t random_op();
      int bucket = pool[$urandom_range(0, 7)];
      int slot = $urandom_range(0, 3);
      int choice = $urandom_range(0, 99);
      int next_edge = edge_number + 1;

      if (scrub_busy && next_edge >= scrub_read_edge + 6) begin
        if (!scrub_pending) begin
          scrub_busy = 0;
          scrub_allowed_edge = next_edge;
        end else if (next_edge >= write_back_edge) begin
          return write_back_op();
        end
      end

      if (choice < 12)
        return noise();
      if (choice < 37) begin
        case ($urandom_range(0, 3))
          0: return compare_op(bucket, fresh_key());
          1: return compare_op(pool[$urandom_range(0, 7)], stored_key(bucket, slot));
          default: return compare_op(bucket, stored_key(bucket, slot));
        endcase
      end
      if (choice < 52)
        return entry_read_op(bucket, slot);
      if (choice < 62 && !scrub_busy && next_edge >= scrub_allowed_edge) begin
        write_back_edge = next_edge + 6 + ($urandom_range(0, 1) != 0 ? 0 : $urandom_range(1, 12));
        return scrub_op(bucket);
      end
      if (choice < 64)
        return clear_op(bucket);
      if (choice < 90 && scrub_busy && $urandom_range(0, 1) == 0)
        return write_op(model.window_bucket, slot, random_row());
      return write_op(bucket, slot, random_row());
    endfunction

    // random upset
    task random_upset();
      int bucket = pool[$urandom_range(0, 7)];
      int slot = $urandom_range(0, 3);
      int target_bucket;
      int target_slot;
      logic [KEY_BITS-1:0] key = model.memory[bucket][slot][KEY_LSB +: KEY_BITS];
      logic [ROW_BITS-1:0] mask = one_bit($urandom_range(0, ROW_BITS - 1));
      if (sampled.exists(edge_number) && sampled[edge_number].write_op != WRITE_NONE)
        return;
      if (!model.memory[bucket][slot][VALID_BIT] || model.upset_targets(key, target_bucket, target_slot) != 1)
        return;
      if ($urandom_range(0, 3) == 0)
        mask |= one_bit($urandom_range(0, ROW_BITS - 1));
      plant(key, mask);
    endtask

    task traffic(int cycles, int reset_gap);
      int next_reset = reset_gap > 0 ? $urandom_range(reset_gap / 2, reset_gap) : 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (reset_gap > 0 && cycle == next_reset) begin
          hold_reset($urandom_range(1, 8));
          next_reset = cycle + $urandom_range(reset_gap / 2, reset_gap);
        end
        if ($urandom_range(0, 15) == 0)
          random_upset();
        issue(random_op());
      end
    endtask

    task finish_scrub();
      while (scrub_busy) begin
        if (edge_number + 1 >= scrub_read_edge + 6 && !scrub_pending)
          scrub_busy = 0;
        else if (edge_number + 1 >= scrub_read_edge + 6)
          issue(write_back_op());
        else
          idle(1);
      end
    endtask

    task clear_all();
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        issue(clear_op(bucket));
    endtask

    // bucket read-back
    task read_bucket(int bucket);
      for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++)
        issue(compare_op(bucket, stored_key(bucket, slot)));
      for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++)
        issue(entry_read_op(bucket, slot));
      scrub_and_write_back(bucket, '{default: '0}, '{default: 0}, 6);
    endtask

    // scrub read with planned operations and its write-back
    int filler_bucket = 300;

    task scrub_and_write_back(int bucket, bank_op_t ops [16], bit planned [16], int write_back_offset);
      int read_edge = edge_number + 1;
      int last_offset = write_back_offset > 8 ? write_back_offset : 8;
      foreach (planned[offset])
        if (planned[offset] && offset > last_offset)
          last_offset = offset;
      issue(scrub_op(bucket));
      for (int offset = 1; offset <= last_offset; offset++) begin
        if (offset == write_back_offset) begin
          if (scrub_pending)
            issue(write_back_op());
          else
            issue(entry_read_op(filler_bucket, offset % 4));
        end else if (planned[offset]) begin
          issue(ops[offset]);
        end else begin
          issue(offset % 2 == 0 ? entry_read_op(filler_bucket, offset % 4)
                                : compare_op(filler_bucket, stored_key(filler_bucket, offset % 4)));
        end
      end
      scrub_busy = 0;
      if (edge_number + 1 < read_edge + 6)
        idle(read_edge + 6 - edge_number - 1);
    endtask

    // four entries with planted upsets
    task fill_bucket(int bucket, logic [3:0] singles, logic [3:0] doubles,
                               output logic [KEY_BITS-1:0] keys [4], output logic [ROW_BITS-1:0] double_masks [4]);
      for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++) begin
        keys[slot] = fresh_key();
        issue(write_op(bucket, slot, make_entry(1'b1, keys[slot], RESULT_BITS'($urandom()))));
      end
      idle(1);
      for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++) begin
        double_masks[slot] = one_bit($urandom_range(0, 14)) | one_bit($urandom_range(120, 126));
        if (singles[slot]) begin
          plant(keys[slot], one_bit($urandom_range(0, ROW_BITS - 1)));
          idle(1);
        end else if (doubles[slot]) begin
          plant(keys[slot], double_masks[slot]);
          idle(1);
        end
      end
    endtask

    task run_random();
      traffic(6000, 0);
      finish_scrub();
      foreach (pool[index])
        read_bucket(pool[index]);
    endtask

    // single upsets in every bit of every slot
    task run_upsets();
      logic [KEY_BITS-1:0] keys [BUCKETS][ENTRIES_PER_BUCKET];
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++) begin
          keys[bucket][slot] = fresh_key();
          issue(write_op(bucket, slot, make_entry(1'b1, keys[bucket][slot], RESULT_BITS'($urandom()))));
        end
      end
      idle(1);
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        plant(keys[bucket][bucket / ROW_BITS], one_bit(bucket % ROW_BITS));
        issue(compare_op((bucket + 7) % BUCKETS, keys[(bucket + 7) % BUCKETS][bucket % 4]));
      end
      idle(1);

      // scrub, fillers and write-back per bucket
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        int slot = bucket / ROW_BITS;
        int next = (bucket + 1) % BUCKETS;
        issue(scrub_op(bucket));
        issue(compare_op(bucket, keys[bucket][slot]));
        issue(entry_read_op(bucket, slot));
        issue(compare_op(next, keys[next][next / ROW_BITS]));
        issue(entry_read_op(next, next / ROW_BITS));
        issue(compare_op(next, fresh_key()));
        issue(entry_read_op(next, (next / ROW_BITS + 1) % 4));
        if (scrub_pending)
          issue(write_back_op());
        else
          fail($sformatf("no write-back pending for the single upset of bucket %0d", bucket));
        scrub_busy = 0;
      end

      for (int bucket = 0; bucket < BUCKETS; bucket++)
        for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++)
          issue(compare_op(bucket, keys[bucket][slot]));
      for (int bucket = 0; bucket < BUCKETS; bucket += 37)
        read_bucket(bucket);
    endtask

    // buckets of the directed cases
    function int next_bucket(int bucket);
      do
        bucket = (bucket + 67) % (BUCKETS - 1);
      while (bucket + 1 >= 290 && bucket <= filler_bucket);
      return bucket;
    endfunction

    // entry writes around a scrub read
    task run_window();
      logic [KEY_BITS-1:0] keys [4];
      logic [ROW_BITS-1:0] double_masks [4];
      logic [KEY_BITS-1:0] filler_keys [4];
      bank_op_t ops [16];
      bit planned [16];
      int bucket = 40;
      int write_back_offsets [2] = '{6, 10};

      // the filler bucket holds an uncorrectable slot, so entry reads between scrub and write-back report one
      fill_bucket(filler_bucket, 4'b0000, 4'b0100, filler_keys, double_masks);

      foreach (write_back_offsets[choice]) begin
        for (int target = 0; target < 3; target++) begin
          for (int offset = 1; offset <= 11; offset++) begin
            int write_slot = target == 0 ? 0 : target == 1 ? 2 : 1;
            if (offset == write_back_offsets[choice])
              continue;
            bucket = next_bucket(bucket);
            fill_bucket(bucket, 4'b0001, 4'b0010, keys, double_masks);
            planned = '{default: 0};
            planned[offset] = 1;
            ops[offset] = write_op(bucket, write_slot, make_entry(1'b1, fresh_key(), RESULT_BITS'($urandom())));
            if (offset != 2) begin
              // the same slot of another bucket leaves the window as it is
              planned[2] = 1;
              ops[2] = write_op((bucket + 1) % BUCKETS, write_slot, random_row());
            end
            scrub_and_write_back(bucket, ops, planned, write_back_offsets[choice]);
            read_bucket(bucket);
          end
        end
      end

      // A second upset with the double's own mask after the read makes slot 1 clean again, so a write-back that
      // wrote the uncorrectable slot would show as a bad slot.
      for (int offset = 1; offset <= 4; offset++) begin
        bucket = next_bucket(bucket);
        fill_bucket(bucket, 4'b0001, 4'b0010, keys, double_masks);
        issue(scrub_op(bucket));
        repeat (offset - 1)
          issue(entry_read_op(filler_bucket, 2));
        plant(keys[1], double_masks[1]);
        issue(entry_read_op(filler_bucket, 2));
        idle(6);
        issue(write_back_op());
        scrub_busy = 0;
        read_bucket(bucket);
      end

      // an upset on a clean slot after the read is undone by the write-back
      for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++) begin
        bucket = next_bucket(bucket);
        fill_bucket(bucket, 4'b0001 << ((slot + 1) % 4), 4'b0000, keys, double_masks);
        issue(scrub_op(bucket));
        idle(1);
        plant(keys[slot], one_bit($urandom_range(0, ROW_BITS - 1)));
        idle(6);
        issue(write_back_op());
        scrub_busy = 0;
        read_bucket(bucket);
      end

      // a clear of the bucket or of another one closes the window, so the write-back writes nothing
      for (int other = 0; other < 2; other++) begin
        for (int offset = 1; offset <= 7; offset += 3) begin
          bucket = next_bucket(bucket);
          fill_bucket(bucket, 4'b0011, 4'b0000, keys, double_masks);
          planned = '{default: 0};
          planned[offset] = 1;
          ops[offset] = clear_op(other != 0 ? bucket + 1 : bucket);
          scrub_and_write_back(bucket, ops, planned, 8);
          read_bucket(bucket);
        end
      end

      // no corrected slot, then four
      bucket = 291;
      fill_bucket(bucket, 4'b0000, 4'b1111, keys, double_masks);
      read_bucket(bucket);
      bucket = 292;
      fill_bucket(bucket, 4'b1111, 4'b0000, keys, double_masks);
      read_bucket(bucket);
      read_bucket(bucket);
    endtask

    // core resets in traffic
    task run_reset();
      logic [KEY_BITS-1:0] keys [4];
      logic [ROW_BITS-1:0] double_masks [4];

      traffic(4000, 150);
      finish_scrub();

      // the window dies with the reset, so a later write-back writes nothing
      for (int length = 1; length <= 4; length++) begin
        fill_bucket(pool[length], 4'b0101, 4'b0010, keys, double_masks);
        issue(scrub_op(pool[length]));
        idle(length + 3);
        hold_reset(length);
        issue(write_back_op());
        scrub_busy = 0;
        read_bucket(pool[length]);
      end

      // reads in flight at each distance from a reset
      for (int distance = 1; distance <= 6; distance++) begin
        fill_bucket(pool[0], 4'b0001, 4'b0000, keys, double_masks);
        issue(compare_op(pool[0], keys[0]));
        issue(entry_read_op(pool[0], 0));
        issue(scrub_op(pool[0]));
        idle(distance - 1);
        hold_reset(1 + distance % 3);
        issue(entry_read_op(pool[0], 1));
        issue(compare_op(pool[0], keys[1]));
        finish_scrub();
        scrub_busy = 0;
        idle(6);
        read_bucket(pool[0]);
      end
    endtask

    task run();
      int watchdog_us = 100;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog_us=%d", watchdog_us));
      void'($urandom(seed));
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: run %s did not end within %0d us", test_name, watchdog_us));
          $finish;
        end
      join_none

      for (int index = 0; index < ROW_BITS; index++)
        if (bit_at_position(code_position(index)) != index)
          fail($sformatf("model: code position of bit %0d does not map back", index));

      // edges are counted from the first rising edge, because a clock that starts high from a random state falls at
      // time zero
      @(posedge vif.clk);
      hold_reset(6);
      resets = 0;
      clear_all();

      case (test_name)
        "random": run_random();
        "upsets": run_upsets();
        "window": run_window();
        "reset": run_reset();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      idle(8);

      if (due.size() != 0)
        fail($sformatf("%0d read results still due at the end", due.size()));
      if (reads_checked == 0 || upsets_expected == 0)
        fail("no read or no upset was checked");
      $display("run %s: %0d edges, %0d reads checked, %0d hits, %0d with corrected slots, %0d with bad slots",
               test_name, edge_number, reads_checked, hits_checked, corrected_seen, bad_seen);
      $display("run %s: %0d upsets, %0d write-backs, %0d entry writes into an open window, %0d resets over %0d edges",
               test_name, upsets_expected, write_backs, hazards, resets, reset_cycles);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

  endclass

endpackage

module kura_bank_tb;

  import kura_pkg::*;
  import kura_bank_bench_pkg::*;

  real period_ns = 0.833;
  logic clk = 1'b0;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  kura_bank_tb_if bus (
    .clk (clk)
  );

  kura_bank dut (
    .clk                (clk),
    .rst_n              (bus.rst_n),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .read_op            (bus.drive.read_op),
    .read_bucket        (bus.drive.read_bucket),
    .read_slot          (bus.drive.read_slot),
    .read_key           (bus.drive.read_key),
    .match_hit          (bus.match_hit),
    .match_slot         (bus.match_slot),
    .match_result       (bus.match_result),
    .match_free         (bus.match_free),
    .match_bad          (bus.match_bad),
    .write_op           (bus.drive.write_op),
    .write_bucket       (bus.drive.write_bucket),
    .write_slot         (bus.drive.write_slot),
    .write_codeword     (bus.drive.write_codeword),
    .event_valid        (bus.event_valid),
    .event_scrub        (bus.event_scrub),
    .event_pending      (bus.event_pending),
    .event_bucket       (bus.event_bucket),
    .event_corrected    (bus.event_corrected),
    .event_bad          (bus.event_bad),
    .event_entry_valid  (bus.event_entry_valid),
    .event_entry_key    (bus.event_entry_key),
    .event_entry_result (bus.event_entry_result),
    .event_entry_bad    (bus.event_entry_bad)
  );

  kura_bank_bench bench = new(bus);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial
    bench.run();

endmodule
