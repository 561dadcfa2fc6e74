module kura_emt
  import kura_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  input  logic lookup_valid,
  input  logic [KEY_BITS-1:0] lookup_key,
  input  logic [TAG_BITS-1:0] lookup_tag,

  output logic result_valid,
  output logic result_hit,
  output logic [RESULT_BITS-1:0] result_value,
  output logic result_error,
  output logic [TAG_BITS-1:0] result_tag,

  input  logic update_valid,
  input  logic [127:0] update_data,
  output logic update_ready,
  output logic update_status_valid,
  output logic [31:0] update_status,
  input  logic update_status_ready,

  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic [WAYS-1:0] bank_rst_n;

  logic sweep_active;
  logic front_sweep_active;
  logic sweep_done;
  logic [BUCKET_BITS-1:0] sweep_bucket;

  logic engine_op_valid;
  maint_op_t engine_op;
  logic engine_grant;
  logic scrub_op_valid;
  maint_op_t scrub_op;
  logic scrub_grant;

  logic [WAYS-1:0][1:0] read_op;
  logic [WAYS-1:0][BUCKET_BITS-1:0] read_bucket;
  logic [SLOT_BITS-1:0] read_slot;
  logic [KEY_BITS-1:0] read_key;
  logic slot_lookup;
  logic slot_compare;
  logic slot_probe;
  logic [TAG_BITS-1:0] slot_tag;
  logic [1:0] slot_way;
  logic [1:0] slot_stash_op;
  logic [STASH_INDEX_BITS-1:0] slot_stash_index;
  logic [RESULT_BITS-1:0] slot_stash_result;
  logic [1:0] slot_aging_op;

  logic [WAYS-1:0] match_hit;
  logic [WAYS-1:0][SLOT_BITS-1:0] match_slot;
  logic [WAYS-1:0][RESULT_BITS-1:0] match_result;
  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] match_free;
  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] match_bad;

  logic [WAYS-1:0][1:0] write_op;
  logic [BUCKET_BITS-1:0] write_bucket;
  logic [SLOT_BITS-1:0] write_slot;
  logic [ROW_BITS-1:0] write_codeword;

  logic [WAYS-1:0] event_valid;
  logic [WAYS-1:0] event_scrub;
  logic [WAYS-1:0] event_pending;
  logic [WAYS-1:0][BUCKET_BITS-1:0] event_bucket;
  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] event_corrected;
  logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] event_bad;
  logic [WAYS-1:0] event_entry_valid;
  logic [WAYS-1:0][KEY_BITS-1:0] event_entry_key;
  logic [WAYS-1:0][RESULT_BITS-1:0] event_entry_result;
  logic [WAYS-1:0] event_entry_bad;

  logic probe_answer_valid;
  probe_answer_t probe_answer;
  logic aging_update_valid;
  aging_update_t aging_update;
  bank_event_t [WAYS-1:0] bank_events;
  logic entry_answer_valid;
  entry_answer_t entry_answer;
  logic log_write_valid;
  log_write_t log_write;

  // core reset
  kura_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  // bank resets
  // Each bank gets its own reset flop, placed beside it. The keep attribute stops synthesis from merging the
  // four copies into one flop that would have to reach across the die.
  for (genvar way = 0; way < WAYS; way++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[way] <= core_rst_n;
    end
  end

  // reset sweep
  kura_sweep u_sweep (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sweep_active       (sweep_active),
    .front_sweep_active (front_sweep_active),
    .sweep_done         (sweep_done),
    .sweep_bucket       (sweep_bucket)
  );

  // west strip
  kura_front u_front (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_valid      (lookup_valid),
    .lookup_key        (lookup_key),
    .lookup_tag        (lookup_tag),
    .sweep_active      (front_sweep_active),
    .engine_op_valid   (engine_op_valid),
    .engine_op         (engine_op),
    .engine_grant      (engine_grant),
    .scrub_op_valid    (scrub_op_valid),
    .scrub_op          (scrub_op),
    .scrub_grant       (scrub_grant),
    .read_op           (read_op),
    .read_bucket       (read_bucket),
    .read_slot         (read_slot),
    .read_key          (read_key),
    .slot_lookup       (slot_lookup),
    .slot_compare      (slot_compare),
    .slot_probe        (slot_probe),
    .slot_tag          (slot_tag),
    .slot_way          (slot_way),
    .slot_stash_op     (slot_stash_op),
    .slot_stash_index  (slot_stash_index),
    .slot_stash_result (slot_stash_result),
    .slot_aging_op     (slot_aging_op)
  );

  // banks
  kura_bank u_bank0 (
    .clk                (clk),
    .rst_n              (bank_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[TOP_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .read_op            (read_op[0]),
    .read_bucket        (read_bucket[0]),
    .read_slot          (read_slot),
    .read_key           (read_key),
    .match_hit          (match_hit[0]),
    .match_slot         (match_slot[0]),
    .match_result       (match_result[0]),
    .match_free         (match_free[0]),
    .match_bad          (match_bad[0]),
    .write_op           (write_op[0]),
    .write_bucket       (write_bucket),
    .write_slot         (write_slot),
    .write_codeword     (write_codeword),
    .event_valid        (event_valid[0]),
    .event_scrub        (event_scrub[0]),
    .event_pending      (event_pending[0]),
    .event_bucket       (event_bucket[0]),
    .event_corrected    (event_corrected[0]),
    .event_bad          (event_bad[0]),
    .event_entry_valid  (event_entry_valid[0]),
    .event_entry_key    (event_entry_key[0]),
    .event_entry_result (event_entry_result[0]),
    .event_entry_bad    (event_entry_bad[0])
  );

  kura_bank u_bank1 (
    .clk                (clk),
    .rst_n              (bank_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[TOP_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .read_op            (read_op[1]),
    .read_bucket        (read_bucket[1]),
    .read_slot          (read_slot),
    .read_key           (read_key),
    .match_hit          (match_hit[1]),
    .match_slot         (match_slot[1]),
    .match_result       (match_result[1]),
    .match_free         (match_free[1]),
    .match_bad          (match_bad[1]),
    .write_op           (write_op[1]),
    .write_bucket       (write_bucket),
    .write_slot         (write_slot),
    .write_codeword     (write_codeword),
    .event_valid        (event_valid[1]),
    .event_scrub        (event_scrub[1]),
    .event_pending      (event_pending[1]),
    .event_bucket       (event_bucket[1]),
    .event_corrected    (event_corrected[1]),
    .event_bad          (event_bad[1]),
    .event_entry_valid  (event_entry_valid[1]),
    .event_entry_key    (event_entry_key[1]),
    .event_entry_result (event_entry_result[1]),
    .event_entry_bad    (event_entry_bad[1])
  );

  kura_bank u_bank2 (
    .clk                (clk),
    .rst_n              (bank_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[TOP_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .read_op            (read_op[2]),
    .read_bucket        (read_bucket[2]),
    .read_slot          (read_slot),
    .read_key           (read_key),
    .match_hit          (match_hit[2]),
    .match_slot         (match_slot[2]),
    .match_result       (match_result[2]),
    .match_free         (match_free[2]),
    .match_bad          (match_bad[2]),
    .write_op           (write_op[2]),
    .write_bucket       (write_bucket),
    .write_slot         (write_slot),
    .write_codeword     (write_codeword),
    .event_valid        (event_valid[2]),
    .event_scrub        (event_scrub[2]),
    .event_pending      (event_pending[2]),
    .event_bucket       (event_bucket[2]),
    .event_corrected    (event_corrected[2]),
    .event_bad          (event_bad[2]),
    .event_entry_valid  (event_entry_valid[2]),
    .event_entry_key    (event_entry_key[2]),
    .event_entry_result (event_entry_result[2]),
    .event_entry_bad    (event_entry_bad[2])
  );

  kura_bank u_bank3 (
    .clk                (clk),
    .rst_n              (bank_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[TOP_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .read_op            (read_op[3]),
    .read_bucket        (read_bucket[3]),
    .read_slot          (read_slot),
    .read_key           (read_key),
    .match_hit          (match_hit[3]),
    .match_slot         (match_slot[3]),
    .match_result       (match_result[3]),
    .match_free         (match_free[3]),
    .match_bad          (match_bad[3]),
    .write_op           (write_op[3]),
    .write_bucket       (write_bucket),
    .write_slot         (write_slot),
    .write_codeword     (write_codeword),
    .event_valid        (event_valid[3]),
    .event_scrub        (event_scrub[3]),
    .event_pending      (event_pending[3]),
    .event_bucket       (event_bucket[3]),
    .event_corrected    (event_corrected[3]),
    .event_bad          (event_bad[3]),
    .event_entry_valid  (event_entry_valid[3]),
    .event_entry_key    (event_entry_key[3]),
    .event_entry_result (event_entry_result[3]),
    .event_entry_bad    (event_entry_bad[3])
  );
  // east strip
  kura_east u_east (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .read_key           (read_key),
    .read_bucket        (read_bucket),
    .read_slot          (read_slot),
    .slot_lookup        (slot_lookup),
    .slot_compare       (slot_compare),
    .slot_probe         (slot_probe),
    .slot_tag           (slot_tag),
    .slot_way           (slot_way),
    .slot_stash_op      (slot_stash_op),
    .slot_stash_index   (slot_stash_index),
    .slot_stash_result  (slot_stash_result),
    .slot_aging_op      (slot_aging_op),
    .match_hit          (match_hit),
    .match_slot         (match_slot),
    .match_result       (match_result),
    .match_free         (match_free),
    .match_bad          (match_bad),
    .result_valid       (result_valid),
    .result_hit         (result_hit),
    .result_value       (result_value),
    .result_error       (result_error),
    .result_tag         (result_tag),
    .probe_answer_valid (probe_answer_valid),
    .probe_answer       (probe_answer),
    .aging_update_valid (aging_update_valid),
    .aging_update       (aging_update)
  );

  // south strip
  kura_south u_south (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sweep_active       (sweep_active),
    .sweep_bucket       (sweep_bucket),
    .engine_grant       (engine_grant),
    .engine_op          (engine_op),
    .scrub_grant        (scrub_grant),
    .scrub_op           (scrub_op),
    .write_op           (write_op),
    .write_bucket       (write_bucket),
    .write_slot         (write_slot),
    .write_codeword     (write_codeword),
    .event_valid        (event_valid),
    .event_scrub        (event_scrub),
    .event_pending      (event_pending),
    .event_bucket       (event_bucket),
    .event_corrected    (event_corrected),
    .event_bad          (event_bad),
    .event_entry_valid  (event_entry_valid),
    .event_entry_key    (event_entry_key),
    .event_entry_result (event_entry_result),
    .event_entry_bad    (event_entry_bad),
    .bank_events        (bank_events),
    .entry_answer_valid (entry_answer_valid),
    .entry_answer       (entry_answer),
    .log_write_valid    (log_write_valid),
    .log_write          (log_write)
  );

  kura_maintenance u_maintenance (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .update_valid        (update_valid),
    .update_data         (update_data),
    .update_ready        (update_ready),
    .update_status_valid (update_status_valid),
    .update_status       (update_status),
    .update_status_ready (update_status_ready),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .sweep_active        (sweep_active),
    .sweep_done          (sweep_done),
    .engine_op_valid     (engine_op_valid),
    .engine_op           (engine_op),
    .engine_grant        (engine_grant),
    .scrub_op_valid      (scrub_op_valid),
    .scrub_op            (scrub_op),
    .scrub_grant         (scrub_grant),
    .probe_answer_valid  (probe_answer_valid),
    .probe_answer        (probe_answer),
    .entry_answer_valid  (entry_answer_valid),
    .entry_answer        (entry_answer),
    .bank_events         (bank_events),
    .log_write_valid     (log_write_valid),
    .log_write           (log_write),
    .aging_update_valid  (aging_update_valid),
    .aging_update        (aging_update)
  );

  // The top's own chains are stitched by the flow after synthesis.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
