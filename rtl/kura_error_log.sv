module kura_error_log
  import kura_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  bank_event_t [WAYS-1:0]                       bank_events,
  input  logic                                         log_write_valid,
  input  log_write_t                                   log_write,
  input  logic                                         free_valid,
  input  logic [3:0]                                   free_index,
  output logic [LOG_ENTRIES-1:0][1:0]                  entry_state,
  output logic [LOG_ENTRIES-1:0]                       entry_uncorrectable,
  output logic [LOG_ENTRIES-1:0][1:0]                  entry_way,
  output logic [LOG_ENTRIES-1:0][BUCKET_BITS-1:0]      entry_bucket,
  output logic [LOG_ENTRIES-1:0][ENTRIES_PER_BUCKET-1:0] entry_mask,
  output logic [15:0]                                  corrected_count,
  output logic [15:0]                                  uncorrectable_count,
  output logic [15:0]                                  dropped_count
);

  logic [WAYS-1:0]        error_event;
  logic [WAYS-1:0]        corrected_event;
  logic [WAYS-1:0]        uncorrectable_event;
  logic [WAYS-1:0]        found;
  logic [WAYS-1:0]        allocate;
  logic [WAYS-1:0]        dropped;
  logic [WAYS-1:0][2:0]   allocate_rank;
  logic [LOG_ENTRIES-1:0] free;
  logic [LOG_ENTRIES-1:0][4:0] free_rank;
  logic [4:0]             free_total;
  logic [LOG_ENTRIES-1:0] read_match;
  logic [LOG_ENTRIES-1:0] write_match;
  logic [LOG_ENTRIES-1:0] write_back_match;
  logic [LOG_ENTRIES-1:0][WAYS-1:0] allocated;

  logic [LOG_ENTRIES-1:0][1:0]                    next_state;
  logic [LOG_ENTRIES-1:0]                         next_uncorrectable;
  logic [LOG_ENTRIES-1:0][1:0]                    next_way;
  logic [LOG_ENTRIES-1:0][BUCKET_BITS-1:0]        next_bucket;
  logic [LOG_ENTRIES-1:0][ENTRIES_PER_BUCKET-1:0] next_mask;

  // read events with errors
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      corrected_event[w] = bank_events[w].valid && |bank_events[w].corrected;
      uncorrectable_event[w] = bank_events[w].valid && |bank_events[w].bad;
      error_event[w] = corrected_event[w] || uncorrectable_event[w];
    end
  end

  // entries that an event or a write finds
  always_comb begin
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      free[i] = entry_state[i] == LOG_FREE;
      read_match[i] = !free[i] && error_event[entry_way[i]] && bank_events[entry_way[i]].bucket == entry_bucket[i];
      write_match[i] = !free[i] && log_write_valid && log_write.entry_write && log_write.way == entry_way[i] &&
                       log_write.bucket == entry_bucket[i];
      write_back_match[i] = !free[i] && log_write_valid && !log_write.entry_write &&
                            log_write.write_back_ways[entry_way[i]] && log_write.bucket == entry_bucket[i];
    end
  end

  always_comb begin
    found = '0;
    for (int i = 0; i < LOG_ENTRIES; i++)
      found[entry_way[i]] = found[entry_way[i]] || read_match[i];
  end

  // allocation in way order to the lowest free entries
  always_comb begin
    free_total = '0;
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      free_rank[i] = free_total;
      free_total = free_total + 5'(free[i]);
    end
  end

  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int w = 0; w < WAYS; w++) begin
      allocate_rank[w] = rank;
      rank = rank + 3'(error_event[w] && !found[w]);
    end
    for (int w = 0; w < WAYS; w++) begin
      allocate[w] = error_event[w] && !found[w] && 5'(allocate_rank[w]) < free_total;
      dropped[w] = error_event[w] && !found[w] && 5'(allocate_rank[w]) >= free_total;
    end
  end

  always_comb begin
    for (int i = 0; i < LOG_ENTRIES; i++)
      for (int w = 0; w < WAYS; w++)
        allocated[i][w] = allocate[w] && free[i] && free_rank[i] == 5'(allocate_rank[w]);
  end

  // transitions
  always_comb begin
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      next_state[i] = entry_state[i];
      next_uncorrectable[i] = entry_uncorrectable[i];
      next_way[i] = entry_way[i];
      next_bucket[i] = entry_bucket[i];
      next_mask[i] = entry_mask[i];

      if (read_match[i]) begin
        next_mask[i] = entry_mask[i] | bank_events[entry_way[i]].corrected | bank_events[entry_way[i]].bad;
        if (|bank_events[entry_way[i]].bad)
          next_uncorrectable[i] = 1'b1;
        if (entry_state[i] == LOG_REPLACE && |bank_events[entry_way[i]].corrected)
          next_state[i] = LOG_HARD;
      end

      if (write_match[i]) begin
        next_mask[i] = entry_mask[i] & ~(ENTRIES_PER_BUCKET'(1) << log_write.slot);
        if (entry_state[i] == LOG_SOFT && next_mask[i] == '0)
          next_state[i] = LOG_REPLACE;
      end

      if (write_back_match[i]) begin
        next_mask[i] = '0;
        if (entry_state[i] == LOG_SOFT)
          next_state[i] = LOG_REPLACE;
      end

      for (int w = 0; w < WAYS; w++) begin
        if (allocated[i][w]) begin
          next_state[i] = LOG_SOFT;
          next_uncorrectable[i] = uncorrectable_event[w];
          next_way[i] = 2'(w);
          next_bucket[i] = bank_events[w].bucket;
          next_mask[i] = bank_events[w].corrected | bank_events[w].bad;
        end
      end

      // A register write in the same cycle as an event acts after the event, so an entry that the event makes hard
      // stays hard and a free entry that the event takes is kept.
      if (free_valid && free_index == 4'(i) && !free[i] && next_state[i] != LOG_HARD)
        next_state[i] = LOG_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= '0;
      entry_uncorrectable <= '0;
      entry_way <= '0;
      entry_bucket <= '0;
      entry_mask <= '0;
    end else begin
      entry_state <= next_state;
      entry_uncorrectable <= next_uncorrectable;
      entry_way <= next_way;
      entry_bucket <= next_bucket;
      entry_mask <= next_mask;
    end
  end

  // saturating counters
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [WAYS-1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count};
    for (int w = 0; w < WAYS; w++)
      sum = sum + 17'(events[w]);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      dropped_count <= '0;
    end else begin
      corrected_count <= saturate(corrected_count, corrected_event);
      uncorrectable_count <= saturate(uncorrectable_count, uncorrectable_event);
      dropped_count <= saturate(dropped_count, dropped);
    end
  end

endmodule
