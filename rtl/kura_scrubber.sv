module kura_scrubber
  import kura_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    enable,
  input  logic                                    sweep_done,
  input  bank_event_t [WAYS-1:0]                  bank_events,
  input  logic [LOG_ENTRIES-1:0]                  log_soft,
  input  logic [LOG_ENTRIES-1:0][BUCKET_BITS-1:0] log_bucket,
  output logic                                    op_valid,
  output maint_op_t                               op,
  input  logic                                    op_grant,
  output logic [BUCKET_BITS-1:0]                  position,
  output logic                                    outstanding
);

  typedef enum logic [2:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_EVENTS,
    SCRUB_WRITE_BACK,
    SCRUB_SETTLE
  } scrub_state_t;

  scrub_state_t              state;
  logic [BUCKET_BITS-1:0]    bucket;
  logic [WAYS-1:0]           ways;
  logic [3:0]                revisit_pointer;
  logic                      revisit_turn;
  logic                      revisit_found;
  logic [3:0]                revisit_index;
  logic                      revisit_ready;
  logic [3:0]                revisit_choice;
  logic [WAYS-1:0]           scrub_events;
  logic [WAYS-1:0]           pending;

  // next soft log entry, round robin from the pointer
  always_comb begin
    revisit_found = 1'b0;
    revisit_index = revisit_pointer;
    for (int k = LOG_ENTRIES - 1; k >= 0; k--) begin
      if (log_soft[revisit_pointer + 4'(k)]) begin
        revisit_found = 1'b1;
        revisit_index = revisit_pointer + 4'(k);
      end
    end
  end

  // the choice is registered to split the search from the bucket select, so it lags the log by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      revisit_ready <= 1'b0;
      revisit_choice <= '0;
    end else begin
      revisit_ready <= revisit_found;
      revisit_choice <= revisit_index;
    end
  end

  // from the edge after the read's grant until its write-back has passed L3
  assign outstanding = state == SCRUB_EVENTS || state == SCRUB_WRITE_BACK || state == SCRUB_SETTLE;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      scrub_events[w] = bank_events[w].valid && bank_events[w].scrub;
      pending[w] = scrub_events[w] && bank_events[w].pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCRUB_IDLE;
      bucket <= '0;
      ways <= '0;
      position <= '0;
      revisit_pointer <= '0;
      revisit_turn <= 1'b0;
    end else begin
      case (state)
        SCRUB_IDLE: begin
          if (enable && sweep_done) begin
            state <= SCRUB_READ;
            if (revisit_turn && revisit_ready) begin
              bucket <= log_bucket[revisit_choice];
              revisit_pointer <= revisit_choice + 4'd1;
              revisit_turn <= 1'b0;
            end else begin
              bucket <= position;
              position <= position + 1'b1;
              revisit_turn <= 1'b1;
            end
          end
        end

        SCRUB_READ: begin
          if (op_grant)
            state <= SCRUB_EVENTS;
        end

        // all four banks report the scrub read in the same cycle
        SCRUB_EVENTS: begin
          if (|scrub_events) begin
            ways <= pending;
            if (|pending)
              state <= SCRUB_WRITE_BACK;
            else
              state <= SCRUB_IDLE;
          end
        end

        SCRUB_WRITE_BACK: begin
          if (op_grant)
            state <= SCRUB_SETTLE;
        end

        // the next read waits until the write-back has reached the macros
        SCRUB_SETTLE: begin
          state <= SCRUB_IDLE;
        end

        default: begin
          state <= SCRUB_IDLE;
        end
      endcase
    end
  end

  // operation
  assign op_valid = state == SCRUB_READ || state == SCRUB_WRITE_BACK;

  always_comb begin
    op = '0;
    op.kind = state == SCRUB_WRITE_BACK ? MAINT_WRITE_BACK : MAINT_SCRUB_READ;
    op.bucket = bucket;
    op.write_back_ways = ways;
  end

endmodule
