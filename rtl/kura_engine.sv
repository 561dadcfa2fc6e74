module kura_engine
  import kura_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_done,
  input  logic request_valid,
  input  logic [127:0] request_data,
  output logic request_take,
  output logic status_valid,
  output logic [31:0] status,
  input  logic status_ready,
  output logic op_valid,
  output maint_op_t op,
  input  logic op_grant,
  input  logic probe_answer_valid,
  input  probe_answer_t probe_answer,
  input  logic entry_answer_valid,
  input  entry_answer_t entry_answer,
  input  logic scrub_outstanding,
  output logic aging_read_request,
  output logic [6:0] aging_read_row,
  output logic [5:0] aging_read_bit,
  input  logic aging_read_grant,
  input  logic aging_read_value,
  output logic busy,
  output logic [3:0] stash_count
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_PROBE,
    STATE_DECIDE,
    STATE_READ,
    STATE_WRITE,
    STATE_NEXT,
    STATE_DRAIN,
    STATE_HOLD,
    STATE_CLEAN,
    STATE_AGE,
    STATE_AGE_READ
  } state_t;

  typedef enum logic [1:0] {
    PURPOSE_REQUEST,
    PURPOSE_CHAIN,
    PURPOSE_DRAIN
  } purpose_t;

  typedef enum logic [2:0] {
    AFTER_STATUS,
    AFTER_DELETE,
    AFTER_CHAIN,
    AFTER_DRAIN,
    AFTER_CLEAN
  } after_t;

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(ENTRIES_PER_BUCKET - 1);
  localparam logic [STASH_INDEX_BITS:0] DRAIN_END = (STASH_INDEX_BITS + 1)'(STASH_ENTRIES);
  localparam int PLACES = WAYS * ENTRIES_PER_BUCKET;

  state_t state;
  purpose_t purpose;
  after_t after_write;

  logic [2:0] request_operation;
  logic [5:0] request_identifier;
  logic [RESULT_BITS-1:0] request_result;
  logic operation_known;

  logic [KEY_BITS-1:0] item_key;
  logic [RESULT_BITS-1:0] item_result;
  logic item_empty;
  logic [ROW_BITS-1:0] encoded;
  logic [ROW_BITS-1:0] item_codeword;
  logic [KEY_BITS-1:0] victim_key;
  logic [RESULT_BITS-1:0] victim_result;

  logic [STASH_INDEX_BITS-1:0] reserve_index;
  logic [3:0] moves;
  logic [1:0] victim_way;
  logic [SLOT_BITS-1:0] victim_slot;
  logic [SLOT_BITS-1:0] victim_slot_next;
  logic [STASH_INDEX_BITS:0] drain_index;
  logic scrub_seen;
  logic reprobed;
  logic hold_for_scrub;
  logic [STASH_INDEX_BITS-1:0] drain_entry;

  logic [2:0] op_kind;
  logic [1:0] op_way;
  logic [BUCKET_BITS-1:0] op_bucket;
  logic [SLOT_BITS-1:0] op_slot;
  logic op_bank_write;
  logic [1:0] op_stash_op;
  logic [STASH_INDEX_BITS-1:0] op_stash_index;
  logic [1:0] op_aging_op;

  logic [2:0] status_code;
  logic [RESULT_BITS-1:0] status_result;
  logic status_stash;
  logic status_used;

  logic cleaned;
  logic clean_needed;
  logic [PLACES-1:0] own_place;
  logic [PLACES-1:0] bad_places;
  logic [PLACES-1:0] clean_places;
  logic [PLACES-1:0] clean_lowest;
  logic [1:0] clean_way;
  logic [SLOT_BITS-1:0] clean_slot;

  logic [STASH_ENTRIES-1:0] copy_used;
  logic [KEY_BITS-1:0] copy_key [STASH_ENTRIES];
  logic [RESULT_BITS-1:0] copy_result [STASH_ENTRIES];
  logic [STASH_INDEX_BITS-1:0] free_index;
  logic [3:0] used_count;
  logic stash_full;

  probe_answer_t answer;

  // answer fields as plain arrays, which Icarus can index by a variable
  logic [WAYS-1:0] answer_hit;
  logic [WAYS-1:0][SLOT_BITS-1:0] answer_hit_slot;
  logic [WAYS-1:0][RESULT_BITS-1:0] answer_hit_result;
  logic [WAYS*ENTRIES_PER_BUCKET-1:0] open_places;
  logic [WAYS-1:0][BUCKET_BITS-1:0] answer_bucket;

  assign answer_hit = answer.hit;
  assign answer_hit_slot = answer.hit_slot;
  assign answer_hit_result = answer.hit_result;
  assign answer_bucket = answer.bucket;
  logic hit_found;
  logic [1:0] hit_way;
  logic [SLOT_BITS-1:0] hit_slot;
  logic [RESULT_BITS-1:0] hit_result;
  logic [BUCKET_BITS-1:0] hit_bucket;
  logic [WAYS-1:0] way_has_place;
  logic [WAYS-1:0][SLOT_BITS-1:0] way_place_slot;
  logic place_found;
  logic [1:0] place_way;
  logic [SLOT_BITS-1:0] place_slot;

  // A scrub write-back may still restore an entry that this probe found uncorrectable, so the request probes
  // again once the scrubber is idle.
  assign hold_for_scrub = purpose == PURPOSE_REQUEST && !reprobed && scrub_seen && !hit_found
                          && !answer.stash_hit && |answer.bad;

  // outputs
  assign request_take = state == STATE_IDLE && !status_valid && sweep_done && request_valid;
  assign busy = state != STATE_IDLE || status_valid;
  assign status = {request_identifier, status_code, status_result, moves, status_stash, status_used, 2'b00};
  assign aging_read_request = state == STATE_AGE;

  assign op.kind = op_kind;
  assign op.key = item_key;
  assign op.way = op_way;
  assign op.bucket = op_bucket;
  assign op.slot = op_slot;
  assign op.bank_write = op_bank_write;
  assign op.codeword = item_codeword;
  assign op.stash_op = op_stash_op;
  assign op.stash_index = op_stash_index;
  assign op.stash_key = victim_key;
  assign op.stash_result = victim_result;
  assign op.aging_op = op_aging_op;
  assign op.write_back_ways = '0;

  // codeword of the item
  kura_secded_encode u_encode (
    .data     ({1'b1, item_key, item_result}),
    .codeword (encoded)
  );

  // this register keeps the encoder out of the op path. the codeword is first needed a whole probe after the item
  // changes.
  always_ff @(posedge clk) begin
    if (item_empty) begin
      item_codeword <= '0;
    end else begin
      item_codeword <= encoded;
    end
  end

  // the answer is held, because a request that cleans uncorrectable places decides again after the writes
  always_ff @(posedge clk) begin
    if (probe_answer_valid) begin
      answer <= probe_answer;
    end
  end

  // item to place
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        item_key <= request_data[103:0];
        item_result <= request_data[118:104];
      end
      STATE_NEXT: begin
        item_key <= victim_key;
        item_result <= victim_result;
      end
      STATE_DRAIN: begin
        item_key <= copy_key[drain_entry];
        item_result <= copy_result[drain_entry];
      end
      default: begin
      end
    endcase
  end

  // victim
  always_ff @(posedge clk) begin
    if (state == STATE_READ) begin
      victim_key <= entry_answer.key;
      victim_result <= entry_answer.result;
    end else if (state == STATE_DECIDE) begin
      // a stash rewrite sends its new result on the op's stash_result field, which is driven from here
      victim_result <= item_result;
    end
  end

  // table hit, lowest way
  always_comb begin
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (answer_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign hit_found = |answer.hit;
  assign hit_slot = answer_hit_slot[hit_way];
  assign hit_result = answer_hit_result[hit_way];
  assign hit_bucket = answer_bucket[hit_way];

  // free place, lowest way then lowest slot
  assign open_places = answer.free | answer.bad;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_has_place[w] = |open_places[w * ENTRIES_PER_BUCKET +: ENTRIES_PER_BUCKET];
      way_place_slot[w] = '0;
      for (int s = ENTRIES_PER_BUCKET - 1; s >= 0; s--) begin
        if (open_places[w * ENTRIES_PER_BUCKET + s]) begin
          way_place_slot[w] = SLOT_BITS'(s);
        end
      end
    end
  end

  always_comb begin
    place_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_has_place[w]) begin
        place_way = 2'(w);
      end
    end
  end

  assign place_found = |way_has_place;
  assign place_slot = way_place_slot[place_way];

  // uncorrectable places to clean, less the one that an insert writes itself
  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      own_place[place] = request_operation == UPDATE_INSERT && !hit_found && !answer.stash_hit && place_found
                         && place_way == 2'(place / ENTRIES_PER_BUCKET)
                         && place_slot == SLOT_BITS'(place % ENTRIES_PER_BUCKET);
    end
  end

  assign bad_places = answer.bad & ~own_place;
  assign clean_needed = purpose == PURPOSE_REQUEST && !cleaned && |bad_places
                        && (request_operation == UPDATE_INSERT || request_operation == UPDATE_DELETE);

  always_comb begin
    clean_way = '0;
    clean_slot = '0;
    clean_lowest = '0;
    for (int place = PLACES - 1; place >= 0; place--) begin
      if (clean_places[place]) begin
        clean_way = 2'(place / ENTRIES_PER_BUCKET);
        clean_slot = SLOT_BITS'(place % ENTRIES_PER_BUCKET);
        clean_lowest = PLACES'(1) << place;
      end
    end
  end

  // lowest free stash entry
  always_comb begin
    free_index = '0;
    for (int i = STASH_ENTRIES - 1; i >= 0; i--) begin
      if (!copy_used[i]) begin
        free_index = STASH_INDEX_BITS'(i);
      end
    end
  end

  // stash entries in use
  always_comb begin
    used_count = '0;
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      used_count = used_count + 4'(copy_used[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_count <= '0;
    end else begin
      stash_count <= used_count;
    end
  end

  // the count trails the copy by a cycle, which is safe because the copy never changes while a probe is out
  assign stash_full = stash_count == 4'(STASH_ENTRIES);
  assign victim_slot_next = victim_slot == LAST_SLOT ? '0 : victim_slot + 1'b1;
  assign drain_entry = drain_index[STASH_INDEX_BITS-1:0];
  assign operation_known = request_data[127:125] == UPDATE_INSERT || request_data[127:125] == UPDATE_DELETE
                           || request_data[127:125] == UPDATE_FIND || request_data[127:125] == UPDATE_AGE;

  // stash copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_used <= '0;
    end else begin
      case (state)
        STATE_DECIDE: begin
          if (purpose == PURPOSE_REQUEST && request_operation == UPDATE_INSERT && !hit_found && !answer.stash_hit
              && !place_found && !stash_full) begin
            copy_used[free_index] <= 1'b1;
          end
        end
        STATE_READ: begin
          if (entry_answer_valid && (entry_answer.bad || !entry_answer.valid)) begin
            copy_used[reserve_index] <= 1'b0;
          end
        end
        STATE_WRITE: begin
          if (op_stash_op == STASH_RELEASE) begin
            copy_used[op_stash_index] <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_WRITE && op_stash_op == STASH_ADD) begin
      copy_key[op_stash_index] <= victim_key;
    end

    if (state == STATE_WRITE && (op_stash_op == STASH_ADD || op_stash_op == STASH_REWRITE)) begin
      copy_result[op_stash_index] <= victim_result;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      purpose <= PURPOSE_REQUEST;
      after_write <= AFTER_STATUS;
      op_valid <= 1'b0;
      op_kind <= '0;
      op_bank_write <= 1'b0;
      op_stash_op <= STASH_KEEP;
      op_aging_op <= AGING_KEEP;
      status_valid <= 1'b0;
      request_operation <= '0;
      request_identifier <= '0;
      status_code <= '0;
      status_result <= '0;
      status_stash <= 1'b0;
      status_used <= 1'b0;
      item_empty <= 1'b0;
      moves <= '0;
      victim_way <= '0;
      victim_slot <= '0;
      reserve_index <= '0;
      drain_index <= '0;
      scrub_seen <= 1'b0;
      reprobed <= 1'b0;
      cleaned <= 1'b0;
      clean_places <= '0;
    end else begin
      if (status_valid && status_ready) begin
        status_valid <= 1'b0;
      end

      if (op_valid && op_grant) begin
        op_valid <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (request_take) begin
            request_operation <= request_data[127:125];
            request_identifier <= request_data[124:119];
            request_result <= request_data[118:104];
            item_empty <= request_data[127:125] == UPDATE_DELETE;
            moves <= '0;
            reprobed <= 1'b0;
            scrub_seen <= 1'b0;
            cleaned <= 1'b0;
            status_used <= 1'b0;
            if (operation_known) begin
              op_valid <= 1'b1;
              op_kind <= MAINT_PROBE;
              purpose <= PURPOSE_REQUEST;
              state <= STATE_PROBE;
            end else begin
              status_code <= STATUS_BAD_OPERATION;
              status_result <= '0;
              status_stash <= 1'b0;
              status_valid <= 1'b1;
            end
          end
        end

        STATE_PROBE: begin
          if (scrub_outstanding) begin
            scrub_seen <= 1'b1;
          end
          if (probe_answer_valid) begin
            state <= STATE_DECIDE;
          end
        end

        STATE_HOLD: begin
          if (!scrub_outstanding) begin
            op_valid <= 1'b1;
            op_kind <= MAINT_PROBE;
            scrub_seen <= 1'b0;
            state <= STATE_PROBE;
          end
        end

        STATE_DECIDE: begin
          if (hold_for_scrub) begin
            reprobed <= 1'b1;
            state <= STATE_HOLD;
          end else if (clean_needed) begin
            clean_places <= bad_places;
            item_empty <= 1'b1;
            state <= STATE_CLEAN;
          end else case (purpose)
            PURPOSE_REQUEST: begin
              case (request_operation)
                UPDATE_INSERT: begin
                  if (hit_found || answer.stash_hit) begin
                    op_valid <= 1'b1;
                    op_kind <= MAINT_ENTRY_WRITE;
                    op_way <= hit_way;
                    op_bucket <= answer_bucket[hit_way];
                    op_slot <= hit_slot;
                    op_bank_write <= hit_found;
                    op_stash_op <= answer.stash_hit ? STASH_REWRITE : STASH_KEEP;
                    op_stash_index <= answer.stash_index;
                    op_aging_op <= hit_found ? AGING_SET : AGING_KEEP;
                    status_code <= STATUS_UPDATED;
                    status_result <= request_result;
                    status_stash <= answer.stash_hit;
                    after_write <= AFTER_STATUS;
                    state <= STATE_WRITE;
                  end else if (place_found) begin
                    op_valid <= 1'b1;
                    op_kind <= MAINT_ENTRY_WRITE;
                    op_way <= place_way;
                    op_bucket <= answer_bucket[place_way];
                    op_slot <= place_slot;
                    op_bank_write <= 1'b1;
                    op_stash_op <= STASH_KEEP;
                    op_aging_op <= AGING_SET;
                    status_code <= STATUS_INSERTED;
                    status_result <= request_result;
                    status_stash <= 1'b0;
                    after_write <= AFTER_STATUS;
                    state <= STATE_WRITE;
                  end else if (stash_full) begin
                    status_code <= STATUS_TABLE_FULL;
                    status_result <= '0;
                    status_stash <= 1'b0;
                    status_valid <= 1'b1;
                    state <= STATE_IDLE;
                  end else begin
                    reserve_index <= free_index;
                    victim_way <= '0;
                    victim_slot <= victim_slot_next;
                    op_valid <= 1'b1;
                    op_kind <= MAINT_ENTRY_READ;
                    op_way <= '0;
                    op_bucket <= answer_bucket[0];
                    op_slot <= victim_slot;
                    state <= STATE_READ;
                  end
                end

                UPDATE_DELETE: begin
                  if (hit_found || answer.stash_hit) begin
                    op_valid <= 1'b1;
                    op_kind <= MAINT_ENTRY_WRITE;
                    op_way <= hit_way;
                    op_bucket <= answer_bucket[hit_way];
                    op_slot <= hit_slot;
                    op_bank_write <= hit_found;
                    op_stash_op <= answer.stash_hit ? STASH_RELEASE : STASH_KEEP;
                    op_stash_index <= answer.stash_index;
                    op_aging_op <= hit_found ? AGING_CLEAR : AGING_KEEP;
                    status_code <= STATUS_DELETED;
                    status_result <= '0;
                    status_stash <= answer.stash_hit;
                    after_write <= AFTER_DELETE;
                    state <= STATE_WRITE;
                  end else begin
                    status_code <= STATUS_NOT_FOUND;
                    status_result <= '0;
                    status_stash <= 1'b0;
                    status_valid <= 1'b1;
                    state <= STATE_IDLE;
                  end
                end

                UPDATE_AGE: begin
                  if (hit_found) begin
                    aging_read_row <= {hit_way, hit_bucket[8:4]};
                    aging_read_bit <= {hit_bucket[3:0], hit_slot};
                    status_code <= STATUS_FOUND;
                    status_result <= hit_result;
                    status_stash <= 1'b0;
                    state <= STATE_AGE;
                  end else if (answer.stash_hit) begin
                    status_code <= STATUS_FOUND;
                    status_result <= answer.stash_result;
                    status_stash <= 1'b1;
                    status_used <= 1'b1;
                    status_valid <= 1'b1;
                    state <= STATE_IDLE;
                  end else begin
                    status_code <= STATUS_NOT_FOUND;
                    status_result <= '0;
                    status_stash <= 1'b0;
                    status_valid <= 1'b1;
                    state <= STATE_IDLE;
                  end
                end

                default: begin
                  if (hit_found) begin
                    status_code <= STATUS_FOUND;
                    status_result <= hit_result;
                    status_stash <= 1'b0;
                  end else if (answer.stash_hit) begin
                    status_code <= STATUS_FOUND;
                    status_result <= answer.stash_result;
                    status_stash <= 1'b1;
                  end else begin
                    status_code <= STATUS_NOT_FOUND;
                    status_result <= '0;
                    status_stash <= 1'b0;
                  end
                  status_valid <= 1'b1;
                  state <= STATE_IDLE;
                end
              endcase
            end

            PURPOSE_CHAIN: begin
              if (place_found) begin
                op_valid <= 1'b1;
                op_kind <= MAINT_ENTRY_WRITE;
                op_way <= place_way;
                op_bucket <= answer_bucket[place_way];
                op_slot <= place_slot;
                op_bank_write <= 1'b1;
                op_stash_op <= STASH_RELEASE;
                op_stash_index <= reserve_index;
                op_aging_op <= AGING_SET;
                status_code <= STATUS_INSERTED;
                status_result <= request_result;
                status_stash <= 1'b0;
                after_write <= AFTER_STATUS;
                state <= STATE_WRITE;
              end else if (moves == 4'(MAX_MOVES)) begin
                status_code <= STATUS_INSERTED;
                status_result <= request_result;
                status_stash <= 1'b1;
                status_valid <= 1'b1;
                state <= STATE_IDLE;
              end else begin
                victim_slot <= victim_slot_next;
                op_valid <= 1'b1;
                op_kind <= MAINT_ENTRY_READ;
                op_way <= victim_way;
                op_bucket <= answer_bucket[victim_way];
                op_slot <= victim_slot;
                state <= STATE_READ;
              end
            end

            default: begin
              if (place_found) begin
                op_valid <= 1'b1;
                op_kind <= MAINT_ENTRY_WRITE;
                op_way <= place_way;
                op_bucket <= answer_bucket[place_way];
                op_slot <= place_slot;
                op_bank_write <= 1'b1;
                op_stash_op <= STASH_RELEASE;
                op_stash_index <= drain_entry;
                op_aging_op <= AGING_SET;
                after_write <= AFTER_DRAIN;
                state <= STATE_WRITE;
              end else begin
                drain_index <= drain_index + 1'b1;
                state <= STATE_DRAIN;
              end
            end
          endcase
        end

        // the write goes to the victim place still held in op_way, op_bucket and op_slot
        STATE_READ: begin
          if (entry_answer_valid) begin
            op_valid <= 1'b1;
            op_kind <= MAINT_ENTRY_WRITE;
            op_bank_write <= 1'b1;
            op_stash_index <= reserve_index;
            op_aging_op <= AGING_SET;
            state <= STATE_WRITE;
            if (entry_answer.bad || !entry_answer.valid) begin
              op_stash_op <= moves == '0 ? STASH_KEEP : STASH_RELEASE;
              status_code <= STATUS_INSERTED;
              status_result <= request_result;
              status_stash <= 1'b0;
              after_write <= AFTER_STATUS;
            end else begin
              op_stash_op <= STASH_ADD;
              moves <= moves + 1'b1;
              victim_way <= victim_way + 1'b1;
              after_write <= AFTER_CHAIN;
            end
          end
        end

        STATE_WRITE: begin
          if (op_grant) begin
            case (after_write)
              AFTER_STATUS: begin
                status_valid <= 1'b1;
                state <= STATE_IDLE;
              end
              AFTER_DELETE: begin
                status_valid <= 1'b1;
                item_empty <= 1'b0;
                drain_index <= '0;
                state <= STATE_DRAIN;
              end
              AFTER_CHAIN: begin
                state <= STATE_NEXT;
              end
              AFTER_CLEAN: begin
                if (|clean_places) begin
                  state <= STATE_CLEAN;
                end else begin
                  cleaned <= 1'b1;
                  item_empty <= request_operation == UPDATE_DELETE;
                  state <= STATE_DECIDE;
                end
              end
              default: begin
                drain_index <= drain_index + 1'b1;
                state <= STATE_DRAIN;
              end
            endcase
          end
        end

        // the codeword register reads empty one cycle after item_empty is set, so the writes leave from this state
        STATE_CLEAN: begin
          op_valid <= 1'b1;
          op_kind <= MAINT_ENTRY_WRITE;
          op_way <= clean_way;
          op_bucket <= answer_bucket[clean_way];
          op_slot <= clean_slot;
          op_bank_write <= 1'b1;
          op_stash_op <= STASH_KEEP;
          op_aging_op <= AGING_CLEAR;
          clean_places <= clean_places & ~clean_lowest;
          after_write <= AFTER_CLEAN;
          state <= STATE_WRITE;
        end

        STATE_AGE: begin
          if (aging_read_grant) begin
            state <= STATE_AGE_READ;
          end
        end

        // the row arrives one cycle after the grant
        STATE_AGE_READ: begin
          status_used <= aging_read_value;
          status_valid <= 1'b1;
          state <= STATE_IDLE;
        end

        STATE_NEXT: begin
          op_valid <= 1'b1;
          op_kind <= MAINT_PROBE;
          purpose <= PURPOSE_CHAIN;
          state <= STATE_PROBE;
        end

        STATE_DRAIN: begin
          if (drain_index == DRAIN_END) begin
            state <= STATE_IDLE;
          end else if (copy_used[drain_entry]) begin
            op_valid <= 1'b1;
            op_kind <= MAINT_PROBE;
            purpose <= PURPOSE_DRAIN;
            state <= STATE_PROBE;
          end else begin
            drain_index <= drain_index + 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
