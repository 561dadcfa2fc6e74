package kura_ref_pkg;

  localparam int WAYS = 4;
  localparam int BUCKETS = 512;
  localparam int SLOTS = kura_pkg::ENTRIES_PER_BUCKET;
  localparam int STASH_ENTRIES = 8;
  localparam int LOG_ENTRIES = 16;
  localparam int MAX_MOVES = 8;
  localparam int LATENCY = 10;
  localparam int SWEEP_CYCLES = 512;
  localparam int QUEUE_DEPTH = 64;

  // update operations and status codes
  localparam logic [2:0] OP_INSERT = 3'd1;
  localparam logic [2:0] OP_DELETE = 3'd2;
  localparam logic [2:0] OP_FIND = 3'd3;
  localparam logic [2:0] OP_AGE = 3'd4;

  localparam logic [2:0] CODE_INSERTED = 3'd0;
  localparam logic [2:0] CODE_UPDATED = 3'd1;
  localparam logic [2:0] CODE_DELETED = 3'd2;
  localparam logic [2:0] CODE_NOT_FOUND = 3'd3;
  localparam logic [2:0] CODE_FOUND = 3'd4;
  localparam logic [2:0] CODE_TABLE_FULL = 3'd5;
  localparam logic [2:0] CODE_BAD_OPERATION = 3'd6;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL = 16'h0002;
  localparam logic [15:0] ADDR_SCRUB_POSITION = 16'h0003;
  localparam logic [15:0] ADDR_CORRECTED = 16'h0004;
  localparam logic [15:0] ADDR_UNCORRECTABLE = 16'h0005;
  localparam logic [15:0] ADDR_DROPPED = 16'h0006;
  localparam logic [15:0] ADDR_LOG = 16'h0100;
  localparam logic [15:0] ADDR_AGING = 16'h1000;
  localparam logic [31:0] ID_WORD = 32'h4B454D54;

  localparam logic [1:0] LOG_FREE = 2'd0;
  localparam logic [1:0] LOG_SOFT = 2'd1;
  localparam logic [1:0] LOG_REPLACE = 2'd2;
  localparam logic [1:0] LOG_HARD = 2'd3;

  // hash rows, key bit 103 first
  localparam logic [103:0] HASH_ROWS [WAYS][9] = '{
    '{
      104'h4b6bc263e911b48ae7e380c156,
      104'h0855c5045557fd12ce30416870,
      104'h1893187614916f91f5ddf7c889,
      104'h41e82f126e7ecd63617b96946e,
      104'h9cd4bb35a0111f181517258450,
      104'hd08a60eebd0b29a6c0c56da0f2,
      104'h3cc5e51b14e474ce5473e579de,
      104'h8c8bf6df1c18e80b59c561187a,
      104'hd262ec403a9448daac8da23f57
    },
    '{
      104'h97fc2d3a34a7dbe6cdf6ecfcea,
      104'ha2361ff62fcaa8512b80fa2e53,
      104'h822f3f3da0667ba0ee0b4b0e1b,
      104'hc2f4e3d6a37a3a92ec95ef108b,
      104'hbfa1c720859c441daa75e9fed4,
      104'h4f4775b9c3820cf84a815aff9b,
      104'h1b200e58aecbb2819390cd90e2,
      104'h6fd0cedcbf05ac10243c854129,
      104'h25feb8f51b5f999c7aa4017866
    },
    '{
      104'hfcb2f7ee94d382d3b41a3a4f78,
      104'hde3c9dcea360693f6f2f564e5c,
      104'h8700518cd875f32376a5cd2000,
      104'h45556d9da7ba7d797dd83455fd,
      104'he8c6a364f8d37fa0e2eb8d4a8b,
      104'h3423c2da76102b8f6962008a94,
      104'h1ee13b1f1330fb3fcfbbe2624e,
      104'h4434e9a68d1463a2f5c1a84da5,
      104'h60d80f11260c1e16c435a27ba2
    },
    '{
      104'h957e8c110bd1b1f3b5d59c49ec,
      104'hefb53b06d2c1fd1c708fcf10b8,
      104'h4757dc5ad737c3ef6e75aea49b,
      104'hd993681b080c7e069428960a22,
      104'hcc8ba090a4f9d7cc329dcb6e56,
      104'h799badcda36ccafc181ad7860a,
      104'h4b529cc88c252261dc03b14105,
      104'h84a7473d8c143fe240990a5f36,
      104'h682175b4d6d36fc67a79c6e5cb
    }
  };

  typedef logic [103:0] key_t;
  typedef logic [14:0] result_t;
  typedef key_t key_list_t[$];

  typedef struct packed {
    logic hit;
    logic [14:0] value;
    logic error;
  } outcome_t;

  typedef struct packed {
    logic [1:0] state;
    logic uncorrectable;
    logic [1:0] way;
    logic [8:0] bucket;
    logic [3:0] mask;
  } log_entry_t;

  typedef struct {
    int way;
    int bucket;
    int slot;
  } place_t;

  // entry decode states
  localparam int CLEAN = 0;
  localparam int CORRECTED = 1;
  localparam int BAD = 2;

  function automatic logic [8:0] bucket_of(key_t key, int way);
    logic [8:0] index;
    for (int bit_index = 0; bit_index < 9; bit_index++)
      index[bit_index] = ^(key & HASH_ROWS[way][bit_index]);
    return index;
  endfunction

  function automatic bit is_power_of_two(int value);
    return (value & (value - 1)) == 0;
  endfunction

  function automatic logic [6:0] data_check(logic [119:0] data);
    logic [6:0] check = '0;
    int index = 0;
    for (int position = 1; position < 128; position++) begin
      if (!is_power_of_two(position)) begin
        if (data[index])
          check ^= position[6:0];
        index++;
      end
    end
    return check;
  endfunction

  function automatic logic [127:0] encode(logic valid, key_t key, result_t result);
    logic [119:0] data = {valid, key, result};
    logic [6:0] check = data_check(data);
    return {^{check, data}, check, data};
  endfunction

  // position to data index, or -1 for a check bit
  function automatic int data_index(int position);
    int powers = 0;
    if (is_power_of_two(position))
      return -1;
    for (int power = 1; power <= position; power = power * 2)
      powers++;
    return position - 1 - powers;
  endfunction

  function automatic void decode(logic [127:0] row, output int state, output logic [119:0] data);
    logic [6:0] syndrome = row[126:120] ^ data_check(row[119:0]);
    logic parity_error = ^row;
    int index;
    data = row[119:0];
    if (!parity_error && syndrome == 0) begin
      state = CLEAN;
    end else if (parity_error) begin
      state = CORRECTED;
      index = data_index(int'(syndrome));
      if (syndrome != 0 && index >= 0)
        data[index] = ~data[index];
    end else begin
      state = BAD;
    end
  endfunction

  function automatic logic [31:0] status_word(logic [5:0] id, logic [2:0] code, result_t result, int moves, bit stash,
                                              bit used = 1'b0);
    return {id, code, result, 4'(moves), stash, used, 2'b00};
  endfunction

  // basis of the keys that leave the buckets of the chosen ways unchanged
  function automatic key_list_t null_basis(bit [WAYS-1:0] ways);
    key_t rows[$];
    int pivot_column[$];
    bit is_pivot[104];
    key_list_t basis;
    int rank = 0;

    for (int way = 0; way < WAYS; way++)
      if (ways[way])
        for (int bit_index = 0; bit_index < 9; bit_index++)
          rows.push_back(HASH_ROWS[way][bit_index]);

    for (int column = 0; column < 104 && rank < rows.size(); column++) begin
      int pivot = -1;
      for (int row = rank; row < rows.size(); row++)
        if (rows[row][column] && pivot < 0)
          pivot = row;
      if (pivot < 0)
        continue;
      begin
        key_t swap = rows[rank];
        rows[rank] = rows[pivot];
        rows[pivot] = swap;
      end
      for (int row = 0; row < rows.size(); row++)
        if (row != rank && rows[row][column])
          rows[row] ^= rows[rank];
      pivot_column.push_back(column);
      is_pivot[column] = 1;
      rank++;
    end

    for (int column = 0; column < 104; column++) begin
      key_t vector = '0;
      if (is_pivot[column])
        continue;
      vector[column] = 1'b1;
      for (int row = 0; row < rank; row++)
        if (rows[row][column])
          vector[pivot_column[row]] = 1'b1;
      basis.push_back(vector);
    end
    return basis;
  endfunction

  class kura_ref_model;

    logic [127:0] row [WAYS][BUCKETS][SLOTS];
    int entry_state [WAYS][BUCKETS][SLOTS];
    logic entry_valid [WAYS][BUCKETS][SLOTS];
    key_t entry_key [WAYS][BUCKETS][SLOTS];
    result_t entry_result [WAYS][BUCKETS][SLOTS];
    bit aging [WAYS][BUCKETS][SLOTS];

    bit stash_used [STASH_ENTRIES];
    key_t stash_key [STASH_ENTRIES];
    result_t stash_result [STASH_ENTRIES];

    int victim_slot;
    log_entry_t log_table [LOG_ENTRIES];
    int corrected_count;
    int uncorrectable_count;
    int dropped_count;
    logic [31:0] aging_high;
    bit scrub_enable;

    // places written by the stash drain of the last request, and the keys that it moved
    place_t healed[$];
    key_t moved[$];
    bit draining;

    // an upset that lands while a request runs, just before its bank operation upset_op
    int upset_op = -1;
    key_t upset_key;
    logic [127:0] upset_mask;
    int operations;
    bit upset_done;
    place_t upset_place;
    logic [31:0] race_result;

    // entry reads of the chain that found the victim place uncorrectable (step b)
    int uncorrectable_victims;

    // write-back buffer and hazard window of each bank
    bit window_open [WAYS];
    int window_bucket [WAYS];
    logic [3:0] window_mask [WAYS];
    logic [127:0] window_row [WAYS][SLOTS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int way = 0; way < WAYS; way++)
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          for (int slot = 0; slot < SLOTS; slot++) begin
            store(way, bucket, slot, '0);
            aging[way][bucket][slot] = 0;
          end
      foreach (stash_used[index])
        stash_used[index] = 0;
      foreach (log_table[index])
        log_table[index] = '0;
      victim_slot = 0;
      uncorrectable_victims = 0;
      foreach (window_open[way])
        window_open[way] = 0;
      corrected_count = 0;
      uncorrectable_count = 0;
      dropped_count = 0;
      aging_high = '0;
      scrub_enable = 1;
      healed.delete();
      moved.delete();
      draining = 0;
    endfunction

    function void store(int way, int bucket, int slot, logic [127:0] value);
      logic [119:0] data;
      int state;
      row[way][bucket][slot] = value;
      decode(value, state, data);
      entry_state[way][bucket][slot] = state;
      entry_valid[way][bucket][slot] = data[119];
      entry_key[way][bucket][slot] = data[118:15];
      entry_result[way][bucket][slot] = data[14:0];
    endfunction

    function bit is_free(int way, int bucket, int slot);
      return entry_state[way][bucket][slot] == BAD || !entry_valid[way][bucket][slot];
    endfunction

    function bit holds(int way, int bucket, int slot, key_t key);
      return entry_state[way][bucket][slot] != BAD && entry_valid[way][bucket][slot] &&
             entry_key[way][bucket][slot] == key;
    endfunction

    function int stash_count();
      int count = 0;
      foreach (stash_used[index])
        count += stash_used[index];
      return count;
    endfunction

    // lookups

    function outcome_t peek(key_t key);
      outcome_t outcome = '0;
      for (int way = 0; way < WAYS; way++) begin
        int bucket = bucket_of(key, way);
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (entry_state[way][bucket][slot] == BAD)
            outcome.error = 1;
          else if (holds(way, bucket, slot, key) && !outcome.hit) begin
            outcome.hit = 1;
            outcome.value = entry_result[way][bucket][slot];
          end
        end
      end
      for (int index = 0; index < STASH_ENTRIES; index++)
        if (stash_used[index] && stash_key[index] == key && !outcome.hit) begin
          outcome.hit = 1;
          outcome.value = stash_result[index];
        end
      return outcome;
    endfunction

    function outcome_t lookup(key_t key);
      outcome_t outcome = peek(key);
      compare_events(key);
      for (int way = 0; way < WAYS; way++) begin
        int bucket = bucket_of(key, way);
        for (int slot = 0; slot < SLOTS; slot++)
          if (holds(way, bucket, slot, key))
            aging[way][bucket][slot] = 1;
      end
      return outcome;
    endfunction

    // whether a write of the last request healed an uncorrectable place that the key reads
    function bit reads_healed(key_t key);
      foreach (healed[index])
        if (bucket_of(key, healed[index].way) == healed[index].bucket)
          return 1;
      return 0;
    endfunction

    // error log

    function void read_event(int way, int bucket, logic [3:0] corrected, logic [3:0] bad);
      int found = -1;
      int free = -1;
      if (corrected == 0 && bad == 0)
        return;
      if (corrected != 0 && corrected_count < 16'hffff)
        corrected_count++;
      if (bad != 0 && uncorrectable_count < 16'hffff)
        uncorrectable_count++;
      for (int index = 0; index < LOG_ENTRIES; index++) begin
        if (log_table[index].state != LOG_FREE && log_table[index].way == way && log_table[index].bucket == bucket &&
            found < 0)
          found = index;
        if (log_table[index].state == LOG_FREE && free < 0)
          free = index;
      end
      if (found < 0) begin
        if (free < 0) begin
          if (dropped_count < 16'hffff)
            dropped_count++;
          return;
        end
        log_table[free].state = LOG_SOFT;
        log_table[free].way = way;
        log_table[free].bucket = bucket;
        log_table[free].mask = corrected | bad;
        log_table[free].uncorrectable = bad != 0;
        return;
      end
      if (log_table[found].state == LOG_REPLACE && corrected != 0)
        log_table[found].state = LOG_HARD;
      log_table[found].mask |= corrected | bad;
      if (bad != 0)
        log_table[found].uncorrectable = 1;
    endfunction

    function void write_event(int way, int bucket, int slot);
      foreach (log_table[index])
        if (log_table[index].state != LOG_FREE && log_table[index].way == way && log_table[index].bucket == bucket) begin
          log_table[index].mask[slot] = 1'b0;
          if (log_table[index].state == LOG_SOFT && log_table[index].mask == 0)
            log_table[index].state = LOG_REPLACE;
        end
    endfunction

    function void write_back_event(int way, int bucket, logic [3:0] written);
      foreach (log_table[index])
        if (log_table[index].state != LOG_FREE && log_table[index].way == way && log_table[index].bucket == bucket) begin
          log_table[index].mask &= ~written;
          if (log_table[index].state == LOG_SOFT && log_table[index].mask == 0)
            log_table[index].state = LOG_REPLACE;
        end
    endfunction

    function void log_register_write(int index);
      if (log_table[index].state != LOG_HARD)
        log_table[index] = '0;
    endfunction

    function void bucket_masks(int way, int bucket, output logic [3:0] corrected, output logic [3:0] bad);
      corrected = '0;
      bad = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        corrected[slot] = entry_state[way][bucket][slot] == CORRECTED;
        bad[slot] = entry_state[way][bucket][slot] == BAD;
      end
    endfunction

    function void operation_boundary();
      if (upset_op >= 0 && !upset_done && operations >= upset_op)
        upset_done = upset(upset_key, upset_mask);
      operations++;
    endfunction

    // a compare read of the key's four buckets, as a lookup or a probe makes it
    function void compare_events(key_t key);
      logic [3:0] corrected;
      logic [3:0] bad;
      operation_boundary();
      for (int way = 0; way < WAYS; way++) begin
        int bucket = bucket_of(key, way);
        bucket_masks(way, bucket, corrected, bad);
        read_event(way, bucket, corrected, bad);
      end
    endfunction

    // scrub walk with write-back of every corrected bucket
    function void scrub_settle();
      logic [3:0] corrected;
      logic [3:0] bad;
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        for (int way = 0; way < WAYS; way++) begin
          bucket_masks(way, bucket, corrected, bad);
          if (corrected == 0)
            continue;
          read_event(way, bucket, corrected, bad);
          for (int slot = 0; slot < SLOTS; slot++)
            if (corrected[slot])
              store(way, bucket, slot, encode(entry_valid[way][bucket][slot], entry_key[way][bucket][slot],
                                              entry_result[way][bucket][slot]));
          write_back_event(way, bucket, ~bad);
        end
    endfunction

    // engine

    function void write_entry(int way, int bucket, int slot, logic valid, key_t key, result_t result);
      operation_boundary();
      store(way, bucket, slot, valid ? encode(1'b1, key, result) : '0);
      write_event(way, bucket, slot);
      aging[way][bucket][slot] = valid;
      if (window_open[way] && window_bucket[way] == bucket)
        window_mask[way][slot] = 1'b0;
    endfunction

    // a scrub read of one bucket index in all four ways; a way with a corrected slot keeps its corrected bucket
    // for the write-back, less its uncorrectable slots
    function void scrub_read(int bucket);
      logic [3:0] corrected;
      logic [3:0] bad;
      for (int way = 0; way < WAYS; way++) begin
        bucket_masks(way, bucket, corrected, bad);
        read_event(way, bucket, corrected, bad);
        window_open[way] = corrected != 0;
        window_bucket[way] = bucket;
        window_mask[way] = ~bad;
        for (int slot = 0; slot < SLOTS; slot++)
          window_row[way][slot] = encode(entry_valid[way][bucket][slot], entry_key[way][bucket][slot],
                                         entry_result[way][bucket][slot]);
      end
    endfunction

    function void scrub_write_back();
      for (int way = 0; way < WAYS; way++) begin
        if (!window_open[way])
          continue;
        for (int slot = 0; slot < SLOTS; slot++)
          if (window_mask[way][slot])
            store(way, window_bucket[way], slot, window_row[way][slot]);
        write_back_event(way, window_bucket[way], window_mask[way]);
        window_open[way] = 0;
      end
    endfunction

    function bit find_in_table(key_t key, output place_t place);
      for (int way = 0; way < WAYS; way++) begin
        int bucket = bucket_of(key, way);
        for (int slot = 0; slot < SLOTS; slot++)
          if (holds(way, bucket, slot, key)) begin
            place = '{way, bucket, slot};
            return 1;
          end
      end
      return 0;
    endfunction

    function int find_in_stash(key_t key);
      for (int index = 0; index < STASH_ENTRIES; index++)
        if (stash_used[index] && stash_key[index] == key)
          return index;
      return -1;
    endfunction

    function bit find_free(key_t key, output place_t place);
      for (int way = 0; way < WAYS; way++) begin
        int bucket = bucket_of(key, way);
        for (int slot = 0; slot < SLOTS; slot++)
          if (is_free(way, bucket, slot)) begin
            place = '{way, bucket, slot};
            return 1;
          end
      end
      return 0;
    endfunction

    function void note_write(place_t place);
      if (draining && entry_state[place.way][place.bucket][place.slot] == BAD)
        healed.push_back(place);
    endfunction

    // An insert or a delete empties every uncorrectable place of its key's buckets before its own writes, because
    // such a place may hold a stale copy of the key that a later correction would bring back.
    function void clear_bad_places(key_t key, bit skip_valid = 1'b0, place_t skip = '{0, 0, 0});
      for (int way = 0; way < WAYS; way++) begin
        int bucket = bucket_of(key, way);
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (entry_state[way][bucket][slot] != BAD)
            continue;
          if (skip_valid && skip.way == way && skip.bucket == bucket && skip.slot == slot)
            continue;
          write_entry(way, bucket, slot, 1'b0, '0, '0);
        end
      end
    endfunction

    function logic [31:0] insert(logic [5:0] id, key_t key, result_t result);
      place_t place;
      int stash_index;
      int reserved;
      key_t item_key;
      result_t item_result;
      bit item_in_stash;
      int way;
      int moves;

      compare_events(key);
      if (find_in_table(key, place)) begin
        clear_bad_places(key);
        write_entry(place.way, place.bucket, place.slot, 1'b1, key, result);
        return status_word(id, CODE_UPDATED, result, 0, 0);
      end
      stash_index = find_in_stash(key);
      if (stash_index >= 0) begin
        clear_bad_places(key);
        stash_result[stash_index] = result;
        return status_word(id, CODE_UPDATED, result, 0, 1);
      end
      if (find_free(key, place)) begin
        clear_bad_places(key, 1'b1, place);
        note_write(place);
        write_entry(place.way, place.bucket, place.slot, 1'b1, key, result);
        return status_word(id, CODE_INSERTED, result, 0, 0);
      end
      reserved = -1;
      for (int index = STASH_ENTRIES - 1; index >= 0; index--)
        if (!stash_used[index])
          reserved = index;
      if (reserved < 0)
        return status_word(id, CODE_TABLE_FULL, '0, 0, 0);

      item_key = key;
      item_result = result;
      item_in_stash = 0;
      way = 0;
      moves = 0;
      forever begin
        int bucket = bucket_of(item_key, way);
        int slot = victim_slot;
        logic [3:0] corrected;
        logic [3:0] bad;
        key_t victim_key;
        result_t victim_result;

        // the entry read reads the whole bucket and reports the errors of all four slots
        victim_slot = (victim_slot + 1) % SLOTS;
        operation_boundary();
        bucket_masks(way, bucket, corrected, bad);
        read_event(way, bucket, corrected, bad);

        if (is_free(way, bucket, slot)) begin
          uncorrectable_victims += bad[slot];
          note_write('{way, bucket, slot});
          write_entry(way, bucket, slot, 1'b1, item_key, item_result);
          if (item_in_stash)
            stash_used[reserved] = 0;
          return status_word(id, CODE_INSERTED, result, moves, 0);
        end

        victim_key = entry_key[way][bucket][slot];
        victim_result = entry_result[way][bucket][slot];
        moved.push_back(victim_key);
        write_entry(way, bucket, slot, 1'b1, item_key, item_result);
        stash_used[reserved] = 1;
        stash_key[reserved] = victim_key;
        stash_result[reserved] = victim_result;
        item_in_stash = 1;
        item_key = victim_key;
        item_result = victim_result;
        way = (way + 1) % WAYS;
        moves++;

        compare_events(item_key);
        if (find_free(item_key, place)) begin
          note_write(place);
          write_entry(place.way, place.bucket, place.slot, 1'b1, item_key, item_result);
          stash_used[reserved] = 0;
          return status_word(id, CODE_INSERTED, result, moves, 0);
        end
        if (moves == MAX_MOVES)
          return status_word(id, CODE_INSERTED, result, moves, 1);
      end
    endfunction

    function logic [31:0] delete_key(logic [5:0] id, key_t key, output bit removed);
      place_t place;
      int stash_index;
      compare_events(key);
      clear_bad_places(key);
      removed = 1;
      if (find_in_table(key, place)) begin
        write_entry(place.way, place.bucket, place.slot, 1'b0, '0, '0);
        return status_word(id, CODE_DELETED, '0, 0, 0);
      end
      stash_index = find_in_stash(key);
      if (stash_index >= 0) begin
        stash_used[stash_index] = 0;
        return status_word(id, CODE_DELETED, '0, 0, 1);
      end
      removed = 0;
      return status_word(id, CODE_NOT_FOUND, '0, 0, 0);
    endfunction

    function void drain();
      place_t place;
      draining = 1;
      for (int index = 0; index < STASH_ENTRIES; index++) begin
        if (!stash_used[index])
          continue;
        compare_events(stash_key[index]);
        if (find_free(stash_key[index], place)) begin
          note_write(place);
          write_entry(place.way, place.bucket, place.slot, 1'b1, stash_key[index], stash_result[index]);
          stash_used[index] = 0;
          moved.push_back(stash_key[index]);
        end
      end
      draining = 0;
    endfunction

    function logic [31:0] find(logic [5:0] id, key_t key);
      place_t place;
      int stash_index;
      compare_events(key);
      if (find_in_table(key, place))
        return status_word(id, CODE_FOUND, entry_result[place.way][place.bucket][place.slot], 0, 0);
      stash_index = find_in_stash(key);
      if (stash_index >= 0)
        return status_word(id, CODE_FOUND, stash_result[stash_index], 0, 1);
      return status_word(id, CODE_NOT_FOUND, '0, 0, 0);
    endfunction

    // an age request reads and clears the hit bit of the key's place; a stash entry counts as used
    function logic [31:0] age(logic [5:0] id, key_t key);
      place_t place;
      int stash_index;
      bit used;
      compare_events(key);
      if (find_in_table(key, place)) begin
        used = aging[place.way][place.bucket][place.slot];
        aging[place.way][place.bucket][place.slot] = 0;
        return status_word(id, CODE_FOUND, entry_result[place.way][place.bucket][place.slot], 0, 0, used);
      end
      stash_index = find_in_stash(key);
      if (stash_index >= 0)
        return status_word(id, CODE_FOUND, stash_result[stash_index], 0, 1, 1'b1);
      return status_word(id, CODE_NOT_FOUND, '0, 0, 0);
    endfunction

    function logic [31:0] execute(logic [127:0] request);
      logic [2:0] operation = request[127:125];
      logic [5:0] id = request[124:119];
      result_t result = request[118:104];
      key_t key = request[103:0];
      bit removed;
      logic [31:0] status;
      healed.delete();
      moved.delete();
      operations = 0;
      upset_done = 0;
      case (operation)
        OP_INSERT: return insert(id, key, result);
        OP_DELETE: begin
          status = delete_key(id, key, removed);
          if (removed)
            drain();
          return status;
        end
        OP_FIND: return find(id, key);
        OP_AGE: return age(id, key);
        default: return status_word(id, CODE_BAD_OPERATION, '0, 0, 0);
      endcase
    endfunction

    // upsets, applied to the stored row as the macro models do

    function bit upset(key_t key, logic [127:0] mask);
      for (int way = 0; way < WAYS; way++)
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          for (int slot = 0; slot < SLOTS; slot++)
            if (row[way][bucket][slot][119] && row[way][bucket][slot][118:15] == key) begin
              store(way, bucket, slot, row[way][bucket][slot] ^ mask);
              upset_place = '{way, bucket, slot};
              return 1;
            end
      return 0;
    endfunction

    // whether two copies agree on every state that the ports can ever show
    function bit same_state(kura_ref_model other);
      if (victim_slot != other.victim_slot || corrected_count != other.corrected_count ||
          uncorrectable_count != other.uncorrectable_count || dropped_count != other.dropped_count ||
          aging_high != other.aging_high)
        return 0;
      foreach (log_table[index])
        if (log_table[index] != other.log_table[index])
          return 0;
      foreach (stash_used[index])
        if (stash_used[index] != other.stash_used[index] ||
            (stash_used[index] && (stash_key[index] != other.stash_key[index] ||
                                   stash_result[index] != other.stash_result[index])))
          return 0;
      foreach (row[way, bucket, slot])
        if (row[way][bucket][slot] != other.row[way][bucket][slot] ||
            aging[way][bucket][slot] != other.aging[way][bucket][slot])
          return 0;
      return 1;
    endfunction

    // aging memory, row {way, bucket[8:4]} and bit {bucket[3:0], slot}

    function logic [63:0] aging_row(int index);
      logic [63:0] value = '0;
      int way = index / 32;
      for (int bucket_low = 0; bucket_low < 16; bucket_low++)
        for (int slot = 0; slot < SLOTS; slot++)
          value[bucket_low * 4 + slot] = aging[way][(index % 32) * 16 + bucket_low][slot];
      return value;
    endfunction

    function logic [31:0] aging_read_low(int index);
      logic [63:0] value = aging_row(index);
      int way = index / 32;
      aging_high = value[63:32];
      for (int bucket_low = 0; bucket_low < 16; bucket_low++)
        for (int slot = 0; slot < SLOTS; slot++)
          aging[way][(index % 32) * 16 + bucket_low][slot] = 0;
      return value[31:0];
    endfunction

    static function int aging_row_of(int way, int bucket);
      return way * 32 + bucket / 16;
    endfunction

    // register reads that need no side effect
    function logic [31:0] register_value(logic [15:0] address);
      if (address == ADDR_ID)
        return ID_WORD;
      if (address == ADDR_CONTROL)
        return {31'b0, scrub_enable};
      if (address == ADDR_CORRECTED)
        return corrected_count;
      if (address == ADDR_UNCORRECTABLE)
        return uncorrectable_count;
      if (address == ADDR_DROPPED)
        return dropped_count;
      if (address >= ADDR_LOG && address < ADDR_LOG + LOG_ENTRIES)
        return {14'b0, log_table[address - ADDR_LOG].mask, log_table[address - ADDR_LOG].bucket,
                log_table[address - ADDR_LOG].way, log_table[address - ADDR_LOG].uncorrectable,
                log_table[address - ADDR_LOG].state};
      return '0;
    endfunction

    function bit is_mapped(logic [15:0] address);
      return address <= ADDR_DROPPED || (address >= ADDR_LOG && address < ADDR_LOG + LOG_ENTRIES) ||
             (address >= ADDR_AGING && address < ADDR_AGING + 256);
    endfunction

  endclass

endpackage
