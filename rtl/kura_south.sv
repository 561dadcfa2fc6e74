module kura_south
  import kura_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic sweep_active,
  input  logic [BUCKET_BITS-1:0] sweep_bucket,
  input  logic engine_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  maint_op_t engine_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scrub_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  maint_op_t scrub_op,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [WAYS-1:0][1:0] write_op,
  output logic [BUCKET_BITS-1:0] write_bucket,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic [ROW_BITS-1:0] write_codeword,

  input  logic [WAYS-1:0] event_valid,
  input  logic [WAYS-1:0] event_scrub,
  input  logic [WAYS-1:0] event_pending,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0] event_bucket,
  input  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] event_corrected,
  input  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] event_bad,
  input  logic [WAYS-1:0] event_entry_valid,
  input  logic [WAYS-1:0][KEY_BITS-1:0] event_entry_key,
  input  logic [WAYS-1:0][RESULT_BITS-1:0] event_entry_result,
  input  logic [WAYS-1:0] event_entry_bad,

  output bank_event_t [WAYS-1:0] bank_events,
  output logic entry_answer_valid,
  output entry_answer_t entry_answer,
  output logic log_write_valid,
  output log_write_t log_write
);

  logic entry_write;
  logic entry_read;
  logic write_back;
  logic [WAYS-1:0] write_back_select;

  // slot state from L1 to L7, indexed by stage
  logic [7:1] write_valid;
  logic [7:1] read_valid;
  logic [7:1] write_entry;
  logic [1:0] way [7:1];
  logic [WAYS-1:0] write_back_ways [7:1];
  logic [SLOT_BITS-1:0] slot [7:2];
  logic [BUCKET_BITS-1:0] bucket [7:2];

  logic [WAYS-1:0] answer_select;
  logic [KEY_BITS-1:0] answer_key;
  logic [RESULT_BITS-1:0] answer_result;

  assign entry_write = engine_grant && (engine_op.kind == MAINT_ENTRY_WRITE) && engine_op.bank_write;
  assign entry_read = engine_grant && (engine_op.kind == MAINT_ENTRY_READ);
  assign write_back = scrub_grant && (scrub_op.kind == MAINT_WRITE_BACK);
  assign write_back_select = write_back ? scrub_op.write_back_ways : '0;

  // bank write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_op <= '0;
    end else begin
      for (int bank = 0; bank < WAYS; bank++) begin
        if (sweep_active) begin
          write_op[bank] <= WRITE_CLEAR;
        end else if (entry_write && (engine_op.way == 2'(bank))) begin
          write_op[bank] <= WRITE_ENTRY;
        end else if (write_back_select[bank]) begin
          write_op[bank] <= WRITE_BACK;
        end else begin
          write_op[bank] <= WRITE_NONE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      write_bucket <= sweep_bucket;
    end else if (scrub_grant) begin
      write_bucket <= scrub_op.bucket;
    end else begin
      write_bucket <= engine_op.bucket;
    end
    write_slot <= engine_op.slot;
    if (entry_write) begin
      write_codeword <= engine_op.codeword;
    end
  end

  // delay line to the error log and the entry answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      read_valid <= '0;
    end else begin
      write_valid <= {write_valid[6:1], entry_write || write_back};
      read_valid <= {read_valid[6:1], entry_read};
    end
  end

  always_ff @(posedge clk) begin
    write_entry[1] <= entry_write;
    way[1] <= engine_op.way;
    write_back_ways[1] <= write_back_select;
    slot[2] <= write_slot;
    bucket[2] <= write_bucket;
    for (int stage = 2; stage <= 7; stage++) begin
      write_entry[stage] <= write_entry[stage-1];
      way[stage] <= way[stage-1];
      write_back_ways[stage] <= write_back_ways[stage-1];
    end
    for (int stage = 3; stage <= 7; stage++) begin
      slot[stage] <= slot[stage-1];
      bucket[stage] <= bucket[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_write_valid <= 1'b0;
    end else begin
      log_write_valid <= write_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    log_write.entry_write <= write_entry[7];
    log_write.way <= way[7];
    log_write.slot <= slot[7];
    log_write.write_back_ways <= write_back_ways[7];
    log_write.bucket <= bucket[7];
  end

  // bank events
  for (genvar bank = 0; bank < WAYS; bank++) begin : g_event
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_events[bank].valid <= 1'b0;
      end else begin
        bank_events[bank].valid <= event_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      bank_events[bank].scrub <= event_scrub[bank];
      bank_events[bank].pending <= event_pending[bank];
      bank_events[bank].bucket <= event_bucket[bank];
      bank_events[bank].corrected <= event_corrected[bank];
      bank_events[bank].bad <= event_bad[bank];
    end
  end

  // entry answer
  always_comb begin
    answer_key = '0;
    answer_result = '0;
    for (int bank = 0; bank < WAYS; bank++) begin
      answer_select[bank] = (way[7] == 2'(bank));
      answer_key = answer_key | ({KEY_BITS{answer_select[bank]}} & event_entry_key[bank]);
      answer_result = answer_result | ({RESULT_BITS{answer_select[bank]}} & event_entry_result[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_answer_valid <= 1'b0;
    end else begin
      entry_answer_valid <= read_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    entry_answer.valid <= |(answer_select & event_entry_valid);
    entry_answer.bad <= |(answer_select & event_entry_bad);
    entry_answer.key <= answer_key;
    entry_answer.result <= answer_result;
  end

endmodule
