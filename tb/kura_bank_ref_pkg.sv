package kura_bank_ref_pkg;

  import kura_pkg::*;

  typedef logic [ROW_BITS-1:0] row_t;

  typedef struct packed {
    logic [1:0] read_op;
    logic [BUCKET_BITS-1:0] read_bucket;
    logic [SLOT_BITS-1:0] read_slot;
    logic [KEY_BITS-1:0] read_key;
    logic [1:0] write_op;
    logic [BUCKET_BITS-1:0] write_bucket;
    logic [SLOT_BITS-1:0] write_slot;
    logic [ROW_BITS-1:0] write_codeword;
  } bank_op_t;

  typedef struct packed {
    logic corrected;
    logic bad;
    logic [ROW_BITS-1:0] row;
  } decoded_t;

  // a read's outcome, as the ports show it five edges after the read is sampled
  typedef struct packed {
    logic [1:0] op;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SLOT_BITS-1:0] slot;
    logic hit;
    logic [SLOT_BITS-1:0] hit_slot;
    logic [RESULT_BITS-1:0] hit_result;
    logic [ENTRIES_PER_BUCKET-1:0] free;
    logic [ENTRIES_PER_BUCKET-1:0] bad;
    logic [ENTRIES_PER_BUCKET-1:0] corrected;
    logic [DATA_BITS-1:0] entry;
    logic entry_bad;
  } outcome_t;

  // check-bit code
  function automatic int code_position(int index);
    int position = index + 1;
    if (index == ROW_BITS - 1)
      return 0;
    if (index >= DATA_BITS)
      return 1 << (index - DATA_BITS);
    for (int power = 1; power <= position; power = power << 1)
      position++;
    return position;
  endfunction

  function automatic int bit_at_position(int position);
    int powers = 0;
    if (position == 0)
      return ROW_BITS - 1;
    if ((position & (position - 1)) == 0)
      return DATA_BITS + $clog2(position);
    for (int power = 1; power <= position; power = power << 1)
      powers++;
    return position - 1 - powers;
  endfunction

  function automatic logic [6:0] check_bits(logic [DATA_BITS-1:0] data);
    logic [6:0] check = '0;
    for (int index = 0; index < DATA_BITS; index++)
      if (data[index])
        check = check ^ 7'(code_position(index));
    return check;
  endfunction

  function automatic row_t encode(logic [DATA_BITS-1:0] data);
    row_t row;
    row[DATA_BITS-1:0] = data;
    row[126:120] = check_bits(data);
    row[127] = ^row[126:0];
    return row;
  endfunction

  function automatic row_t make_entry(logic valid, logic [KEY_BITS-1:0] key, logic [RESULT_BITS-1:0] result);
    return encode({valid, key, result});
  endfunction

  function automatic decoded_t decode(row_t row);
    decoded_t decoded;
    logic [6:0] syndrome = row[126:120] ^ check_bits(row[DATA_BITS-1:0]);
    logic parity_error = ^row;
    decoded.row = row;
    decoded.corrected = parity_error;
    decoded.bad = !parity_error && syndrome != 0;
    if (parity_error)
      decoded.row[bit_at_position(int'(syndrome))] = !row[bit_at_position(int'(syndrome))];
    return decoded;
  endfunction

  class kura_bank_model;

    row_t memory [BUCKETS][ENTRIES_PER_BUCKET];

    // write-back window
    bit window_open;
    logic [BUCKET_BITS-1:0] window_bucket;
    logic [ENTRIES_PER_BUCKET-1:0] window_mask;
    row_t buffer [ENTRIES_PER_BUCKET];

    function new();
      foreach (memory[bucket, slot])
        memory[bucket][slot] = '0;
      window_open = 0;
      window_bucket = '0;
      window_mask = '0;
    endfunction

    function void reset();
      window_open = 0;
      window_mask = '0;
    endfunction

    // Drops and the close of an uncorrected window are applied at the read, which is equivalent at the ports
    // because the write-back always follows the read's events.
    function outcome_t read(logic [1:0] op, logic [BUCKET_BITS-1:0] bucket, logic [SLOT_BITS-1:0] slot,
                            logic [KEY_BITS-1:0] key);
      outcome_t outcome = '0;
      decoded_t decoded [ENTRIES_PER_BUCKET];
      outcome.op = op;
      outcome.bucket = bucket;
      outcome.slot = slot;
      for (int index = 0; index < ENTRIES_PER_BUCKET; index++) begin
        decoded[index] = decode(memory[bucket][index]);
        outcome.corrected[index] = decoded[index].corrected;
        outcome.bad[index] = decoded[index].bad;
        outcome.free[index] = !decoded[index].bad && !decoded[index].row[VALID_BIT];
      end
      for (int index = ENTRIES_PER_BUCKET - 1; index >= 0; index--) begin
        if (!decoded[index].bad && decoded[index].row[VALID_BIT]
            && decoded[index].row[KEY_LSB +: KEY_BITS] == key) begin
          outcome.hit = 1;
          outcome.hit_slot = SLOT_BITS'(index);
          outcome.hit_result = decoded[index].row[RESULT_BITS-1:0];
        end
      end
      outcome.entry = decoded[slot].row[DATA_BITS-1:0];
      outcome.entry_bad = decoded[slot].bad;

      if (op == READ_SCRUB) begin
        window_open = outcome.corrected != 0;
        window_bucket = bucket;
        window_mask = ~outcome.bad;
        foreach (decoded[index])
          buffer[index] = decoded[index].row;
      end
      return outcome;
    endfunction

    function int hits(logic [BUCKET_BITS-1:0] bucket, logic [KEY_BITS-1:0] key);
      int count = 0;
      for (int index = 0; index < ENTRIES_PER_BUCKET; index++) begin
        decoded_t decoded = decode(memory[bucket][index]);
        count += !decoded.bad && decoded.row[VALID_BIT] && decoded.row[KEY_LSB +: KEY_BITS] == key;
      end
      return count;
    endfunction

    function void write_entry(logic [BUCKET_BITS-1:0] bucket, logic [SLOT_BITS-1:0] slot, row_t row);
      memory[bucket][slot] = row;
      if (window_open && bucket == window_bucket)
        window_mask[slot] = 0;
    endfunction

    function logic [ENTRIES_PER_BUCKET-1:0] write_back();
      logic [ENTRIES_PER_BUCKET-1:0] written = '0;
      if (window_open) begin
        written = window_mask;
        for (int index = 0; index < ENTRIES_PER_BUCKET; index++)
          if (window_mask[index])
            memory[window_bucket][index] = buffer[index];
      end
      window_open = 0;
      return written;
    endfunction

    function void clear(logic [BUCKET_BITS-1:0] bucket);
      for (int index = 0; index < ENTRIES_PER_BUCKET; index++)
        memory[bucket][index] = '0;
      window_open = 0;
    endfunction

    // rows that an upset of this key would land on
    function int upset_targets(logic [KEY_BITS-1:0] key, output int target_bucket, output int target_slot);
      int count = 0;
      target_bucket = -1;
      target_slot = -1;
      foreach (memory[bucket, slot]) begin
        if (memory[bucket][slot][VALID_BIT] && memory[bucket][slot][KEY_LSB +: KEY_BITS] == key) begin
          count++;
          target_bucket = bucket;
          target_slot = slot;
        end
      end
      return count;
    endfunction

  endclass

endpackage
