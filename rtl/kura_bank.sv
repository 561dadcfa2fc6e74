module kura_bank
  import kura_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0] read_op,
  input  logic [BUCKET_BITS-1:0] read_bucket,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [KEY_BITS-1:0] read_key,
  output logic match_hit,
  output logic [SLOT_BITS-1:0] match_slot,
  output logic [RESULT_BITS-1:0] match_result,
  output logic [ENTRIES_PER_BUCKET-1:0] match_free,
  output logic [ENTRIES_PER_BUCKET-1:0] match_bad,
  input  logic [1:0] write_op,
  input  logic [BUCKET_BITS-1:0] write_bucket,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [ROW_BITS-1:0] write_codeword,
  output logic event_valid,
  output logic event_scrub,
  output logic event_pending,
  output logic [BUCKET_BITS-1:0] event_bucket,
  output logic [ENTRIES_PER_BUCKET-1:0] event_corrected,
  output logic [ENTRIES_PER_BUCKET-1:0] event_bad,
  output logic event_entry_valid,
  output logic [KEY_BITS-1:0] event_entry_key,
  output logic [RESULT_BITS-1:0] event_entry_result,
  output logic event_entry_bad
);

  logic reset_n_l2;

  logic [1:0] read_op_l2;
  logic [BUCKET_BITS-1:0] read_bucket_l2;
  logic [SLOT_BITS-1:0] read_slot_l2;
  logic [KEY_BITS-1:0] key_l2;
  logic [1:0] write_op_l2;
  logic [BUCKET_BITS-1:0] write_bucket_l2;
  logic [SLOT_BITS-1:0] write_slot_l2;
  logic [ROW_BITS-1:0] write_codeword_l2;

  logic [1:0] op_l3;
  logic [BUCKET_BITS-1:0] bucket_l3;
  logic [SLOT_BITS-1:0] slot_l3;
  logic [KEY_BITS-1:0] key_l3;
  logic [1:0] op_l4;
  logic [BUCKET_BITS-1:0] bucket_l4;
  logic [SLOT_BITS-1:0] slot_l4;
  logic [KEY_BITS-1:0] key_l4;
  logic [1:0] op_l5;
  logic [BUCKET_BITS-1:0] bucket_l5;
  logic [SLOT_BITS-1:0] slot_l5;
  logic [KEY_BITS-1:0] key_l5;
  logic [1:0] op_l6;
  logic [BUCKET_BITS-1:0] bucket_l6;
  logic [DATA_BITS-1:0] entry_l6;
  logic entry_bad_l6;
  logic [ENTRIES_PER_BUCKET-1:0] corrected_l6;
  logic [ENTRIES_PER_BUCKET-1:0] bad_l6;

  logic window_open;
  logic [BUCKET_BITS-1:0] window_bucket;
  logic [ENTRIES_PER_BUCKET-1:0] window_mask;
  logic [ENTRIES_PER_BUCKET-1:0] hazard_slots;
  logic [ENTRIES_PER_BUCKET-1:0] dropped_slots;

  logic [BUCKET_BITS-1:0] access_bucket;
  logic access_write;
  logic [ENTRIES_PER_BUCKET-1:0] slot_enable;
  logic [MACROS_PER_BANK-1:0] macro_enable;
  logic [ENTRIES_PER_BUCKET-1:0][ROW_BITS-1:0] slot_write_row;
  logic [MACROS_PER_BANK-1:0][ROW_BITS-1:0] macro_read_row;

  logic [ENTRIES_PER_BUCKET-1:0][DATA_BITS-1:0] entry_l5;
  logic [ENTRIES_PER_BUCKET-1:0] corrected_l5;
  logic [ENTRIES_PER_BUCKET-1:0] bad_l5;
  logic [ENTRIES_PER_BUCKET-1:0] hit_l6;
  logic [ENTRIES_PER_BUCKET-1:0] free_l6;
  logic [ENTRIES_PER_BUCKET-1:0][RESULT_BITS-1:0] result_l6;
  logic [ENTRIES_PER_BUCKET-1:0][ROW_BITS-1:0] write_back_row;

  logic compare_l6;
  logic [SLOT_BITS-1:0] first_hit;
  logic [RESULT_BITS-1:0] first_result;

  // Scan chains are stitched by the flow, so the scan ports stay open in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // l2 input registers
  always_ff @(posedge clk) begin
    reset_n_l2 <= rst_n;
  end

  // The bank leaves reset one edge after rst_n rises. The top's first slot after reset reaches L2 one edge later
  // still, so no operation is lost.
  always_ff @(posedge clk) begin
    if (!reset_n_l2) begin
      read_op_l2 <= READ_NONE;
      write_op_l2 <= WRITE_NONE;
    end else begin
      read_op_l2 <= read_op;
      write_op_l2 <= write_op;
    end
  end

  always_ff @(posedge clk) begin
    read_bucket_l2 <= read_bucket;
    read_slot_l2 <= read_slot;
    key_l2 <= read_key;
    write_bucket_l2 <= write_bucket;
    write_slot_l2 <= write_slot;
    write_codeword_l2 <= write_codeword;
  end

  // macro access
  // A write-back goes to the bucket held by the window, so write_bucket is not used for it.
  always_comb begin
    access_bucket = read_bucket_l2;
    if (write_op_l2 == WRITE_ENTRY || write_op_l2 == WRITE_CLEAR)
      access_bucket = write_bucket_l2;
    if (write_op_l2 == WRITE_BACK)
      access_bucket = window_bucket;
  end

  assign access_write = write_op_l2 != WRITE_NONE;

  always_comb begin
    for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++) begin
      case (write_op_l2)
        WRITE_ENTRY: slot_enable[slot] = write_slot_l2 == SLOT_BITS'(slot);
        WRITE_BACK: slot_enable[slot] = window_open && window_mask[slot];
        WRITE_CLEAR: slot_enable[slot] = 1'b1;
        default: slot_enable[slot] = read_op_l2 != READ_NONE;
      endcase
    end
  end

  always_comb begin
    for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++) begin
      case (write_op_l2)
        WRITE_BACK: slot_write_row[slot] = write_back_row[slot];
        WRITE_CLEAR: slot_write_row[slot] = '0;
        default: slot_write_row[slot] = write_codeword_l2;
      endcase
    end
  end

  for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_ram
    assign macro_enable[macro] = slot_enable[macro / 2] && access_bucket[BUCKET_BITS-1] == macro[0];

    kura_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (macro_enable[macro]),
      .write      (access_write),
      .address    (access_bucket[7:0]),
      .write_data (slot_write_row[macro / 2]),
      .read_data  (macro_read_row[macro])
    );
  end

  // read pipeline control
  always_ff @(posedge clk) begin
    if (!reset_n_l2) begin
      op_l3 <= READ_NONE;
      op_l4 <= READ_NONE;
      op_l5 <= READ_NONE;
      op_l6 <= READ_NONE;
    end else begin
      op_l3 <= read_op_l2;
      op_l4 <= op_l3;
      op_l5 <= op_l4;
      op_l6 <= op_l5;
    end
  end

  always_ff @(posedge clk) begin
    bucket_l3 <= read_bucket_l2;
    slot_l3 <= read_slot_l2;
    bucket_l4 <= bucket_l3;
    slot_l4 <= slot_l3;
    bucket_l5 <= bucket_l4;
    slot_l5 <= slot_l4;
    bucket_l6 <= bucket_l5;
  end

  // key delay line
  always_ff @(posedge clk) begin
    key_l3 <= key_l2;
    key_l4 <= key_l3;
    key_l5 <= key_l4;
  end

  // slot datapaths
  for (genvar slot = 0; slot < ENTRIES_PER_BUCKET; slot++) begin : g_slot
    kura_bank_slot u_slot (
      .clk            (clk),
      .upper_enable   (macro_enable[2 * slot + 1]),
      .lower_row      (macro_read_row[2 * slot]),
      .upper_row      (macro_read_row[2 * slot + 1]),
      .buffer_load    (op_l4 == READ_SCRUB),
      .key_l5         (key_l5),
      .entry_l5       (entry_l5[slot]),
      .corrected_l5   (corrected_l5[slot]),
      .bad_l5         (bad_l5[slot]),
      .hit_l6         (hit_l6[slot]),
      .free_l6        (free_l6[slot]),
      .result_l6      (result_l6[slot]),
      .write_back_row (write_back_row[slot])
    );
  end

  // l6 flags and entry select
  always_ff @(posedge clk) begin
    corrected_l6 <= corrected_l5;
    bad_l6 <= bad_l5;
    entry_l6 <= entry_l5[slot_l5];
    entry_bad_l6 <= bad_l5[slot_l5];
  end

  // hazard window
  always_comb begin
    for (int slot = 0; slot < ENTRIES_PER_BUCKET; slot++) begin
      hazard_slots[slot] = write_op_l2 == WRITE_ENTRY
        && write_bucket_l2 == window_bucket
        && write_slot_l2 == SLOT_BITS'(slot);
    end
  end

  assign dropped_slots = op_l5 == READ_SCRUB ? bad_l5 : '0;

  always_ff @(posedge clk) begin
    if (!reset_n_l2) begin
      window_open <= 1'b0;
      window_mask <= '0;
    end else if (read_op_l2 == READ_SCRUB) begin
      window_open <= 1'b1;
      window_mask <= '1;
    end else begin
      if (write_op_l2 == WRITE_BACK || write_op_l2 == WRITE_CLEAR)
        window_open <= 1'b0;

      // a scrub read with nothing corrected needs no write-back
      if (op_l5 == READ_SCRUB && corrected_l5 == '0)
        window_open <= 1'b0;

      window_mask <= window_mask & ~hazard_slots & ~dropped_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (read_op_l2 == READ_SCRUB)
      window_bucket <= read_bucket_l2;
  end

  // l7 match outputs
  assign compare_l6 = op_l6 == READ_COMPARE;

  always_comb begin
    first_hit = '0;
    first_result = '0;
    for (int slot = ENTRIES_PER_BUCKET - 1; slot >= 0; slot--) begin
      if (hit_l6[slot]) begin
        first_hit = SLOT_BITS'(slot);
        first_result = result_l6[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_l2) begin
      match_hit <= 1'b0;
      match_slot <= '0;
      match_result <= '0;
      match_free <= '0;
      match_bad <= '0;
    end else begin
      match_hit <= compare_l6 && hit_l6 != '0;
      match_slot <= compare_l6 ? first_hit : '0;
      match_result <= compare_l6 ? first_result : '0;
      match_free <= compare_l6 ? free_l6 : '0;
      match_bad <= compare_l6 ? bad_l6 : '0;
    end
  end

  // l7 event outputs
  always_ff @(posedge clk) begin
    if (!reset_n_l2) begin
      event_valid <= 1'b0;
      event_scrub <= 1'b0;
      event_pending <= 1'b0;
      event_bucket <= '0;
      event_corrected <= '0;
      event_bad <= '0;
      event_entry_valid <= 1'b0;
      event_entry_bad <= 1'b0;
    end else begin
      event_valid <= op_l6 != READ_NONE;
      event_scrub <= op_l6 == READ_SCRUB;
      event_pending <= op_l6 == READ_SCRUB && corrected_l6 != '0;
      event_bucket <= op_l6 != READ_NONE ? bucket_l6 : '0;
      event_corrected <= op_l6 != READ_NONE ? corrected_l6 : '0;
      event_bad <= op_l6 != READ_NONE ? bad_l6 : '0;
      event_entry_valid <= op_l6 == READ_ENTRY && entry_l6[VALID_BIT];
      event_entry_bad <= op_l6 == READ_ENTRY && entry_bad_l6;
    end
  end

  always_ff @(posedge clk) begin
    if (op_l6 == READ_ENTRY) begin
      event_entry_key <= entry_l6[KEY_LSB +: KEY_BITS];
      event_entry_result <= entry_l6[RESULT_BITS-1:0];
    end
  end

endmodule
