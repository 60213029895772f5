module srl_lookup
  import srl_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          head_valid,
  output logic                          head_ready,
  input  logic [TASK_BITS-1:0]          head_data,

  output logic                          task_out_valid,
  input  logic                          task_out_ready,
  output logic [TASK_ID_BITS-1:0]       task_out_id,
  output logic [REGISTER_ADDR_BITS-1:0] task_out_base,
  output logic [ENTRY_BITS-1:0]         task_out_entry,
  output logic                          task_out_error,

  input  logic                          task_free_valid,
  input  logic [ENTRY_BITS-1:0]         task_free_entry,

  output logic                          load_valid,
  input  logic                          load_ready,
  output logic [ENTRY_BITS-1:0]         load_entry,
  output logic [POINTER_BITS-1:0]       load_program_ptr,
  output logic [POINTER_BITS-1:0]       load_state_ptr,
  output logic [GRANULE_BITS-1:0]       load_base_granule,
  output logic [GRANULE_COUNT_BITS-1:0] load_granules_m1,

  input  logic                          done_valid,
  input  logic [ENTRY_BITS-1:0]         done_entry,
  input  logic                          done_error,

  input  logic                          invalidate,
  input  logic [ENTRY_BITS-1:0]         entry_select,
  output logic [31:0]                   entry_info,

  output logic                          ev_hit,
  output logic                          ev_miss,
  output logic                          ev_issue,
  output logic                          ev_free,
  output logic                          ev_stray_free,
  output logic                          ev_stall,
  output logic [8:0]                    granules_used,
  output logic [4:0]                    wait_fill
);

  localparam int STAMP_BITS = 6;
  localparam int WAY_BITS = 2;

  typedef struct packed {
    logic [TASK_ID_BITS-1:0]       id;
    logic [GRANULE_COUNT_BITS-1:0] granules_m1;
    logic [POINTER_BITS-1:0]       program_ptr;
    logic [TAG_BITS-1:0]           tag;
    logic [SET_BITS-1:0]           set;
  } task_t;

  typedef struct packed {
    logic [GRANULE_COUNT_BITS-1:0] granules_m1;
    logic [GRANULE_BITS-1:0]       base;
    logic [TAG_BITS-1:0]           tag;
  } tag_fields_t;

  localparam int SPARE_BITS = TAG_WORD_BITS - $bits(tag_fields_t);

  typedef struct packed {
    logic [TASK_ID_BITS-1:0] id;
    logic [GRANULE_BITS-1:0] base;
    logic [ENTRY_BITS-1:0]   entry;
  } issue_t;

  // entry state flops
  entry_state_t       state [ENTRIES];
  logic [ENTRIES-1:0] current;

  // counts, allocator
  logic [ENTRIES-1:0]            zero;
  logic [ENTRIES-1:0]            full;
  logic [ENTRIES*COUNT_BITS-1:0] counts;
  logic                          free_taken;
  logic                          increment_valid;
  logic [ENTRY_BITS-1:0]         increment_entry;

  logic                                  alloc_valid;
  logic [GRANULE_BITS-1:0]               alloc_base;
  logic                                  release_valid;
  logic [GRANULE_BITS-1:0]               release_base;
  logic [GRANULE_COUNT_BITS-1:0]         release_granules_m1;
  logic                                  run_valid;
  logic [GRANULE_PAIRS-1:0]              run_found;
  logic [GRANULE_PAIRS*GRANULE_BITS-1:0] run_start;
  logic [ENTRIES*STAMP_BITS-1:0]         stamps;
  logic [ENTRIES-1:0]                    reclaim_eligible;
  logic                                  reclaim_valid;
  logic [ENTRY_BITS-1:0]                 reclaim_entry;

  // input hold register, so head_ready comes from a flop and not from the L2 decision
  logic  hold_valid;
  task_t hold_task;
  task_t head_task;
  task_t next_task;
  logic  next_valid;
  logic  hold_load;
  logic  hold_clk;

  assign head_task = head_data;
  assign head_ready = !rst && !hold_valid;
  assign next_valid = hold_valid || head_valid;
  assign next_task = hold_valid ? hold_task : head_task;

  // tag read port, side reads ahead of an L1 reread and the next task
  logic                  l1_valid;
  logic                  l1_stale;
  logic                  l2_valid;
  logic                  l2_go;
  logic                  l1_move;
  logic                  next_accept;
  logic                  side_read;
  logic [ENTRY_BITS-1:0] side_entry;
  logic                  reread;
  task_t                 l1_task;
  logic                  read_enable;
  logic [SET_BITS-1:0]   read_set;

  assign reread = !side_read && l1_valid && l1_stale;
  assign l1_move = l1_valid && !l1_stale && (!l2_valid || l2_go);
  assign next_accept = !rst && next_valid && !side_read && !reread && (!l1_valid || l1_move);
  assign read_enable = side_read || reread || next_accept;

  always_comb begin
    if (side_read) begin
      read_set = side_entry[ENTRY_BITS-1 -: SET_BITS];
    end else if (reread) begin
      read_set = l1_task.set;
    end else begin
      read_set = next_task.set;
    end
  end

  assign hold_load = head_valid && head_ready && !next_accept;

  srl_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_task <= head_task;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= !next_accept;
    end else begin
      hold_valid <= hold_load;
    end
  end

  // L0 tag read
  tag_fields_t           ram_word [WAYS];
  // verilator lint_off UNUSEDSIGNAL
  logic [SPARE_BITS-1:0] ram_spare [WAYS];
  // verilator lint_on UNUSEDSIGNAL
  logic                  tag_write;
  logic [WAYS-1:0]       victim_onehot;
  logic [SET_BITS-1:0]   write_set;
  tag_fields_t           write_word;

  for (genvar w = 0; w < WAYS; w++) begin : gen_tag_ram
    srl_tag_ram u_tag_ram (
      .clk         (clk),
      .read_enable (read_enable),
      .read_set    (read_set),
      .read_data   ({ram_spare[w], ram_word[w]}),
      .write_enable(tag_write && victim_onehot[w]),
      .write_set   (write_set),
      .write_data  ({SPARE_BITS'(0), write_word})
    );
  end

  // L1 registers
  logic l1_clk;

  srl_clock_gate u_l1_gate (
    .clk        (clk),
    .enable     (next_accept),
    .test_enable(scan_en),
    .gated_clk  (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_task <= next_task;
  end

  // a side read replaces the word that a waiting L1 task was given, so it reads again
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
      l1_stale <= 1'b0;
    end else if (!l1_valid || l1_move) begin
      l1_valid <= next_accept;
      l1_stale <= 1'b0;
    end else begin
      l1_stale <= side_read || (l1_stale && !reread);
    end
  end

  // last tag write, for a read on the same edge that returned the old word
  logic                lw_valid;
  logic [SET_BITS-1:0] lw_set;
  logic [WAY_BITS-1:0] lw_way;
  tag_fields_t         lw_word;
  logic                lw_clk;
  logic [WAY_BITS-1:0] victim_way;

  srl_clock_gate u_lw_gate (
    .clk        (clk),
    .enable     (tag_write),
    .test_enable(scan_en),
    .gated_clk  (lw_clk)
  );

  always_ff @(posedge lw_clk) begin
    lw_set <= write_set;
    lw_way <= victim_way;
    lw_word <= write_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lw_valid <= 1'b0;
    end else if (tag_write) begin
      lw_valid <= 1'b1;
    end
  end

  // L1 compare
  task_t                         l2_task;
  logic [WAYS-1:0]               l1_match;
  logic [WAYS-1:0][GRANULE_BITS-1:0]       l1_base;
  logic [WAYS-1:0][GRANULE_COUNT_BITS-1:0] l1_granules_m1;
  logic [STAMP_BITS-1:0]         l1_stamp [WAYS];
  logic [5:0]                    l1_precedes;
  logic                          l2_same_state;

  // the tag written by L2 in this cycle is not yet in the word read for L1
  assign l2_same_state = l2_task.set == l1_task.set && l2_task.tag == l1_task.tag;

  for (genvar w = 0; w < WAYS; w++) begin : gen_compare
    logic        rewritten;
    tag_fields_t word;
    logic        forward;

    assign rewritten = lw_valid && lw_set == l1_task.set && lw_way == WAY_BITS'(w);
    assign word = rewritten ? lw_word : ram_word[w];
    assign forward = tag_write && victim_onehot[w] && l2_task.set == l1_task.set;
    assign l1_match[w] = forward ? l2_same_state : word.tag == l1_task.tag;
    assign l1_base[w] = forward ? write_word.base : word.base;
    assign l1_granules_m1[w] = forward ? write_word.granules_m1 : word.granules_m1;
    assign l1_stamp[w] = stamps[{l1_task.set, WAY_BITS'(w)}*STAMP_BITS +: STAMP_BITS];
  end

  // way recency order, ties broken by index
  function automatic logic older_or_equal(logic [STAMP_BITS-1:0] first, logic [STAMP_BITS-1:0] second);
    logic [STAMP_BITS-1:0] difference;
    difference = second - first;
    return !difference[STAMP_BITS-1];
  endfunction

  assign l1_precedes[0] = older_or_equal(l1_stamp[0], l1_stamp[1]);
  assign l1_precedes[1] = older_or_equal(l1_stamp[0], l1_stamp[2]);
  assign l1_precedes[2] = older_or_equal(l1_stamp[0], l1_stamp[3]);
  assign l1_precedes[3] = older_or_equal(l1_stamp[1], l1_stamp[2]);
  assign l1_precedes[4] = older_or_equal(l1_stamp[1], l1_stamp[3]);
  assign l1_precedes[5] = older_or_equal(l1_stamp[2], l1_stamp[3]);

  // L2 registers
  logic [SETS-1:0]               l2_set_onehot;
  logic [WAYS-1:0]               l2_match;
  logic [WAYS-1:0][GRANULE_BITS-1:0]       l2_base;
  logic [WAYS-1:0][GRANULE_COUNT_BITS-1:0] l2_granules_m1;
  logic [5:0]                    l2_precedes;
  logic                          l2_clk;

  srl_clock_gate u_l2_gate (
    .clk        (clk),
    .enable     (l1_move),
    .test_enable(scan_en),
    .gated_clk  (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_task <= l1_task;
    l2_set_onehot <= SETS'(1) << l1_task.set;
    l2_match <= l1_match;
    l2_base <= l1_base;
    l2_granules_m1 <= l1_granules_m1;
    l2_precedes <= l1_precedes;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else if (!l2_valid || l2_go) begin
      l2_valid <= l1_move;
    end
  end

  // L2 present state of the set's ways
  entry_state_t    way_state [WAYS];
  logic [WAYS-1:0] way_current;
  logic [WAYS-1:0] way_zero;
  logic [WAYS-1:0] way_full;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [1:0] state_bits;
      state_bits = '0;
      way_current[w] = 1'b0;
      way_zero[w] = 1'b0;
      way_full[w] = 1'b0;
      for (int s = 0; s < SETS; s++) begin
        state_bits |= {2{l2_set_onehot[s]}} & 2'(state[s*WAYS+w]);
        way_current[w] |= l2_set_onehot[s] & current[s*WAYS+w];
        way_zero[w] |= l2_set_onehot[s] & zero[s*WAYS+w];
        way_full[w] |= l2_set_onehot[s] & full[s*WAYS+w];
      end
      way_state[w] = entry_state_t'(state_bits);
    end
  end

  // L2 hit
  logic [WAYS-1:0]         way_ready;
  logic [WAYS-1:0]         way_loading;
  logic [WAYS-1:0]         way_free;
  logic [WAYS-1:0]         hit_onehot;
  logic                    hit;
  logic                    hit_ready;
  logic                    hit_loading;
  logic                    hit_full;
  logic [WAY_BITS-1:0]     hit_way;
  logic [GRANULE_BITS-1:0] hit_base;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign way_ready[w] = way_state[w] == ENTRY_READY;
    assign way_loading[w] = way_state[w] == ENTRY_LOADING;
    assign way_free[w] = way_state[w] == ENTRY_FREE;
  end

  // an invalidate in this cycle already hides every old entry
  assign hit_onehot = l2_match & way_current & (way_ready | way_loading) & {WAYS{!invalidate}};
  assign hit = |hit_onehot;
  assign hit_ready = |(hit_onehot & way_ready);
  assign hit_loading = |(hit_onehot & way_loading);
  assign hit_full = |(hit_onehot & way_full);

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_onehot[w]) begin
        hit_way = WAY_BITS'(w);
      end
    end
  end

  assign hit_base = l2_base[hit_way];

  // L2 victim, free ways before the least recently used
  logic [WAYS-1:0]     eligible;
  logic [WAYS-1:0]     precedes [WAYS];
  logic [WAYS-1:0]     lru_onehot;
  logic                any_free;
  logic                has_victim;
  logic [WAY_BITS-1:0] free_way;
  logic [WAY_BITS-1:0] lru_way;

  assign eligible = way_zero & ~way_loading;
  assign any_free = |way_free;
  assign has_victim = |eligible;

  always_comb begin
    precedes[0] = {l2_precedes[2], l2_precedes[1], l2_precedes[0], 1'b1};
    precedes[1] = {l2_precedes[4], l2_precedes[3], 1'b1, !l2_precedes[0]};
    precedes[2] = {l2_precedes[5], 1'b1, !l2_precedes[3], !l2_precedes[1]};
    precedes[3] = {1'b1, !l2_precedes[5], !l2_precedes[4], !l2_precedes[2]};
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_lru
    assign lru_onehot[w] = eligible[w] && &(precedes[w] | ~eligible);
  end

  // fall back to the lowest eligible way should the order be inconsistent
  always_comb begin
    free_way = '0;
    lru_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_free[w]) begin
        free_way = WAY_BITS'(w);
      end
      if (lru_onehot == '0 && eligible[w]) begin
        lru_way = WAY_BITS'(w);
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (lru_onehot[w]) begin
        lru_way = WAY_BITS'(w);
      end
    end
  end

  assign victim_way = any_free ? free_way : lru_way;
  assign victim_onehot = WAYS'(1) << victim_way;

  // L2 run for the new state
  logic                    run_ok;
  logic [GRANULE_BITS-1:0] run_base;

  assign run_ok = run_valid && run_found[l2_task.granules_m1];
  assign run_base = run_start[l2_task.granules_m1*GRANULE_BITS +: GRANULE_BITS];

  // L2 decision
  logic wait_space;
  logic wait_ready;
  logic wait_pop;
  logic out_space;
  logic load_space;
  logic ready_go;
  logic loading_go;
  logic miss_go;
  logic miss;
  logic victim_release;
  logic reclaim_wanted;
  logic engine_commit;

  assign wait_pop = wait_ready && out_space;
  assign load_space = !load_valid;

  // waiting tasks issue ahead of new hits
  assign ready_go = hit_ready && !hit_full && out_space && !wait_ready;
  assign loading_go = hit_loading && !hit_full && wait_space;
  assign miss = l2_valid && !hit && has_victim;

  // a release by the engine in the same cycle goes first, the victim waits a cycle
  assign victim_release = miss && !any_free && !engine_commit;
  assign miss_go = miss && any_free && run_ok && wait_space && load_space;
  assign reclaim_wanted = miss && any_free && run_valid && !run_found[l2_task.granules_m1];
  assign l2_go = l2_valid && (ready_go || loading_go || miss_go);

  logic [ENTRY_BITS-1:0] hit_entry;
  logic [ENTRY_BITS-1:0] victim_entry;

  assign hit_entry = {l2_task.set, hit_way};
  assign victim_entry = {l2_task.set, victim_way};

  assign increment_valid = l2_go;
  assign increment_entry = {l2_task.set, hit ? hit_way : victim_way};

  assign tag_write = miss_go;
  assign write_set = l2_task.set;
  assign write_word = {l2_task.granules_m1, run_base, l2_task.tag};

  assign alloc_valid = miss_go;
  assign alloc_base = run_base;

  // release engine, failed and stale entries at count zero before a reclaim,
  // and every release reads its extent from the tag RAM
  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_READ,
    RELEASE_CHECK
  } release_phase_t;

  logic [ENTRIES-1:0]    release_needed;
  logic [ENTRY_BITS-1:0] release_first;
  logic                  reclaim_wanted_q;
  release_phase_t        release_phase;
  logic                  release_reclaim;
  logic [ENTRY_BITS-1:0] release_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_release
    assign release_needed[e] = zero[e] && (state[e] == ENTRY_FAILED || (state[e] == ENTRY_READY && !current[e]));
    assign reclaim_eligible[e] = zero[e] && state[e] == ENTRY_READY && current[e];
  end

  always_comb begin
    release_first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (release_needed[e]) begin
        release_first = ENTRY_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reclaim_wanted_q <= 1'b0;
      release_phase <= RELEASE_IDLE;
    end else begin
      reclaim_wanted_q <= reclaim_wanted;
      case (release_phase)
        RELEASE_IDLE: begin
          if (|release_needed || (reclaim_wanted_q && reclaim_valid)) begin
            release_phase <= RELEASE_READ;
          end
        end
        RELEASE_READ: begin
          release_phase <= RELEASE_CHECK;
        end
        default: begin
          release_phase <= RELEASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (release_phase == RELEASE_IDLE) begin
      release_reclaim <= !(|release_needed);
      release_entry <= |release_needed ? release_first : reclaim_entry;
    end
  end

  // entry reads share the port with releases
  logic                  info_wanted;
  logic                  info_reading;
  logic [ENTRY_BITS-1:0] info_entry;

  assign side_read = release_phase == RELEASE_READ || info_wanted;
  assign side_entry = release_phase == RELEASE_READ ? release_entry : entry_select;

  // side read data, with the write on the read edge applied
  logic [ENTRY_BITS-1:0]         side_entry_q;
  logic                          side_rewritten;
  logic [GRANULE_BITS-1:0]       side_base;
  logic [GRANULE_COUNT_BITS-1:0] side_granules_m1;
  // verilator lint_off UNUSEDSIGNAL
  tag_fields_t                   side_word;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    side_entry_q <= side_entry;
  end

  assign side_rewritten = lw_valid && {lw_set, lw_way} == side_entry_q;
  assign side_word = side_rewritten ? lw_word : ram_word[side_entry_q[WAY_BITS-1:0]];
  assign side_base = side_word.base;
  assign side_granules_m1 = side_word.granules_m1;

  // the entry is checked while its word is read, and the check is dropped if
  // L2 takes the entry as its victim in that cycle
  logic                  release_reading;
  logic [ENTRY_BITS-1:0] probe_entry;
  logic [COUNT_BITS-1:0] probe_count;
  entry_state_t          probe_state;
  logic                  probe_current;
  logic                  probe_ok;
  logic                  release_ok;

  assign release_reading = release_phase == RELEASE_READ;
  assign probe_entry = release_reading ? release_entry : entry_select;
  assign probe_count = counts[probe_entry*COUNT_BITS +: COUNT_BITS];
  assign probe_state = state[probe_entry];
  assign probe_current = current[probe_entry];

  always_comb begin
    if (release_reclaim) begin
      probe_ok = probe_count == '0 && probe_state == ENTRY_READY && probe_current;
    end else begin
      probe_ok = probe_count == '0 && (probe_state == ENTRY_FAILED || (probe_state == ENTRY_READY && !probe_current));
    end
  end

  always_ff @(posedge clk) begin
    release_ok <= probe_ok && !(victim_release && victim_entry == release_entry);
  end

  // a reclaim waits for a miss that has stalled since the cycle before, so
  // no hit in L2 can take the entry meanwhile
  assign engine_commit = release_phase == RELEASE_CHECK && release_ok && (!release_reclaim || reclaim_wanted_q);

  assign release_valid = victim_release || engine_commit;
  assign release_base = engine_commit ? side_base : l2_base[victim_way];
  assign release_granules_m1 = engine_commit ? side_granules_m1 : l2_granules_m1[victim_way];

  // entry state updates
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry_state
    logic loading;
    logic freed;
    logic loaded;

    assign loading = miss_go && victim_entry == ENTRY_BITS'(e);
    assign freed = (victim_release && victim_entry == ENTRY_BITS'(e))
                || (engine_commit && release_entry == ENTRY_BITS'(e));
    assign loaded = done_valid && done_entry == ENTRY_BITS'(e);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[e] <= ENTRY_FREE;
      end else if (loading) begin
        state[e] <= ENTRY_LOADING;
      end else if (loaded && done_error) begin
        state[e] <= ENTRY_FAILED;
      end else if (loaded) begin
        state[e] <= ENTRY_READY;
      end else if (freed) begin
        state[e] <= ENTRY_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        current[e] <= 1'b0;
      end else if (loading) begin
        current[e] <= 1'b1;
      end else if (invalidate) begin
        current[e] <= 1'b0;
      end
    end
  end

  // wait buffer
  logic                    wait_push;
  logic [ENTRY_BITS-1:0]   wait_push_entry;
  logic [GRANULE_BITS-1:0] wait_push_base;
  logic                    wait_push_waiting;
  issue_t                  wait_issue;
  logic                    wait_issue_error;

  // a hit on an entry whose load ends in this cycle must not wait for it
  assign wait_push = loading_go || miss_go;
  assign wait_push_entry = miss_go ? victim_entry : hit_entry;
  assign wait_push_base = miss_go ? run_base : hit_base;
  assign wait_push_waiting = miss_go || !(done_valid && done_entry == hit_entry);

  srl_wait_buffer u_wait_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  (l2_valid && wait_push),
    .push_id     (l2_task.id),
    .push_entry  (wait_push_entry),
    .push_base   (wait_push_base),
    .push_waiting(wait_push_waiting),
    .push_failed (done_error),
    .done_valid  (done_valid),
    .done_entry  (done_entry),
    .done_error  (done_error),
    .ready_any   (wait_ready),
    .pop         (wait_pop),
    .pop_id      (wait_issue.id),
    .pop_entry   (wait_issue.entry),
    .pop_base    (wait_issue.base),
    .pop_failed  (wait_issue_error),
    .fill        (wait_fill),
    .space       (wait_space)
  );

  // issue output, with a skid register so task_out_ready stays off the L2 decision
  issue_t out_head;
  issue_t out_skid;
  issue_t issue_new;
  logic   skid_error;
  logic   issue_new_error;
  logic   issue_push;
  logic   out_pop;
  logic   skid_valid;
  logic   out_valid;
  logic   head_load;
  logic   skid_load;
  logic   head_clk;
  logic   skid_clk;

  assign issue_push = wait_pop || (l2_valid && ready_go);
  assign issue_new = wait_pop ? wait_issue : {l2_task.id, hit_base, hit_entry};
  assign issue_new_error = wait_pop && wait_issue_error;
  assign out_pop = task_out_valid && task_out_ready;
  assign out_space = !skid_valid;
  assign head_load = (!out_valid || out_pop) && (skid_valid || issue_push);
  assign skid_load = issue_push && out_valid && !out_pop;

  srl_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  srl_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    out_head <= skid_valid ? out_skid : issue_new;
  end

  // the error flag is a control output, so it is reset with the valid
  logic out_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_error <= 1'b0;
    end else if (head_load) begin
      out_error <= skid_valid ? skid_error : issue_new_error;
    end
  end

  always_ff @(posedge skid_clk) begin
    out_skid <= issue_new;
    skid_error <= issue_new_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || out_pop) begin
        out_valid <= skid_valid || issue_push;
      end
      if (skid_valid) begin
        skid_valid <= !out_pop;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  // the valid register clears one edge after reset rises, so the port is masked
  assign task_out_valid = out_valid && !rst;

  assign task_out_id = out_head.id;
  assign task_out_base = {out_head.base, 5'b0};
  assign task_out_entry = out_head.entry;
  assign task_out_error = out_error;

  // load request
  logic load_clk;

  srl_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (miss_go),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_entry <= victim_entry;
    load_program_ptr <= l2_task.program_ptr;
    load_state_ptr <= {l2_task.tag, l2_task.set};
    load_base_granule <= run_base;
    load_granules_m1 <= l2_task.granules_m1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else if (miss_go) begin
      load_valid <= 1'b1;
    end else if (load_ready) begin
      load_valid <= 1'b0;
    end
  end

  // reference counts
  srl_refcount u_refcount (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .increment_valid(increment_valid),
    .increment_entry(increment_entry),
    .free_valid     (task_free_valid),
    .free_entry     (task_free_entry),
    .free_taken     (free_taken),
    .zero           (zero),
    .full           (full),
    .counts         (counts)
  );

  // granule allocator
  srl_alloc #(
    .NUM_BANKS (NUM_BANKS),
    .STAMP_BITS(STAMP_BITS)
  ) u_alloc (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_base         (alloc_base),
    .alloc_granules_m1  (l2_task.granules_m1),
    .release_valid      (release_valid),
    .release_base       (release_base),
    .release_granules_m1(release_granules_m1),
    .run_valid          (run_valid),
    .run_found          (run_found),
    .run_start          (run_start),
    .touch_valid        (increment_valid),
    .touch_entry        (increment_entry),
    .stamps             (stamps),
    .reclaim_eligible   (reclaim_eligible),
    .reclaim_valid      (reclaim_valid),
    .reclaim_entry      (reclaim_entry),
    .granules_used      (granules_used)
  );

  // the selected entry's extent is read once the selection changes and then
  // follows every tag write to that entry
  logic [GRANULE_BITS-1:0]       info_base;
  logic [GRANULE_COUNT_BITS-1:0] info_granules_m1;
  logic                          info_clk;
  logic                          info_load;
  logic [31:0]                   info_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_wanted <= 1'b1;
      info_reading <= 1'b0;
      info_entry <= '0;
    end else begin
      info_entry <= entry_select;
      info_reading <= info_wanted && release_phase != RELEASE_READ;
      if (entry_select != info_entry) begin
        info_wanted <= 1'b1;
      end else if (release_phase != RELEASE_READ) begin
        info_wanted <= 1'b0;
      end
    end
  end

  assign info_load = (tag_write && victim_entry == entry_select) || (info_reading && side_entry_q == entry_select);

  srl_clock_gate u_info_gate (
    .clk        (clk),
    .enable     (info_load),
    .test_enable(scan_en),
    .gated_clk  (info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (tag_write && victim_entry == entry_select) begin
      info_base <= write_word.base;
      info_granules_m1 <= write_word.granules_m1;
    end else begin
      info_base <= side_base;
      info_granules_m1 <= side_granules_m1;
    end
  end

  // a free entry reads base and size as zero
  always_comb begin
    info_next = '0;
    info_next[7:0] = probe_count;
    info_next[9:8] = probe_state;
    info_next[10] = probe_current;
    if (probe_state != ENTRY_FREE) begin
      info_next[23:16] = info_base;
      info_next[27:24] = info_granules_m1;
    end
  end

  logic entry_info_clk;

  srl_clock_gate u_entry_info_gate (
    .clk        (clk),
    .enable     (!release_reading),
    .test_enable(scan_en),
    .gated_clk  (entry_info_clk)
  );

  always_ff @(posedge entry_info_clk) begin
    entry_info <= info_next;
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_issue <= 1'b0;
      ev_free <= 1'b0;
      ev_stray_free <= 1'b0;
      ev_stall <= 1'b0;
    end else begin
      ev_hit <= l2_valid && (ready_go || loading_go);
      ev_miss <= miss_go;
      ev_issue <= out_pop;
      ev_free <= free_taken;
      ev_stray_free <= task_free_valid && !free_taken;
      ev_stall <= l2_valid && !l2_go;
    end
  end

endmodule
