package srl_ref_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam int REG_ID = 'h000;
  localparam int REG_CONFIG = 'h004;
  localparam int REG_CONTROL = 'h008;
  localparam int REG_STATUS = 'h00C;
  localparam int REG_ENTRY_SELECT = 'h010;
  localparam int REG_ENTRY_INFO = 'h014;
  localparam int REG_HIT_COUNT = 'h020;
  localparam int REG_MISS_COUNT = 'h024;
  localparam int REG_ISSUE_COUNT = 'h028;
  localparam int REG_FREE_COUNT = 'h02C;
  localparam int REG_STRAY_FREE_COUNT = 'h030;
  localparam int REG_LOAD_COUNT = 'h034;
  localparam int REG_LOAD_ERROR_COUNT = 'h038;
  localparam int REG_RANGE_READ_COUNT = 'h03C;
  localparam int REG_STALL_COUNT = 'h040;
  localparam bit [31:0] ID_VALUE = 32'h5352_4C01;

  localparam int ENTRIES = 128;
  localparam int REGISTERS = 8192;
  localparam int GRANULES = 256;
  localparam int WAIT_DEPTH = 8;

  // the testbench gives every state a source region whose top 16 KB hold
  // commands that must never be read and beats that answer SLVERR
  localparam bit [31:0] REGION_BASE = 32'h2000_0000;
  localparam bit [31:0] REGION_END = 32'h4000_0000;
  localparam bit [31:0] REGION_SIZE = 32'h0002_0000;
  localparam bit [16:0] POISON_OFFSET = 17'h1_C000;
  localparam bit [16:0] ERROR_OFFSET = 17'h1_E000;

  localparam int STATE_FREE = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_READY = 2;
  localparam int STATE_FAILED = 3;

  class srl_report;
    static int errors = 0;
    static int error_limit = 30;
    static longint cycle = 0;

    static function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    static function void info(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction
  endclass

  // stimulus random numbers, independent of the simulator's own generator
  class srl_random;
    static bit [63:0] state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(int unsigned value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(value), 32'(value * 2654435761)};
      if (state == 0) state = 1;
      void'(next());
    endfunction

    static function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in [low, high]
    static function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef struct {
    bit [31:0] low;
    bit [31:0] high;
    int delay;
  } address_range_t;

  // memory image behind the AXI slave
  class srl_memory;
    bit [127:0] words[bit [27:0]];
    address_range_t error_ranges[$];
    address_range_t poison_ranges[$];
    address_range_t delay_ranges[$];

    // words never written hold their own byte addresses, one per lane
    function bit [127:0] read(bit [31:0] address);
      bit [31:0] base;
      if (words.exists(address[31:4])) begin
        return words[address[31:4]];
      end
      base = {address[31:4], 4'h0};
      return {base + 32'd12, base + 32'd8, base + 32'd4, base};
    endfunction

    function void write(bit [31:0] address, bit [127:0] data);
      words[address[31:4]] = data;
    endfunction

    function void add_error(bit [31:0] low, bit [31:0] high);
      error_ranges.push_back('{low: low, high: high, delay: 0});
    endfunction

    function void add_poison(bit [31:0] low, bit [31:0] high);
      poison_ranges.push_back('{low: low, high: high, delay: 0});
    endfunction

    function void add_delay(bit [31:0] low, bit [31:0] high, int delay);
      delay_ranges.push_back('{low: low, high: high, delay: delay});
    endfunction

    function void clear_ranges();
      error_ranges.delete();
      poison_ranges.delete();
      delay_ranges.delete();
    endfunction

    function bit is_error(bit [31:0] address);
      if (address >= REGION_BASE && address < REGION_END && address[16:0] >= ERROR_OFFSET) return 1;
      foreach (error_ranges[i]) begin
        if (address >= error_ranges[i].low && address <= error_ranges[i].high) return 1;
      end
      return 0;
    endfunction

    function bit is_poison(bit [31:0] address);
      if (address >= REGION_BASE && address < REGION_END && address[16:0] >= POISON_OFFSET
          && address[16:0] < ERROR_OFFSET) return 1;
      foreach (poison_ranges[i]) begin
        if (address >= poison_ranges[i].low && address <= poison_ranges[i].high) return 1;
      end
      return 0;
    endfunction

    function int extra_delay(bit [31:0] low, bit [31:0] high);
      int delay = 0;
      foreach (delay_ranges[i]) begin
        if (high >= delay_ranges[i].low && low <= delay_ranges[i].high && delay_ranges[i].delay > delay) begin
          delay = delay_ranges[i].delay;
        end
      end
      return delay;
    endfunction
  endclass

  // result of running one load program against the memory image
  class srl_load_image;
    bit error = 0;
    int registers = 0;
    bit [31:0] value[];
    bit known[];

    function new(int registers);
      this.registers = registers;
      value = new[registers];
      known = new[registers];
      foreach (known[i]) known[i] = 0;
    endfunction
  endclass

  typedef struct {
    bit [11:0] id;
    bit [3:0] granules_m1;
    bit [23:0] program_ptr;
    bit [23:0] state_ptr;
    longint accepted_cycle;
    bit issued;
    longint issued_cycle;
    int entry;
    int base;
    bit error;
    int reads_outstanding;
  } task_record_t;

  typedef struct {
    bit valid;
    bit [23:0] state_ptr;
    bit [23:0] program_ptr;
    int base_granule;
    int granules;
    bit error;
    bit current;
    bit current_known;
    int fetch_stamp;
    int count;
  } entry_record_t;

  class srl_ref_model;
    int num_banks = 16;
    srl_memory memory;

    task_record_t tasks[int];
    entry_record_t entries[ENTRIES];
    bit [31:0] store_value[REGISTERS];
    bit store_known[REGISTERS];
    bit program_address[bit [31:0]];
    int program_fetches[bit [31:0]];

    longint invalidate_end_cycle = -1;

    // counter expectations since the last clear
    int unsigned issues = 0;
    int unsigned misses = 0;
    int unsigned frees = 0;
    int unsigned stray_frees = 0;
    int unsigned load_errors = 0;
    int unsigned range_reads = 0;

    // totals for the run
    int unsigned total_issues = 0;
    int unsigned total_errors_issued = 0;

    function new(srl_memory memory);
      this.memory = memory;
      foreach (entries[i]) entries[i] = '{default: 0};
      foreach (store_known[i]) store_known[i] = 0;
    endfunction

    function int capacity_granules();
      return num_banks * 16;
    endfunction

    function void clear_counters();
      issues = 0;
      misses = 0;
      frees = 0;
      stray_frees = 0;
      load_errors = 0;
      range_reads = 0;
    endfunction

    // a core reset clears every table but not the SRAMs
    function void reset_core();
      tasks.delete();
      foreach (entries[i]) entries[i] = '{default: 0};
      clear_counters();
    endfunction

    function void register_program(bit [23:0] program_ptr);
      program_address[{program_ptr, 8'h00}] = 1;
    endfunction

    // task link
    function void task_accepted(bit [63:0] word, longint cycle);
      task_record_t record;
      int id = int'(word[63:52]);
      if (tasks.exists(id)) begin
        srl_report::fail($sformatf("task id %0d sent while still active", id));
      end
      record = '{default: 0};
      record.id = word[63:52];
      record.granules_m1 = word[51:48];
      record.program_ptr = word[47:24];
      record.state_ptr = word[23:0];
      record.accepted_cycle = cycle;
      record.entry = -1;
      tasks[id] = record;
    endfunction

    function bit task_active(int id);
      return tasks.exists(id);
    endfunction

    function bit task_issued_already(int id);
      return tasks.exists(id) && tasks[id].issued;
    endfunction

    function int pending_tasks();
      int pending = 0;
      foreach (tasks[id]) begin
        if (!tasks[id].issued) pending++;
      end
      return pending;
    endfunction

    // load program semantics
    function srl_load_image run_program(bit [23:0] program_ptr, bit [23:0] state_ptr, int granules);
      srl_load_image image = new(granules * 32);
      bit [31:0] program_base = {program_ptr, 8'h00};
      bit [31:0] state_base = {state_ptr, 8'h00};

      for (int i = 0; i < 16; i++) begin
        if (memory.is_error(program_base + 32'(16 * i))) image.error = 1;
      end
      if (image.error) return image;

      for (int i = 0; i < 16; i++) begin
        bit [127:0] command = memory.read(program_base + 32'(16 * i));
        bit [31:0] source_offset = command[31:0];
        int destination = int'(command[44:32]);
        int beats = int'(command[55:48]) + 1;
        if (source_offset[3:0] != 0 || destination % 4 != 0) begin
          image.error = 1;
          break;
        end
        if (destination + 4 * beats > granules * 32) begin
          image.error = 1;
          break;
        end
        for (int beat = 0; beat < beats; beat++) begin
          bit [31:0] source = state_base + source_offset + 32'(16 * beat);
          bit [127:0] data = memory.read(source);
          if (memory.is_error(source)) image.error = 1;
          for (int lane = 0; lane < 4; lane++) begin
            image.value[destination + 4 * beat + lane] = data[32*lane+:32];
            image.known[destination + 4 * beat + lane] = 1;
          end
        end
        if (command[63]) break;
      end
      return image;
    endfunction

    // AXI read requests seen by the memory
    function void axi_request(bit [31:0] address, int beats);
      if (program_address.exists(address) && beats == 16) begin
        if (program_fetches.exists(address)) program_fetches[address]++;
        else program_fetches[address] = 1;
        misses++;
      end
    endfunction

    function int fetch_stamp(bit [23:0] program_ptr);
      bit [31:0] address = {program_ptr, 8'h00};
      return program_fetches.exists(address) ? program_fetches[address] : 0;
    endfunction

    function bit extents_overlap(int base_a, int size_a, int base_b, int size_b);
      return base_a < base_b + size_b && base_b < base_a + size_a;
    endfunction

    function int granules_in_use();
      int used = GRANULES - capacity_granules();
      foreach (entries[e]) begin
        if (entries[e].valid) used += entries[e].granules;
      end
      return used;
    endfunction

    // lowest start of a free run, from the model's own occupancy map
    function int lowest_free_start(int granules);
      bit used[GRANULES];
      foreach (used[g]) used[g] = g >= capacity_granules();
      foreach (entries[e]) begin
        if (entries[e].valid) begin
          for (int g = entries[e].base_granule; g < entries[e].base_granule + entries[e].granules; g++) used[g] = 1;
        end
      end
      for (int start = 0; start + granules <= GRANULES; start++) begin
        bit fits = 1;
        for (int g = start; g < start + granules; g++) begin
          if (used[g]) fits = 0;
        end
        if (fits) return start;
      end
      return -1;
    endfunction

    function void release_entry(int entry);
      entries[entry].valid = 0;
    endfunction

    // the first issue after a load binds the entry to its state and image
    function void bind_entry(int entry, task_record_t record, int base_granule, longint cycle);
      srl_load_image image;
      int granules = int'(record.granules_m1) + 1;

      if (entries[entry].valid && entries[entry].count != 0) begin
        srl_report::fail($sformatf("entry %0d reloaded while %0d tasks still hold it", entry, entries[entry].count));
      end

      if (base_granule + granules > capacity_granules()) begin
        srl_report::fail($sformatf("entry %0d extent %0d+%0d lies beyond the store", entry, base_granule, granules));
      end

      foreach (entries[other]) begin
        if (other != entry && entries[other].valid
            && extents_overlap(base_granule, granules, entries[other].base_granule, entries[other].granules)) begin
          if (entries[other].count != 0) begin
            srl_report::fail($sformatf("entry %0d extent %0d+%0d overlaps entry %0d (%0d+%0d) with %0d running tasks",
                                       entry, base_granule, granules, other, entries[other].base_granule,
                                       entries[other].granules, entries[other].count));
          end
          release_entry(other);
        end
      end

      image = run_program(record.program_ptr, record.state_ptr, granules);
      entries[entry].valid = 1;
      entries[entry].state_ptr = record.state_ptr;
      entries[entry].program_ptr = record.program_ptr;
      entries[entry].base_granule = base_granule;
      entries[entry].granules = granules;
      entries[entry].error = image.error;
      entries[entry].fetch_stamp = fetch_stamp(record.program_ptr);
      entries[entry].count = 0;
      if (record.accepted_cycle > invalidate_end_cycle) begin
        entries[entry].current = 1;
        entries[entry].current_known = 1;
      end else begin
        entries[entry].current = 0;
        entries[entry].current_known = 0;
      end
      if (image.error) load_errors++;

      for (int r = 0; r < granules * 32; r++) begin
        int address = base_granule * 32 + r;
        store_known[address] = !image.error && image.known[r];
        store_value[address] = image.value[r];
      end
    endfunction

    // issue monitor
    function void task_issued(int id, int base, int entry, bit error, longint cycle);
      task_record_t record;
      int granules;
      bit rebind;

      if (!tasks.exists(id) || tasks[id].issued) begin
        srl_report::fail($sformatf("issue of task id %0d that is not waiting", id));
        return;
      end
      record = tasks[id];
      granules = int'(record.granules_m1) + 1;

      if (entry / 4 != int'(record.state_ptr[4:0])) begin
        srl_report::fail($sformatf("task %0d state %06h issued on entry %0d outside set %0d", id, record.state_ptr,
                                   entry, record.state_ptr[4:0]));
      end
      if (base % 32 != 0) begin
        srl_report::fail($sformatf("task %0d base register %0d is not granule aligned", id, base));
      end

      rebind = !entries[entry].valid
               || entries[entry].state_ptr != record.state_ptr
               || entries[entry].base_granule != base / 32
               || entries[entry].granules != granules
               || (entries[entry].count == 0 && entries[entry].fetch_stamp != fetch_stamp(record.program_ptr));
      if (rebind) bind_entry(entry, record, base / 32, cycle);

      if (record.accepted_cycle > invalidate_end_cycle && entries[entry].current_known && !entries[entry].current) begin
        srl_report::fail($sformatf("task %0d accepted after an invalidate hit the old entry %0d", id, entry));
      end

      if (error != entries[entry].error) begin
        srl_report::fail($sformatf("task %0d state %06h issued with error %0d, expected %0d", id, record.state_ptr,
                                   error, entries[entry].error));
      end

      entries[entry].count++;
      issues++;
      total_issues++;
      if (error) total_errors_issued++;
      record.issued = 1;
      record.issued_cycle = cycle;
      record.entry = entry;
      record.base = base;
      record.error = error;
      tasks[id] = record;
    endfunction

    // a free for a task that ran, which retires the task
    function void task_freed(int id);
      int entry;
      if (!tasks.exists(id) || !tasks[id].issued) begin
        srl_report::fail($sformatf("free of task id %0d that never issued", id));
        return;
      end
      entry = tasks[id].entry;
      tasks.delete(id);
      free_entry(entry);
    endfunction

    function void free_entry(int entry);
      if (entries[entry].count == 0) begin
        stray_frees++;
        return;
      end
      entries[entry].count--;
      frees++;
      if (entries[entry].count == 0 && (entries[entry].error || (entries[entry].current_known && !entries[entry].current))) begin
        release_entry(entry);
      end
    endfunction

    function void stray_free(int entry);
      stray_frees++;
    endfunction

    // a free that met a hit in an unknown cycle, settled by the stray counter
    function void resolve_free(int entry, bit was_stray);
      if (was_stray) begin
        stray_frees++;
      end else begin
        if (entries[entry].count == 0) srl_report::fail($sformatf("free on entry %0d counted valid at count 0", entry));
        else entries[entry].count--;
        frees++;
      end
    endfunction

    function void invalidate_done(longint cycle);
      invalidate_end_cycle = cycle;
      foreach (entries[e]) begin
        if (entries[e].valid) begin
          entries[e].current = 0;
          entries[e].current_known = 1;
          if (entries[e].count == 0) release_entry(e);
        end
      end
    endfunction

    // read ports
    function void expected_pair(int address, output bit [63:0] value, output bit [63:0] mask);
      int pair = address / 2;
      int low = pair * 2;
      value = '0;
      mask = '0;
      if (pair >= num_banks * 256) begin
        mask = '1;
        return;
      end
      if (store_known[low]) begin
        value[31:0] = store_value[low];
        mask[31:0] = '1;
      end
      if (store_known[low + 1]) begin
        value[63:32] = store_value[low + 1];
        mask[63:32] = '1;
      end
    endfunction

    function string describe_task(int id);
      if (!tasks.exists(id)) return "no task";
      return $sformatf("task %0d state %06h entry %0d base %0d", id, tasks[id].state_ptr, tasks[id].entry, tasks[id].base);
    endfunction

    function void read_finished(int id);
      if (tasks.exists(id)) tasks[id].reads_outstanding--;
    endfunction

    function void read_requested(int address, int id);
      if (address / 2 >= num_banks * 256) range_reads++;
      if (tasks.exists(id)) tasks[id].reads_outstanding++;
    endfunction

    // counters as the register map should show them, only at quiescence
    function bit [31:0] expected_counter(int offset);
      case (offset)
        REG_HIT_COUNT: return issues - misses;
        REG_MISS_COUNT: return misses;
        REG_ISSUE_COUNT: return issues;
        REG_FREE_COUNT: return frees;
        REG_STRAY_FREE_COUNT: return stray_frees;
        REG_LOAD_COUNT: return misses;
        REG_LOAD_ERROR_COUNT: return load_errors;
        REG_RANGE_READ_COUNT: return range_reads;
        default: return 0;
      endcase
    endfunction

    // ENTRY_INFO at quiescence, dropping entries found FREE from the model
    function void check_entry_info(int entry, bit [31:0] info);
      int count = int'(info[7:0]);
      int state = int'(info[9:8]);
      bit current = info[10];
      int base_granule = int'(info[23:16]);
      int granules = int'(info[27:24]) + 1;
      entry_record_t expected = entries[entry];
      string where = $sformatf("entry %0d info %08h", entry, info);

      if (info[15:11] != 0 || info[31:28] != 0) srl_report::fail({where, ": reserved bits set"});

      if (state == STATE_LOADING) begin
        srl_report::fail({where, ": LOADING with no load outstanding"});
        return;
      end

      if (count != expected.count) begin
        srl_report::fail($sformatf("%s: count %0d, model %0d", where, count, expected.count));
      end

      if (state == STATE_FREE) begin
        if (expected.valid && expected.count == 0) release_entry(entry);
        if (expected.valid && expected.count != 0) srl_report::fail({where, ": FREE while tasks hold it"});
        return;
      end

      if (count == 0 && (state == STATE_FAILED || !current)) begin
        srl_report::fail({where, ": failed or non-current entry at count 0 still holds granules"});
      end
      if (!expected.valid) begin
        srl_report::fail({where, ": entry holds granules the model does not know of"});
        return;
      end
      if (base_granule != expected.base_granule || granules != expected.granules) begin
        srl_report::fail($sformatf("%s: extent %0d+%0d, model %0d+%0d", where, base_granule, granules,
                                   expected.base_granule, expected.granules));
      end
      if ((state == STATE_FAILED) != expected.error) begin
        srl_report::fail($sformatf("%s: state %0d, model error %0d", where, state, expected.error));
      end
      if (expected.current_known && current != expected.current) begin
        srl_report::fail($sformatf("%s: current %0d, model %0d", where, current, expected.current));
      end
    endfunction
  endclass

endpackage
