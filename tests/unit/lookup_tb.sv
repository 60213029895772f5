module lookup_tb;
  import srl_pkg::*;

  localparam int NUM_BANKS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        head_valid = 1'b0;
  logic        head_ready;
  logic [63:0] head_data = '0;
  logic        task_out_valid;
  logic        task_out_ready = 1'b1;
  logic [11:0] task_out_id;
  logic [12:0] task_out_base;
  logic [6:0]  task_out_entry;
  logic        task_out_error;
  logic        task_free_valid = 1'b0;
  logic [6:0]  task_free_entry = '0;
  logic        load_valid;
  logic        load_ready = 1'b0;
  logic [6:0]  load_entry;
  logic [23:0] load_program_ptr;
  logic [23:0] load_state_ptr;
  logic [7:0]  load_base_granule;
  logic [3:0]  load_granules_m1;
  logic        done_valid = 1'b0;
  logic [6:0]  done_entry = '0;
  logic        done_error = 1'b0;
  logic        invalidate = 1'b0;
  logic [6:0]  entry_select = '0;
  logic [31:0] entry_info;
  logic        ev_hit;
  logic        ev_miss;
  logic        ev_issue;
  logic        ev_free;
  logic        ev_stray_free;
  logic        ev_stall;
  logic [8:0]  granules_used;
  logic [4:0]  wait_fill;

  srl_lookup #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .head_valid       (head_valid),
    .head_ready       (head_ready),
    .head_data        (head_data),
    .task_out_valid   (task_out_valid),
    .task_out_ready   (task_out_ready),
    .task_out_id      (task_out_id),
    .task_out_base    (task_out_base),
    .task_out_entry   (task_out_entry),
    .task_out_error   (task_out_error),
    .task_free_valid  (task_free_valid),
    .task_free_entry  (task_free_entry),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_entry       (load_entry),
    .load_program_ptr (load_program_ptr),
    .load_state_ptr   (load_state_ptr),
    .load_base_granule(load_base_granule),
    .load_granules_m1 (load_granules_m1),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_error       (done_error),
    .invalidate       (invalidate),
    .entry_select     (entry_select),
    .entry_info       (entry_info),
    .ev_hit           (ev_hit),
    .ev_miss          (ev_miss),
    .ev_issue         (ev_issue),
    .ev_free          (ev_free),
    .ev_stray_free    (ev_stray_free),
    .ev_stall         (ev_stall),
    .granules_used    (granules_used),
    .wait_fill        (wait_fill)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // task source
  logic [63:0] head_queue [$];
  logic [23:0] task_state [4096];
  logic        task_pending [4096];
  int          next_id = 0;
  int          submitted = 0;
  int          issued = 0;

  function automatic logic [63:0] task_word(int id, logic [23:0] state_ptr, logic [3:0] granules_m1);
    return {12'(id), granules_m1, 24'(state_ptr ^ 24'h5a5a5a), state_ptr};
  endfunction

  task automatic submit(logic [23:0] state_ptr, logic [3:0] granules_m1);
    int id;
    id = next_id % 4096;
    next_id++;
    if (task_pending[id]) begin
      fail($sformatf("task id %0d reused while pending", id));
    end
    task_pending[id] = 1'b1;
    task_state[id] = state_ptr;
    head_queue.push_back(task_word(id, state_ptr, granules_m1));
    submitted++;
  endtask

  always @(negedge clk) begin
    head_valid <= head_queue.size() > 0;
    head_data <= head_queue.size() > 0 ? head_queue[0] : '0;
  end

  always @(posedge clk) begin
    if (head_valid && head_ready) begin
      void'(head_queue.pop_front());
    end
  end

  // load engine: one load at a time, eight requests queued
  typedef struct {
    logic [6:0]  entry;
    logic [23:0] state_ptr;
    logic [7:0]  base;
    logic [3:0]  granules_m1;
  } load_t;

  load_t       load_queue [$];
  int          dma_latency = 20;
  int          dma_timer = 0;
  logic [23:0] failing_state [$];
  int          loads_of [logic [23:0]];
  int          load_requests = 0;

  always @(negedge clk) begin
    load_ready <= !rst && load_queue.size() < 8;
  end

  always @(posedge clk) begin
    if (load_valid && load_ready) begin
      load_t request;
      request.entry = load_entry;
      request.state_ptr = load_state_ptr;
      request.base = load_base_granule;
      request.granules_m1 = load_granules_m1;
      load_queue.push_back(request);
      on_load_request(request);
    end
  end

  always @(negedge clk) begin
    done_valid <= 1'b0;
    if (load_queue.size() > 0) begin
      if (dma_timer >= dma_latency) begin
        logic failing;
        failing = 1'b0;
        foreach (failing_state[i]) begin
          if (failing_state[i] == load_queue[0].state_ptr) begin
            failing = 1'b1;
          end
        end
        done_valid <= 1'b1;
        done_entry <= load_queue[0].entry;
        done_error <= failing;
        on_load_done(load_queue[0].entry, failing);
        void'(load_queue.pop_front());
        dma_timer = 0;
      end else begin
        dma_timer++;
      end
    end
  end

  // entry model
  logic [23:0] entry_state_ptr [ENTRIES];
  logic [7:0]  entry_base [ENTRIES];
  logic [3:0]  entry_granules_m1 [ENTRIES];
  logic        entry_allocated [ENTRIES];
  logic        entry_loaded [ENTRIES];
  logic        entry_failed [ENTRIES];
  logic        entry_dead [ENTRIES];
  int          outstanding [ENTRIES];

  function automatic logic overlaps(logic [7:0] base_a, logic [3:0] size_a, logic [7:0] base_b, logic [3:0] size_b);
    return int'(base_a) <= int'(base_b) + int'(size_b) && int'(base_b) <= int'(base_a) + int'(size_a);
  endfunction

  function automatic void on_load_request(load_t request);
    load_requests++;
    if (loads_of.exists(request.state_ptr)) begin
      loads_of[request.state_ptr]++;
    end else begin
      loads_of[request.state_ptr] = 1;
    end
    if (int'(request.base) + int'(request.granules_m1) >= NUM_BANKS * 16) begin
      fail($sformatf("extent %0d+%0d beyond the store", request.base, request.granules_m1));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (e != int'(request.entry) && entry_allocated[e] && !entry_dead[e]
          && overlaps(entry_base[e], entry_granules_m1[e], request.base, request.granules_m1)) begin
        if (outstanding[e] != 0 || !entry_loaded[e]) begin
          fail($sformatf("entry %0d extent reused while entry %0d is live (count %0d)", request.entry, e, outstanding[e]));
        end
        entry_dead[e] = 1'b1;
      end
    end
    if (entry_allocated[request.entry] && outstanding[request.entry] != 0) begin
      fail($sformatf("entry %0d reloaded with count %0d", request.entry, outstanding[request.entry]));
    end
    entry_state_ptr[request.entry] = request.state_ptr;
    entry_base[request.entry] = request.base;
    entry_granules_m1[request.entry] = request.granules_m1;
    entry_allocated[request.entry] = 1'b1;
    entry_loaded[request.entry] = 1'b0;
    entry_failed[request.entry] = 1'b0;
    entry_dead[request.entry] = 1'b0;
  endfunction

  function automatic void on_load_done(logic [6:0] entry, logic failing);
    entry_loaded[entry] = 1'b1;
    entry_failed[entry] = failing;
  endfunction

  // issue checker and free source
  int          free_delay = 3;
  logic        auto_free = 1'b1;
  int          free_due [$];
  logic [6:0]  free_entries [$];
  logic [6:0]  stray_queue [$];
  int          issue_cycles [$];
  int          errors_issued = 0;

  always @(posedge clk) begin
    if (task_out_valid && task_out_ready) begin
      int id;
      id = int'(task_out_id);
      issued++;
      issue_cycles.push_back(cycle);
      if (!task_pending[id]) begin
        fail($sformatf("task %0d issued but not pending", id));
      end
      task_pending[id] = 1'b0;
      if (!entry_allocated[task_out_entry] || entry_dead[task_out_entry]) begin
        fail($sformatf("task %0d issued on dead entry %0d", id, task_out_entry));
      end
      if (entry_state_ptr[task_out_entry] != task_state[id]) begin
        fail($sformatf("task %0d state %h issued on entry %0d of state %h", id, task_state[id], task_out_entry, entry_state_ptr[task_out_entry]));
      end
      if (task_out_base != {entry_base[task_out_entry], 5'b0}) begin
        fail($sformatf("task %0d base %0d, entry base %0d", id, task_out_base, {entry_base[task_out_entry], 5'b0}));
      end
      if (!entry_loaded[task_out_entry]) begin
        fail($sformatf("task %0d issued before its load ended", id));
      end
      if (task_out_error != entry_failed[task_out_entry]) begin
        fail($sformatf("task %0d error %0d, load failed %0d", id, task_out_error, entry_failed[task_out_entry]));
      end
      if (task_out_error) begin
        errors_issued++;
      end
      outstanding[task_out_entry]++;
      if (auto_free) begin
        free_due.push_back(cycle + free_delay);
        free_entries.push_back(task_out_entry);
      end
    end
  end

  always @(negedge clk) begin
    task_free_valid <= 1'b0;
    if (stray_queue.size() > 0) begin
      task_free_valid <= 1'b1;
      task_free_entry <= stray_queue.pop_front();
    end else if (free_due.size() > 0 && free_due[0] <= cycle) begin
      task_free_valid <= 1'b1;
      task_free_entry <= free_entries[0];
      outstanding[free_entries[0]]--;
      void'(free_due.pop_front());
      void'(free_entries.pop_front());
    end
  end

  // event totals
  int hits = 0;
  int misses = 0;
  int strays = 0;
  int frees = 0;

  always @(posedge clk) begin
    hits += int'(ev_hit);
    misses += int'(ev_miss);
    strays += int'(ev_stray_free);
    frees += int'(ev_free);
  end

  // common tasks
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain(string name, int limit);
    int waited;
    waited = 0;
    while ((head_queue.size() > 0 || issued != submitted || free_due.size() > 0 || load_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not drained, %0d of %0d issued", name, issued, submitted));
    end
    step(40);
  endtask

  // every count and the granule total against the model
  task automatic check_entries(string name);
    int total;
    total = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      @(negedge clk);
      entry_select = 7'(e);
      step(6);
      if (int'(entry_info[7:0]) != outstanding[e]) begin
        fail($sformatf("%s: entry %0d count %0d, expected %0d", name, e, entry_info[7:0], outstanding[e]));
      end
      if (entry_info[9:8] != 2'(ENTRY_FREE)) begin
        total += int'(entry_info[27:24]) + 1;
      end
    end
    if (int'(granules_used) != total) begin
      fail($sformatf("%s: granules in use %0d, extents hold %0d", name, granules_used, total));
    end
  endtask

  // frees for every task still counted
  task automatic free_all();
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < outstanding[e]; k++) begin
        free_due.push_back(cycle);
        free_entries.push_back(7'(e));
      end
    end
  endtask

  // invalidate everything and wait for every granule to return
  task automatic clear_table();
    @(negedge clk);
    invalidate = 1'b1;
    @(negedge clk);
    invalidate = 1'b0;
    step(300);
    if (granules_used != 0) fail($sformatf("invalidate: %0d granules still in use", granules_used));
  endtask

  function automatic logic [23:0] state_in_set(int set, int index);
    return {19'(index * 7 + 3), 5'(set)};
  endfunction

  int expected_loads;
  int start_cycle;
  int start_issued;

  initial begin
    foreach (task_pending[i]) task_pending[i] = 1'b0;
    foreach (entry_allocated[i]) begin
      entry_allocated[i] = 1'b0;
      entry_loaded[i] = 1'b0;
      entry_failed[i] = 1'b0;
      entry_dead[i] = 1'b0;
      outstanding[i] = 0;
    end

    step(4);
    @(negedge clk);
    rst = 1'b0;
    step(30);

    // miss, load, then sustained hits at one per cycle
    submit(24'h000101, 4'd1);
    drain("first miss", 500);
    if (loads_of[24'h000101] != 1) fail("first miss: expected one load");
    free_delay = 6;
    for (int i = 0; i < 300; i++) begin
      submit(24'h000101, 4'd1);
    end
    start_issued = issued;
    drain("sustained hits", 2000);
    begin
      int first;
      int last;
      real rate;
      first = issue_cycles[start_issued];
      last = issue_cycles[issue_cycles.size() - 1];
      rate = real'(issued - start_issued) / real'(last - first + 1);
      $display("RESULT hit_issue_rate %0.3f (%0d tasks in %0d cycles)", rate, issued - start_issued, last - first + 1);
      if (rate < 1.0) fail("sustained hits below one per cycle");
    end
    check_entries("sustained hits");

    // a count at 255 holds the next hit until a free
    begin
      logic [6:0] entry;
      auto_free = 1'b0;
      for (int i = 0; i < 256; i++) begin
        submit(24'h000101, 4'd1);
      end
      step(400);
      if (issued != submitted - 1) fail($sformatf("count limit: %0d of %0d issued", issued, submitted));
      entry = 7'(0);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_allocated[e] && entry_state_ptr[e] == 24'h000101) entry = 7'(e);
      end
      if (outstanding[entry] != 255) fail($sformatf("count limit: count %0d", outstanding[entry]));
      free_due.push_back(cycle);
      free_entries.push_back(entry);
      step(10);
      if (issued != submitted) fail("count limit: the held hit did not issue after a free");
      auto_free = 1'b1;
      free_all();
      drain("count limit", 1000);
    end
    check_entries("count limit");

    // three same-state tasks back to back in a new set: one load
    submit(state_in_set(2, 1), 4'd0);
    submit(state_in_set(2, 1), 4'd0);
    submit(state_in_set(2, 1), 4'd0);
    drain("same state back to back", 500);
    if (loads_of[state_in_set(2, 1)] != 1) fail("same state back to back: expected one load");

    // new states of one set back to back, the second behind the written way
    submit(state_in_set(3, 1), 4'd2);
    submit(state_in_set(3, 2), 4'd2);
    submit(state_in_set(3, 1), 4'd2);
    submit(state_in_set(3, 3), 4'd2);
    submit(state_in_set(3, 2), 4'd2);
    drain("same set back to back", 800);
    for (int i = 1; i <= 3; i++) begin
      if (loads_of[state_in_set(3, i)] != 1) fail($sformatf("same set back to back: state %0d loads %0d", i, loads_of[state_in_set(3, i)]));
    end

    // a full set held busy, then a new state whose only victim is the way just written
    auto_free = 1'b0;
    for (int i = 10; i < 13; i++) begin
      submit(state_in_set(4, i), 4'd0);
    end
    drain("busy set", 800);
    submit(state_in_set(4, 20), 4'd0);
    submit(state_in_set(4, 21), 4'd0);
    step(120);
    if (issued != submitted - 1) fail("busy set: the second new state must wait for a victim");
    auto_free = 1'b1;
    free_all();
    drain("busy set release", 800);
    if (loads_of[state_in_set(4, 21)] != 1) fail("busy set: second new state not loaded once");
    check_entries("busy set");

    // a loading entry whose count a bad free took to zero is still no victim
    begin
      logic [6:0] entry;
      auto_free = 1'b0;
      for (int i = 1; i <= 3; i++) begin
        submit(state_in_set(11, i), 4'd0);
      end
      drain("loading victim setup", 500);
      dma_latency = 100;
      submit(state_in_set(11, 4), 4'd0);
      step(30);
      entry = 7'(0);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_allocated[e] && entry_state_ptr[e] == state_in_set(11, 4)) entry = 7'(e);
      end
      stray_queue.push_back(entry);
      outstanding[entry]--;
      submit(state_in_set(11, 5), 4'd0);
      step(40);
      if (issued != submitted - 2) fail("loading victim: the new state must wait for a victim");
      dma_latency = 20;
      while (issued != submitted - 1) step(1);
      auto_free = 1'b1;
      free_all();
      drain("loading victim", 1000);
      if (loads_of[state_in_set(11, 5)] != 1) fail("loading victim: new state not loaded once");
    end
    check_entries("loading victim");

    // hit on a loading entry around the end of its load
    for (int offset = -4; offset <= 4; offset++) begin
      logic [23:0] state_ptr;
      state_ptr = state_in_set(5 + offset + 4, 30);
      submit(state_ptr, 4'd0);
      step(dma_latency + 3 + offset);
      submit(state_ptr, 4'd0);
      submit(state_ptr, 4'd0);
      drain($sformatf("hit at load end %0d", offset), 500);
      if (loads_of[state_ptr] != 1) fail($sformatf("hit at load end %0d: loads %0d", offset, loads_of[state_ptr]));
    end
    check_entries("hit at load end");

    // failed load with tasks waiting, then a miss in the same set
    failing_state.push_back(state_in_set(20, 1));
    begin
      int before_errors;
      before_errors = errors_issued;
      auto_free = 1'b0;
      submit(state_in_set(20, 1), 4'd3);
      submit(state_in_set(20, 1), 4'd3);
      submit(state_in_set(20, 1), 4'd3);
      submit(state_in_set(20, 1), 4'd3);
      drain("failed load", 500);
      if (errors_issued - before_errors != 4) fail($sformatf("failed load: %0d tasks with error", errors_issued - before_errors));
      failing_state.delete();
      submit(state_in_set(20, 1), 4'd3);
      drain("failed entry still counted", 500);
      if (loads_of[state_in_set(20, 1)] != 2) fail("failed load: a failed entry must not hit");
      auto_free = 1'b1;
      free_all();
      drain("failed load release", 500);
      submit(state_in_set(20, 2), 4'd3);
      submit(state_in_set(20, 1), 4'd3);
      drain("after failed load", 500);
    end
    check_entries("failed load");

    // stray free meeting a hit on an idle entry
    begin
      logic [6:0] entry;
      int strays_before;
      int frees_before;
      submit(state_in_set(6, 1), 4'd0);
      drain("stray setup", 500);
      entry = 7'(0);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_allocated[e] && entry_state_ptr[e] == state_in_set(6, 1)) entry = 7'(e);
      end
      for (int lag = 0; lag < 5; lag++) begin
        strays_before = strays;
        frees_before = frees;
        auto_free = 1'b0;
        @(negedge clk);
        submit(state_in_set(6, 1), 4'd0);
        step(lag);
        stray_queue.push_back(entry);
        drain("stray free", 300);
        step(4);
        if (strays + frees - strays_before - frees_before != 1) fail("stray free: the free was not counted");
        $display("stray free lag %0d: taken %0d", lag, frees - frees_before);
        outstanding[entry] = outstanding[entry] - (frees - frees_before);
        if (outstanding[entry] > 0) begin
          free_due.push_back(cycle);
          free_entries.push_back(entry);
        end
        auto_free = 1'b1;
        drain("stray free release", 300);
      end
    end
    check_entries("stray free");

    // a release reads the tag RAM while a task waits in L1 for a full output
    begin
      logic [6:0] failed_entry;
      failing_state.push_back(state_in_set(13, 1));
      auto_free = 1'b0;
      submit(state_in_set(13, 1), 4'd0);
      submit(state_in_set(12, 2), 4'd0);
      submit(state_in_set(14, 2), 4'd0);
      drain("release under stall setup", 500);
      failing_state.delete();
      failed_entry = 7'(0);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_allocated[e] && entry_state_ptr[e] == state_in_set(13, 1)) failed_entry = 7'(e);
      end
      @(negedge clk);
      task_out_ready = 1'b0;
      for (int i = 0; i < 4; i++) begin
        submit(state_in_set(12, 2), 4'd0);
      end
      step(10);
      free_due.push_back(cycle);
      free_entries.push_back(failed_entry);
      step(20);
      @(negedge clk);
      task_out_ready = 1'b1;
      auto_free = 1'b1;
      drain("release under stall", 500);
      free_all();
      drain("release under stall release", 500);
      if (loads_of[state_in_set(12, 2)] != 1) fail("release under stall: the waiting task read another set");
    end
    check_entries("release under stall");

    // entry information while the selected entry is written
    for (int lag = -3; lag <= 8; lag++) begin
      logic [23:0] state_ptr;
      int set;
      set = 21 + (lag + 3) % 8;
      state_ptr = state_in_set(set, 90 + lag + 3);
      clear_table();
      @(negedge clk);
      entry_select = lag < 0 ? 7'(set * 4) : 7'(0);
      step(lag < 0 ? 8 : 0);
      submit(state_ptr, 4'd5);
      step(lag < 0 ? 0 : lag);
      @(negedge clk);
      entry_select = 7'(set * 4);
      drain("entry information", 500);
      step(8);
      if (entry_info[23:16] != entry_base[set * 4] || entry_info[27:24] != entry_granules_m1[set * 4]) begin
        fail($sformatf("entry information lag %0d: base %0d size %0d, expected %0d %0d", lag,
                       entry_info[23:16], entry_info[27:24], entry_base[set * 4], entry_granules_m1[set * 4]));
      end
    end

    // a failed entry that reaches count zero as a miss in its set takes it as victim
    for (int lag = 0; lag < 8; lag++) begin
      logic [6:0] failed_entry;
      clear_table();
      auto_free = 1'b0;
      failing_state.push_back(state_in_set(3, 100));
      for (int i = 100; i < 104; i++) begin
        submit(state_in_set(3, i), 4'd1);
      end
      drain("failed victim setup", 500);
      failing_state.delete();
      failed_entry = 7'(0);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_allocated[e] && entry_state_ptr[e] == state_in_set(3, 100)) failed_entry = 7'(e);
      end
      @(negedge clk);
      free_due.push_back(cycle + 4);
      free_entries.push_back(failed_entry);
      step(lag);
      submit(state_in_set(3, 104), 4'd1);
      drain($sformatf("failed victim %0d", lag), 500);
      check_entries($sformatf("failed victim %0d", lag));
      auto_free = 1'b1;
      free_all();
      drain("failed victim release", 500);
    end

    // invalidate: old entries stop hitting and return their granules at count zero
    begin
      logic [23:0] state_ptr;
      state_ptr = state_in_set(7, 1);
      submit(state_ptr, 4'd4);
      drain("invalidate setup", 500);
      auto_free = 1'b0;
      submit(state_ptr, 4'd4);
      drain("invalidate hit", 500);
      @(negedge clk);
      invalidate = 1'b1;
      @(negedge clk);
      invalidate = 1'b0;
      submit(state_ptr, 4'd4);
      auto_free = 1'b1;
      drain("invalidate miss", 500);
      if (loads_of[state_ptr] != 2) fail($sformatf("invalidate: loads %0d, expected 2", loads_of[state_ptr]));
      free_all();
      drain("invalidate release", 500);
    end
    check_entries("invalidate");
    clear_table();

    // seventeen states of sixteen granules in a cycle: every miss reclaims
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 17; s++) begin
        submit(state_in_set(s + 8, 40), 4'd15);
      end
    end
    drain("seventeen states", 20000);
    check_entries("seventeen states");

    // the least recently used idle entry is reclaimed, and a hit counts as a use
    begin
      int entry_of [17];
      clear_table();
      for (int s = 0; s < 16; s++) begin
        submit(state_in_set(s + 8, 80), 4'd15);
        drain("recency setup", 500);
      end
      submit(state_in_set(8, 80), 4'd15);
      drain("recency hit", 500);
      for (int s = 0; s < 16; s++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_allocated[e] && !entry_dead[e] && entry_state_ptr[e] == state_in_set(s + 8, 80)) entry_of[s] = e;
        end
      end
      submit(state_in_set(30, 81), 4'd15);
      drain("recency reclaim", 2000);
      for (int s = 0; s < 16; s++) begin
        if (entry_dead[entry_of[s]] != (s == 1)) fail($sformatf("recency: state %0d reclaimed %0d", s, entry_dead[entry_of[s]]));
      end
    end

    // the least recently used way of a full set is the victim
    begin
      logic [6:0] victim;
      clear_table();
      for (int i = 0; i < 4; i++) begin
        submit(state_in_set(5, 110 + i), 4'd0);
        drain("way recency setup", 500);
      end
      submit(state_in_set(5, 110), 4'd0);
      drain("way recency hit", 500);
      victim = 7'(0);
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_allocated[e] && entry_state_ptr[e] == state_in_set(5, 111)) victim = 7'(e);
      end
      submit(state_in_set(5, 114), 4'd0);
      drain("way recency miss", 500);
      if (entry_state_ptr[victim] != state_in_set(5, 114)) fail("way recency: the least recently used way was not the victim");
    end

    // reclaim racing a hit on the least recently used idle entry
    for (int lag = 0; lag < 4; lag++) begin
      clear_table();
      for (int s = 0; s < 16; s++) begin
        submit(state_in_set(s + 8, 60 + lag), 4'd15);
        drain("reclaim setup", 500);
      end
      if (granules_used != 9'(NUM_BANKS * 16)) fail($sformatf("reclaim setup: %0d granules in use, the store must fill", granules_used));
      auto_free = 1'b0;
      submit(state_in_set(8, 60 + lag), 4'd15);
      step(lag);
      submit(state_in_set(30, 70 + lag), 4'd15);
      drain($sformatf("reclaim against hit %0d", lag), 5000);
      auto_free = 1'b1;
      free_all();
      drain("reclaim release", 500);
    end
    check_entries("reclaim against hit");

    // more misses than the wait buffer holds, with a slow load engine
    dma_latency = 200;
    for (int s = 0; s < 12; s++) begin
      submit(state_in_set(s, 50), 4'd0);
    end
    drain("slow loads", 20000);
    dma_latency = 20;
    check_entries("slow loads");

    // output stalls
    for (int i = 0; i < 40; i++) begin
      submit(24'h000101, 4'd1);
    end
    fork
      begin
        for (int i = 0; i < 120; i++) begin
          @(negedge clk);
          task_out_ready = ($urandom % 3) != 0;
        end
        task_out_ready = 1'b1;
      end
    join_none
    drain("output stalls", 2000);
    check_entries("output stalls");

    $display("RESULT tasks %0d issued %0d loads %0d hits %0d misses %0d strays %0d", submitted, issued, load_requests, hits, misses, strays);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
