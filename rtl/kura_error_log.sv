module kura_error_log
  import kura_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  bank_event_t [WAYS-1:0]                         bank_events,
  input  logic                                           log_write_valid,
  input  log_write_t                                     log_write,
  input  logic                                           free_valid,
  input  logic [3:0]                                     free_index,
  output logic [LOG_ENTRIES-1:0][1:0]                    entry_state,
  output logic [LOG_ENTRIES-1:0]                         entry_uncorrectable,
  output logic [LOG_ENTRIES-1:0][1:0]                    entry_way,
  output logic [LOG_ENTRIES-1:0][BUCKET_BITS-1:0]        entry_bucket,
  output logic [LOG_ENTRIES-1:0][ENTRIES_PER_BUCKET-1:0] entry_mask,
  output logic [15:0]                                    corrected_count,
  output logic [15:0]                                    uncorrectable_count,
  output logic [15:0]                                    dropped_count
);

  localparam int FIRST_FREE = 4;

  // stage 1: compare the incoming slot against the log
  logic [WAYS-1:0]                                event_valid;
  logic [WAYS-1:0]                                event_scrub;
  logic [BUCKET_BITS-1:0]                         event_bucket [WAYS];
  logic [ENTRIES_PER_BUCKET-1:0]                  event_corrected [WAYS];
  logic [ENTRIES_PER_BUCKET-1:0]                  event_bad [WAYS];
  logic [WAYS-1:0]                                write_back_ways;
  logic [WAYS-1:0]                                corrected_event;
  logic [WAYS-1:0]                                uncorrectable_event;
  logic [WAYS-1:0]                                error_event;
  logic [LOG_ENTRIES-1:0]                         occupied;
  logic [WAYS-1:0]                                way_select [LOG_ENTRIES];
  logic [LOG_ENTRIES-1:0]                         read_match;
  logic [LOG_ENTRIES-1:0]                         write_match;
  logic [LOG_ENTRIES-1:0]                         write_back_match;
  logic [WAYS-1:0]                                write_ways;
  logic [WAYS-1:0]                                read_follows;
  logic [BUCKET_BITS-1:0]                         window_bucket [WAYS];
  logic [ENTRIES_PER_BUCKET-1:0]                  window_mask [WAYS];
  logic [WAYS-1:0]                                read_found;
  logic [LOG_ENTRIES-1:0]                         release_entry;
  logic [WAYS-1:0]                                write_follows;

  // stage 2: the slot being applied
  logic [WAYS-1:0]                                applied_corrected_event;
  logic [WAYS-1:0]                                applied_uncorrectable_event;
  logic [WAYS-1:0]                                applied_error;
  logic [BUCKET_BITS-1:0]                         applied_bucket [WAYS];
  logic [ENTRIES_PER_BUCKET-1:0]                  applied_corrected [WAYS];
  logic [ENTRIES_PER_BUCKET-1:0]                  applied_bad [WAYS];
  logic [LOG_ENTRIES-1:0]                         applied_read_match;
  logic [LOG_ENTRIES-1:0]                         applied_write_match;
  logic [LOG_ENTRIES-1:0]                         applied_write_back_match;
  logic [SLOT_BITS-1:0]                           applied_slot;
  logic                                           applied_entry_write;
  logic [ENTRIES_PER_BUCKET-1:0]                  applied_written [WAYS];
  logic [WAYS-1:0]                                applied_read_follows;
  logic [WAYS-1:0]                                applied_write_follows;
  logic [WAYS-1:0]                                applied_found;
  logic [WAYS-1:0]                                last_allocate;
  logic [LOG_ENTRIES-1:0]                         last_allocated [WAYS];

  logic [LOG_ENTRIES-1:0]                         followed_read;
  logic [LOG_ENTRIES-1:0]                         followed_write;
  logic [LOG_ENTRIES-1:0]                         read_hit;
  logic [LOG_ENTRIES-1:0]                         write_hit;
  logic [LOG_ENTRIES-1:0]                         write_back_hit;
  logic [ENTRIES_PER_BUCKET-1:0]                  hit_corrected [LOG_ENTRIES];
  logic [ENTRIES_PER_BUCKET-1:0]                  hit_bad [LOG_ENTRIES];
  logic [ENTRIES_PER_BUCKET-1:0]                  hit_written [LOG_ENTRIES];
  logic [WAYS-1:0]                                found;
  logic [WAYS-1:0]                                allocate;
  logic [WAYS-1:0]                                dropped;
  logic [1:0]                                     allocate_rank [WAYS];
  logic [LOG_ENTRIES-1:0]                         nth_free [FIRST_FREE];
  logic [LOG_ENTRIES-1:0]                         allocated [WAYS];
  logic [LOG_ENTRIES-1:0]                         allocated_entry;

  logic [1:0]                                     next_state [LOG_ENTRIES];
  logic                                           next_uncorrectable [LOG_ENTRIES];
  logic [1:0]                                     next_way [LOG_ENTRIES];
  logic [BUCKET_BITS-1:0]                         next_bucket [LOG_ENTRIES];
  logic [ENTRIES_PER_BUCKET-1:0]                  next_mask [LOG_ENTRIES];

  // read events with errors
  for (genvar w = 0; w < WAYS; w++) begin : g_event
    assign event_valid[w] = bank_events[w].valid;
    assign event_scrub[w] = bank_events[w].scrub;
    assign event_bucket[w] = bank_events[w].bucket;
    assign event_corrected[w] = bank_events[w].corrected;
    assign event_bad[w] = bank_events[w].bad;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      corrected_event[w] = event_valid[w] && |event_corrected[w];
      uncorrectable_event[w] = event_valid[w] && |event_bad[w];
      error_event[w] = corrected_event[w] || uncorrectable_event[w];
    end
  end

  assign write_back_ways = log_write.write_back_ways;

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      write_ways[w] = log_write_valid && (log_write.entry_write ? log_write.way == 2'(w) : write_back_ways[w]);
  end

  // entries that the slot finds
  // an entry that a register write frees in this cycle is left out, so stage 2 can allocate without a second look
  always_comb begin
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      occupied[i] = entry_state[i] != LOG_FREE && !release_entry[i];
      way_select[i] = WAYS'(1) << entry_way[i];
      read_match[i] = occupied[i] && |(error_event & way_select[i]) && event_bucket[entry_way[i]] == entry_bucket[i];
      write_match[i] = occupied[i] && log_write.entry_write && |(write_ways & way_select[i]) &&
                       log_write.bucket == entry_bucket[i];
      write_back_match[i] = occupied[i] && !log_write.entry_write && |(write_ways & way_select[i]) &&
                            log_write.bucket == entry_bucket[i];
    end
  end

  always_comb begin
    read_found = '0;
    for (int i = 0; i < LOG_ENTRIES; i++)
      read_found = read_found | (way_select[i] & {WAYS{read_match[i]}});
  end

  // write-back windows
  // each way rebuilds its bank's window mask from the events, and a write-back takes it here, ahead of later slots
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (!rst_n) begin
        window_bucket[w] <= '0;
        window_mask[w] <= '0;
      end else if (event_valid[w] && event_scrub[w]) begin
        window_bucket[w] <= event_bucket[w];
        window_mask[w] <= ~event_bad[w];
      end else if (write_ways[w] && log_write.entry_write && log_write.bucket == window_bucket[w]) begin
        window_mask[w] <= window_mask[w] & ~(ENTRIES_PER_BUCKET'(1) << log_write.slot);
      end
      applied_written[w] <= window_mask[w];
    end
  end

  // forwarding from stage 2
  // an entry that stage 2 allocates is not in the log yet, so a slot for the same way and bucket takes it from there
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_follows[w] = error_event[w] && applied_error[w] && event_bucket[w] == applied_bucket[w];
      write_follows[w] = write_ways[w] && applied_error[w] && log_write.bucket == applied_bucket[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_corrected_event <= '0;
      applied_uncorrectable_event <= '0;
      applied_error <= '0;
      applied_read_match <= '0;
      applied_write_match <= '0;
      applied_write_back_match <= '0;
      applied_read_follows <= '0;
      applied_write_follows <= '0;
      applied_found <= '0;
    end else begin
      applied_corrected_event <= corrected_event;
      applied_uncorrectable_event <= uncorrectable_event;
      applied_error <= error_event;
      applied_read_match <= read_match;
      applied_write_match <= write_match;
      applied_write_back_match <= write_back_match;
      applied_read_follows <= read_follows;
      applied_write_follows <= write_follows;
      applied_found <= read_found;
    end
  end

  always_ff @(posedge clk) begin
    applied_slot <= log_write.slot;
    applied_entry_write <= log_write.entry_write;
    for (int w = 0; w < WAYS; w++) begin
      applied_bucket[w] <= event_bucket[w];
      applied_corrected[w] <= event_corrected[w];
      applied_bad[w] <= event_bad[w];
    end
  end

  // stage 2: matches, with the entries allocated by the slot before
  always_comb begin
    followed_read = '0;
    followed_write = '0;
    for (int w = 0; w < WAYS; w++) begin
      followed_read = followed_read | (last_allocated[w] & {LOG_ENTRIES{applied_read_follows[w]}});
      followed_write = followed_write | (last_allocated[w] & {LOG_ENTRIES{applied_write_follows[w]}});
    end
    read_hit = applied_read_match | followed_read;
    write_hit = applied_write_match | (followed_write & {LOG_ENTRIES{applied_entry_write}});
    write_back_hit = applied_write_back_match | (followed_write & {LOG_ENTRIES{!applied_entry_write}});
    found = applied_found | (applied_read_follows & last_allocate);
  end

  always_comb begin
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      hit_corrected[i] = applied_corrected[entry_way[i]];
      hit_bad[i] = applied_bad[entry_way[i]];
      hit_written[i] = applied_written[entry_way[i]];
    end
  end

  // a register write frees an entry after the slot in stage 2, unless the entry is or becomes hard
  always_comb begin
    for (int i = 0; i < LOG_ENTRIES; i++)
      release_entry[i] = free_valid && free_index == 4'(i) && entry_state[i] != LOG_FREE && entry_state[i] != LOG_HARD &&
                         !(entry_state[i] == LOG_REPLACE && read_hit[i] && |hit_corrected[i]);
  end

  // allocation in way order to the lowest free entries
  // free entries below each entry are counted in thermometer code up to four, in groups of four, to keep adders
  // out of this path
  function automatic logic [FIRST_FREE:0] thermometer_add(input logic [FIRST_FREE:0] a, input logic [FIRST_FREE:0] b);
    logic [FIRST_FREE:0] sum;
    sum = '0;
    for (int k = 0; k <= FIRST_FREE; k++)
      for (int j = 0; j <= k; j++)
        sum[k] = sum[k] | (a[j] & b[k-j]);
    return sum;
  endfunction

  localparam int GROUPS = LOG_ENTRIES / 4;

  always_comb begin
    logic [LOG_ENTRIES-1:0] free;
    logic [FIRST_FREE:0] local_below [LOG_ENTRIES];
    logic [FIRST_FREE:0] group_total [GROUPS];
    logic [FIRST_FREE:0] group_below [GROUPS];
    logic [FIRST_FREE:0] count;
    logic [FIRST_FREE:0] below;

    for (int i = 0; i < LOG_ENTRIES; i++)
      free[i] = entry_state[i] == LOG_FREE;

    for (int g = 0; g < GROUPS; g++) begin
      count = (FIRST_FREE + 1)'(1);
      for (int m = 0; m < 4; m++) begin
        local_below[4*g+m] = count;
        if (free[4*g+m])
          count = {count[FIRST_FREE-1:0], 1'b1};
      end
      group_total[g] = count;
    end

    count = (FIRST_FREE + 1)'(1);
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = count;
      count = thermometer_add(count, group_total[g]);
    end

    for (int n = 0; n < FIRST_FREE; n++)
      nth_free[n] = '0;
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      below = thermometer_add(group_below[i/4], local_below[i]);
      for (int n = 0; n < FIRST_FREE; n++)
        if (free[i] && below[n] && !below[n+1])
          nth_free[n] = nth_free[n] | (LOG_ENTRIES'(1) << i);
    end
  end

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int w = 0; w < WAYS; w++) begin
      allocate_rank[w] = rank;
      rank = rank + 2'(applied_error[w] && !found[w]);
    end
    allocated_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      allocated[w] = applied_error[w] && !found[w] ? nth_free[allocate_rank[w]] : '0;
      allocated_entry = allocated_entry | allocated[w];
      allocate[w] = |allocated[w];
      dropped[w] = applied_error[w] && !found[w] && !allocate[w];
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (!rst_n)
        last_allocated[w] <= '0;
      else
        last_allocated[w] <= allocated[w];
    end
    if (!rst_n)
      last_allocate <= '0;
    else
      last_allocate <= allocate;
  end

  // transitions
  always_comb begin
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      next_state[i] = entry_state[i];
      next_uncorrectable[i] = entry_uncorrectable[i];
      next_way[i] = entry_way[i];
      next_bucket[i] = entry_bucket[i];
      next_mask[i] = entry_mask[i];

      if (read_hit[i]) begin
        next_mask[i] = entry_mask[i] | hit_corrected[i] | hit_bad[i];
        if (|hit_bad[i])
          next_uncorrectable[i] = 1'b1;
        if (entry_state[i] == LOG_REPLACE && |hit_corrected[i])
          next_state[i] = LOG_HARD;
      end

      if (write_hit[i]) begin
        next_mask[i] = entry_mask[i] & ~(ENTRIES_PER_BUCKET'(1) << applied_slot);
        if (entry_state[i] == LOG_SOFT && next_mask[i] == '0)
          next_state[i] = LOG_REPLACE;
      end

      if (write_back_hit[i]) begin
        next_mask[i] = entry_mask[i] & ~hit_written[i];
        if (entry_state[i] == LOG_SOFT && next_mask[i] == '0)
          next_state[i] = LOG_REPLACE;
      end

      if (release_entry[i])
        next_state[i] = LOG_FREE;

      // at most one way allocates an entry
      if (allocated_entry[i]) begin
        next_state[i] = LOG_SOFT;
        next_uncorrectable[i] = 1'b0;
        next_way[i] = '0;
        next_bucket[i] = '0;
        next_mask[i] = '0;
        for (int w = 0; w < WAYS; w++) begin
          if (allocated[w][i]) begin
            next_uncorrectable[i] = next_uncorrectable[i] | |applied_bad[w];
            next_way[i] = next_way[i] | 2'(w);
            next_bucket[i] = next_bucket[i] | applied_bucket[w];
            next_mask[i] = next_mask[i] | applied_corrected[w] | applied_bad[w];
          end
        end
      end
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
      for (int i = 0; i < LOG_ENTRIES; i++) begin
        entry_state[i] <= next_state[i];
        entry_uncorrectable[i] <= next_uncorrectable[i];
        entry_way[i] <= next_way[i];
        entry_bucket[i] <= next_bucket[i];
        entry_mask[i] <= next_mask[i];
      end
    end
  end

  // saturating counters
  // the increments are registered first, to keep the adders off the allocation path
  logic [2:0] corrected_step;
  logic [2:0] uncorrectable_step;
  logic [2:0] dropped_step;
  logic [WAYS-1:0] dropped_events;

  function automatic logic [2:0] ones(input logic [WAYS-1:0] events);
    logic [2:0] sum;
    sum = '0;
    for (int w = 0; w < WAYS; w++)
      sum = sum + 3'(events[w]);
    return sum;
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_step <= '0;
      uncorrectable_step <= '0;
      dropped_step <= '0;
      dropped_events <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      dropped_count <= '0;
    end else begin
      corrected_step <= ones(applied_corrected_event);
      uncorrectable_step <= ones(applied_uncorrectable_event);
      dropped_events <= dropped;
      dropped_step <= ones(dropped_events);
      corrected_count <= saturate(corrected_count, corrected_step);
      uncorrectable_count <= saturate(uncorrectable_count, uncorrectable_step);
      dropped_count <= saturate(dropped_count, dropped_step);
    end
  end

endmodule
