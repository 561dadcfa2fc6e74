module kura_registers
  import kura_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           sweep_done,
  input  logic                                           request,
  input  logic                                           write,
  input  logic [15:0]                                    address,
  input  logic                                           write_data,
  output logic                                           acknowledge,
  output logic                                           ready,
  output logic [31:0]                                    read_data,
  output logic                                           scrub_enable,
  input  logic                                           engine_busy,
  input  logic [3:0]                                     stash_count,
  input  logic [6:0]                                     queue_level,
  input  logic [BUCKET_BITS-1:0]                         scrub_position,
  input  logic [15:0]                                    corrected_count,
  input  logic [15:0]                                    uncorrectable_count,
  input  logic [15:0]                                    dropped_count,
  input  logic [LOG_ENTRIES-1:0][1:0]                    log_state,
  input  logic [LOG_ENTRIES-1:0]                         log_uncorrectable,
  input  logic [LOG_ENTRIES-1:0][1:0]                    log_way,
  input  logic [LOG_ENTRIES-1:0][BUCKET_BITS-1:0]        log_bucket,
  input  logic [LOG_ENTRIES-1:0][ENTRIES_PER_BUCKET-1:0] log_mask,
  output logic                                           log_free_valid,
  output logic [3:0]                                     log_free_index,
  output logic                                           aging_read_request,
  output logic [6:0]                                     aging_read_row,
  input  logic                                           aging_read_grant,
  output logic                                           aging_read_cancel,
  input  logic [31:0]                                    aging_low_word,
  input  logic [31:0]                                    aging_high_word
);

  typedef enum logic [1:0] {
    IDLE,
    AGING_ISSUE,
    AGING_WAIT,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          armed;
  logic          start;
  logic          log_access;
  logic          aging_access;
  logic          aging_low;
  logic [3:0]    log_index;
  logic [31:0]   log_word;
  logic [31:0]   register_word;

  // decode
  assign log_access = address[15:4] == REG_LOG_BASE[15:4];
  assign aging_access = address[15:8] == REG_AGING_BASE[15:8];
  assign aging_low = aging_access && !address[0];
  assign log_index = address[3:0];

  // a freed entry keeps its old fields inside the log, so it reads as zero here
  always_comb begin
    log_word = '0;
    if (log_state[log_index] != LOG_FREE)
      log_word = 32'({log_mask[log_index], log_bucket[log_index], log_way[log_index], log_uncorrectable[log_index],
                      log_state[log_index]});
  end

  always_comb begin
    register_word = '0;
    if (log_access)
      register_word = log_word;
    else if (aging_access)
      register_word = aging_high_word;
    else
      case (address)
        REG_ID: register_word = ID_VALUE;
        REG_STATUS: register_word = 32'({queue_level, stash_count, engine_busy, sweep_done});
        REG_CONTROL: register_word = 32'(scrub_enable);
        REG_SCRUB_POSITION: register_word = 32'(scrub_position);
        REG_CORRECTED_COUNT: register_word = 32'(corrected_count);
        REG_UNCORRECTABLE_COUNT: register_word = 32'(uncorrectable_count);
        REG_DROPPED_COUNT: register_word = 32'(dropped_count);
        default: register_word = '0;
      endcase
  end

  // access
  // An access starts only once the request has been seen low after a core reset. The request synchronizer
  // itself reads low in reset, so the low is taken only after the sweep.
  assign start = state == IDLE && armed && request && sweep_done;

  assign log_free_valid = start && write && log_access;
  assign log_free_index = log_index;
  assign aging_read_request = state == AGING_ISSUE && request;
  assign aging_read_row = address[7:1];
  assign aging_read_cancel = state == AGING_WAIT && !request;

  // the acknowledge and ready cross to cfg_clk, so they leave flops and never a decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      ready <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge <= state == ACKNOWLEDGE;
      ready <= sweep_done;
      if (!request && sweep_done)
        armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      scrub_enable <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (!write && aging_low) begin
              state <= AGING_ISSUE;
            end else begin
              state <= ACKNOWLEDGE;
              if (write && address == REG_CONTROL)
                scrub_enable <= write_data;
            end
          end
        end

        // a request that falls before its acknowledge is dropped, so that an access after a register port reset
        // never gets the acknowledge of the one before
        AGING_ISSUE: begin
          if (!request)
            state <= IDLE;
          else if (aging_read_grant)
            state <= AGING_WAIT;
        end

        // the read data arrive one cycle after the read, and a request that has fallen by then cancels the clear
        AGING_WAIT: begin
          if (request)
            state <= ACKNOWLEDGE;
          else
            state <= IDLE;
        end

        ACKNOWLEDGE: begin
          if (!request)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (start && !write)
      read_data <= register_word;
    else if (state == AGING_WAIT)
      read_data <= aging_low_word;
  end

endmodule
