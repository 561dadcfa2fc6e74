package kura_pkg;

  // table geometry
  localparam int WAYS = 4;
  localparam int BUCKETS = 512;
  localparam int BUCKET_BITS = 9;
  localparam int ENTRIES_PER_BUCKET = 4;
  localparam int SLOT_BITS = 2;
  localparam int ROWS_PER_MACRO = 256;
  localparam int MACROS_PER_BANK = 2 * ENTRIES_PER_BUCKET;

  // entry fields
  localparam int KEY_BITS = 104;
  localparam int RESULT_BITS = 15;
  localparam int TAG_BITS = 8;
  localparam int DATA_BITS = 120;
  localparam int CHECK_BITS = 8;
  localparam int ROW_BITS = 128;
  localparam int VALID_BIT = 119;
  localparam int KEY_LSB = 15;

  // top-level tables
  localparam int STASH_ENTRIES = 8;
  localparam int STASH_INDEX_BITS = 3;
  localparam int LOG_ENTRIES = 16;
  localparam int QUEUE_DEPTH = 64;
  localparam int MAX_MOVES = 8;
  localparam int LOOKUP_LATENCY = 10;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 9;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + WAYS * BANK_SCAN_CHAINS;

  // bank read operations (read_op)
  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_COMPARE = 2'd1;
  localparam logic [1:0] READ_ENTRY = 2'd2;
  localparam logic [1:0] READ_SCRUB = 2'd3;

  // bank write operations (write_op)
  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_ENTRY = 2'd1;
  localparam logic [1:0] WRITE_BACK = 2'd2;
  localparam logic [1:0] WRITE_CLEAR = 2'd3;

  // update request operations
  localparam logic [2:0] UPDATE_INSERT = 3'd1;
  localparam logic [2:0] UPDATE_DELETE = 3'd2;
  localparam logic [2:0] UPDATE_FIND = 3'd3;
  localparam logic [2:0] UPDATE_AGE = 3'd4;

  // update status codes
  localparam logic [2:0] STATUS_INSERTED = 3'd0;
  localparam logic [2:0] STATUS_UPDATED = 3'd1;
  localparam logic [2:0] STATUS_DELETED = 3'd2;
  localparam logic [2:0] STATUS_NOT_FOUND = 3'd3;
  localparam logic [2:0] STATUS_FOUND = 3'd4;
  localparam logic [2:0] STATUS_TABLE_FULL = 3'd5;
  localparam logic [2:0] STATUS_BAD_OPERATION = 3'd6;

  // error log states
  localparam logic [1:0] LOG_FREE = 2'd0;
  localparam logic [1:0] LOG_SOFT = 2'd1;
  localparam logic [1:0] LOG_REPLACE = 2'd2;
  localparam logic [1:0] LOG_HARD = 2'd3;

  // register map (word addresses)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_SCRUB_POSITION = 16'h0003;
  localparam logic [15:0] REG_CORRECTED_COUNT = 16'h0004;
  localparam logic [15:0] REG_UNCORRECTABLE_COUNT = 16'h0005;
  localparam logic [15:0] REG_DROPPED_COUNT = 16'h0006;
  localparam logic [15:0] REG_LOG_BASE = 16'h0100;
  localparam logic [15:0] REG_AGING_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4B454D54;

  // maintenance operation kinds
  localparam logic [2:0] MAINT_PROBE = 3'd1;
  localparam logic [2:0] MAINT_ENTRY_READ = 3'd2;
  localparam logic [2:0] MAINT_ENTRY_WRITE = 3'd3;
  localparam logic [2:0] MAINT_SCRUB_READ = 3'd4;
  localparam logic [2:0] MAINT_WRITE_BACK = 3'd5;

  // stash changes at L8
  localparam logic [1:0] STASH_KEEP = 2'd0;
  localparam logic [1:0] STASH_ADD = 2'd1;
  localparam logic [1:0] STASH_RELEASE = 2'd2;
  localparam logic [1:0] STASH_REWRITE = 2'd3;

  // aging changes at L9
  localparam logic [1:0] AGING_KEEP = 2'd0;
  localparam logic [1:0] AGING_SET = 2'd1;
  localparam logic [1:0] AGING_CLEAR = 2'd2;

  // one maintenance operation waiting for an idle slot
  typedef struct packed {
    logic [2:0] kind;
    logic [KEY_BITS-1:0] key;
    logic [1:0] way;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SLOT_BITS-1:0] slot;
    logic bank_write;
    logic [ROW_BITS-1:0] codeword;
    logic [1:0] stash_op;
    logic [STASH_INDEX_BITS-1:0] stash_index;
    logic [KEY_BITS-1:0] stash_key;
    logic [RESULT_BITS-1:0] stash_result;
    logic [1:0] aging_op;
    logic [WAYS-1:0] write_back_ways;
  } maint_op_t;

  // a probe's answer, from the merge at L9
  typedef struct packed {
    logic [WAYS-1:0] hit;
    logic [WAYS-1:0][SLOT_BITS-1:0] hit_slot;
    logic [WAYS-1:0][RESULT_BITS-1:0] hit_result;
    logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] free;
    logic [WAYS-1:0][ENTRIES_PER_BUCKET-1:0] bad;
    logic [WAYS-1:0][BUCKET_BITS-1:0] bucket;
    logic stash_hit;
    logic [STASH_INDEX_BITS-1:0] stash_index;
    logic [RESULT_BITS-1:0] stash_result;
  } probe_answer_t;

  // one bank's read outcome at L8
  typedef struct packed {
    logic valid;
    logic scrub;
    logic pending;
    logic [BUCKET_BITS-1:0] bucket;
    logic [ENTRIES_PER_BUCKET-1:0] corrected;
    logic [ENTRIES_PER_BUCKET-1:0] bad;
  } bank_event_t;

  // an entry read's answer at L8
  typedef struct packed {
    logic valid;
    logic bad;
    logic [KEY_BITS-1:0] key;
    logic [RESULT_BITS-1:0] result;
  } entry_answer_t;

  // a table write as the error log sees it at L8
  typedef struct packed {
    logic entry_write;
    logic [1:0] way;
    logic [SLOT_BITS-1:0] slot;
    logic [WAYS-1:0] write_back_ways;
    logic [BUCKET_BITS-1:0] bucket;
  } log_write_t;

  // an aging memory update at L9
  typedef struct packed {
    logic [1:0] op;
    logic [1:0] way;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SLOT_BITS-1:0] slot;
  } aging_update_t;

endpackage
