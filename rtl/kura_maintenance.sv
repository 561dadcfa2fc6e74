module kura_maintenance
  import kura_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   update_valid,
  input  logic [127:0]           update_data,
  output logic                   update_ready,
  output logic                   update_status_valid,
  output logic [31:0]            update_status,
  input  logic                   update_status_ready,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic                   sweep_active,
  input  logic                   sweep_done,
  output logic                   engine_op_valid,
  output maint_op_t              engine_op,
  input  logic                   engine_grant,
  output logic                   scrub_op_valid,
  output maint_op_t              scrub_op,
  input  logic                   scrub_grant,
  input  logic                   probe_answer_valid,
  input  probe_answer_t          probe_answer,
  input  logic                   entry_answer_valid,
  input  entry_answer_t          entry_answer,
  input  bank_event_t [WAYS-1:0] bank_events,
  input  logic                   log_write_valid,
  input  log_write_t             log_write,
  input  logic                   aging_update_valid,
  input  aging_update_t          aging_update
);

  logic                                           request_valid;
  logic [127:0]                                   request_data;
  logic                                           request_take;
  logic [6:0]                                     queue_level;
  logic                                           engine_busy;
  logic [3:0]                                     stash_count;
  logic                                           scrub_enable;
  logic [BUCKET_BITS-1:0]                         scrub_position;
  logic [LOG_ENTRIES-1:0][1:0]                    log_state;
  logic [LOG_ENTRIES-1:0]                         log_uncorrectable;
  logic [LOG_ENTRIES-1:0][1:0]                    log_way;
  logic [LOG_ENTRIES-1:0][BUCKET_BITS-1:0]        log_bucket;
  logic [LOG_ENTRIES-1:0][ENTRIES_PER_BUCKET-1:0] log_mask;
  logic [LOG_ENTRIES-1:0]                         log_soft;
  logic [15:0]                                    corrected_count;
  logic [15:0]                                    uncorrectable_count;
  logic [15:0]                                    dropped_count;
  logic                                           log_free_valid;
  logic [3:0]                                     log_free_index;
  logic                                           aging_read_request;
  logic [6:0]                                     aging_read_row;
  logic                                           aging_read_grant;
  logic                                           aging_read_cancel;
  logic                                           engine_aging_request;
  logic [6:0]                                     engine_aging_row;
  logic [5:0]                                     engine_aging_bit;
  logic                                           engine_aging_grant;
  logic                                           engine_aging_value;
  logic [31:0]                                    aging_low_word;
  logic [31:0]                                    aging_high_word;
  logic                                           core_request;
  logic                                           core_write;
  logic [15:0]                                    core_address;
  logic                                           core_write_data;
  logic                                           core_acknowledge;
  logic                                           core_ready;
  logic [31:0]                                    core_read_data;

  kura_update_queue u_update_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .sweep_done    (sweep_done),
    .update_valid  (update_valid),
    .update_data   (update_data),
    .update_ready  (update_ready),
    .request_valid (request_valid),
    .request_data  (request_data),
    .request_take  (request_take),
    .level         (queue_level)
  );

  logic scrub_outstanding;

  kura_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .sweep_done         (sweep_done),
    .request_valid      (request_valid),
    .request_data       (request_data),
    .request_take       (request_take),
    .status_valid       (update_status_valid),
    .status             (update_status),
    .status_ready       (update_status_ready),
    .op_valid           (engine_op_valid),
    .op                 (engine_op),
    .op_grant           (engine_grant),
    .probe_answer_valid (probe_answer_valid),
    .probe_answer       (probe_answer),
    .entry_answer_valid (entry_answer_valid),
    .entry_answer       (entry_answer),
    .scrub_outstanding  (scrub_outstanding),
    .aging_read_request (engine_aging_request),
    .aging_read_row     (engine_aging_row),
    .aging_read_bit     (engine_aging_bit),
    .aging_read_grant   (engine_aging_grant),
    .aging_read_value   (engine_aging_value),
    .busy               (engine_busy),
    .stash_count        (stash_count)
  );

  always_comb begin
    for (int i = 0; i < LOG_ENTRIES; i++)
      log_soft[i] = log_state[i] == LOG_SOFT;
  end

  kura_scrubber u_scrubber (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (scrub_enable),
    .sweep_done  (sweep_done),
    .bank_events (bank_events),
    .log_soft    (log_soft),
    .log_bucket  (log_bucket),
    .op_valid    (scrub_op_valid),
    .op          (scrub_op),
    .op_grant    (scrub_grant),
    .position    (scrub_position),
    .outstanding (scrub_outstanding)
  );

  kura_error_log u_error_log (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bank_events         (bank_events),
    .log_write_valid     (log_write_valid),
    .log_write           (log_write),
    .free_valid          (log_free_valid),
    .free_index          (log_free_index),
    .entry_state         (log_state),
    .entry_uncorrectable (log_uncorrectable),
    .entry_way           (log_way),
    .entry_bucket        (log_bucket),
    .entry_mask          (log_mask),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .dropped_count       (dropped_count)
  );

  kura_aging u_aging (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .sweep_active          (sweep_active),
    .aging_update_valid    (aging_update_valid),
    .aging_update          (aging_update),
    .register_read_request (aging_read_request),
    .register_read_row     (aging_read_row),
    .register_read_grant   (aging_read_grant),
    .register_read_cancel  (aging_read_cancel),
    .engine_read_request   (engine_aging_request),
    .engine_read_row       (engine_aging_row),
    .engine_read_bit       (engine_aging_bit),
    .engine_read_grant     (engine_aging_grant),
    .engine_read_value     (engine_aging_value),
    .low_word              (aging_low_word),
    .high_word             (aging_high_word)
  );

  kura_register_port u_register_port (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .core_read_data   (core_read_data)
  );

  kura_registers u_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sweep_done          (sweep_done),
    .request             (core_request),
    .write               (core_write),
    .address             (core_address),
    .write_data          (core_write_data),
    .acknowledge         (core_acknowledge),
    .ready               (core_ready),
    .read_data           (core_read_data),
    .scrub_enable        (scrub_enable),
    .engine_busy         (engine_busy),
    .stash_count         (stash_count),
    .queue_level         (queue_level),
    .scrub_position      (scrub_position),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .dropped_count       (dropped_count),
    .log_state           (log_state),
    .log_uncorrectable   (log_uncorrectable),
    .log_way             (log_way),
    .log_bucket          (log_bucket),
    .log_mask            (log_mask),
    .log_free_valid      (log_free_valid),
    .log_free_index      (log_free_index),
    .aging_read_request  (aging_read_request),
    .aging_read_row      (aging_read_row),
    .aging_read_grant    (aging_read_grant),
    .aging_read_cancel   (aging_read_cancel),
    .aging_low_word      (aging_low_word),
    .aging_high_word     (aging_high_word)
  );

endmodule
