`timescale 1ns/1ps

package kura_tb_pkg;

  import kura_ref_pkg::*;

  localparam int SYNC_SLACK = 4;

  class lookup_record;
    key_t key;
    logic [7:0] tag;
    longint sampled;
    int last_request;
    outcome_t allowed[$];
    bit may_drop;
    bit must_drop;
    bit error_loose;
    bit lenient;
    bit has_result;
    outcome_t result;
  endclass

  class kura_bench;

    virtual kura_tb_if vif;

    string test_name = "workload";
    int unsigned seed = 1;

    function new(virtual kura_tb_if bus);
      vif = bus;
    endfunction

    kura_ref_model model = new();

    int errors = 0;

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0t ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

    function string show(outcome_t outcome);
      return $sformatf("hit %0d value 0x%04h error %0d", outcome.hit, outcome.value, outcome.error);
    endfunction

    // lookup records


    lookup_record expected[$];
    lookup_record unresolved[$];

    longint cycle = 0;
    int accepted = 0;
    int completed = 0;
    logic [127:0] inflight[$];
    longint inflight_cycle[$];
    logic [31:0] statuses[$];

    // With lookups running beside age requests, a hit can land on either side of the engine's aging read, so the
    // used bit of such a request is taken as read and the key's bit is known again only after its next clean read.
    bit age_races = 1'b0;
    bit aging_loose[key_t];
    longint last_lookup[key_t];
    int ages_loose = 0;

    // reset bookkeeping, in core edges
    longint reset_low_edge = 0;
    longint reset_high_edge = -1000;
    bit core_in_reset = 1'b1;
    bit answered_since_reset = 1'b0;
    longint first_answer_delay = -1;
    longint ready_rise_delay = -1;

    // stimulus controls
    bit hold_slots = 1'b0;
    key_t quiet_keys[$];
    bit plan_busy[$];
    key_t plan_key[$];
    longint plan_last_cycle;
    int lookup_percent = 0;
    int random_key_percent = 0;
    key_t lookup_pool[$];
    key_t lookup_script[$];
    longint lookup_stop_cycle = -1;
    logic [7:0] next_tag = '0;
    logic [127:0] update_queue[$];
    bit update_enable = 1'b1;
    int status_ready_percent = 100;

    // time of the last core edge, for aiming at a cfg_clk edge
    longint core_edge_ps = 0;
    longint core_period_ps = 0;

    // figures
    bit window_open = 1'b0;
    longint window_cycles = 0;
    longint window_results = 0;
    int latency_seen = -1;

    function key_t random_key();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function bit in_sweep(longint sample_cycle);
      return sample_cycle <= reset_high_edge + SWEEP_CYCLES + SYNC_SLACK;
    endfunction

    function bit outcome_allowed(lookup_record record);
      foreach (record.allowed[index])
        if (record.allowed[index].hit == record.result.hit && record.allowed[index].value == record.result.value &&
            (record.error_loose || record.allowed[index].error == record.result.error))
          return 1;
      return 0;
    endfunction

    int results_checked = 0;
    int results_widened = 0;
    int results_error = 0;
    int results_hit = 0;

    function void check_record(lookup_record record);
      string text = "";
      if (record.lenient)
        return;
      results_checked++;
      results_widened += record.allowed.size() > 1;
      results_error += record.result.error;
      results_hit += record.result.hit;
      if (outcome_allowed(record))
        return;
      foreach (record.allowed[index])
        text = {text, " {", show(record.allowed[index]), "}"};
      fail($sformatf("lookup of key 0x%026h tag 0x%02h sampled at cycle %0d: got {%s}, expected one of%s", record.key,
                     record.tag, record.sampled, show(record.result), text));
    endfunction

    // states after each completed request widen the lookups that were sampled while it ran
    function void advance_unresolved();
      lookup_record still[$];
      foreach (unresolved[index]) begin
        lookup_record record = unresolved[index];
        outcome_t outcome = model.peek(record.key);
        if (outcome != record.allowed[record.allowed.size() - 1])
          record.allowed.push_back(outcome);
        if (completed >= record.last_request) begin
          if (record.has_result)
            check_record(record);
        end else begin
          still.push_back(record);
        end
      end
      unresolved = still;
    endfunction

    function void core_reset_seen();
      model.reset();
      foreach (expected[index])
        if (expected[index].sampled >= cycle - LATENCY - SYNC_SLACK - 2)
          expected[index].may_drop = 1'b1;
      foreach (unresolved[index])
        unresolved[index].lenient = 1'b1;
      unresolved.delete();
      inflight.delete();
      inflight_cycle.delete();
      aging_loose.delete();
      update_queue.delete();
      accepted = 0;
      completed = 0;
    endfunction

    function bit age_in_flight(key_t key);
      foreach (inflight[index])
        if (inflight[index][127:125] == OP_AGE && inflight[index][103:0] == key)
          return 1;
      return 0;
    endfunction

    // A lookup sampled two cycles before the request was accepted already has its hit in the aging memory by the
    // time the engine's probe answers, so only later ones race the read.
    function void judge_age_race(key_t key, longint accepted_cycle, ref logic [31:0] want);
      bit raced = last_lookup.exists(key) && last_lookup[key] >= accepted_cycle - 2;
      if (want[25:23] != CODE_FOUND || want[3])
        return;
      if (raced || aging_loose.exists(key)) begin
        want[2] = vif.update_status[2];
        ages_loose++;
      end
      if (raced)
        aging_loose[key] = 1'b1;
      else
        aging_loose.delete(key);
    endfunction

    // core domain monitor and drivers

    logic status_held = 1'b0;
    logic [31:0] status_previous;

    task core_edge();
      int outstanding_before = accepted - completed;
      longint edge_ps = vif.now_ps();
      cycle++;
      core_period_ps = edge_ps - core_edge_ps;
      core_edge_ps = edge_ps;

      // resets
      if (!vif.rst_n) begin
        if (!core_in_reset) begin
          core_reset_seen();
          reset_low_edge = cycle;
        end
        core_in_reset = 1'b1;
      end else if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_high_edge = cycle;
        answered_since_reset = 1'b0;
        first_answer_delay = -1;
        ready_rise_delay = -1;
        inflight.delete();
        inflight_cycle.delete();
        accepted = 0;
        completed = 0;
      end

      // control outputs in reset and sweep
      if (!vif.rst_n && cycle > reset_low_edge + SYNC_SLACK) begin
        if (vif.result_valid !== 1'b0)
          fail("result_valid is not low in core reset");
        if (vif.update_status_valid !== 1'b0)
          fail("update_status_valid is not low in core reset");
      end
      if ((!vif.rst_n && cycle > reset_low_edge + SYNC_SLACK) ||
          (vif.rst_n && cycle > reset_low_edge + SYNC_SLACK && cycle < reset_high_edge + SWEEP_CYCLES))
        if (vif.update_ready !== 1'b0)
          fail($sformatf("update_ready is high in core reset or sweep (%0d cycles after reset)", cycle - reset_high_edge));
      if (vif.rst_n && vif.update_ready === 1'b1 && ready_rise_delay < 0)
        ready_rise_delay = cycle - reset_high_edge;
      if (vif.rst_n && ready_rise_delay < 0 && cycle == reset_high_edge + SWEEP_CYCLES + 2 * SYNC_SLACK + 4)
        fail("update_ready has not risen after the reset sweep");

      // status words
      if (status_held && vif.rst_n && (vif.update_status_valid !== 1'b1 || vif.update_status !== status_previous))
        fail("update status changed while it waited for update_status_ready");
      status_held = vif.rst_n && vif.update_status_valid === 1'b1 && vif.update_status_ready !== 1'b1;
      status_previous = vif.update_status;
      if (vif.update_status_valid === 1'b1 && vif.update_status_ready === 1'b1 && vif.rst_n) begin
        if (inflight.size() == 0) begin
          fail($sformatf("status 0x%08h with no request outstanding", vif.update_status));
        end else begin
          logic [127:0] request = inflight.pop_front();
          longint accepted_cycle = inflight_cycle.pop_front();
          logic [31:0] want;
          if (race_active && request[103:0] == race_insert_key) begin
            race_status_cycle = cycle;
            race_active = 1'b0;
            race_request = request;
            race_status = vif.update_status;
            want = vif.update_status;
          end else begin
            want = model.execute(request);
            prune_alternatives(request, vif.update_status, want);
            if (age_races && request[127:125] == OP_AGE)
              judge_age_race(request[103:0], accepted_cycle, want);
          end
          completed++;
          statuses.push_back(vif.update_status);
          if (vif.update_status !== want)
            fail($sformatf("status of request op %0d id %0d key 0x%026h: got 0x%08h (code %0d moves %0d stash %0d), expected 0x%08h (code %0d moves %0d stash %0d)",
                           request[127:125], request[124:119], request[103:0], vif.update_status, vif.update_status[25:23],
                           vif.update_status[7:4], vif.update_status[3], want, want[25:23], want[7:4], want[3]));
          advance_unresolved();
        end
      end else if (vif.update_status_valid !== 1'b0 && vif.update_status_valid !== 1'b1 && vif.rst_n && !in_sweep(cycle)) begin
        fail("update_status_valid is unknown");
      end

      // lookups
      if (vif.lookup_valid && age_races) begin
        last_lookup[vif.lookup_key] = cycle;
        if (aging_loose.exists(vif.lookup_key) && model.peek(vif.lookup_key).hit && !age_in_flight(vif.lookup_key))
          aging_loose.delete(vif.lookup_key);
      end
      if (vif.lookup_valid) begin
        lookup_record record = new();
        record.key = vif.lookup_key;
        record.tag = vif.lookup_tag;
        record.sampled = cycle;
        record.last_request = accepted;
        if (observe_next && observe_detached)
          record.allowed.push_back(model.peek(vif.lookup_key));
        else
          record.allowed.push_back(model.lookup(vif.lookup_key));
        if (!(observe_next && observe_detached))
          foreach (alternatives[index])
            void'(alternatives[index].lookup(vif.lookup_key));
        record.may_drop = !vif.rst_n || cycle <= reset_high_edge + SYNC_SLACK;
        record.must_drop = !vif.rst_n && cycle > reset_low_edge + SYNC_SLACK;
        record.error_loose = model.reads_healed(vif.lookup_key);
        if (observe_next) begin
          observe_next = 1'b0;
          record.lenient = 1'b1;
          observed = record;
        end
        expected.push_back(record);
        if (accepted > completed)
          unresolved.push_back(record);
      end

      // update requests
      if (vif.rst_n && !in_sweep(cycle) && outstanding_before > QUEUE_DEPTH && vif.update_ready !== 1'b0)
        fail($sformatf("update_ready is high with %0d requests outstanding, so the queue and the engine are full",
                       outstanding_before));
      if (vif.rst_n && cycle > reset_high_edge + SWEEP_CYCLES + 2 * SYNC_SLACK && outstanding_before < QUEUE_DEPTH &&
          vif.update_ready !== 1'b1)
        fail($sformatf("update_ready is low with only %0d requests outstanding", outstanding_before));
      if (vif.update_valid && vif.update_ready === 1'b1 && vif.rst_n) begin
        inflight.push_back(vif.update_data);
        inflight_cycle.push_back(cycle);
        accepted++;
        void'(update_queue.pop_front());
      end
      if (accepted - completed > QUEUE_DEPTH + 1)
        fail($sformatf("%0d requests outstanding, more than the queue and the engine hold", accepted - completed));

    // results
      while (expected.size() != 0 && expected[0].sampled + LATENCY + 1 < cycle) begin
        lookup_record record = expected.pop_front();
        if (!record.may_drop)
          fail($sformatf("no result for tag 0x%02h sampled at cycle %0d", record.tag, record.sampled));
      end
      if (!vif.rst_n && cycle <= reset_low_edge + SYNC_SLACK) begin
        // outputs before the reset has acted are not judged
      end else if (vif.result_valid === 1'b1) begin
        if (expected.size() == 0 || expected[0].sampled + LATENCY + 1 != cycle) begin
          fail($sformatf("unexpected result with tag 0x%02h", vif.result_tag));
        end else begin
          lookup_record record = expected.pop_front();
          latency_seen = int'(cycle - 1 - record.sampled);
          if (record.must_drop)
            fail($sformatf("lookup sampled in core reset at cycle %0d was answered", record.sampled));
          if (record.sampled > reset_high_edge) begin
            if (!answered_since_reset)
              first_answer_delay = record.sampled - reset_high_edge;
            answered_since_reset = 1'b1;
          end
          if (vif.result_tag !== record.tag)
            fail($sformatf("result tag 0x%02h, expected 0x%02h", vif.result_tag, record.tag));
          record.result = '{vif.result_hit, vif.result_value, vif.result_error};
          record.has_result = 1'b1;
          if (vif.rst_n && in_sweep(record.sampled) && (vif.result_hit !== 1'b0 || vif.result_error !== 1'b0))
            fail($sformatf("lookup sampled in the reset sweep gave hit %0d error %0d", vif.result_hit, vif.result_error));
          if (completed >= record.last_request || record.lenient)
            check_record(record);
          if (window_open)
            window_results++;
        end
      end else if (vif.result_valid !== 1'b0 && vif.rst_n && cycle > reset_high_edge + SYNC_SLACK) begin
        fail("result_valid is unknown");
      end else if (expected.size() != 0 && expected[0].sampled + LATENCY + 1 == cycle) begin
        lookup_record record = expected.pop_front();
        if (!record.may_drop)
          fail($sformatf("no result for tag 0x%02h sampled at cycle %0d", record.tag, record.sampled));
        else if (answered_since_reset && record.sampled > reset_high_edge && reset_high_edge > reset_low_edge)
          fail($sformatf("lookup at cycle %0d after reset dropped after an earlier one was answered", record.sampled));
      end
      if (window_open)
        window_cycles++;

      // drive lookups
      if (plan_busy.size() != 0) begin
        vif.lookup_valid <= plan_busy[0];
        vif.lookup_key <= plan_busy[0] ? plan_key[0] : random_key();
        vif.lookup_tag <= next_tag;
        next_tag += plan_busy[0];
        void'(plan_busy.pop_front());
        void'(plan_key.pop_front());
        plan_last_cycle = cycle;
      end else if (lookup_script.size() != 0) begin
        vif.lookup_valid <= 1'b1;
        vif.lookup_key <= lookup_script.pop_front();
        vif.lookup_tag <= next_tag;
        next_tag++;
      end else if (hold_slots) begin
        vif.lookup_valid <= 1'b1;
        vif.lookup_key <= quiet_keys[$urandom_range(quiet_keys.size() - 1)];
        vif.lookup_tag <= next_tag;
        next_tag++;
      end else if (lookup_percent != 0 && (lookup_stop_cycle < 0 || cycle < lookup_stop_cycle) &&
                   $urandom_range(99) < lookup_percent) begin
        vif.lookup_valid <= 1'b1;
        if (lookup_pool.size() == 0 || $urandom_range(99) < random_key_percent)
          vif.lookup_key <= random_key();
        else
          vif.lookup_key <= lookup_pool[$urandom_range(lookup_pool.size() - 1)];
        vif.lookup_tag <= next_tag;
        next_tag++;
      end else begin
        vif.lookup_valid <= 1'b0;
        vif.lookup_key <= random_key();
        vif.lookup_tag <= 8'($urandom);
      end

      // drive updates and the status handshake
      if (update_enable && update_queue.size() != 0) begin
        vif.update_valid <= 1'b1;
        vif.update_data <= update_queue[0];
      end else begin
        vif.update_valid <= 1'b0;
        vif.update_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      vif.update_status_ready <= $urandom_range(99) < status_ready_percent;
    endtask

    // register port monitor

    bit cfg_in_reset = 1'b1;
    int cfg_reset_edges = 0;
    bit cfg_req_seen = 1'b0;
    bit cfg_ack_seen = 1'b0;
    bit cfg_read_open = 1'b0;
    logic [31:0] cfg_rdata_seen;

    // the register port outputs are judged only once a reset has acted on them
    bit cfg_reset_acted = 1'b0;

    // The request is registered, crosses two flops each way and is performed in between, so an acknowledge seen
    // fewer than three edges after its request belongs to an earlier access.
    localparam int CFG_MIN_EDGES = 3;
    localparam int CORE_RESET_ACK_CYCLES = 30;

    // the register port reset reaches the front end two edges after the pin
    localparam int CFG_RESET_EDGES = 2;
    longint cfg_edges = 0;
    longint cfg_req_rise_edge = 0;
    bit cfg_req_previous = 1'b0;

    longint cfg_edge_ps = 0;
    longint cfg_period_ps = 0;

    // The four-phase rules hold at every edge, in a register port reset too. The bench raises cfg_req in a reset
    // only from idle, or keeps it high at the one edge of a one-edge reset, so it never holds cfg_req high over a
    // cfg_ack that the reset lowers.
    task cfg_edge();
      longint edge_ps = vif.now_ps();
      cfg_period_ps = edge_ps - cfg_edge_ps;
      cfg_edge_ps = edge_ps;
      cfg_edges++;
      if (vif.cfg_req === 1'b1 && !cfg_req_previous)
        cfg_req_rise_edge = cfg_edges;
      cfg_req_previous = vif.cfg_req === 1'b1;

      // register port reset
      if (!vif.cfg_rst_n) begin
        if (!cfg_in_reset)
          cfg_reset_edges = 0;
        cfg_in_reset = 1'b1;
        cfg_reset_edges++;
        if (cfg_reset_edges > CFG_RESET_EDGES + 1) begin
          cfg_reset_acted = 1'b1;
          if (vif.cfg_ack !== 1'b0)
            fail("cfg_ack is not low in register port reset");
        end
      end else begin
        cfg_in_reset = 1'b0;
      end
      if (!cfg_reset_acted)
        return;

      // four-phase rules
      if (vif.cfg_ack !== 1'b0 && vif.cfg_ack !== 1'b1)
        fail("cfg_ack is unknown");
      if (vif.cfg_ack === 1'b1 && !cfg_ack_seen && !cfg_req_seen)
        fail("cfg_ack rose without a request");
      if (vif.cfg_ack === 1'b0 && cfg_ack_seen && cfg_req_seen)
        fail("cfg_ack fell while cfg_req was high");
      if (vif.cfg_ack === 1'b1 && vif.cfg_req === 1'b1 && !cfg_req_seen)
        fail("cfg_ack was already high at the first edge that sampled cfg_req high");
      if (vif.cfg_ack === 1'b1 && !cfg_ack_seen) begin
        if (cfg_edges - cfg_req_rise_edge < CFG_MIN_EDGES)
          fail($sformatf("cfg_ack rose %0d cfg_clk edges after cfg_req, too soon to belong to this access",
                         cfg_edges - cfg_req_rise_edge));

        // an acknowledge already crossing when the core reset began may still arrive
        if (reset_low_edge > 0 && cycle > reset_low_edge + CORE_RESET_ACK_CYCLES &&
            (core_in_reset || cycle < reset_high_edge + SWEEP_CYCLES))
          fail($sformatf("cfg_ack rose %0d cycles after rst_n fell, while the core domain was in reset or sweeping",
                         cycle - reset_low_edge));
      end
      if (cfg_read_open && vif.cfg_ack === 1'b1 && cfg_req_seen && vif.cfg_rdata !== cfg_rdata_seen)
        fail("cfg_rdata changed while cfg_ack was high");
      cfg_read_open = vif.cfg_ack === 1'b1 && vif.cfg_req && !vif.cfg_write;
      cfg_rdata_seen = vif.cfg_rdata;
      cfg_ack_seen = vif.cfg_ack === 1'b1;
      cfg_req_seen = vif.cfg_req === 1'b1;
    endtask

    // register port accesses

    bit cfg_busy = 1'b0;
    bit cfg_abandon = 1'b0;
    bit cfg_acked = 1'b0;
    longint cfg_ack_cycle;

    // The requester's own state: its register port reset, and a cfg_ack that it has seen high and not yet low. Its
    // reset clears what it has seen, so an access counts the cfg_ack it sees only while no reset has come since it
    // began.
    bit cfg_reset_driven = 1'b1;
    bit cfg_ack_owed = 1'b0;
    int cfg_requester_resets = 0;
    longint cfg_release_ps = -1;

    task cfg_requester_reset();
      vif.cfg_rst_n <= 1'b0;
      cfg_reset_driven = 1'b1;
      cfg_requester_resets++;
      cfg_ack_owed = 1'b0;
    endtask

    task cfg_requester_release();
      vif.cfg_rst_n <= 1'b1;
      cfg_reset_driven = 1'b0;
      cfg_ack_owed = 1'b0;
      cfg_release_ps = vif.now_ps();
    endtask

    // Every request is driven just after a cfg_clk edge, so that the monitor and the design sample it at the same
    // edge. It waits for the end of its own reset and for the fall of a cfg_ack that it has seen since, and goes out
    // at once when called at the edge that ends the reset.
    task cfg_wait_to_request();
      int waited = 0;
      if (cfg_reset_driven || cfg_ack_owed || vif.now_ps() != cfg_release_ps)
        do begin
          @(posedge vif.cfg_clk);
          waited++;
          if (vif.cfg_ack === 1'b0)
            cfg_ack_owed = 1'b0;
        end while ((cfg_reset_driven || cfg_ack_owed) && waited < 1000);
      if (cfg_ack_owed)
        fail("cfg_ack stayed high after its access");
      cfg_abandon = 1'b0;
      cfg_acked = 1'b0;
    endtask

    task cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
      while (cfg_busy)
        @(posedge vif.cfg_clk);
      cfg_busy = 1'b1;
      cfg_wait_to_request();
      cfg_transfer(write, address, data, read_data);
      cfg_busy = 1'b0;
    endtask

    // one handshake, with the request driven at once
    task cfg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                      output logic [31:0] read_data);
      int waited = 0;
      int resets = cfg_requester_resets;
      read_data = 'x;
      vif.cfg_req <= 1'b1;
      vif.cfg_write <= write;
      vif.cfg_addr <= address;
      vif.cfg_wdata <= data;
      do begin
        @(posedge vif.cfg_clk);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("no cfg_ack for address 0x%04h", address));
          break;
        end
      end while (vif.cfg_ack !== 1'b1 && !cfg_abandon);
      if (vif.cfg_ack === 1'b1 && cfg_requester_resets == resets)
        cfg_ack_owed = 1'b1;
      if (!cfg_abandon) begin
        cfg_acked = 1'b1;
        cfg_ack_cycle = cycle;
        read_data = vif.cfg_rdata;
        vif.cfg_req <= 1'b0;
        waited = 0;
        do begin
          @(posedge vif.cfg_clk);
          waited++;
          if (waited > 1000) begin
            fail($sformatf("cfg_ack stayed high for address 0x%04h", address));
            break;
          end
        end while (vif.cfg_ack !== 1'b0 && !cfg_abandon);
        if (vif.cfg_ack === 1'b0)
          cfg_ack_owed = 1'b0;
        vif.cfg_write <= 1'b0;
        vif.cfg_addr <= 16'($urandom);
        vif.cfg_wdata <= $urandom;
      end
    endtask

    task cfg_read(input logic [15:0] address, output logic [31:0] data);
      cfg_access(1'b0, address, '0, data);
    endtask

    task cfg_write_word(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      cfg_access(1'b1, address, data, unused);
    endtask

    task cfg_expect(input logic [15:0] address, input logic [31:0] want, input string name);
      logic [31:0] data;
      cfg_read(address, data);
      if (data !== want)
        fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, address, data, want));
    endtask

    // waits

    task cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_updates_done(int limit = 200000);
      int waited = 0;
      while ((update_queue.size() != 0 || accepted != completed) && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      if (waited >= limit) begin
        logic [31:0] data;
        fail($sformatf("updates did not finish: %0d queued, %0d accepted, %0d completed", update_queue.size(), accepted,
                       completed));
        cfg_read(ADDR_STATUS, data);
        $display("STATUS reads 0x%08h", data);
        $finish;
      end
    endtask

    // no lookup or update in flight, and the engine has finished any stash drain
    task wait_quiet();
      logic [31:0] data;
      int polls = 0;
      lookup_percent = 0;
      wait_updates_done();
      cycles(3 * LATENCY + 10);
      do begin
        cfg_read(ADDR_STATUS, data);
        polls++;
      end while (data[1] && polls < 40);
      if (data[1])
        fail("the engine stayed busy with no request outstanding");
      cycles(3 * LATENCY);
    endtask

    task send_update(logic [2:0] operation, key_t key, result_t result = 15'($urandom),
                               logic [5:0] id = 6'($urandom));
      update_queue.push_back({operation, id, result, key});
    endtask

    task do_update(logic [2:0] operation, key_t key, result_t result = 15'($urandom));
      send_update(operation, key, result);
      wait_updates_done();
    endtask

    task lookup_once(key_t key);
      lookup_script.push_back(key);
    endtask

    // a lookup whose result is returned instead of checked; a detached one leaves the models alone, and the caller
    // applies it
    bit observe_next = 1'b0;
    bit observe_detached = 1'b0;
    lookup_record observed = null;

    task observe_lookup(key_t key, output outcome_t outcome, input bit detached = 1'b0);
      observed = null;
      observe_detached = detached;
      observe_next = 1'b1;
      lookup_script.push_back(key);
      while (observed == null || !observed.has_result)
        @(posedge vif.clk);
      outcome = observed.result;
    endtask

    task lookup_all(key_t keys[$]);
      foreach (keys[index])
        lookup_script.push_back(keys[index]);
      while (lookup_script.size() != 0)
        @(posedge vif.clk);
      cycles(LATENCY + 2);
    endtask

    // resets

    task core_reset(int length);
      update_enable = 1'b0;
      @(posedge vif.clk);
      vif.rst_n <= 1'b0;
      update_queue.delete();
      cycles(length);
      vif.rst_n <= 1'b0;
      @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      update_enable = 1'b1;
    endtask

    task cfg_reset(int length);
      @(posedge vif.cfg_clk);
      cfg_requester_reset();
      vif.cfg_req <= 1'b0;
      cfg_abandon = 1'b1;
      repeat (length) @(posedge vif.cfg_clk);
      cfg_requester_release();
    endtask

    task wait_sweep();
      while (!vif.rst_n || cycle < reset_high_edge + SWEEP_CYCLES + 2 * SYNC_SLACK)
        @(posedge vif.clk);
    endtask

    // upsets planted in the bank macros

    task plant_upset(key_t key, logic [127:0] mask, bit in_model = 1'b1, int limit = 20);
      int unsigned applied_before = kura_upset_pkg::applied;
      int waited = 0;
      kura_upset_pkg::key = key;
      kura_upset_pkg::mask = mask;
      kura_upset_pkg::pending = 1;
      while (kura_upset_pkg::applied == applied_before && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      if (kura_upset_pkg::applied == applied_before) begin
        kura_upset_pkg::pending = 0;
        fail($sformatf("upset of key 0x%026h found no entry", key));
      end else if (in_model && !model.upset(key, mask)) begin
        fail($sformatf("upset of key 0x%026h applied where the model holds no entry", key));
      end
    endtask

    // Two lookups of key in back-to-back slots with an upset of mask landing between their macro reads. The macros
    // read at L3, so the upset is planted for the edge three cycles after the first lookup is sampled, and the model
    // takes it between the two lookups.
    task upset_between_reads(key_t key, logic [127:0] mask);
      int unsigned applied_before = kura_upset_pkg::applied;
      longint first;

      @(negedge vif.clk);
      lookup_script.push_back(key);
      lookup_script.push_back(key);
      first = cycle + 2;
      while (cycle < first)
        @(negedge vif.clk);
      if (expected.size() == 0 || expected[$].sampled != first || expected[$].key != key)
        fail($sformatf("the first lookup of key 0x%026h was not sampled at cycle %0d", key, first));
      if (!model.upset(key, mask))
        fail($sformatf("upset of key 0x%026h between two reads found no entry in the model", key));

      while (cycle < first + 2)
        @(negedge vif.clk);
      kura_upset_pkg::key = key;
      kura_upset_pkg::mask = mask;
      kura_upset_pkg::pending = 1;
      @(negedge vif.clk);
      kura_upset_pkg::pending = 0;
      if (kura_upset_pkg::applied == applied_before)
        fail($sformatf("upset of key 0x%026h between two reads found no entry", key));
      if (expected[$].sampled != first + 1 || expected[$].key != key)
        fail($sformatf("the second lookup of key 0x%026h was not sampled at cycle %0d", key, first + 1));
      cycles(LATENCY + 2);
    endtask

    function logic [127:0] single_bit(int position);
      return 128'b1 << position;
    endfunction

    function logic [127:0] double_bit(int first, int second);
      return (128'b1 << first) | (128'b1 << second);
    endfunction

    // register checks

    task check_status_register();
      cfg_expect(ADDR_STATUS, {19'b0, 7'd0, 4'(model.stash_count()), 1'b0, 1'b1}, "STATUS");
    endtask

    task check_counters();
      cfg_expect(ADDR_CORRECTED, model.corrected_count, "CORRECTED_COUNT");
      cfg_expect(ADDR_UNCORRECTABLE, model.uncorrectable_count, "UNCORRECTABLE_COUNT");
      cfg_expect(ADDR_DROPPED, model.dropped_count, "DROPPED_COUNT");
    endtask

    // the log is compared as a set, because the spec leaves the allocation index open
    int log_index_of[LOG_ENTRIES];

    task check_log();
      logic [31:0] words[LOG_ENTRIES];
      bit used[LOG_ENTRIES];
      for (int index = 0; index < LOG_ENTRIES; index++) begin
        cfg_read(ADDR_LOG + 16'(index), words[index]);
        used[index] = 0;
        log_index_of[index] = -1;
        if (words[index][31:18] !== '0)
          fail($sformatf("LOG[%0d] reads 0x%08h with reserved bits set", index, words[index]));
      end
      for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
        log_entry_t want = model.log_table[entry];
        bit found = 0;
        if (want.state == LOG_FREE)
          continue;
        for (int index = 0; index < LOG_ENTRIES; index++)
          if (!used[index] && !found && words[index][1:0] != LOG_FREE && words[index][4:3] == want.way &&
              words[index][13:5] == want.bucket) begin
            used[index] = 1;
            found = 1;
            log_index_of[entry] = index;
            if (words[index][17:0] !== {want.mask, want.bucket, want.way, want.uncorrectable, want.state})
              fail($sformatf("LOG[%0d] of way %0d bucket %0d: state %0d flag %0d mask 0x%h, expected state %0d flag %0d mask 0x%h",
                             index, want.way, want.bucket, words[index][1:0], words[index][2], words[index][17:14],
                             want.state, want.uncorrectable, want.mask));
          end
        if (!found)
          fail($sformatf("error log holds no entry for way %0d bucket %0d (state %0d mask 0x%h)", want.way, want.bucket,
                         want.state, want.mask));
      end
      for (int index = 0; index < LOG_ENTRIES; index++)
        if (!used[index] && words[index][1:0] != LOG_FREE)
          fail($sformatf("LOG[%0d] holds unexpected entry 0x%08h", index, words[index]));
    endtask

    function int model_log_entry(int way, int bucket);
      foreach (model.log_table[index])
        if (model.log_table[index].state != LOG_FREE && model.log_table[index].way == way &&
            model.log_table[index].bucket == bucket)
          return index;
      return -1;
    endfunction

    task check_aging_row(int row);
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] want_low = model.aging_read_low(row);
      cfg_read(ADDR_AGING + 16'(2 * row), low);
      cfg_read(ADDR_AGING + 16'(2 * row + 1), high);
      if (low !== want_low || high !== model.aging_high)
        fail($sformatf("aging row %0d reads 0x%08h_%08h, expected 0x%08h_%08h", row, high, low, model.aging_high,
                       want_low));
    endtask

    // aging rows of the buckets that the keys use, in any way
    task check_aging_keys(key_t keys[$]);
      bit seen[128];
      foreach (keys[index])
        for (int way = 0; way < WAYS; way++)
          seen[kura_ref_model::aging_row_of(way, bucket_of(keys[index], way))] = 1;
      for (int row = 0; row < 128; row++)
        if (seen[row])
          check_aging_row(row);
    endtask

    task set_scrub(bit enable);
      cfg_write_word(ADDR_CONTROL, {31'b0, enable});
      model.scrub_enable = enable;
      cycles(3 * LATENCY);
    endtask

    // keys

    key_list_t full_basis;

    // keys that share all four buckets with base
    function key_list_t family(key_t base, int count);
      key_list_t keys;
      keys.push_back(base);
      for (int index = 0; index < count - 1; index++)
        keys.push_back(base ^ full_basis[index] ^ (index > 0 ? full_basis[full_basis.size() - index] : '0));
      return keys;
    endfunction

    function key_t key_in_bucket(int way, int bucket);
      key_t key;
      do
        key = random_key();
      while (bucket_of(key, way) != bucket);
      return key;
    endfunction

    task insert_all(key_t keys[$], int first_result = -1);
      foreach (keys[index])
        send_update(OP_INSERT, keys[index], first_result < 0 ? 15'($urandom) : 15'(first_result + index));
      wait_updates_done();
    endtask

    // runs

    task plant_workload_upset(ref int used[$]);
      for (int attempt = 0; attempt < 100; attempt++) begin
        key_t key = lookup_pool[$urandom_range(lookup_pool.size() - 1)];
        place_t place;
        bit fresh = 1;
        if (!model.find_in_table(key, place) || key inside {model.moved})
          continue;
        foreach (used[index])
          if (used[index] == place.way * BUCKETS + place.bucket)
            fresh = 0;
        if (!fresh)
          continue;
        used.push_back(place.way * BUCKETS + place.bucket);
        plant_upset(key, single_bit($urandom_range(127)));
        return;
      end
    endtask

    // the scrubber revisits every soft entry, writes it back and leaves it in replace
    task settle_scrub();
      logic [31:0] data;
      bit soft_left;
      int polls = 0;
      do begin
        soft_left = 0;
        for (int index = 0; index < LOG_ENTRIES; index++) begin
          cfg_read(ADDR_LOG + 16'(index), data);
          soft_left |= data[1:0] == LOG_SOFT;
        end
        polls++;
        if (soft_left)
          cycles(200);
      end while (soft_left && polls < 30);
      model.scrub_settle();
    endtask

    // counters after the scrubber ran, when only a lower bound of the corrected events is known
    task adopt_counters(int corrected_at_least);
      logic [31:0] data;
      cfg_read(ADDR_CORRECTED, data);
      if (data < corrected_at_least || data > 16'hffff)
        fail($sformatf("CORRECTED_COUNT reads %0d, expected at least %0d", data, corrected_at_least));
      model.corrected_count = data;
      check_counters();
    endtask

    task run_workload();
      key_list_t chain_keys = family(random_key(), 22);
      key_list_t more_chain_keys = family(random_key(), 20);
      int chain_next = 0;
      int upset_buckets[$];
      longint start;
      longint next_upset;

      // prefill at half rate, with the buckets of two key families full
      lookup_percent = 50;
      random_key_percent = 20;
      for (int index = 0; index < 120; index++) begin
        key_t key = random_key();
        send_update(OP_INSERT, key);
        lookup_pool.push_back(key);
      end
      for (int index = 0; index < 16; index++) begin
        send_update(OP_INSERT, chain_keys[index]);
        send_update(OP_INSERT, more_chain_keys[index]);
        lookup_pool.push_back(chain_keys[index]);
        lookup_pool.push_back(more_chain_keys[index]);
      end
      wait_updates_done();
      chain_next = 16;
      foreach (more_chain_keys[index])
        if (index >= 16)
          chain_keys.push_back(more_chain_keys[index]);

      // line rate with updates in the idle slots
      age_races = 1'b1;
      lookup_percent = 99;
      random_key_percent = 10;
      status_ready_percent = 90;
      start = cycle;
      next_upset = start + 1500;
      while (cycle < start + 10000) begin
        @(posedge vif.clk);

        // a single upset now and then, planted while no update runs
        if (cycle >= next_upset) begin
          wait_updates_done();
          cycles(100);
          plant_workload_upset(upset_buckets);
          next_upset += 2500;
        end

        if (update_queue.size() == 0 && accepted - completed < 6) begin
          int choice = $urandom_range(99);
          key_t key;
          if (choice < 35) begin
            key = random_key();
            send_update(OP_INSERT, key);
            lookup_pool.push_back(key);
          end else if (choice < 60 && chain_next < chain_keys.size()) begin
            key = chain_keys[chain_next];
            chain_next++;
            send_update(OP_INSERT, key);
            lookup_pool.push_back(key);
          end else if (choice < 70) begin
            send_update(OP_INSERT, lookup_pool[$urandom_range(lookup_pool.size() - 1)]);
          end else if (choice < 85) begin
            send_update(OP_DELETE, lookup_pool[$urandom_range(lookup_pool.size() - 1)]);
          end else if (choice < 90) begin
            send_update(OP_FIND, lookup_pool[$urandom_range(lookup_pool.size() - 1)]);
          end else if (choice < 97) begin
            send_update(OP_AGE, $urandom_range(9) ? lookup_pool[$urandom_range(lookup_pool.size() - 1)] : random_key());
          end else begin
            send_update(3'($urandom_range(1) ? 0 : $urandom_range(7, 5)), random_key());
          end
        end
      end
      $display("line-rate stretch: %0d requests completed, %0d chain keys sent, %0d upsets, %0d age requests raced by hits",
               completed, chain_next - 16, upset_buckets.size(), ages_loose);

      // finish the updates at a lower rate
      lookup_percent = 60;
      wait_updates_done();
      status_ready_percent = 100;

      // back-to-back lookups
      lookup_percent = 100;
      random_key_percent = 20;
      cycles(LATENCY + 3);
      window_open = 1'b1;
      cycles(2000);
      window_open = 1'b0;
      lookup_percent = 0;
      $display("FIGURE lookups_per_cycle %0.3f", real'(window_results) / real'(window_cycles));
      $display("FIGURE latency_cycles %0d", latency_seen);
      $display("FIGURE cycles %0d", cycle);

      wait_quiet();
      check_status_register();
      settle_scrub();
      check_log();
      adopt_counters(upset_buckets.size());
    endtask

    task run_table();
      key_t key = random_key();
      key_t keys[$];

      lookup_pool.push_back(key);
      lookup_percent = 70;

      // one key through every operation
      send_update(OP_FIND, key, 15'h1111, 6'd1);
      send_update(OP_INSERT, key, 15'h1234, 6'd2);
      send_update(OP_FIND, key, 15'h0, 6'd3);
      send_update(OP_INSERT, key, 15'h4321, 6'd4);
      send_update(OP_FIND, key, 15'h0, 6'd5);
      send_update(OP_DELETE, key, 15'h7fff, 6'd6);
      send_update(OP_DELETE, key, 15'h0, 6'd7);
      send_update(OP_FIND, key, 15'h0, 6'd8);
      for (int operation = 0; operation < 8; operation++)
        if (operation == 0 || operation > 3)
          send_update(3'(operation), key, 15'h2aaa, 6'(operation + 50));
      send_update(OP_INSERT, key, 15'h5555, 6'd63);
      wait_updates_done();

      // random operations with stalls on the status channel
      age_races = 1'b1;
      status_ready_percent = 40;
      for (int index = 0; index < 80; index++) begin
        key_t other = random_key();
        keys.push_back(other);
        lookup_pool.push_back(other);
      end
      for (int index = 0; index < 300; index++) begin
        int choice = $urandom_range(99);
        key_t other = keys[$urandom_range(keys.size() - 1)];
        if (choice < 50)
          send_update(OP_INSERT, other);
        else if (choice < 75)
          send_update(OP_DELETE, other);
        else if (choice < 88)
          send_update(OP_FIND, other);
        else
          send_update(OP_AGE, other);
        if (update_queue.size() > 8)
          cycles($urandom_range(40));
      end
      wait_updates_done();
      status_ready_percent = 100;

      // lookups of every key, with no update running
      wait_quiet();
      lookup_all(keys);
      wait_quiet();
      check_status_register();
      check_aging_keys(keys[0:7]);
    endtask

    // an upset planted while an insert runs, where it lands decides the outcome
    bit race_active = 1'b0;
    longint race_status_cycle;
    key_t race_insert_key;
    key_t race_upset_key;
    logic [127:0] race_upset_mask;
    logic [127:0] race_request;
    logic [31:0] race_status;

    // the upset lands just before bank operation point of the insert, or after the insert for a point past its last
    function kura_ref_model race_outcome(kura_ref_model base, int point);
      kura_ref_model trial = new base;
      trial.upset_op = point;
      trial.upset_key = race_upset_key;
      trial.upset_mask = race_upset_mask;
      trial.race_result = trial.execute(race_request);
      if (!trial.upset_done)
        trial.upset_done = trial.upset(race_upset_key, race_upset_mask);
      trial.upset_op = -1;
      return trial;
    endfunction

    // copies of the model that fit every status so far, kept while the ports cannot tell them apart
    kura_ref_model alternatives[$];

    function void prune_alternatives(logic [127:0] request, logic [31:0] got, ref logic [31:0] want);
      kura_ref_model kept[$];
      foreach (alternatives[index])
        if (alternatives[index].execute(request) == got)
          kept.push_back(alternatives[index]);
      if (want != got && kept.size() != 0) begin
        model = kept.pop_front();
        want = got;
      end
      alternatives = kept;
    endfunction

    function int distance(int first, int second);
      return first > second ? first - second : second - first;
    endfunction

    // Every landing point is tried on every copy that still fits. Landing points that agree on the status, the
    // victim's own lookup and every register can still leave the victim slot counter apart (the probe or the entry
    // read finds the place uncorrectable), so all of them are kept until a later status decides.
    task resolve_race(key_t keys[$]);
      outcome_t seen;
      kura_ref_model bases[$];
      kura_ref_model fits[$];
      kura_ref_model closest = null;

      observe_lookup(race_upset_key, seen, 1'b1);
      bases.push_back(model);
      foreach (alternatives[index])
        bases.push_back(alternatives[index]);
      foreach (bases[base])
        for (int point = 0; point < 80; point++) begin
          kura_ref_model trial = race_outcome(bases[base], point);
          bit fresh = 1;
          if (!trial.upset_done || trial.lookup(race_upset_key) != seen) begin
            if (point > trial.operations)
              break;
            continue;
          end
          if (trial.race_result != race_status) begin
            if (trial.race_result[31:8] == race_status[31:8] && trial.race_result[3:0] == race_status[3:0] &&
                (closest == null || distance(trial.race_result[7:4], race_status[7:4]) <
                                    distance(closest.race_result[7:4], race_status[7:4])))
              closest = trial;
            if (point > trial.operations)
              break;
            continue;
          end
          foreach (fits[index])
            if (fits[index].same_state(trial))
              fresh = 0;
          if (fresh)
            fits.push_back(trial);
          if (point > trial.operations)
            break;
        end

      if (fits.size() != 0) begin
        int first_count = fits.size();
        observe_race(fits, keys);
        model = fits.pop_front();
        alternatives = fits;
        $display("upset of key 0x%026h during an insert of %0d moves: %0d landing states fit the status, %0d the table and registers",
                 race_upset_key, race_status[7:4], first_count, alternatives.size() + 1);
        return;
      end
      if (closest != null)
        fail($sformatf("insert raced by an upset of its victim 0x%026h: status 0x%08h (%0d moves), while the table it left is that of status 0x%08h (%0d moves)",
                       race_upset_key, race_status, race_status[7:4], closest.race_result, closest.race_result[7:4]));
      else
        fail($sformatf("insert raced by an upset of its victim 0x%026h: status 0x%08h and lookup {%s} fit no landing point",
                       race_upset_key, race_status, show(seen)));
      void'(model.execute(race_request));
      alternatives.delete();
    endtask

    // whether a copy of the model holds exactly the log entries that were read
    function bit log_fits(kura_ref_model candidate, logic [31:0] words[LOG_ENTRIES]);
      int held = 0;
      foreach (words[index])
        held += words[index][1:0] != LOG_FREE;
      foreach (candidate.log_table[entry]) begin
        log_entry_t want = candidate.log_table[entry];
        bit found = 0;
        if (want.state == LOG_FREE)
          continue;
        held--;
        foreach (words[index])
          if (words[index][17:0] == {want.mask, want.bucket, want.way, want.uncorrectable, want.state})
            found = 1;
        if (!found)
          return 0;
      end
      return held == 0;
    endfunction

    // Lookups of the keys around the race, the counters and the log drop the landing states that they contradict.
    // A copy that fits the status but none of these leaves the ordinary checks to report the difference.
    task observe_race(ref kura_ref_model fits[$], input key_t keys[$]);
      kura_ref_model kept[$];
      kura_ref_model first = fits[0];
      logic [31:0] words[LOG_ENTRIES];
      logic [31:0] corrected;
      logic [31:0] uncorrectable;
      logic [31:0] dropped;
      outcome_t seen[$];

      foreach (keys[index]) begin
        outcome_t outcome;
        observe_lookup(keys[index], outcome, 1'b1);
        seen.push_back(outcome);
      end
      cycles(3 * LATENCY);
      cfg_read(ADDR_CORRECTED, corrected);
      cfg_read(ADDR_UNCORRECTABLE, uncorrectable);
      cfg_read(ADDR_DROPPED, dropped);
      for (int index = 0; index < LOG_ENTRIES; index++)
        cfg_read(ADDR_LOG + 16'(index), words[index]);

      foreach (fits[candidate]) begin
        bit fits_all = 1;
        foreach (keys[index])
          if (fits[candidate].lookup(keys[index]) != seen[index])
            fits_all = 0;
        if (fits_all && fits[candidate].corrected_count == corrected && fits[candidate].uncorrectable_count == uncorrectable &&
            fits[candidate].dropped_count == dropped && log_fits(fits[candidate], words))
          kept.push_back(fits[candidate]);
      end
      if (kept.size() == 0)
        kept.push_back(first);
      fits = kept;
    endtask

    // the keys that a request would move, from a copy of the model
    function key_list_t keys_moved_by(logic [2:0] operation, key_t key);
      kura_ref_model trial = new model;
      void'(trial.execute({operation, 6'd0, 15'd0, key}));
      return trial.moved;
    endfunction

    task run_chain();
      key_list_t keys = family(random_key(), 24);
      key_t present[$];

      for (int index = 0; index < 16; index++)
        present.push_back(keys[index]);
      insert_all(present);

      // each insert below runs eight moves, with its victims looked up in the slots around every move
      random_key_percent = 0;
      status_ready_percent = 50;
      for (int index = 16; index < 24; index++) begin
        lookup_pool = keys_moved_by(OP_INSERT, keys[index]);
        if (lookup_pool.size() != MAX_MOVES)
          fail($sformatf("the model moves %0d keys for the chain of key %0d", lookup_pool.size(), index));
        lookup_percent = 50 + 5 * (index - 16);
        do_update(OP_INSERT, keys[index]);
        present.push_back(keys[index]);
        wait_quiet();
        lookup_all(present);
      end
      status_ready_percent = 100;
      check_status_register();

      // stash entries through find, rewrite and delete
      lookup_pool = present;
      lookup_percent = 50;
      foreach (keys[index])
        send_update(OP_FIND, keys[index]);
      foreach (keys[index])
        if (index % 3 == 0)
          send_update(OP_INSERT, keys[index]);
      wait_updates_done();

      // deletes from the table drain the stash, while the drained keys are looked up
      for (int index = 0; index < 12; index++) begin
        int victim = $urandom_range(present.size() - 1);
        lookup_pool = keys_moved_by(OP_DELETE, present[victim]);
        if (lookup_pool.size() == 0)
          lookup_pool = present;
        lookup_percent = 60 + 3 * index;
        do_update(OP_DELETE, present[victim]);
        present.delete(victim);
        wait_quiet();
        lookup_all(present);
        check_status_register();
      end
      check_aging_keys(keys[0:0]);
    endtask

    task run_full();
      key_list_t keys = family(random_key(), 26);
      key_t present[$];
      logic [31:0] data;
      int waited;

      // table and stash full, then one more insert
      insert_all(keys[0:23]);
      check_status_register();
      lookup_pool = keys;
      lookup_percent = 50;
      send_update(OP_INSERT, keys[24]);
      send_update(OP_INSERT, keys[25]);
      send_update(OP_FIND, keys[24]);
      send_update(OP_INSERT, keys[5], 15'h0abc);
      send_update(OP_INSERT, random_key());
      wait_updates_done();
      wait_quiet();
      lookup_all(keys);
      check_status_register();

      // the queue keeps draining after table full
      send_update(OP_DELETE, keys[3]);
      send_update(OP_INSERT, keys[24]);
      send_update(OP_INSERT, keys[25]);
      send_update(OP_DELETE, keys[20]);
      send_update(OP_INSERT, keys[25]);
      wait_updates_done();
      wait_quiet();
      lookup_all(keys);
      check_status_register();

      // update queue full while the status channel is held
      status_ready_percent = 0;
      lookup_percent = 30;
      random_key_percent = 50;
      for (int index = 0; index < QUEUE_DEPTH + 8; index++) begin
        key_t key = random_key();
        send_update(index % 4 == 3 ? OP_FIND : OP_INSERT, key);
        lookup_pool.push_back(key);
      end
      waited = 0;
      while (accepted - completed < QUEUE_DEPTH + 1 && waited < 3000) begin
        @(posedge vif.clk);
        waited++;
      end
      cycles(200);
      if (accepted - completed != QUEUE_DEPTH + 1 || vif.update_ready !== 1'b0)
        fail($sformatf("with the status channel held, %0d requests were accepted and update_ready is %b",
                       accepted - completed, vif.update_ready));
      cfg_read(ADDR_STATUS, data);
      if (data[12:6] != QUEUE_DEPTH || data[1] != 1'b1)
        fail($sformatf("STATUS with the queue full reads 0x%08h: level %0d busy %0d", data, data[12:6], data[1]));
      status_ready_percent = 30;
      wait_updates_done();
      status_ready_percent = 100;
      wait_quiet();
      check_status_register();
    endtask

    task run_scrub();
      logic [31:0] position;
      key_t keys[$];
      int bucket;

      for (int round = 0; round < 2; round++) begin
        key_t first[$];
        key_t second[$];
        int waited = 0;

        // two neighbouring buckets ahead of the walk, one of them corrupted
        set_scrub(1'b0);
        cfg_read(ADDR_SCRUB_POSITION, position);
        bucket = (int'(position[8:0]) + 60) % 500;
        for (int slot = 0; slot < SLOTS; slot++) begin
          first.push_back(key_in_bucket(0, bucket));
          second.push_back(key_in_bucket(0, bucket + 1));
        end
        insert_all(first);
        insert_all(second);
        wait_quiet();
        plant_upset(round == 0 ? first[1] : second[2], single_bit($urandom_range(127)));
        foreach (first[index])
          keys.push_back(first[index]);
        foreach (second[index])
          keys.push_back(second[index]);

        // every slot idle while the walk passes both buckets
        set_scrub(1'b1);
        do begin
          cycles(200);
          cfg_read(ADDR_SCRUB_POSITION, position);
          waited++;
        end while ((position[8:0] <= bucket + 1 || position[8:0] > bucket + 200) && waited < 100);
        set_scrub(1'b0);
        model.scrub_settle();
        lookup_all(keys);
        wait_quiet();
        check_log();
        check_counters();
      end

      // an insert or a delete in the same bucket as the revisit of a soft entry, at offsets around it
      set_scrub(1'b1);
      for (int trial = 0; trial < 16; trial++) begin
        key_t first;
        key_t second;
        int entry;
        do
          bucket = $urandom_range(BUCKETS - 1);
        while (!model.is_free(0, bucket, 0) || !model.is_free(0, bucket, 1) || model_log_entry(0, bucket) >= 0);
        first = key_in_bucket(0, bucket);
        second = key_in_bucket(0, bucket);
        do_update(OP_INSERT, first);
        wait_quiet();
        plant_upset(first, single_bit($urandom_range(127)));
        lookup_once(first);
        cycles(3 * trial);
        if (trial % 2)
          send_update(OP_INSERT, second);
        else
          send_update(OP_DELETE, first);
        wait_quiet();
        settle_scrub();
        lookup_all('{first, second});
        wait_quiet();
        check_log();
        entry = model_log_entry(0, bucket);
        if (entry >= 0 && log_index_of[entry] >= 0) begin
          cfg_write_word(ADDR_LOG + 16'(log_index_of[entry]), 32'h0);
          model.log_register_write(entry);
        end
      end
      check_log();
      adopt_counters(2);

      // With one soft entry, which holds an uncorrectable slot only and so never leaves soft, the scrubber reads it
      // once for every step of the walk. Each of those reads, and the walk's own read of its bucket, counts one
      // uncorrectable event.
      set_scrub(1'b0);
      free_log();
      begin
        key_t stuck = random_key();
        logic [31:0] first_position;
        logic [31:0] last_position;
        logic [31:0] first_count;
        logic [31:0] last_count;
        int steps;
        int passes;
        int revisits;
        do_update(OP_INSERT, stuck);
        plant_upset(stuck, double_bit(70, 71));
        lookup_all('{stuck});
        wait_quiet();
        check_log();
        check_counters();
        cfg_read(ADDR_SCRUB_POSITION, first_position);
        first_count = model.uncorrectable_count;
        set_scrub(1'b1);
        cycles(1500);
        set_scrub(1'b0);
        cycles(100);
        cfg_read(ADDR_SCRUB_POSITION, last_position);
        cfg_read(ADDR_UNCORRECTABLE, last_count);
        steps = (int'(last_position[8:0]) - int'(first_position[8:0]) + BUCKETS) % BUCKETS;
        passes = (bucket_of(stuck, 0) - int'(first_position[8:0]) + BUCKETS) % BUCKETS < steps;
        revisits = int'(last_count) - int'(first_count) - passes;
        $display("scrubber with one soft entry: %0d walk steps, %0d revisits", steps, revisits);
        if (steps < 20 || revisits < steps - 1 || revisits > steps + 1)
          fail($sformatf("with one soft entry the scrubber made %0d walk steps and %0d revisits, expected one revisit a step",
                         steps, revisits));
        model.uncorrectable_count = last_count;
        check_log();
        check_counters();
      end
    endtask

    task run_log();
      key_list_t first = family(random_key(), 4);
      key_list_t second = family(random_key(), 4);
      key_list_t third = family(random_key(), 4);
      key_t spread[$];
      int entry;
      int waited;
      logic [31:0] data;

      for (int way = 0; way < WAYS; way++)
        check_write_back_skips_slot(way);
      check_write_back_skips_slot(1, 1'b1);
      set_scrub(1'b0);

      // two reads of one bucket in back-to-back slots, from an empty log, in every way: the second finds the entry
      // that the first allocates
      free_log();
      for (int way = 0; way < WAYS; way++) begin
        key_list_t members;
        place_t place;
        key_t target;
        do
          members = empty_family(16);
        while (bucket_of(members[0], way) & 9'h004);
        insert_all(members);
        foreach (members[index])
          if (model.find_in_table(members[index], place) && place.way == way && place.slot == way)
            target = members[index];
        plant_upset(target, single_bit(5 + way));
        lookup_all('{target, target, members[0]});
        wait_quiet();
        check_log();
        check_counters();
        do_update(OP_INSERT, target);
        free_log();
      end

      // the same two reads with a second upset of the slot between them, in every way: the second read finds the
      // slot uncorrectable, and its flag must reach the entry that the first read allocates
      for (int way = 0; way < WAYS; way++) begin
        key_list_t members = empty_family(16);
        place_t place;
        key_t target;
        insert_all(members);
        foreach (members[index])
          if (model.find_in_table(members[index], place) && place.way == way && place.slot == 3 - way)
            target = members[index];
        plant_upset(target, single_bit(5 + way));
        upset_between_reads(target, single_bit(9 + way));
        wait_quiet();
        check_log();
        check_counters();
        do_update(OP_INSERT, target);
        free_log();
      end

      // Every log index is allocated by a lookup just after the insert of its key, while the engine's last write
      // still names the entry's bucket and slot. The idle and lookup slots carry that write's address to the log
      // with no entry write, so the entry must stay soft.
      begin
        key_t keys[$];
        key_t fillers[$];
        int free_entries = 0;
        foreach (model.log_table[entry])
          free_entries += model.log_table[entry].state == LOG_FREE;
        if (free_entries != LOG_ENTRIES)
          fail($sformatf("the log holds %0d entries before the stale write case", LOG_ENTRIES - free_entries));
        while (keys.size() < LOG_ENTRIES) begin
          key_t key = random_key();
          bit fresh = buckets_empty(key);
          foreach (keys[index])
            fresh &= bucket_of(keys[index], 0) != bucket_of(key, 0);

          // the same bucket index must be empty in the other ways too, for the writes below
          for (int way = 1; way < WAYS; way++)
            for (int slot = 0; slot < SLOTS; slot++)
              fresh &= model.row[way][bucket_of(key, 0)][slot] == '0;
          if (fresh)
            keys.push_back(key);
        end
        foreach (keys[index]) begin
          do_update(OP_INSERT, keys[index]);
          plant_upset(keys[index], single_bit(100 - index));
          lookup_all('{keys[index]});
        end
        wait_quiet();
        check_log();
        check_counters();

        // An entry write in way 1, 2 or 3 to slot 0 of every entry's bucket index, which must leave the entry soft.
        // A family whose buckets are empty fills its buckets in the lower ways, and its next member takes slot 0 of
        // the wanted way.
        foreach (keys[index]) begin
          int way = 1 + index % 3;
          key_t base;
          key_list_t members;
          place_t place;
          bit fresh;
          int tries = 0;

          // the family stays clear of every entry's bucket index in the ways that it fills
          do begin
            base = random_key();
            tries++;
            fresh = bucket_of(base, way) == bucket_of(keys[index], 0) && buckets_empty(base, 4'b1111 >> (3 - way));
            foreach (keys[other])
              for (int lower = 0; lower < way; lower++)
                fresh &= bucket_of(base, lower) != bucket_of(keys[other], 0);
          end while (!fresh && tries < 1000000);
          if (!fresh) begin
            fail($sformatf("no family found for log key %0d in way %0d", index, way));
            continue;
          end
          members = family(base, 4 * way + 1);
          insert_all(members);
          if (!model.find_in_table(members[$], place) || place.way != way || place.slot != 0 ||
              place.bucket != bucket_of(keys[index], 0))
            fail($sformatf("the last key of the family for log key %0d is not in slot 0 of its way %0d bucket", index,
                           way));
          fillers = {fillers, members};
        end
        wait_quiet();
        check_log();
        check_counters();
        foreach (keys[index])
          send_update(OP_DELETE, keys[index]);
        foreach (fillers[index])
          send_update(OP_DELETE, fillers[index]);
        wait_quiet();
        free_log();
      end

      // soft, an insert into another slot, replace by write-back, then hard
      insert_all(first[0:1]);
      plant_upset(first[0], single_bit(40));
      lookup_all(first[0:0]);
      wait_quiet();
      check_log();
      check_counters();
      do_update(OP_INSERT, first[2]);
      wait_quiet();
      check_log();
      check_counters();

      set_scrub(1'b1);
      waited = 0;
      do begin
        cycles(100);
        cfg_read(ADDR_LOG + 16'(log_index_of[model_log_entry(0, bucket_of(first[0], 0))]), data);
        waited++;
      end while (data[1:0] == LOG_SOFT && waited < 50);
      set_scrub(1'b0);
      model.scrub_settle();
      check_log();
      check_counters();

      plant_upset(first[1], single_bit(3));
      lookup_all(first[1:1]);
      wait_quiet();
      check_log();
      check_counters();

      // a hard entry survives a register write
      entry = model_log_entry(0, bucket_of(first[0], 0));
      cfg_write_word(ADDR_LOG + 16'(log_index_of[entry]), 32'hffffffff);
      model.log_register_write(entry);
      check_log();

      // entry writes that cover the mask move soft to replace
      insert_all(second[0:1]);
      plant_upset(second[0], single_bit(127));
      lookup_all(second[0:0]);
      wait_quiet();
      check_log();
      do_update(OP_DELETE, second[0]);
      wait_quiet();
      check_log();
      check_counters();

      // an uncorrectable entry, its flag and a freed entry
      insert_all(third[0:1]);
      plant_upset(third[0], double_bit(17, 90));
      lookup_all(third[0:2]);
      wait_quiet();
      check_log();
      check_counters();
      entry = model_log_entry(0, bucket_of(third[0], 0));
      cfg_write_word(ADDR_LOG + 16'(log_index_of[entry]), 32'h0);
      model.log_register_write(entry);
      check_log();
      entry = model_log_entry(0, bucket_of(second[0], 0));
      cfg_write_word(ADDR_LOG + 16'(log_index_of[entry]), 32'h0);
      model.log_register_write(entry);
      check_log();

      // one read that finds the entry of one way and allocates the last free entry for another
      begin
        key_list_t members = empty_family(16);
        key_t others[$];
        place_t place;
        int hard = 0;
        insert_all(members);
        foreach (model.log_table[entry])
          hard += model.log_table[entry].state == LOG_HARD;
        for (int index = 0; index < LOG_ENTRIES - 2 - hard; index++)
          others.push_back(random_key());
        insert_all(others);
        foreach (members[index])
          if (model.find_in_table(members[index], place) && place.way == 0 && place.slot == 1)
            plant_upset(members[index], single_bit(11));
        lookup_all(members[0:0]);
        foreach (others[index])
          plant_upset(others[index], single_bit(12));
        lookup_all(others);
        wait_quiet();
        check_log();
        foreach (members[index])
          if (model.find_in_table(members[index], place) && place.way == 1 && place.slot == 2)
            plant_upset(members[index], single_bit(13));
        lookup_all(members[0:0]);
        wait_quiet();
        check_log();
        check_counters();
        free_log();
      end

      // fill the log, then count what it drops
      for (int index = 0; index < LOG_ENTRIES + 2; index++)
        spread.push_back(random_key());
      insert_all(spread);
      wait_quiet();
      foreach (spread[index]) begin
        plant_upset(spread[index], single_bit($urandom_range(127)));
        cycles(2);
      end
      lookup_all(spread);
      lookup_all(spread[LOG_ENTRIES:LOG_ENTRIES + 1]);
      wait_quiet();
      check_log();
      check_counters();
      lookup_all(spread);
      wait_quiet();
      check_log();
      check_counters();

      // an uncorrectable read that a full log drops sets no flag of an entry of its way
      begin
        key_t lost = random_key();
        do_update(OP_INSERT, lost);
        plant_upset(lost, double_bit(40, 41));
        lookup_all('{lost});
        wait_quiet();
        check_log();
        check_counters();
      end
      entry = model_log_entry(0, bucket_of(spread[3], 0));
      if (entry < 0)
        entry = 1;
      cfg_write_word(ADDR_LOG + 16'(log_index_of[entry]), 32'h0);
      model.log_register_write(entry);
      lookup_all(spread[LOG_ENTRIES + 1:LOG_ENTRIES + 1]);
      wait_quiet();
      check_log();
      check_counters();

      // with the log full, a lookup every cycle that reads a corrected slot in each way runs the corrected and
      // dropped counters into saturation
      begin
        key_list_t members = empty_family(16);
        place_t place;
        insert_all(members);
        foreach (members[index])
          if (model.find_in_table(members[index], place) && place.slot == 0)
            plant_upset(members[index], single_bit(2));
        lookup_pool = members[0:0];
        random_key_percent = 0;
        lookup_percent = 100;
        cycles(16500);
        lookup_percent = 0;
        wait_quiet();
        check_counters();
        check_log();
      end
    endtask

    task run_aging();
      key_list_t moving = family(random_key(), 17);
      key_t keys[$];
      key_t held;
      key_t other;
      int row;
      int bit_index;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] data_word;

      // keys whose bits fall in both halves of their rows
      for (int index = 0; index < 6; index++)
        keys.push_back(key_in_bucket(0, 16 * index + (index % 2 ? 13 : 2)));
      insert_all(keys);
      check_aging_keys(keys);
      lookup_all(keys);
      wait_quiet();
      check_aging_keys(keys);

      // a hit between a row read and its clear is kept
      held = keys[0];
      other = key_in_bucket(0, bucket_of(held, 0) ^ 9'h001);
      do_update(OP_INSERT, other);
      lookup_all('{held, other});
      wait_quiet();
      row = kura_ref_model::aging_row_of(0, bucket_of(held, 0));
      lookup_pool = '{held};
      random_key_percent = 0;
      lookup_percent = 100;
      cycles(30);
      fork
        begin
          logic [31:0] want = model.aging_row(row);
          cfg_read(ADDR_AGING + 16'(2 * row), low);
          if (low !== want)
            fail($sformatf("aging row %0d read during hits gave 0x%08h, expected 0x%08h", row, low, want));
          void'(model.aging_read_low(row));

          // a second read waits for the clear of the first, which waits for a cycle without hits
          cfg_read(ADDR_AGING + 16'(2 * row), low);
          want = model.aging_row(row);
          if (low !== want)
            fail($sformatf("aging row %0d read again after hits gave 0x%08h, expected 0x%08h", row, low, want));
          void'(model.aging_read_low(row));
        end
        begin
          cycles(150);
          lookup_percent = 0;
        end
      join
      cycles(200);
      lookup_percent = 0;
      wait_quiet();
      check_aging_row(row);
      check_aging_row(row);

      // AGING_HIGH belongs to the last AGING_LOW read
      lookup_all(keys);
      wait_quiet();
      row = kura_ref_model::aging_row_of(0, bucket_of(keys[1], 0));
      low = model.aging_read_low(row);
      cfg_read(ADDR_AGING + 16'(2 * row), data_word);
      cfg_read(ADDR_AGING + 16'(2 * ((row + 5) % 128) + 1), high);
      if (data_word !== low || high !== model.aging_high)
        fail($sformatf("AGING_HIGH after a read of row %0d reads 0x%08h, expected 0x%08h", row, high, model.aging_high));

      // a whole row set, then read twice: the second read returns nothing
      begin
        key_t row_keys[$];
        int full_row;
        bit empty;
        do begin
          full_row = $urandom_range(31);
          empty = 1;
          for (int bucket = 16 * full_row; bucket < 16 * full_row + 16; bucket++)
            for (int slot = 0; slot < SLOTS; slot++)
              empty &= model.row[0][bucket][slot] == '0;
        end while (!empty);
        for (int bucket = 16 * full_row; bucket < 16 * full_row + 16; bucket++)
          for (int slot = 0; slot < SLOTS; slot++)
            row_keys.push_back(key_in_bucket(0, bucket));
        insert_all(row_keys);
        wait_quiet();
        check_aging_row(full_row);
        check_aging_row(full_row);
        lookup_all(row_keys);
        wait_quiet();
        check_aging_row(full_row);
      end

      // moves set the bits of every place they write, and a delete clears its own; a delete goes just before the
      // chain, so that no write of the chain can take its clear
      insert_all(moving[0:15]);
      other = random_key();
      do_update(OP_INSERT, other);
      check_aging_keys('{moving[0], other});
      do_update(OP_DELETE, other);
      do_update(OP_INSERT, moving[16]);
      wait_quiet();
      check_aging_keys(moving[0:0]);
      lookup_all(moving);
      do_update(OP_DELETE, moving[4]);
      wait_quiet();
      check_aging_keys(moving[0:0]);
    endtask

    // an insert whose chain meets a double upset of one of its victims, planted delay cycles after the request
    task race_trial(int victim, int delay, logic [127:0] mask);
      key_list_t members = empty_family(17);
      key_list_t victims;
      insert_all(members[0:15]);
      wait_quiet();
      victims = keys_moved_by(OP_INSERT, members[16]);
      race_insert_key = members[16];
      race_upset_key = victims[victim];
      race_upset_mask = mask;
      race_active = 1'b1;
      send_update(OP_INSERT, members[16]);
      cycles(delay);
      plant_upset(race_upset_key, race_upset_mask, 1'b0, 200);
      wait_updates_done();
      cycles(3 * LATENCY + 10);
      members.push_back(corrupted(race_upset_key, race_upset_mask));
      if (race_active)
        fail("the insert raced by an upset gave no status");
      else
        resolve_race(members);
      wait_quiet();
      lookup_all(members);
      check_counters();
      check_log();
      for (int index = 0; index < STASH_ENTRIES; index++)
        if (model.stash_used[index])
          send_update(OP_DELETE, model.stash_key[index]);
      wait_quiet();
    endtask

    task run_upset();
      key_list_t keys = family(random_key(), 18);
      key_t spread[$];
      int positions[$] = '{127, 126, 120, 119, 118, 15, 14, 0, 64};

      set_scrub(1'b0);

      // single upsets at every kind of bit are corrected silently
      for (int index = 0; index < positions.size(); index++)
        spread.push_back(random_key());
      insert_all(spread);
      foreach (spread[index])
        plant_upset(spread[index], single_bit(positions[index]));
      lookup_all(spread);
      wait_quiet();
      check_log();
      check_counters();

      // a single upset in every way and slot, each corrected by its own bank
      begin
        key_list_t members = empty_family(16);
        int bits[16] = '{127, 120, 119, 100, 60, 20, 14, 3, 126, 118, 15, 0, 64, 90, 33, 7};
        insert_all(members);
        foreach (members[index])
          plant_upset(members[index], single_bit(bits[index]));
        lookup_all(members);
        wait_quiet();
        check_log();
        check_counters();
      end

      // a rewrite heals the entry
      do_update(OP_INSERT, spread[0], 15'h0777);
      lookup_all(spread[0:0]);
      wait_quiet();
      check_log();
      check_counters();

      // double upsets: a miss with vif.result_error for every key that reads the bucket
      insert_all(keys[0:15]);
      plant_upset(keys[0], double_bit(20, 21));
      plant_upset(keys[6], double_bit(119, 127));
      lookup_all(keys);
      do_update(OP_FIND, keys[0]);
      do_update(OP_DELETE, keys[6]);
      wait_quiet();
      check_log();
      check_counters();

      // a double upset in the first victim's place before the insert: its probe takes the place as free
      begin
        key_list_t members = empty_family(17);
        key_list_t victims;
        insert_all(members[0:15]);
        wait_quiet();
        victims = keys_moved_by(OP_INSERT, members[16]);
        plant_upset(victims[0], double_bit(33, 77));
        do_update(OP_INSERT, members[16]);
        if (statuses[$][25:23] != CODE_INSERTED || statuses[$][7:4] != 0)
          fail($sformatf("insert over an uncorrectable first victim gave status 0x%08h, expected inserted with 0 moves",
                         statuses[$]));
        wait_quiet();
        members.push_back(corrupted(victims[0], double_bit(33, 77)));
        lookup_all(members);
        wait_quiet();
        check_log();
        check_counters();
        check_aging_keys(members[0:0]);
        check_victim_counter();
      end

      // the same deeper in the chain: the first victim's own probe takes the place
      begin
        key_list_t members;
        key_list_t neighbours;
        key_list_t victims;
        key_t target;
        place_t place;
        do begin
          members = empty_family(13);
          neighbours = family(key_in_bucket(0, bucket_of(members[0], 0)), 16);
        end while (!ways_apart(members[0], neighbours[0]) || !buckets_empty(neighbours[0], 4'b1110));
        insert_all(neighbours);
        insert_all(members[0:11]);
        wait_quiet();
        victims = keys_moved_by(OP_INSERT, members[12]);
        foreach (neighbours[index])
          if (model.find_in_table(neighbours[index], place) && place.way == 2 && place.slot == 1)
            target = neighbours[index];
        plant_upset(target, double_bit(58, 101));
        neighbours.push_back(corrupted(target, double_bit(58, 101)));
        do_update(OP_INSERT, members[12]);
        if (statuses[$][25:23] != CODE_INSERTED || statuses[$][7:4] != 1 || statuses[$][3])
          fail($sformatf("insert whose first victim finds an uncorrectable place gave status 0x%08h, expected inserted with 1 move",
                         statuses[$]));
        wait_quiet();
        lookup_all(members);
        lookup_all(neighbours);
        wait_quiet();
        check_log();
        check_counters();
        check_aging_keys('{members[0], victims[0]});
        check_victim_counter();
      end

      // a double upset in the third victim, planted while its chain runs, at offsets that put the landing before
      // its probe, between the probe and the entry read (step b), before its overwrite, and on its moved copy
      for (int trial = 0; trial < 20; trial++)
        race_trial(2, 40 + 3 * trial, double_bit(20 + trial, 40 + trial));

      // the same for the first victim, so that step b can meet the stash entry still unused
      for (int trial = 0; trial < 6; trial++)
        race_trial(0, 4 + 2 * trial, double_bit(60 + trial, 80 + trial));
      // states that differ only in which slot of a full bucket holds which key are left open, since no output shows
      // that until a delete
      check_victim_counter();
      begin
        int found_by_read = model.uncorrectable_victims;
        foreach (alternatives[index]) begin
          if (alternatives[index].victim_slot != model.victim_slot)
            fail("the states that fit the racing upsets still differ in the victim slot counter after a plain chain");
          if (alternatives[index].uncorrectable_victims < found_by_read)
            found_by_read = alternatives[index].uncorrectable_victims;
        end
        $display("racing upsets: at least %0d found uncorrectable by the entry read of their victim, %0d states fit",
                 found_by_read, alternatives.size() + 1);
        if (found_by_read == 0)
          fail("no racing upset is known to have landed between the probe and the entry read of its victim");
      end
      check_status_register();
      check_counters();
      check_log();

      // an uncorrectable place is reused and never moved
      do_update(OP_INSERT, keys[16]);
      do_update(OP_INSERT, keys[17]);
      lookup_all(keys);
      do_update(OP_INSERT, random_key());
      wait_quiet();
      check_log();
      check_counters();
      check_status_register();
    endtask

    function bit buckets_empty(key_t key, bit [WAYS-1:0] ways = 4'b1111);
      for (int way = 0; way < WAYS; way++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (ways[way] && model.row[way][bucket_of(key, way)][slot] != '0)
            return 0;
      return 1;
    endfunction

    // keys that share four buckets that are still empty
    function key_list_t empty_family(int count);
      key_t base;
      do
        base = random_key();
      while (!buckets_empty(base));
      return family(base, count);
    endfunction

    // the key that a row holds after an upset of mask
    function key_t corrupted(key_t key, logic [127:0] mask);
      return key ^ mask[118:15];
    endfunction

    // slots driven one a cycle from now on: a lookup of key, or an idle slot for key null
    // The engine's write can take slot WRITE_SLOT after its probe at the earliest, and the write-back needs eight
    // slots after its scrub read, so these plans put the write inside the window.
    localparam int WRITE_SLOT = 12;
    string write_back_plan = "-+++++++-+++----++++++++++++";
    string next_slot_plan = "-++++++++++--++++++++++++++";

    task plan_slots(string pattern, key_t key = '0);
      foreach (pattern[index]) begin
        plan_busy.push_back(pattern[index] != "-");
        plan_key.push_back(pattern[index] == "k" ? key : quiet_keys[$urandom_range(quiet_keys.size() - 1)]);
      end
    endtask

    task wait_plan();
      while (plan_busy.size() != 0)
        @(posedge vif.clk);
    endtask

    // lookups that keep every slot busy and read only clean buckets away from the bucket under test
    function void make_quiet_keys(int bucket);
      quiet_keys.delete();
      while (quiet_keys.size() < 16) begin
        key_t key = random_key();
        bit clean = 1;
        for (int way = 0; way < WAYS; way++)
          for (int slot = 0; slot < SLOTS; slot++)
            if (bucket_of(key, way) == bucket || model.entry_state[way][bucket_of(key, way)][slot] != CLEAN)
              clean = 0;
        if (clean)
          quiet_keys.push_back(key);
      end
    endfunction

    // the status of the next request on key is taken, not executed, so that the caller can order the model
    task hold_status(key_t key);
      race_insert_key = key;
      race_active = 1'b1;
    endtask

    task wait_held_status(int limit);
      int waited = 0;
      while (race_active && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
    endtask

    // A write-back that skips a slot rewritten after its scrub read must leave that slot in the log mask (ordering
    // model, finding 1). The slots are planned so that the insert's probe, the scrub read, the insert's write, a
    // new upset with its lookup and the write-back come in that order.
    task check_write_back_skips_slot(int way, bit next_slot = 1'b0);
      logic [31:0] position;
      int bucket;
      key_list_t members;
      key_t held;
      key_t key;
      place_t place;
      longint start;
      logic [31:0] want;

      // a full family whose bucket in this way is the walk's next one, with slot 0 of that bucket emptied
      set_scrub(1'b0);
      free_log();
      cfg_read(ADDR_SCRUB_POSITION, position);
      bucket = position[8:0];
      do
        members = family(key_in_bucket(way, bucket), 17);
      while (!buckets_empty(members[0]));
      insert_all(members[0:15]);
      foreach (members[index])
        if (index < 16 && model.find_in_table(members[index], place) && place.way == way && place.bucket == bucket) begin
          if (place.slot == 0)
            send_update(OP_DELETE, members[index]);
          if (place.slot == 1)
            held = members[index];
        end
      key = members[16];
      wait_quiet();
      plant_upset(held, single_bit(40));
      make_quiet_keys(bucket);

      // every slot busy while scrubbing starts and the insert waits for a slot
      hold_slots = 1'b1;
      cycles(20);
      cfg_write_word(ADDR_CONTROL, 32'h1);
      model.scrub_enable = 1;
      hold_status(key);
      send_update(OP_INSERT, key, 15'h0123);
      while (update_queue.size() != 0)
        @(posedge vif.clk);
      cycles(20);

      // probe, scrub read of the walk's bucket, then the insert's write before the read's events are back; with
      // next_slot the write takes the slot right after the read, which is the first slot that the probe answer allows
      start = cycle + 1;
      plan_slots(next_slot ? next_slot_plan : write_back_plan);
      wait_held_status(60);
      if (race_active) begin
        race_active = 1'b0;
        fail("the insert's write did not take the slots planned between the scrub read and its write-back");
        hold_slots = 1'b0;
        return;
      end
      $display("write-back window: insert status %0d cycles after the planned probe slot", race_status_cycle - start);
      if (next_slot && race_status_cycle - start != WRITE_SLOT + 3)
        fail($sformatf("the insert's write did not take the slot right after the scrub read (status %0d cycles after the probe slot)",
                       race_status_cycle - start));
      model.scrub_read(bucket);
      want = model.execute(race_request);
      if (race_status !== want)
        fail($sformatf("insert before a write-back: status 0x%08h, expected 0x%08h", race_status, want));

      // a new upset in the inserted entry, corrected by a lookup, then the write-back, then more lookups
      wait_plan();
      if (!next_slot) begin
        plant_upset(key, single_bit(77));
        plan_slots("kk++++++++++++++++", key);
        wait_plan();
      end
      plan_slots("-++++++kkk+++", key);
      while (plan_busy.size() > 10)
        @(posedge vif.clk);
      cycles(2);
      model.scrub_write_back();
      wait_plan();
      cycles(LATENCY + 2);
      if (model_log_entry(way, bucket) < 0 ||
          model.log_table[model_log_entry(way, bucket)].state != (next_slot ? LOG_REPLACE : LOG_SOFT))
        fail("the planned slots did not leave the expected log state in the model");
      check_log();
      check_counters();

      // the scrubber's revisit of a soft entry writes the slot back, and the walk goes on over clean buckets
      hold_slots = 1'b0;
      if (!next_slot) begin
        model.scrub_read(bucket);
        model.scrub_write_back();
      end
      set_scrub(1'b0);
      wait_quiet();
      check_log();
      check_counters();

      // a rewrite of the key
      do_update(OP_INSERT, key, 15'h0456);
      lookup_all('{key, held});
      wait_quiet();
      check_log();
      check_counters();
    endtask

    // An insert whose first probe meets its own key made uncorrectable, while a write-back that will restore the
    // key is pending, must probe again and rewrite it (ordering model, finding 2). The insert follows a find, so
    // that the scrub read takes the slot planned for it, and its probe lands before or after the write-back.
    task check_restored_entry();
      int reprobed[8] = '{default: 0};
      for (int trial = 0; trial < 9; trial++) begin
        logic [2:0] operation = trial % 3 == 0 ? OP_INSERT : trial % 3 == 1 ? OP_DELETE : OP_FIND;
        logic [31:0] position;
        logic [31:0] count;
        int bucket;
        key_t filler;
        key_t key;
        key_t other;
        kura_ref_model early;
        kura_ref_model late;
        logic [31:0] want_early;
        logic [31:0] want_late;
        string gap = "";

        set_scrub(1'b0);
        cfg_read(ADDR_SCRUB_POSITION, position);
        bucket = position[8:0];
        filler = key_in_bucket(0, bucket);
        key = key_in_bucket(0, bucket);
        other = random_key();
        do_update(OP_INSERT, filler);
        do_update(OP_INSERT, key, 15'h1111);
        do_update(OP_DELETE, filler);
        do_update(OP_INSERT, other);
        wait_quiet();
        plant_upset(key, single_bit(3));
        make_quiet_keys(bucket);

        hold_slots = 1'b1;
        cycles(20);
        cfg_write_word(ADDR_CONTROL, 32'h1);
        model.scrub_enable = 1;
        hold_status(key);
        send_update(OP_FIND, other);
        send_update(operation, key, 15'h2222);
        while (update_queue.size() != 0)
          @(posedge vif.clk);
        cycles(20);

        // the find's probe, the scrub read, a second upset of the key, then free slots
        for (int index = 0; index < 3 + trial % 6; index++)
          gap = {gap, "+"};
        plan_slots({"-", gap, "-+++"});
        while (plan_busy.size() > 3)
          @(posedge vif.clk);
        model.scrub_read(bucket);
        wait_plan();
        plant_upset(key, single_bit(9), 1'b1, 4);
        hold_slots = 1'b0;
        wait_held_status(200);
        if (race_active) begin
          race_active = 1'b0;
          fail("the insert of a key made uncorrectable before its write-back gave no status");
          return;
        end

        // the probe came before the write-back and was repeated after it, or came after the write-back
        early = new model;
        early.compare_events(key);
        early.scrub_write_back();
        want_early = early.execute(race_request);
        late = new model;
        late.scrub_write_back();
        want_late = late.execute(race_request);
        wait_quiet();
        cfg_read(ADDR_UNCORRECTABLE, count);
        model = count == early.uncorrectable_count ? early : late;
        reprobed[operation] += count == early.uncorrectable_count;
        set_scrub(1'b0);

        // one copy only: after a delete the key is gone
        if (race_status !== want_late || race_status !== want_early) begin
          fail($sformatf("request op %0d on key 0x%026h while a write-back that restores it is pending: status 0x%08h (code %0d), expected 0x%08h (code %0d)",
                         operation, key, race_status, race_status[25:23], want_late, want_late[25:23]));
          lookup_all('{key});
          do_update(OP_DELETE, key);
          lookup_all('{key});
          return;
        end
        check_log();
        check_counters();
        lookup_all('{key});
        if (operation != OP_DELETE)
          do_update(OP_DELETE, key);
        lookup_all('{key});
        wait_quiet();
        check_log();
        check_counters();
      end
      $display("finding 2: probes repeated after the write-back for %0d inserts, %0d deletes and %0d finds of 3 each",
               reprobed[OP_INSERT], reprobed[OP_DELETE], reprobed[OP_FIND]);
      if (reprobed[OP_INSERT] == 0 || reprobed[OP_DELETE] == 0 || reprobed[OP_FIND] == 0)
        fail("a request kind never probed its key between the scrub read and the write-back");
    endtask

    // every log entry that software can free
    task free_log();
      check_log();
      for (int entry = 0; entry < LOG_ENTRIES; entry++)
        if (model.log_table[entry].state != LOG_FREE && model.log_table[entry].state != LOG_HARD) begin
          cfg_write_word(ADDR_LOG + 16'(log_index_of[entry]), 32'h0);
          model.log_register_write(entry);
        end
      check_log();
    endtask

    // whether the buckets of two keys differ in every way
    function bit ways_apart(key_t first, key_t second);
      for (int way = 1; way < WAYS; way++)
        if (bucket_of(first, way) == bucket_of(second, way))
          return 0;
      return 1;
    endfunction

    // A plain chain in fresh buckets, then a find of each key: the key left in the stash shows the victim slot
    // counter, which no other output gives.
    task check_victim_counter();
      key_list_t members = empty_family(17);
      insert_all(members);
      foreach (members[index])
        send_update(OP_FIND, members[index]);
      wait_updates_done();
      for (int index = 0; index < STASH_ENTRIES; index++)
        if (model.stash_used[index])
          send_update(OP_DELETE, model.stash_key[index]);
      wait_quiet();
    endtask

    task run_reset_core();
      key_t keys[$];
      logic [31:0] data;

      for (int index = 0; index < 40; index++)
        keys.push_back(random_key());
      insert_all(keys);
      begin
        key_list_t members = empty_family(16);
        insert_all(members);
        foreach (members[index])
          keys.push_back(members[index]);
      end
      set_scrub(1'b0);
      plant_upset(keys[1], single_bit(50));
      plant_upset(keys[2], double_bit(50, 51));

      for (int round = 0; round < 2; round++) begin
        key_t late = random_key();
        longint released;

        // reset in the middle of lookups and updates
        lookup_pool = keys;
        random_key_percent = 10;
        lookup_percent = 100;
        status_ready_percent = round == 0 ? 100 : 0;
        for (int index = 0; index < 10; index++)
          send_update(OP_INSERT, random_key());
        cycles(40 + 7 * round);
        if (round == 1)
          fork
            begin
              logic [31:0] held;
              cfg_read(ADDR_ID, held);
              if (held !== ID_WORD)
                fail($sformatf("ID read across a core reset returned 0x%08h", held));
            end
          join_none
        core_reset(6 + round);
        released = cycle;

        // a lookup, an update and a register access from the first cycle after reset
        send_update(OP_INSERT, late, 15'h1357);
        fork
          begin
            cfg_read(ADDR_CONTROL, data);
            if (data !== 32'h1)
              fail($sformatf("CONTROL after core reset reads 0x%08h", data));
            if (cfg_ack_cycle < released + SWEEP_CYCLES)
              fail($sformatf("register access acknowledged %0d cycles after core reset, inside the sweep",
                             cfg_ack_cycle - released));
            cfg_read(ADDR_SCRUB_POSITION, data);
            if (data > 32)
              fail($sformatf("SCRUB_POSITION reads %0d just after the sweep, so the walk did not restart", data));
          end
          begin
            cycles(SWEEP_CYCLES + 40);
            lookup_percent = 90;
          end
        join
        status_ready_percent = 100;
        wait_updates_done();
        lookup_pool.push_back(late);
        cycles(100);
        lookup_percent = 0;
        wait_quiet();
        $display("core reset %0d: first answered lookup sampled %0d cycles after rst_n rose, update_ready rose after %0d cycles",
                 round, first_answer_delay, ready_rise_delay);
        if (first_answer_delay < 0 || first_answer_delay > SYNC_SLACK)
          fail($sformatf("first lookup answered after reset was sampled %0d cycles after rst_n rose", first_answer_delay));
        lookup_all(keys);
        wait_quiet();
        check_log();
        check_counters();
        check_status_register();
        set_scrub(1'b0);
      end

      // a core reset of one cycle in the middle of a chain, at offsets that catch stash changes in flight
      for (int trial = 0; trial < 8; trial++) begin
        key_list_t members = empty_family(17);
        insert_all(members[0:15]);
        wait_quiet();
        send_update(OP_INSERT, members[16]);
        cycles(100 + 3 * trial);
        core_reset(0);
        wait_sweep();
        cycles(20);
        wait_quiet();
        check_status_register();
        lookup_all(members);
        wait_quiet();
        check_log();
        check_counters();
      end
    endtask

    // register port resets of one edge

    localparam int NEXT_ID = 0;
    localparam int NEXT_CONTROL = 1;
    localparam int NEXT_AGING = 2;
    localparam int PHASE_BINS = 4;

    // Waits for a cfg_clk edge whose next edge lies in the given bin of the phase from that next edge to the next
    // core edge, kept 20 ps clear of a core edge.
    task wait_cfg_phase(int bin, output longint phase_ps);
      int waited = 0;
      phase_ps = -1;
      while (phase_ps < 0 && waited < 20) begin
        longint next_ps;
        longint steps;
        longint phase;
        @(posedge vif.cfg_clk);
        waited++;
        next_ps = vif.now_ps() + cfg_period_ps;
        steps = (next_ps - core_edge_ps) / core_period_ps + 1;
        phase = core_edge_ps + steps * core_period_ps - next_ps;
        if (phase > 20 && phase < core_period_ps - 20 && phase * PHASE_BINS / core_period_ps == bin)
          phase_ps = phase;
      end
      if (phase_ps < 0)
        fail($sformatf("no cfg_clk edge in phase bin %0d", bin));
    endtask

    // where the cut write's cfg_ack was first sampled high
    localparam int ACK_NONE = 0;
    localparam int ACK_CUT = 1;
    localparam int ACK_RESET = 2;
    localparam int ACK_AFTER = 3;

    // A CONTROL write of the value that CONTROL holds, whose request is sampled high at cut edges or until its cfg_ack
    // is seen, then a register port reset sampled at exactly the next edge, then an access of the given kind raised
    // just after the reset edge, whatever cfg_ack the requester saw before. With cut 0 no access is in progress at the
    // reset. With held, a write whose cfg_ack was not seen keeps cfg_req high at the reset edge and the next request
    // is raised one edge later, as from a requester flop with a synchronous reset from the same pin.
    task one_edge_reset(int cut, bit held, int kind, int bin, int row, output int ack_at, output logic [31:0] answer);
      logic [31:0] control = {31'b0, model.scrub_enable};
      longint phase_ps;

      while (cfg_busy)
        @(posedge vif.cfg_clk);
      cfg_busy = 1'b1;
      cfg_wait_to_request();
      wait_cfg_phase(bin, phase_ps);
      ack_at = ACK_NONE;

      // the write to be cut
      if (cut > 0) begin
        vif.cfg_req <= 1'b1;
        vif.cfg_write <= 1'b1;
        vif.cfg_addr <= ADDR_CONTROL;
        vif.cfg_wdata <= control;
        for (int edge_index = 0; edge_index < cut && ack_at == ACK_NONE; edge_index++) begin
          @(posedge vif.cfg_clk);
          if (vif.cfg_ack === 1'b1)
            ack_at = ACK_CUT;
        end
      end

      // the reset
      cfg_requester_reset();
      if (!held || ack_at != ACK_NONE)
        vif.cfg_req <= 1'b0;
      @(posedge vif.cfg_clk);
      if (ack_at == ACK_NONE && vif.cfg_ack === 1'b1)
        ack_at = ACK_RESET;
      vif.cfg_req <= 1'b0;
      cfg_requester_release();
      if (held) begin
        @(posedge vif.cfg_clk);
        if (ack_at == ACK_NONE && cut > 0 && vif.cfg_ack === 1'b1)
          ack_at = ACK_AFTER;
      end

      // the next access
      cfg_abandon = 1'b0;
      cfg_acked = 1'b0;
      case (kind)
        NEXT_ID: cfg_transfer(1'b0, ADDR_ID, '0, answer);
        NEXT_CONTROL: cfg_transfer(1'b1, ADDR_CONTROL, ~control, answer);
        default: cfg_transfer(1'b0, ADDR_AGING + 16'(2 * row), '0, answer);
      endcase
      if (!cfg_acked)
        fail($sformatf("no cfg_ack for the access after a one-edge register port reset (cut %0d, phase %0d ps)", cut,
                       phase_ps));
      cfg_busy = 1'b0;
    endtask

    // CONTROL read back after a write; the model follows what was read, so that one lost write fails once
    task control_written(logic [31:0] written, string what);
      logic [31:0] data;
      cfg_read(ADDR_CONTROL, data);
      if (data !== {31'b0, written[0]})
        fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", what, ADDR_CONTROL, data, {31'b0, written[0]}));
      model.scrub_enable = data[0];
    endtask

    // cases of the cut write at a one-edge reset
    localparam int CASE_IDLE = 0;
    localparam int CASE_BEFORE_ACK = 1;
    localparam int CASE_ACK_LAST_EDGE = 2;
    localparam int CASE_ACK_DONE = 3;
    localparam int CASE_HELD_ACK_LAST_EDGE = 4;
    localparam int CASE_HELD_ACK_AT_RESET = 5;
    localparam int CASES = 6;

    // Every cut of a CONTROL write from its first edge until its cfg_ack is seen, and no access at all, in each phase
    // bin, with cfg_req low at the reset edge and again with cfg_req held high there. Each is followed by an ID read
    // and a CONTROL write, by a CONTROL write alone, or by an AGING_LOW read of a row that hits have set.
    task run_one_edge_resets();
      key_t keys[$];
      int row = $urandom_range(31);
      int buckets[$];
      int hits[CASES][3];
      string kind_name[3] = '{"ID read", "CONTROL write", "AGING_LOW read"};
      string case_name[CASES] = '{"no access at the reset",
                                  "write cut before its cfg_ack",
                                  "cfg_ack rose at the last edge before the reset, cfg_req low at the reset",
                                  "reset after a completed handshake",
                                  "cfg_ack rose at the last edge before the reset, cfg_req high at the reset",
                                  "cfg_ack rose at the reset edge, cfg_req high at the reset"};

      for (int bucket_low = 0; bucket_low < 16; bucket_low++)
        buckets.push_back(bucket_low);
      buckets.shuffle();
      for (int index = 0; index < 8; index++)
        keys.push_back(key_in_bucket(0, 16 * row + buckets[index]));
      insert_all(keys);
      wait_quiet();
      check_aging_row(row);

      foreach (hits[index, kind])
        hits[index][kind] = 0;
      for (int bin = 0; bin < PHASE_BINS; bin++)
        for (int kind = 0; kind < 3; kind++)
          for (int held = 0; held < 2; held++)
            for (int cut = held; cut < 20; cut++) begin
              int ack_at;
              int case_index;
              logic [31:0] answer;
              logic [31:0] want;
              logic [31:0] control = {31'b0, model.scrub_enable};
              string level = held ? "high" : "low";
              string where;

              if (kind == NEXT_AGING) begin
                lookup_all(keys);
                cycles(4);
              end
              one_edge_reset(cut, held, kind, bin, row, ack_at, answer);
              case (ack_at)
                ACK_CUT: case_index = CASE_ACK_DONE;
                ACK_RESET: case_index = held ? CASE_HELD_ACK_LAST_EDGE : CASE_ACK_LAST_EDGE;
                ACK_AFTER: case_index = CASE_HELD_ACK_AT_RESET;
                default: case_index = cut == 0 ? CASE_IDLE : CASE_BEFORE_ACK;
              endcase
              hits[case_index][kind]++;
              where = $sformatf("%s after a one-edge register port reset (cut %0d, cfg_req %s at it, bin %0d, %s)",
                                kind_name[kind], cut, level, bin, case_name[case_index]);

              case (kind)
                NEXT_ID: begin
                  if (answer !== ID_WORD)
                    fail($sformatf("%s returned 0x%08h, expected 0x%08h", where, answer, ID_WORD));
                  cfg_write_word(ADDR_CONTROL, ~control);
                  control_written(~control, $sformatf("CONTROL written after the %s", where));
                end
                NEXT_CONTROL:
                  control_written(~control, $sformatf("CONTROL written by the %s", where));
                default: begin
                  want = model.aging_read_low(row);
                  if (answer !== want)
                    fail($sformatf("%s returned 0x%08h, expected 0x%08h", where, answer, want));
                  cfg_expect(ADDR_AGING + 16'(2 * row + 1), model.aging_high,
                             $sformatf("AGING_HIGH after the %s", where));
                  cfg_expect(ADDR_AGING + 16'(2 * row), 32'h0, $sformatf("aging row read again after the %s", where));
                  void'(model.aging_read_low(row));
                  cfg_expect(ADDR_CONTROL, control, $sformatf("CONTROL after the %s", where));
                end
              endcase

              if (ack_at == ACK_CUT)
                break;
              if (cut == 19)
                fail($sformatf("cfg_ack of the CONTROL write never came before a one-edge reset in bin %0d", bin));
            end

      $display("reset_cfg: one-edge resets by case, then an ID read, a CONTROL write or an AGING_LOW read");
      for (int index = 0; index < CASES; index++)
        $display("  %3d %3d %3d  %s", hits[index][NEXT_ID], hits[index][NEXT_CONTROL], hits[index][NEXT_AGING],
                 case_name[index]);
      for (int index = CASE_BEFORE_ACK; index < CASES; index++)
        for (int kind = 0; kind < 3; kind++)
          if (hits[index][kind] == 0)
            fail($sformatf("one-edge resets: %s was never hit with a next %s", case_name[index], kind_name[kind]));
    endtask

    task run_reset_cfg();
      key_t keys[$];
      logic [31:0] data;

      run_one_edge_resets();
      wait_quiet();

      for (int index = 0; index < 30; index++)
        keys.push_back(random_key());
      insert_all(keys);
      set_scrub(1'b0);
      plant_upset(keys[4], single_bit(9));
      lookup_all(keys[4:4]);
      wait_quiet();

      // register port reset alone, during lookups, updates and a register read
      lookup_pool = keys;
      lookup_percent = 90;
      for (int round = 0; round < 3; round++) begin
        for (int index = 0; index < 6; index++)
          send_update(OP_FIND, keys[$urandom_range(keys.size() - 1)]);
        fork
          begin
            logic [31:0] unused;
            cfg_read(ADDR_ID, unused);
          end
          begin
            repeat (2 + 3 * round) @(posedge vif.cfg_clk);
            cfg_reset(3 + round);
          end
        join
        cfg_expect(ADDR_CONTROL, 32'h0, "CONTROL after register port reset");
        cfg_expect(ADDR_ID, ID_WORD, "ID after register port reset");
        cycles(50);
      end

      // a register port reset while an AGING_LOW read waits for the clear of the read before it
      begin
        int row = kura_ref_model::aging_row_of(0, bucket_of(keys[0], 0));
        logic [31:0] low;
        logic [31:0] want;
        lookup_pool = '{keys[0]};
        random_key_percent = 0;
        lookup_percent = 100;
        cycles(30);
        want = model.aging_row(row);
        cfg_read(ADDR_AGING + 16'(2 * row), low);
        if (low !== want)
          fail($sformatf("aging row %0d read during hits gave 0x%08h, expected 0x%08h", row, low, want));
        void'(model.aging_read_low(row));
        fork
          begin
            logic [31:0] unused;
            cfg_read(ADDR_AGING + 16'(2 * row), unused);
          end
          begin
            repeat (12) @(posedge vif.cfg_clk);
            cfg_reset(3);
            cfg_expect(ADDR_ID, ID_WORD, "ID read just after a register port reset");
          end
        join
        lookup_percent = 0;
        wait_quiet();
        check_aging_row(row);
      end

      // register port reset while idle
      lookup_percent = 0;
      wait_quiet();
      cfg_reset(2);
      cfg_expect(ADDR_CONTROL, 32'h0, "CONTROL after register port reset");
      check_log();
      check_counters();
      check_status_register();
    endtask

    task run_registers();
      logic [15:0] unmapped[$] = '{16'h0007, 16'h0008, 16'h00ff, 16'h0110, 16'h0200, 16'h0fff, 16'h1100, 16'h2000,
                                   16'h8000, 16'hffff};
      logic [31:0] data;
      logic [31:0] first;

      cfg_expect(ADDR_ID, ID_WORD, "ID");
      check_status_register();
      cfg_expect(ADDR_CONTROL, 32'h1, "CONTROL");
      check_counters();
      check_log();

      // CONTROL and the scrub walk
      set_scrub(1'b0);
      cfg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
      cfg_read(ADDR_SCRUB_POSITION, first);
      cycles(500);
      cfg_expect(ADDR_SCRUB_POSITION, first, "SCRUB_POSITION with scrubbing off");
      set_scrub(1'b1);
      cycles(500);
      cfg_read(ADDR_SCRUB_POSITION, data);
      if (data == first || data[31:9] != 0)
        fail($sformatf("SCRUB_POSITION reads 0x%08h after scrubbing from 0x%08h", data, first));
      cfg_write_word(ADDR_CONTROL, 32'hfffffffe);
      model.scrub_enable = 0;
      cfg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
      set_scrub(1'b1);

      // read-only and unmapped addresses
      foreach (unmapped[index]) begin
        cfg_write_word(unmapped[index], 32'hffffffff);
        cfg_expect(unmapped[index], 32'h0, "unmapped address");
      end
      for (int address = 0; address <= 6; address++)
        if (address != ADDR_CONTROL)
          cfg_write_word(16'(address), 32'h5a5a5a5a);
      cfg_write_word(ADDR_AGING, 32'hffffffff);
      cfg_expect(ADDR_ID, ID_WORD, "ID");
      cfg_expect(ADDR_CONTROL, 32'h1, "CONTROL");
      check_status_register();
      check_counters();
      check_log();

      // every aging row
      for (int row = 0; row < 128; row++)
        check_aging_row(row);
    endtask

    // register handshake across one-domain resets

    // one access with its own timing: the request rises at the next edge and stays high for hold edges after cfg_ack
    task held_access(input bit write, input logic [15:0] address, input logic [31:0] data, input int hold,
                     output longint ack_cycle, output logic [31:0] read_data);
      int waited = 0;
      int resets;
      while (cfg_busy)
        @(posedge vif.cfg_clk);
      cfg_busy = 1'b1;
      ack_cycle = -1;
      read_data = 'x;
      cfg_wait_to_request();
      resets = cfg_requester_resets;
      vif.cfg_req <= 1'b1;
      vif.cfg_write <= write;
      vif.cfg_addr <= address;
      vif.cfg_wdata <= data;
      do begin
        @(posedge vif.cfg_clk);
        waited++;
      end while (vif.cfg_ack !== 1'b1 && waited < 1000);
      if (vif.cfg_ack !== 1'b1) begin
        fail($sformatf("no cfg_ack for the held access to 0x%04h", address));
      end else begin
        cfg_ack_owed = cfg_requester_resets == resets;
        ack_cycle = cycle;
        read_data = vif.cfg_rdata;
      end
      repeat (hold) @(posedge vif.cfg_clk);
      vif.cfg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge vif.cfg_clk);
        waited++;
      end while (vif.cfg_ack !== 1'b0 && waited < 1000);
      if (vif.cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack stayed high after the held access to 0x%04h", address));
      else
        cfg_ack_owed = 1'b0;
      vif.cfg_write <= 1'b0;
      vif.cfg_addr <= 16'($urandom);
      vif.cfg_wdata <= $urandom;
      cfg_busy = 1'b0;
    endtask

    // Core cycles from the first edge that samples no lookup to the edge that reads a waiting AGING_LOW row: the
    // last hit's update, the clear of the read before it, then the read. A figure of the design as built.
    localparam int ROW_READ_DELAY = 13;

    // cfg_clk edges from the aiming edge to the edge that samples cfg_req low
    localparam int DROP_EDGES = 8;

    // A waiting AGING_LOW read whose request falls with the core edge that reads its row. The hits stop at a cycle
    // aimed at the second core edge after the front end samples cfg_req low, which is the last edge that sees the
    // request high, so the read takes its row offset cycles from that edge. Each offset runs in five bins of the
    // phase between that cfg_clk edge and the next core edge.
    task drop_as_row_arrives(key_t keys[$], int row);
      key_t early_keys[$] = keys[0:5];
      bit covered[5][5];
      int performed = 0;
      int dropped = 0;

      for (int trial = 0; trial < 25; trial++) begin
        int offset = trial % 5 - 2;
        int bin = trial / 5;
        logic [31:0] low;
        logic [31:0] answer;
        logic [31:0] want;
        longint phase_ps = -1;
        bit answered = 1'b0;

        // every bit set, then hits on six keys only, so the first read's clear takes the other two
        lookup_pool = keys;
        random_key_percent = 0;
        lookup_percent = 100;
        cycles(30);
        lookup_pool = early_keys;
        cycles(20);
        want = model.aging_row(row);
        cfg_read(ADDR_AGING + 16'(2 * row), low);
        if (low !== want)
          fail($sformatf("aging row %0d read during hits gave 0x%08h, expected 0x%08h", row, low, want));
        void'(model.aging_read_low(row));

        fork
          begin
            cfg_read(ADDR_AGING + 16'(2 * row), answer);
            answered = cfg_acked;
          end
          begin
            longint cfg_period_ps;
            longint start_ps;
            int waited = 0;
            repeat (12) @(posedge vif.cfg_clk);
            start_ps = vif.now_ps();
            @(posedge vif.cfg_clk);
            cfg_period_ps = vif.now_ps() - start_ps;

            // aiming edge: the fall lands in the wanted phase bin, clear of a core edge
            while (phase_ps < 0 && waited < 20) begin
              longint fall_ps;
              longint steps;
              longint phase;
              @(posedge vif.cfg_clk);
              waited++;
              fall_ps = vif.now_ps() + DROP_EDGES * cfg_period_ps;
              steps = (fall_ps - core_edge_ps) / core_period_ps + 1;
              phase = core_edge_ps + steps * core_period_ps - fall_ps;
              if (phase > 20 && phase < core_period_ps - 20 && (phase - 1) * 5 / core_period_ps == bin) begin
                phase_ps = phase;
                lookup_stop_cycle = cycle + steps + 1 + offset - ROW_READ_DELAY;
              end
            end
            if (phase_ps < 0)
              fail($sformatf("no cfg_clk edge in phase bin %0d", bin));
            repeat (DROP_EDGES - 2) @(posedge vif.cfg_clk);
            cfg_reset(1 + trial % 3);
          end
        join
        lookup_percent = 0;
        lookup_stop_cycle = -1;

        cfg_write_word(ADDR_CONTROL, 32'(trial % 2));
        model.scrub_enable = trial % 2;
        cfg_expect(ADDR_CONTROL, 32'(trial % 2), "CONTROL written just after a register port reset");
        wait_quiet();

        // A read whose row was read while its request was still high is performed, and its clear stands although
        // its cfg_ack never rose. One whose request had fallen by the edge after leaves the row and AGING_HIGH.
        if (offset < 0) begin
          want = model.aging_read_low(row);
          if (answered && answer !== want)
            fail($sformatf("aging row %0d read as its request fell gave 0x%08h, expected 0x%08h", row, answer,
                           want));
          performed++;
        end else begin
          if (answered)
            fail($sformatf("an AGING_LOW read whose request fell %0d cycles before its row was read was answered",
                           offset));
          dropped++;
        end
        covered[offset + 2][bin] = phase_ps >= 0;
        cfg_read(ADDR_AGING + 16'(2 * row + 1), low);
        if (low !== model.aging_high)
          fail($sformatf("AGING_HIGH after a read cut at offset %0d (phase %0d ps) reads 0x%08h, expected 0x%08h",
                         offset, phase_ps, low, model.aging_high));
        want = model.aging_read_low(row);
        cfg_read(ADDR_AGING + 16'(2 * row), low);
        cfg_read(ADDR_AGING + 16'(2 * row + 1), answer);
        if (low !== want || answer !== model.aging_high)
          fail($sformatf("aging row %0d after a read cut at offset %0d (phase %0d ps) reads 0x%08h_%08h, expected %s",
                         row, offset, phase_ps, answer, low, $sformatf("0x%08h_%08h", model.aging_high, want)));
        check_aging_row(row);
      end

      foreach (covered[offset, bin])
        if (!covered[offset][bin])
          fail($sformatf("offset %0d was not run in phase bin %0d", offset - 2, bin));
      $display("reset_handshake: reads whose request fell as their row was read, %0d performed and %0d dropped",
               performed, dropped);
    endtask

    // A CONTROL write of the other value whose request is first sampled at edge first of a register port reset
    // sampled low at edges 1 to length, and kept high until its cfg_ack. The write is acknowledged only after the
    // reset and then takes effect.
    task request_in_reset(int length, int first, output int ack_edges);
      logic [31:0] control = {31'b0, ~model.scrub_enable};
      int waited = 0;
      bit early = 1'b0;

      while (cfg_busy)
        @(posedge vif.cfg_clk);
      cfg_busy = 1'b1;
      cfg_wait_to_request();
      cfg_requester_reset();
      for (int edge_index = 1; edge_index <= length; edge_index++) begin
        if (edge_index == first) begin
          vif.cfg_req <= 1'b1;
          vif.cfg_write <= 1'b1;
          vif.cfg_addr <= ADDR_CONTROL;
          vif.cfg_wdata <= control;
        end
        @(posedge vif.cfg_clk);
        if (vif.cfg_ack !== 1'b0 && !early) begin
          early = 1'b1;
          fail($sformatf("cfg_ack rose in a register port reset of %0d edges for a request raised at its edge %0d",
                         length, first));
        end
      end
      cfg_requester_release();

      // the handshake goes on after the reset
      cfg_abandon = 1'b0;
      do begin
        @(posedge vif.cfg_clk);
        waited++;
      end while (vif.cfg_ack !== 1'b1 && waited < 1000);
      if (vif.cfg_ack !== 1'b1)
        fail($sformatf("no cfg_ack for a request raised in a register port reset of %0d edges at its edge %0d", length,
                       first));
      ack_edges = waited;
      vif.cfg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge vif.cfg_clk);
        waited++;
      end while (vif.cfg_ack !== 1'b0 && waited < 1000);
      if (vif.cfg_ack !== 1'b0)
        fail("cfg_ack stayed high after a request raised in a register port reset");
      vif.cfg_write <= 1'b0;
      vif.cfg_addr <= 16'($urandom);
      vif.cfg_wdata <= $urandom;
      cfg_busy = 1'b0;

      control_written(control, $sformatf("CONTROL written by a request raised at edge %0d of a register port reset of %0d edges",
                                         first, length));
    endtask

    task run_reset_handshake();
      key_t keys[$];
      int lengths[4] = '{1, 2, 3, 10};
      int row;
      int before_reset = 0;
      int after_sweep = 0;
      int read_kept = 0;
      int read_cleared = 0;

      // keys in one aging row, whose hits keep the row's clear waiting
      row = $urandom_range(31);
      for (int index = 0; index < 8; index++)
        keys.push_back(key_in_bucket(0, 16 * row + 2 * index));
      insert_all(keys);
      wait_quiet();

      // an AGING_LOW read stuck behind the clear of the read before it, abandoned by a register port reset
      for (int round = 0; round < 4; round++) begin
        int offsets[4] = '{40, 1, 3, 60};
        logic [31:0] low;
        logic [31:0] want;
        logic [31:0] control = 32'(round % 2);
        longint started;
        bit answered = 1'b0;

        // Every key hits first, so that a hit sampled while the read crosses sets no bit that the model left out.
        lookup_pool = keys;
        random_key_percent = 0;
        lookup_percent = 100;
        foreach (keys[index])
          lookup_script.push_back(keys[index]);
        cycles(30);
        want = model.aging_row(row);
        cfg_read(ADDR_AGING + 16'(2 * row), low);
        if (low !== want)
          fail($sformatf("aging row %0d read during hits gave 0x%08h, expected 0x%08h", row, low, want));
        void'(model.aging_read_low(row));
        started = cycle;
        fork
          begin
            logic [31:0] unused;
            cfg_read(ADDR_AGING + 16'(2 * row), unused);
            answered = cfg_acked;
          end
          begin
            repeat (offsets[round]) @(posedge vif.cfg_clk);
            cfg_reset(3);
          end
        join
        if (answered)
          fail("an AGING_LOW read was answered while the clear of the read before it waited for a cycle without hits");
        $display("reset_handshake round %0d: register port reset %0d cycles into the waiting AGING_LOW read", round,
                 cycle - started);

        // the first accesses after the reset, while the hits still hold the clear back
        cfg_write_word(ADDR_CONTROL, control);
        model.scrub_enable = control[0];
        cfg_expect(ADDR_CONTROL, control, "CONTROL written just after a register port reset");
        cfg_expect(ADDR_ID, ID_WORD, "ID read just after a register port reset");
        cycles(100);
        lookup_percent = 0;
        wait_quiet();

        // the abandoned read cleared nothing, so the hits after the first read are still there
        check_aging_row(row);
        check_aging_row(row);
      end

      // The hits stop around a register port reset, so that the clear before the waiting read is written and the
      // read takes its row near the moment its request falls. Whether the core side had acknowledged it by then
      // cannot be seen at the ports, so the row may be cleared or not, but it must be cleared if cfg_ack rose.
      // The model clears a row only when the read returns, after the hardware did, so the hits last long enough
      // for every key to hit again.
      for (int trial = 0; trial < 40; trial++) begin
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] kept;
        bit answered = 1'b0;

        lookup_pool = keys;
        random_key_percent = 0;
        lookup_percent = 100;
        cycles(30);
        cfg_read(ADDR_AGING + 16'(2 * row), low);
        void'(model.aging_read_low(row));
        fork
          begin
            logic [31:0] unused;
            cfg_read(ADDR_AGING + 16'(2 * row), unused);
            answered = cfg_acked;
          end
          begin
            repeat (30) @(posedge vif.cfg_clk);
            fork
              begin
                repeat (6) @(posedge vif.cfg_clk);
                cfg_reset(1 + trial % 3);

                // the core side may have acknowledged the abandoned read, so the accesses right after the reset
                // must not take that acknowledge
                cfg_write_word(ADDR_CONTROL, 32'(trial % 2));
              end
              begin
                cycles(16 + trial);
                lookup_percent = 0;
              end
            join
          end
        join
        model.scrub_enable = trial % 2;
        cfg_expect(ADDR_CONTROL, 32'(trial % 2), "CONTROL written just after a register port reset");
        wait_quiet();
        kept = model.aging_row(row);
        cfg_read(ADDR_AGING + 16'(2 * row), low);
        cfg_read(ADDR_AGING + 16'(2 * row + 1), high);
        if ({high, low} === kept && !answered)
          read_kept++;
        else if ({high, low} === 64'h0)
          read_cleared++;
        else
          fail($sformatf("aging row %0d after a read abandoned as its row was read: 0x%016h, expected 0x%016h%s", row,
                         {high, low}, kept, answered ? "" : " or zero"));
        void'(model.aging_read_low(row));
      end
      $display("reset_handshake: reads abandoned as their row was read left %0d rows kept and %0d cleared", read_kept,
               read_cleared);

      drop_as_row_arrives(keys, row);

      // an ID read abandoned by a short reset at every edge of its handshake, and a CONTROL read right after
      for (int trial = 0; trial < 16; trial++) begin
        logic [31:0] control = 32'(trial % 2);
        cfg_write_word(ADDR_CONTROL, control);
        model.scrub_enable = control[0];
        fork
          begin
            logic [31:0] unused;
            cfg_read(ADDR_ID, unused);
          end
          begin
            repeat (1 + trial / 2) @(posedge vif.cfg_clk);
            cfg_reset(1 + trial % 2);
          end
        join
        cfg_expect(ADDR_CONTROL, control, "CONTROL read just after a register port reset");
      end

      // a CONTROL write raised in a register port reset, from each of its edges
      begin
        int ack_edges;
        int earliest = 1000;
        int latest = 0;
        foreach (lengths[index])
          for (int first = 1; first <= lengths[index]; first++) begin
            request_in_reset(lengths[index], first, ack_edges);
            earliest = ack_edges < earliest ? ack_edges : earliest;
            latest = ack_edges > latest ? ack_edges : latest;
          end
        $display("reset_handshake: writes raised in a register port reset, cfg_ack first seen %0d to %0d edges after it",
                 earliest, latest);
      end

      // a core reset at offsets around the acknowledge of a CONTROL write whose request stays high past the sweep;
      // an access acknowledged before the reset stays done, one that was not is performed after the sweep
      for (int trial = 0; trial < 12; trial++) begin
        longint ack_cycle;
        longint released;
        logic [31:0] unused;
        logic [31:0] want;
        fork
          held_access(1'b1, ADDR_CONTROL, 32'h0, 150, ack_cycle, unused);
          begin
            @(posedge vif.clk);
            while (vif.cfg_req !== 1'b1)
              @(posedge vif.clk);
            cycles(3 * trial);
            core_reset(2 + trial % 3);
            released = cycle;
          end
        join
        wait_sweep();
        if (ack_cycle >= 0 && ack_cycle < released + SWEEP_CYCLES) begin
          want = 32'h1;
          before_reset++;
        end else begin
          want = 32'h0;
          after_sweep++;
        end
        cfg_expect(ADDR_CONTROL, want, $sformatf("CONTROL after a core reset %0d cycles into its write", 3 * trial));
        model.scrub_enable = want[0];
      end
      $display("reset_handshake: %0d writes acknowledged before the core reset, %0d performed after the sweep",
               before_reset, after_sweep);

      // an access from the first cycle after a core reset, and lookups and hits around it
      lookup_pool = keys;
      lookup_percent = 50;
      core_reset(4);
      cfg_write_word(ADDR_CONTROL, 32'h0);
      model.scrub_enable = 0;
      if (cfg_ack_cycle < reset_high_edge + SWEEP_CYCLES)
        fail("a write made just after a core reset was acknowledged inside the sweep");
      cfg_expect(ADDR_CONTROL, 32'h0, "CONTROL written in the first cycle after a core reset");
      lookup_percent = 0;
      insert_all(keys);
      lookup_all(keys);
      wait_quiet();
      check_aging_row(row);
      check_status_register();
    endtask

    // stale copies behind uncorrectable places

    task run_stale_copy();
      set_scrub(1'b0);
      for (int round = 0; round < 2; round++) begin
        key_t key;
        key_t filler;
        place_t place;
        logic [127:0] mask = double_bit(45, 3);
        int unsigned applied_before;

        // the key in slot 1 of its way 0 bucket, with slot 0 free
        do
          key = random_key();
        while (!buckets_empty(key));
        filler = key_in_bucket(0, bucket_of(key, 0));
        do_update(OP_INSERT, filler);
        do_update(OP_INSERT, key, 15'h1111);
        do_update(OP_DELETE, filler);
        wait_quiet();
        if (!model.find_in_table(key, place) || place.way != 0 || place.slot != 1)
          fail("the key did not land in slot 1 of its way 0 bucket");

        // a key bit and a result bit flip, then an insert with a new result or a delete
        plant_upset(key, mask);
        lookup_all('{key});
        if (round == 0)
          do_update(OP_INSERT, key, 15'h2222);
        else
          do_update(OP_DELETE, key);
        wait_quiet();
        check_log();
        check_counters();

        // the key bit flips back, which only a row left in place can take
        applied_before = kura_upset_pkg::applied;
        kura_upset_pkg::key = corrupted(key, mask);
        kura_upset_pkg::mask = single_bit(45);
        kura_upset_pkg::pending = 1;
        cycles(20);
        kura_upset_pkg::pending = 0;
        if (kura_upset_pkg::applied != applied_before)
          fail($sformatf("round %0d: the uncorrectable copy of key 0x%026h was left in place and reads correctly again",
                         round, key));

        // a scrub pass over the key's bucket, then lookups and a delete
        set_scrub(1'b1);
        settle_scrub();
        set_scrub(1'b0);
        lookup_all('{key});
        if (round == 0) begin
          do_update(OP_DELETE, key);
          lookup_all('{key});
        end
        wait_quiet();
        check_log();
        check_counters();
        check_aging_keys('{key});
      end

      // the insert writes its own uncorrectable place and empties the other one in its bucket
      begin
        key_list_t members = empty_family(2);
        insert_all(members, 16'h0100);
        plant_upset(members[0], double_bit(20, 21));
        plant_upset(members[1], double_bit(30, 31));
        lookup_all(members);
        do_update(OP_INSERT, members[0], 15'h0333);
        if (statuses[$][25:23] != CODE_INSERTED)
          fail($sformatf("insert over its own uncorrectable place gave status 0x%08h", statuses[$]));
        lookup_all(members);
        wait_quiet();
        check_log();
        check_counters();
        check_aging_keys(members);
        do_update(OP_DELETE, members[0]);
        lookup_all(members);
        wait_quiet();
        check_log();
      end

      // Every log entry in use, each with one corrected slot in way 0, then an uncorrectable slot beside the first
      // one and another that the full log drops. The deletes that follow empty the places one by one, so every
      // entry index must follow its own entry writes and no other.
      begin
        key_t keys[$];
        key_t beside;
        key_t lost;
        free_log();
        while (keys.size() < LOG_ENTRIES) begin
          key_t key = random_key();
          bit fresh = buckets_empty(key);
          foreach (keys[index])
            fresh &= bucket_of(keys[index], 0) != bucket_of(key, 0);
          if (fresh)
            keys.push_back(key);
        end
        insert_all(keys);
        foreach (keys[index])
          plant_upset(keys[index], single_bit(16 + 6 * index));
        lookup_all(keys);
        wait_quiet();
        check_log();

        beside = key_in_bucket(0, bucket_of(keys[0], 0));
        do
          lost = random_key();
        while (!buckets_empty(lost));
        do_update(OP_INSERT, beside);
        do_update(OP_INSERT, lost);
        plant_upset(beside, double_bit(60, 61));
        plant_upset(lost, double_bit(62, 63));
        lookup_all('{beside, lost});
        wait_quiet();
        check_log();
        check_counters();

        foreach (keys[index]) begin
          do_update(OP_DELETE, keys[index]);
          if (index % 4 == 3) begin
            wait_quiet();
            check_log();
          end
        end
        do_update(OP_DELETE, beside);
        do_update(OP_DELETE, lost);
        lookup_all('{beside, lost});
        wait_quiet();
        check_log();
        check_counters();
      end
    endtask

    // aging by key

    task expect_age(key_t key, logic [2:0] code, bit used, string what);
      do_update(OP_AGE, key);
      if (statuses[$][25:23] != code || statuses[$][2] != used)
        fail($sformatf("age of %s: status 0x%08h (code %0d used %0d), expected code %0d used %0d", what, statuses[$],
                       statuses[$][25:23], statuses[$][2], code, used));
    endtask

    task hit_only(key_t key, int length);
      lookup_pool = '{key};
      random_key_percent = 0;
      lookup_percent = 60;
      cycles(length);
      lookup_percent = 0;
      wait_quiet();
    endtask

    function bit same_place(place_t first, place_t second);
      return first.way == second.way && first.bucket == second.bucket && first.slot == second.slot;
    endfunction

    task run_age();
      key_t moving;
      key_t inserted;
      key_list_t members;
      key_t fillers[$];
      key_list_t moved;
      place_t from;
      place_t to;
      place_t landed;
      int row_from;
      int row_to;
      int first_slot = model.victim_slot;

      // the moving key in its way 0 bucket at the victim slot, with every bucket of the inserted key full
      do begin
        members = empty_family(16);
        moving = key_in_bucket(0, bucket_of(members[0], 0));
      end while (!buckets_empty(moving, 4'b1110) || !ways_apart(moving, members[0]));
      inserted = members[0];
      for (int index = 1; index <= first_slot; index++)
        fillers.push_back(members[index]);
      insert_all(fillers);
      do_update(OP_INSERT, moving, 15'h0a0a);
      insert_all(members[first_slot + 1:15]);
      wait_quiet();
      void'(model.find_in_table(moving, from));
      moved = keys_moved_by(OP_INSERT, inserted);
      if (moved.size() != 1 || moved[0] != moving || from.way != 0 || from.slot != first_slot)
        fail($sformatf("the chain of the inserted key moves %0d keys, not the key at way 0 slot %0d", moved.size(),
                       first_slot));

      // one move: the inserted key takes the place and the moved key goes to a free place of its own
      do_update(OP_INSERT, inserted, 15'h0b0b);
      wait_quiet();
      void'(model.find_in_table(moving, to));
      void'(model.find_in_table(inserted, landed));
      if (statuses[$][7:4] != 1 || !same_place(landed, from) || same_place(to, from))
        fail($sformatf("the insert made %0d moves and left the inserted key at way %0d slot %0d", statuses[$][7:4],
                       landed.way, landed.slot));
      row_from = kura_ref_model::aging_row_of(from.way, from.bucket);
      row_to = kura_ref_model::aging_row_of(to.way, to.bucket);

      // the writes of the move set both bits, which the AGING_LOW reads return and clear
      check_aging_row(row_from);
      check_aging_row(row_to);

      // hits on the moved key alone: its bit follows it, the inserted key's stays clear, and each bit is read once
      hit_only(moving, 200);
      expect_age(moving, CODE_FOUND, 1'b1, "the moved key after hits");
      expect_age(inserted, CODE_FOUND, 1'b0, "the key in its old place without hits");
      expect_age(moving, CODE_FOUND, 1'b0, "the moved key again");
      check_aging_row(row_from);
      check_aging_row(row_to);

      // an AGING_LOW read first takes the bit, so the age request after it finds none
      hit_only(moving, 100);
      check_aging_row(row_to);
      expect_age(moving, CODE_FOUND, 1'b0, "the moved key after an AGING_LOW read of its row");

      // an age request first takes the bit, and hits after its read are kept for the next read
      hit_only(moving, 100);
      expect_age(moving, CODE_FOUND, 1'b1, "the moved key after new hits");
      check_aging_row(row_to);
      lookup_pool = '{moving};
      lookup_percent = 60;
      cycles(50);
      do_update(OP_AGE, moving);
      cycles(100);
      lookup_percent = 0;
      wait_quiet();
      if (statuses[$][25:23] != CODE_FOUND || statuses[$][2] != 1'b1)
        fail($sformatf("age of a key hit before and during the request: status 0x%08h", statuses[$]));
      check_aging_row(row_to);
      check_aging_row(row_from);

      // a key in the stash counts as used, and absent keys are not found
      begin
        key_list_t chain = empty_family(17);
        insert_all(chain);
        for (int index = 0; index < STASH_ENTRIES; index++)
          if (model.stash_used[index])
            expect_age(model.stash_key[index], CODE_FOUND, 1'b1, "a key in the stash");
        if (model.stash_count() == 0)
          fail("the chain left no key in the stash");
        check_status_register();
      end
      expect_age(random_key(), CODE_NOT_FOUND, 1'b0, "an absent key");
      do_update(OP_DELETE, moving);
      expect_age(moving, CODE_NOT_FOUND, 1'b0, "a deleted key");
      check_aging_row(row_to);
      check_aging_keys('{inserted});
    endtask

    function void report_statuses();
      int codes[8];
      int moved = 0;
      int stashed = 0;
      int lookups_checked = 0;
      foreach (statuses[index]) begin
        codes[statuses[index][25:23]]++;
        moved += statuses[index][25:23] == CODE_INSERTED && statuses[index][7:4] != 0;
        stashed += statuses[index][3];
      end
      $display("statuses: %0d inserted (%0d with moves), %0d updated, %0d deleted, %0d not found, %0d found, %0d table full, %0d bad operation, %0d with the stash bit",
               codes[CODE_INSERTED], moved, codes[CODE_UPDATED], codes[CODE_DELETED], codes[CODE_NOT_FOUND],
               codes[CODE_FOUND], codes[CODE_TABLE_FULL], codes[CODE_BAD_OPERATION], stashed);
      $display("lookups: %0d results checked, %0d against more than one state, %0d with result_error, %0d hits",
               results_checked, results_widened, results_error, results_hit);
    endfunction

    task run();
      int watchdog_us = 200;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog_us=%d", watchdog_us));
      void'($urandom(seed));
      full_basis = null_basis(4'b1111);
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: run %s did not end within %0d us", test_name, watchdog_us));
          $finish;
        end
      join_none

      // both resets last long enough for their synchronizers to act, which takes several cfg_clk edges
      vif.rst_n = 1'b0;
      vif.cfg_rst_n = 1'b0;
      cycles(8);
      repeat (SYNC_SLACK + 2) @(posedge vif.cfg_clk);
      cfg_requester_release();
      @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      wait_sweep();

      case (test_name)
        "workload": run_workload();
        "table": run_table();
        "chain": run_chain();
        "full": run_full();
        "scrub": run_scrub();
        "log": run_log();
        // the bench may hold twelve runs, so three of them go on with the later review cases
        "aging": begin
          run_aging();
          wait_quiet();
          run_age();
        end
        "upset": run_upset();
        "reset_core": begin
          run_reset_core();
          wait_quiet();
          run_reset_handshake();
        end
        "reset_cfg": run_reset_cfg();
        "registers": run_registers();
        "restore": begin
          check_restored_entry();
          wait_quiet();
          run_stale_copy();
        end
        "reset_handshake": run_reset_handshake();
        "stale_copy": run_stale_copy();
        "age": run_age();
        default: fail($sformatf("unknown run %s", test_name));
      endcase

      wait_quiet();
      if (expected.size() != 0 || unresolved.size() != 0)
        fail($sformatf("%0d results and %0d checks still open at the end", expected.size(), unresolved.size()));
      $display("run %s: %0d cycles, %0d requests completed", test_name, cycle, statuses.size());
      report_statuses();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

  endclass

endpackage
