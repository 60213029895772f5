module ivrea_srl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import srl_ref_model_pkg::*;

  // program kinds
  localparam int KIND_NORMAL = 0;
  localparam int KIND_OVERLAP = 1;
  localparam int KIND_SOURCE_MISALIGNED = 2;
  localparam int KIND_DEST_MISALIGNED = 3;
  localparam int KIND_OUT_OF_RANGE = 4;
  localparam int KIND_COPY_SLVERR = 5;
  localparam int KIND_PROGRAM_SLVERR = 6;
  localparam int KIND_LONG = 7;
  localparam int KIND_SINGLE = 8;
  localparam int KIND_ERROR_HELD = 9;
  localparam int KIND_ERROR_EARLY = 10;

  localparam bit [23:0] PROGRAM_PTR_BASE = 24'hF0_0000;
  localparam int DATA_LIMIT = 'h1_C000;
  // the APB reset's minimum, and a core reset of half its minimum of 20 cycles that the slave
  // still sees; the held-access test also drives the core reset's minimum and one edge short
  localparam int RESET_CORE_CYCLES = 10;
  localparam int RESET_APB_CYCLES = 4;

  typedef struct {
    bit [23:0] state_ptr;
    bit [23:0] program_ptr;
    int granules;
    int kind;
    bit [31:0] region;
  } state_t;

  typedef struct {
    int id;
    longint due;
  } free_t;

  typedef struct {
    int id;
    int entry;
  } explicit_free_t;

  typedef struct {
    int entry;
    int base;
    bit error;
    longint cycle;
    longint accepted;
  } issue_record_t;

  // clocks and resets
  real clk_period_ns = 1.25;
  real pclk_period_ns = 10.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // the seed also moves pclk against clk
  initial begin
    int phase = 1;
    void'($value$plusargs("seed=%d", phase));
    #(0.37 + 1.13 * (phase % 8));
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // dut ports
  logic         task_in_valid = 0;
  logic         task_in_ready;
  logic [63:0]  task_in_data = '0;
  logic         task_out_valid;
  logic         task_out_ready = 0;
  logic [11:0]  task_out_id;
  logic [12:0]  task_out_base;
  logic [6:0]   task_out_entry;
  logic         task_out_error;
  logic         task_free_valid = 0;
  logic [6:0]   task_free_entry = '0;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [4:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [4:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         rp_valid [4];
  logic         rp_ready [4];
  logic [12:0]  rp_addr [4];
  logic         rp_rvalid [4];
  logic [63:0]  rp_rdata [4];
  logic [271:0] tex_in = '0;
  logic [271:0] tex_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  ivrea_srl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .task_in_valid (task_in_valid),
    .task_in_ready (task_in_ready),
    .task_in_data  (task_in_data),
    .task_out_valid(task_out_valid),
    .task_out_ready(task_out_ready),
    .task_out_id   (task_out_id),
    .task_out_base (task_out_base),
    .task_out_entry(task_out_entry),
    .task_out_error(task_out_error),
    .task_free_valid(task_free_valid),
    .task_free_entry(task_free_entry),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .rp0_valid     (rp_valid[0]),
    .rp0_ready     (rp_ready[0]),
    .rp0_addr      (rp_addr[0]),
    .rp0_rvalid    (rp_rvalid[0]),
    .rp0_rdata     (rp_rdata[0]),
    .rp1_valid     (rp_valid[1]),
    .rp1_ready     (rp_ready[1]),
    .rp1_addr      (rp_addr[1]),
    .rp1_rvalid    (rp_rvalid[1]),
    .rp1_rdata     (rp_rdata[1]),
    .rp2_valid     (rp_valid[2]),
    .rp2_ready     (rp_ready[2]),
    .rp2_addr      (rp_addr[2]),
    .rp2_rvalid    (rp_rvalid[2]),
    .rp2_rdata     (rp_rdata[2]),
    .rp3_valid     (rp_valid[3]),
    .rp3_ready     (rp_ready[3]),
    .rp3_addr      (rp_addr[3]),
    .rp3_rvalid    (rp_rvalid[3]),
    .rp3_rdata     (rp_rdata[3]),
    .tex_in        (tex_in),
    .tex_out       (tex_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // common tasks
  logic read_flush;

  assign read_flush = !rst_n;

  srl_axi_memory u_memory (
    .clk    (clk),
    .rst_n  (rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr (axi_araddr),
    .arid   (axi_arid),
    .arlen  (axi_arlen),
    .arsize (axi_arsize),
    .arburst(axi_arburst),
    .rvalid (axi_rvalid),
    .rready (axi_rready),
    .rdata  (axi_rdata),
    .rid    (axi_rid),
    .rresp  (axi_rresp),
    .rlast  (axi_rlast)
  );

  srl_apb_master u_apb (
    .pclk   (pclk),
    .presetn(presetn),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  srl_read_port u_read0 (
    .clk    (clk),
    .flush  (read_flush),
    .valid  (rp_valid[0]),
    .ready  (rp_ready[0]),
    .address(rp_addr[0]),
    .rvalid (rp_rvalid[0]),
    .rdata  (rp_rdata[0])
  );

  srl_read_port u_read1 (
    .clk    (clk),
    .flush  (read_flush),
    .valid  (rp_valid[1]),
    .ready  (rp_ready[1]),
    .address(rp_addr[1]),
    .rvalid (rp_rvalid[1]),
    .rdata  (rp_rdata[1])
  );

  srl_read_port u_read2 (
    .clk    (clk),
    .flush  (read_flush),
    .valid  (rp_valid[2]),
    .ready  (rp_ready[2]),
    .address(rp_addr[2]),
    .rvalid (rp_rvalid[2]),
    .rdata  (rp_rdata[2])
  );

  srl_read_port u_read3 (
    .clk    (clk),
    .flush  (read_flush),
    .valid  (rp_valid[3]),
    .ready  (rp_ready[3]),
    .address(rp_addr[3]),
    .rvalid (rp_rvalid[3]),
    .rdata  (rp_rdata[3])
  );

  // bench state
  srl_memory memory;
  srl_ref_model model;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 200000;
  int num_banks = 16;

  state_t states[$];
  int state_by_pointer[bit [23:0]];
  longint state_last_use[int];
  int next_tag = 1;
  bit set_touched[32] = '{default: 0};

  // task link
  bit [63:0] send_queue[$];
  longint send_after[$];
  bit id_reserved[4096] = '{default: 0};
  int next_id = 1;
  int task_valid_percent = 100;
  bit presenting_queue = 0;

  // issue side
  int ready_percent = 100;
  bit ready_forced = 0;
  bit ready_forced_value = 0;
  bit previous_out_valid = 0;
  bit previous_out_ready = 0;
  bit [32:0] previous_out_payload = 0;
  longint entry_last_accept[128] = '{default: 0};
  bit record_issues = 0;
  issue_record_t issue_log[int];
  longint issue_cycles[$];
  int issue_entries[$];
  int issued_total = 0;

  // frees
  bit auto_free = 1;
  int auto_free_budget = -1;
  int free_delay_min = 4;
  int free_delay_max = 40;
  free_t free_schedule[$];
  explicit_free_t explicit_frees[$];
  bit free_pending[int];
  int running[$];
  int free_sent_total = 0;
  longint explicit_free_cycle = 0;

  // background traffic
  bit traffic_on = 0;
  int traffic_pool[$];
  int traffic_task_percent = 50;
  int traffic_read_percent = 0;

  // resets
  bit core_reset_request = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_reset_seen = 0;

  // pass-through
  logic [271:0] tex_sampled [8];
  int passthrough_delay = -1;

  // figures
  int latency_table [4][16];

  function automatic void push_read(int port, int address, int id);
    case (port)
      0: u_read0.push(address, id);
      1: u_read1.push(address, id);
      2: u_read2.push(address, id);
      default: u_read3.push(address, id);
    endcase
  endfunction

  function automatic int read_backlog(int port);
    case (port)
      0: return u_read0.backlog();
      1: return u_read1.backlog();
      2: return u_read2.backlog();
      default: return u_read3.backlog();
    endcase
  endfunction

  function automatic int read_last_latency(int port);
    case (port)
      0: return u_read0.last_latency;
      1: return u_read1.last_latency;
      2: return u_read2.last_latency;
      default: return u_read3.last_latency;
    endcase
  endfunction

  function automatic bit reads_idle();
    return u_read0.idle() && u_read1.idle() && u_read2.idle() && u_read3.idle();
  endfunction

  function automatic void finish_bench();
    $display("summary: %0d cycles, %0d tasks issued (%0d with error), %0d frees, %0d reads checked, %0d AXI bursts",
             cycle, model.total_issues, model.total_errors_issued, free_sent_total,
             u_read0.checked + u_read1.checked + u_read2.checked + u_read3.checked, u_memory.bursts_accepted);
    if (srl_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", srl_report::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // states and programs
  function automatic bit [127:0] command_word(bit [31:0] source_offset, int destination, int beats, bit last);
    bit [127:0] word = {srl_random::next(), srl_random::next()};
    word[31:0] = source_offset;
    word[44:32] = 13'(destination);
    word[55:48] = 8'(beats - 1);
    word[63] = last;
    return word;
  endfunction

  function automatic bit [31:0] source_offset(int index, int region_offset);
    return states[index].region + 32'(region_offset) - {states[index].state_ptr, 8'h00};
  endfunction

  // some copies straddle a 4 KB page so that the engine has to split them
  function automatic int random_data_offset(int beats);
    if (srl_random::chance(40)) begin
      return srl_random::range(1, DATA_LIMIT / 4096 - 2) * 4096 - 16 * srl_random::range(1, beats);
    end
    return 16 * srl_random::range(0, (DATA_LIMIT - 16 * beats) / 16);
  endfunction

  function automatic void write_program(int index);
    bit [127:0] words[16];
    bit [31:0] program_base = {states[index].program_ptr, 8'h00};
    int total = states[index].granules * 8;
    int half = total / 2;
    int count = 0;
    int done = 0;
    int beats = 0;
    int first = 0;
    int length = 0;

    foreach (words[i]) words[i] = {srl_random::next(), srl_random::next()};

    case (states[index].kind)
      KIND_NORMAL, KIND_LONG: begin
        count = states[index].kind == KIND_LONG ? srl_random::range(8, total < 16 ? total : 16)
                                                : srl_random::range(1, total < 4 ? total : 4);
        done = 0;
        for (int i = 0; i < count; i++) begin
          beats = i == count - 1 ? total - done : srl_random::range(1, total - done - (count - 1 - i));
          // a program of sixteen commands ends after the last one without its flag
          words[i] = command_word(source_offset(index, random_data_offset(beats)), 4 * done, beats,
                                  i == count - 1 && count < 16);
          done += beats;
        end
        if (srl_random::chance(50)) begin
          for (int i = count - 1; i > 0; i--) begin
            int j = srl_random::range(0, i);
            bit [127:0] word = words[i];
            words[i] = words[j];
            words[j] = word;
          end
          for (int i = 0; i < count; i++) words[i][63] = i == count - 1 && count < 16;
        end
      end
      KIND_SINGLE: begin
        words[0] = command_word(source_offset(index, 4096 * srl_random::range(0, DATA_LIMIT / 4096 - 1)), 0, total, 1);
      end
      KIND_OVERLAP: begin
        first = srl_random::range(0, total - 2);
        length = srl_random::range(1, total - first);
        words[0] = command_word(source_offset(index, random_data_offset(total)), 0, total, 0);
        words[1] = command_word(source_offset(index, random_data_offset(length)), 4 * first, length, 0);
        first = srl_random::range(first, first + length - 1);
        length = srl_random::range(1, total - first);
        words[2] = command_word(source_offset(index, random_data_offset(length)), 4 * first, length, 1);
      end
      KIND_SOURCE_MISALIGNED: begin
        words[0] = command_word(source_offset(index, random_data_offset(half)), 0, half, 0);
        words[1] = command_word(source_offset(index, int'(POISON_OFFSET) + 8), 4 * half, total - half, 0);
        words[2] = command_word(source_offset(index, int'(POISON_OFFSET) + 'h1000), 4 * half, total - half, 1);
      end
      KIND_DEST_MISALIGNED: begin
        words[0] = command_word(source_offset(index, random_data_offset(half)), 0, half, 0);
        words[1] = command_word(source_offset(index, int'(POISON_OFFSET)), 4 * half + 2, 1, 0);
        words[2] = command_word(source_offset(index, int'(POISON_OFFSET) + 'h1000), 4 * half, total - half, 1);
      end
      KIND_OUT_OF_RANGE: begin
        words[0] = command_word(source_offset(index, random_data_offset(half)), 0, half, 0);
        if (srl_random::chance(50)) begin
          words[1] = command_word(source_offset(index, int'(POISON_OFFSET)), 4 * (total - 1), 2, 0);
        end else begin
          words[1] = command_word(source_offset(index, int'(POISON_OFFSET)), 'h1FFC, 1, 0);
        end
        words[2] = command_word(source_offset(index, int'(POISON_OFFSET) + 'h1000), 4 * half, total - half, 1);
      end
      KIND_COPY_SLVERR: begin
        words[0] = command_word(source_offset(index, random_data_offset(half)), 0, half, 0);
        words[1] = command_word(source_offset(index, int'(ERROR_OFFSET) + 16 * srl_random::range(0, 64)),
                                4 * half, total - half, 1);
      end
      KIND_ERROR_HELD: begin
        words[0] = command_word(source_offset(index, int'(ERROR_OFFSET) + 'h100), 0, half, 0);
        words[1] = command_word(source_offset(index, random_data_offset(total)), 0, total, 1);
      end
      KIND_ERROR_EARLY: begin
        // the copy runs from the last failing words of this region into the next region's data
        words[0] = command_word(source_offset(index, int'(REGION_SIZE) - 256), 0, total, 1);
      end
      KIND_PROGRAM_SLVERR: begin
        memory.add_error(program_base, program_base + 255);
        words[0] = command_word(source_offset(index, int'(POISON_OFFSET)), 0, half, 0);
        words[1] = command_word(source_offset(index, int'(POISON_OFFSET) + 'h1000), 4 * half, total - half, 1);
      end
      default: ;
    endcase

    foreach (words[i]) memory.write(program_base + 32'(16 * i), words[i]);
  endfunction

  function automatic int create_state(int set, int granules, int kind);
    state_t state;
    int index = states.size();
    state.state_ptr = {19'(next_tag), 5'(set)};
    state.program_ptr = PROGRAM_PTR_BASE + 24'(index);
    state.granules = granules;
    state.kind = kind;
    state.region = REGION_BASE + REGION_SIZE * 32'(index);
    next_tag++;
    states.push_back(state);
    state_by_pointer[state.state_ptr] = index;
    model.register_program(state.program_ptr);
    write_program(index);
    return index;
  endfunction

  // a state that runs another state's program; its high tag moves its sources
  // out of the region window, so they never meet poisoned or failing words
  function automatic int create_state_sharing(int set, int owner, int copy);
    state_t state = states[owner];
    int index = states.size();
    state.state_ptr = {19'('h4_0000 + 16 * copy) + states[owner].state_ptr[23:5], 5'(set)};
    states.push_back(state);
    state_by_pointer[state.state_ptr] = index;
    return index;
  endfunction

  // task link
  function automatic int allocate_id();
    for (int tries = 0; tries < 4096; tries++) begin
      int id = next_id;
      next_id = next_id == 4094 ? 1 : next_id + 1;
      if (!id_reserved[id] && !model.task_active(id)) return id;
    end
    srl_report::fail("no free task id");
    return 4095;
  endfunction

  function automatic int send_task(int index, longint not_before = 0);
    int id = allocate_id();
    bit [63:0] word = {12'(id), 4'(states[index].granules - 1), states[index].program_ptr, states[index].state_ptr};
    id_reserved[id] = 1;
    issue_log.delete(id);
    set_touched[states[index].state_ptr[4:0]] = 1;
    state_last_use[index] = cycle;
    send_queue.push_back(word);
    send_after.push_back(not_before);
    return id;
  endfunction

  function automatic bit issued(int id);
    return issue_log.exists(id);
  endfunction

  function automatic void remove_running(int id);
    foreach (running[i]) begin
      if (running[i] == id) begin
        running.delete(i);
        return;
      end
    end
  endfunction

  function automatic void free_task(int id);
    if (!model.task_issued_already(id)) begin
      srl_report::fail($sformatf("bench tried to free task %0d before its issue", id));
      return;
    end
    if (free_pending.exists(id)) return;
    free_pending[id] = 1;
    explicit_frees.push_back('{id: id, entry: model.tasks[id].entry});
  endfunction

  function automatic void free_all_issued();
    foreach (model.tasks[id]) begin
      if (model.tasks[id].issued) free_task(id);
    end
  endfunction

  function automatic void drop_bench_traffic();
    send_queue.delete();
    send_after.delete();
    foreach (id_reserved[i]) id_reserved[i] = 0;
    free_schedule.delete();
    explicit_frees.delete();
    free_pending.delete();
    running.delete();
    foreach (entry_last_accept[i]) entry_last_accept[i] = 0;
    model.reset_core();
  endfunction

  // clk domain monitors and drivers
  always @(posedge clk) begin
    cycle++;
    srl_report::cycle = cycle;

    // core reset tracking
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 3) begin
        drop_bench_traffic();
        core_reset_seen = 1;
      end
    end else begin
      core_high_edges++;
      if (core_low_edges > 0) begin
        core_low_edges = 0;
      end
    end

    // no port takes or presents a transfer in reset
    if ((!rst_n && core_low_edges >= 4) || (rst_n && core_reset_seen && core_high_edges <= 3)) begin
      if (task_in_ready) srl_report::fail("task_in_ready high in core reset");
      if (task_out_valid) srl_report::fail("task_out_valid high in core reset");
      if (axi_arvalid) srl_report::fail("axi_arvalid high in core reset");
      if (axi_rready) srl_report::fail("axi_rready high in core reset");
      for (int port = 0; port < 4; port++) begin
        if (rp_ready[port]) srl_report::fail($sformatf("rp%0d_ready high in core reset", port));
        if (rp_rvalid[port]) srl_report::fail($sformatf("rp%0d_rvalid high in core reset", port));
      end
    end
    if (rst_n && core_high_edges > 3) core_reset_seen = 0;

    // task link
    if (task_in_valid && task_in_ready) begin
      model.task_accepted(task_in_data, cycle);
      if (presenting_queue) begin
        id_reserved[task_in_data[63:52]] = 0;
        void'(send_queue.pop_front());
        void'(send_after.pop_front());
      end
    end
    if (task_in_valid && !task_in_ready && presenting_queue && send_queue.size() > 0) begin
      task_in_valid <= 1;
    end else if (rst_n && !core_reset_request && send_queue.size() > 0 && send_after[0] <= cycle
                 && srl_random::chance(task_valid_percent)) begin
      task_in_valid <= 1;
      task_in_data <= send_queue[0];
      presenting_queue = 1;
    end else begin
      task_in_valid <= 0;
      task_in_data <= {srl_random::next()};
      presenting_queue = 0;
    end

    // issue side
    if (previous_out_valid && !previous_out_ready && rst_n && core_low_edges == 0) begin
      if (!task_out_valid) srl_report::fail("task_out_valid dropped before task_out_ready");
      else if ({task_out_id, task_out_base, task_out_entry, task_out_error} != previous_out_payload) begin
        srl_report::fail("task_out payload changed while waiting for task_out_ready");
      end
    end
    previous_out_valid = task_out_valid;
    previous_out_ready = task_out_ready;
    previous_out_payload = {task_out_id, task_out_base, task_out_entry, task_out_error};

    // outputs are not judged before the reset has acted
    if (rst_n && task_out_valid && task_out_ready) begin
      automatic int id = int'(task_out_id);
      automatic int entry = int'(task_out_entry);
      if (model.task_active(id) && !model.task_issued_already(id)) begin
        if (model.tasks[id].accepted_cycle < entry_last_accept[entry]) begin
          srl_report::fail($sformatf("task %0d issued on entry %0d ahead of an earlier task of that entry", id, entry));
        end
        entry_last_accept[entry] = model.tasks[id].accepted_cycle;
        issue_log[id] = '{entry: entry, base: int'(task_out_base), error: task_out_error, cycle: cycle,
                          accepted: model.tasks[id].accepted_cycle};
      end
      model.task_issued(id, int'(task_out_base), entry, task_out_error, cycle);
      issued_total++;
      if (record_issues) begin
        issue_cycles.push_back(cycle);
        issue_entries.push_back(entry);
      end
      if (model.task_issued_already(id)) begin
        if (!task_out_error) running.push_back(id);
        if (auto_free && auto_free_budget != 0) begin
          free_schedule.push_back('{id: id, due: cycle + srl_random::range(free_delay_min, free_delay_max)});
          free_pending[id] = 1;
          if (auto_free_budget > 0) auto_free_budget--;
        end
      end
    end
    task_out_ready <= ready_forced ? ready_forced_value : srl_random::chance(ready_percent);

    // frees
    task_free_valid <= 0;
    if (rst_n && !core_reset_request) begin
      if (explicit_frees.size() > 0) begin
        automatic explicit_free_t request = explicit_frees.pop_front();
        task_free_valid <= 1;
        task_free_entry <= 7'(request.entry);
        free_sent_total++;
        explicit_free_cycle = cycle;
        if (request.id >= 0) begin
          free_pending.delete(request.id);
          remove_running(request.id);
          model.task_freed(request.id);
        end else if (request.id == -1) begin
          model.stray_free(request.entry);
        end
      end else begin
        foreach (free_schedule[i]) begin
          automatic int id = free_schedule[i].id;
          if (free_schedule[i].due <= cycle && model.tasks[id].reads_outstanding == 0) begin
            task_free_valid <= 1;
            task_free_entry <= 7'(model.tasks[id].entry);
            free_sent_total++;
            free_pending.delete(id);
            remove_running(id);
            model.task_freed(id);
            free_schedule.delete(i);
            break;
          end
        end
      end
    end

    // background traffic
    if (traffic_on && rst_n && !core_reset_request) begin
      if (send_queue.size() < 3 && traffic_pool.size() > 0 && srl_random::chance(traffic_task_percent)) begin
        void'(send_task(traffic_pool[srl_random::range(0, traffic_pool.size() - 1)]));
      end
      if (traffic_read_percent > 0 && running.size() > 0) begin
        for (int port = 0; port < 4; port++) begin
          if (read_backlog(port) < 6 && srl_random::chance(traffic_read_percent)) begin
            automatic int id = running[srl_random::range(0, running.size() - 1)];
            automatic int registers = 32 * (int'(model.tasks[id].granules_m1) + 1);
            push_read(port, model.tasks[id].base + srl_random::range(0, registers - 1), id);
          end
        end
      end
    end

    // tex_out carries the word sampled two edges earlier
    tex_sampled[cycle % 8] = tex_in;
    if (cycle > 8) begin
      if (tex_out != tex_sampled[(cycle - 2) % 8]) begin
        srl_report::fail("tex_out is not tex_in of two cycles before");
      end
      if (passthrough_delay < 0) begin
        for (int delay = 1; delay < 8; delay++) begin
          if (tex_out == tex_sampled[(cycle - delay) % 8]) begin
            passthrough_delay = delay;
            break;
          end
        end
      end
    end
    tex_in <= {srl_random::next(), srl_random::next(), srl_random::next(), srl_random::next(), 16'(srl_random::next())};

    // watchdog
    if (cycle > cycle_limit) begin
      srl_report::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
    if (srl_report::errors >= srl_report::error_limit) begin
      srl_report::info("too many errors");
      finish_bench();
    end
  end

  // pready stays low through the APB reset
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
      apb_reset_seen = 1;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    if (((!presetn && apb_low_edges >= 4) || (presetn && apb_reset_seen && apb_high_edges <= 3))
        && apb_psel && apb_penable && apb_pready) begin
      srl_report::fail("apb_pready high in APB reset");
    end


    // failed accesses return zero
    if (presetn && apb_psel && apb_penable && apb_pready && apb_pslverr && apb_prdata != 0) begin
      srl_report::fail($sformatf("APB access of %03h ended with PSLVERR and read data %08h", apb_paddr, apb_prdata));
    end
    if (presetn && apb_high_edges > 3) apb_reset_seen = 0;
  end

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_issued(int timeout = 20000);
    longint start = cycle;
    while (send_queue.size() > 0 || model.pending_tasks() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        srl_report::fail($sformatf("%0d tasks still waiting after %0d cycles", send_queue.size() + model.pending_tasks(),
                                   timeout));
        foreach (model.tasks[id]) begin
          if (!model.tasks[id].issued) srl_report::info($sformatf("  waiting: task %0d state %06h accepted in cycle %0d", id,
                                                                  model.tasks[id].state_ptr, model.tasks[id].accepted_cycle));
        end
        finish_bench();
      end
    end
  endtask

  // every task issued and freed, reads answered, AXI quiet
  task automatic wait_quiet(int timeout = 20000);
    longint start = cycle;
    wait_issued(timeout);
    while (!reads_idle() || !u_memory.idle() || explicit_frees.size() > 0 || (auto_free && free_schedule.size() > 0)) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        srl_report::fail($sformatf("bench not quiet after %0d cycles", timeout));
        finish_bench();
      end
    end
    wait_cycles(24);
  endtask

  // apb_prdata changes only in the cycle in which apb_pready rises, outside an APB reset and the
  // two edges that its synchroniser adds
  logic [31:0] prdata_last = '0;
  logic pready_last = 0;
  int apb_running_edges = 0;

  always @(posedge pclk) begin
    if (apb_running_edges > 4 && apb_prdata != prdata_last && !(apb_pready && !pready_last)) begin
      srl_report::fail($sformatf("apb_prdata changed from %08h to %08h outside a response", prdata_last, apb_prdata));
    end
    prdata_last <= apb_prdata;
    pready_last <= apb_pready;
    apb_running_edges <= presetn ? apb_running_edges + 1 : 0;
  end

  // APB access wrappers
  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    bit aborted = 0;
    u_apb.access(0, address, 0, data, error, aborted);
    if (aborted) srl_report::fail($sformatf("APB read of %03h aborted", address));
    if (!aborted && error && data != 0) srl_report::fail($sformatf("APB read of %03h ended with PSLVERR and data %08h", address, data));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, output bit error);
    bit [31:0] returned = 0;
    bit aborted = 0;
    u_apb.access(1, address, data, returned, error, aborted);
    if (aborted) srl_report::fail($sformatf("APB write of %03h aborted", address));
    if (!aborted && returned != 0) srl_report::fail($sformatf("APB write of %03h returned data %08h", address, returned));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data = 0;
    bit error = 0;
    apb_read(address, data, error);
    if (error) srl_report::fail($sformatf("%s: read of %03h ended with PSLVERR", what, address));
    else if (data != expected) srl_report::fail($sformatf("%s: %03h read %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic apb_write_ok(bit [11:0] address, bit [31:0] data);
    bit error = 0;
    apb_write(address, data, error);
    if (error) srl_report::fail($sformatf("write of %03h ended with PSLVERR", address));
  endtask

  task automatic read_entry_info(int entry, output bit [31:0] info);
    bit error = 0;
    apb_write_ok(REG_ENTRY_SELECT, 32'(entry));
    apb_read(REG_ENTRY_INFO, info, error);
    if (error) srl_report::fail($sformatf("ENTRY_INFO read of entry %0d ended with PSLVERR", entry));
  endtask

  task automatic check_entry(int entry, string what);
    bit [31:0] info = 0;
    int errors = srl_report::errors;
    read_entry_info(entry, info);
    model.check_entry_info(entry, info);
    if (srl_report::errors != errors) srl_report::info($sformatf("  in %s", what));
  endtask

  task automatic invalidate_all();
    apb_write_ok(REG_CONTROL, 1);
    model.invalidate_done(cycle);
  endtask

  task automatic clear_counters();
    for (int offset = REG_HIT_COUNT; offset <= REG_STALL_COUNT; offset += 4) apb_write_ok(12'(offset), 32'hFFFF_FFFF);
    model.clear_counters();
  endtask

  // counters, status and every entry of the sets in use, at quiescence
  task automatic audit(string what);
    bit [31:0] data = 0;
    bit [31:0] info = 0;
    bit error = 0;
    bit used[256];
    int granules_sum = 256 - model.capacity_granules();
    bit all_sets = 1;
    int errors = srl_report::errors;

    for (int offset = REG_HIT_COUNT; offset <= REG_RANGE_READ_COUNT; offset += 4) begin
      apb_expect(12'(offset), model.expected_counter(offset), what);
    end

    foreach (used[g]) used[g] = g >= model.capacity_granules();
    for (int set = 0; set < 32; set++) begin
      if (!set_touched[set]) begin
        all_sets = 0;
        continue;
      end
      for (int way = 0; way < 4; way++) begin
        int entry = set * 4 + way;
        read_entry_info(entry, info);
        model.check_entry_info(entry, info);
        if (info[9:8] != 2'(STATE_FREE)) begin
          int base_granule = int'(info[23:16]);
          int granules = int'(info[27:24]) + 1;
          granules_sum += granules;
          for (int g = base_granule; g < base_granule + granules; g++) begin
            if (g > 255 || used[g]) begin
              srl_report::fail($sformatf("entry %0d extent %0d+%0d overlaps another extent", entry, base_granule, granules));
              break;
            end
            used[g] = 1;
          end
        end
      end
    end

    apb_read(REG_STATUS, data, error);
    if (error) srl_report::fail("STATUS read ended with PSLVERR");
    if (data[16]) srl_report::fail("STATUS shows the DMA busy at quiescence");
    if (data[24:20] != 0) srl_report::fail($sformatf("STATUS shows %0d waiting tasks at quiescence", data[24:20]));
    if (int'(data[8:0]) != model.granules_in_use()) begin
      srl_report::fail($sformatf("STATUS granules in use %0d, model's live extents %0d", data[8:0], model.granules_in_use()));
    end
    if (all_sets && int'(data[8:0]) != granules_sum) begin
      srl_report::fail($sformatf("STATUS granules in use %0d, entries not FREE hold %0d", data[8:0], granules_sum));
    end
    if (srl_report::errors != errors) srl_report::info($sformatf("  in audit %s", what));
    else srl_report::info($sformatf("audit %s: counters, status and entries agree (%0d granules in use)", what, data[8:0]));
  endtask

  // a reset of the given length is held one period short, as the first edge
  // after an asynchronous fall may miss it, so exactly cycles - 1 edges see it
  task automatic pulse_core_reset(int cycles = RESET_CORE_CYCLES);
    core_reset_request = 1;
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 0;
    repeat (cycles - 1) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1;
    core_reset_request = 0;
  endtask

  task automatic pulse_apb_reset(int cycles = RESET_APB_CYCLES);
    @(posedge pclk);
    #(pclk_period_ns * 0.3);
    presetn = 0;
    repeat (cycles - 1) @(posedge pclk);
    #(pclk_period_ns * 0.3);
    presetn = 1;
  endtask

  task automatic start_up();
    bit [31:0] data = 0;
    bit error = 0;
    rst_n = 0;
    presetn = 0;
    repeat (6) @(posedge pclk);
    #(pclk_period_ns * 0.3);
    presetn = 1;
    rst_n = 1;
    wait_cycles(8);

    apb_read(REG_CONFIG, data, error);
    if (error) srl_report::fail("CONFIG read ended with PSLVERR");
    num_banks = int'(data[4:0]);
    if (num_banks < 12 || num_banks > 16 || num_banks % 2 != 0) begin
      srl_report::fail($sformatf("CONFIG gives %0d banks", num_banks));
      num_banks = 16;
    end
    if (data[31:5] != {8'h00, 8'h08, 8'h7F, 3'b000}) srl_report::fail($sformatf("CONFIG reads %08h", data));
    model.num_banks = num_banks;
    apb_expect(REG_ID, ID_VALUE, "ID after reset");
  endtask

  // the register of pair row and bank, low half
  function automatic int bank_register(int bank, int row);
    return 2 * (row * num_banks + bank);
  endfunction

  // sustained hits, back-to-back issue against frees, then mixed traffic
  task automatic measure_refcount(int index, output int worst_gap);
    int ids[$];
    int entry = 0;
    longint last_issue = 0;
    bit [31:0] info = 0;

    worst_gap = 0;
    wait_quiet();
    auto_free = 0;

    // every issue is followed by a free of the same entry in the next cycle
    @(negedge clk);
    issue_cycles.delete();
    issue_entries.delete();
    record_issues = 1;
    for (int i = 0; i < 64; i++) ids.push_back(send_task(index));
    for (int i = 0; i < 64; i++) begin
      while (!issued(ids[i])) @(posedge clk);
      free_task(ids[i]);
    end
    wait_quiet();
    record_issues = 0;
    entry = issue_entries[0];
    last_issue = issue_cycles[0];
    for (int i = 1; i < issue_cycles.size(); i++) begin
      if (issue_entries[i] != entry) srl_report::fail("refcount stream issued on two entries");
      if (int'(issue_cycles[i] - last_issue) > worst_gap) worst_gap = int'(issue_cycles[i] - last_issue);
      last_issue = issue_cycles[i];
    end
    check_entry(entry, "refcount stream with every task freed");

    // the same with the last sixteen tasks kept, so the count must end at 16
    ids.delete();
    issue_cycles.delete();
    issue_entries.delete();
    record_issues = 1;
    @(negedge clk);
    for (int i = 0; i < 40; i++) ids.push_back(send_task(index));
    for (int i = 0; i < 24; i++) begin
      while (!issued(ids[i])) @(posedge clk);
      free_task(ids[i]);
    end
    wait_quiet();
    record_issues = 0;
    last_issue = issue_cycles[0];
    for (int i = 1; i < issue_cycles.size(); i++) begin
      if (int'(issue_cycles[i] - last_issue) > worst_gap) worst_gap = int'(issue_cycles[i] - last_issue);
      last_issue = issue_cycles[i];
    end
    if (model.entries[entry].count != 16) srl_report::fail($sformatf("model count %0d after the kept stream", model.entries[entry].count));
    check_entry(entry, "refcount stream with sixteen tasks kept");
    for (int i = 24; i < 40; i++) free_task(ids[i]);
    wait_quiet();
    check_entry(entry, "refcount stream released");
    auto_free = 1;
  endtask

  task automatic test_workload();
    int pool[$];
    int ids[$];
    int worst_gap = 0;
    real rate;
    int window_issues = 0;

    // warm-up: two dozen small states over twelve sets
    for (int i = 0; i < 24; i++) pool.push_back(create_state(i % 12, srl_random::range(1, 4), KIND_NORMAL));
    u_memory.latency_min = 4;
    u_memory.latency_max = 30;
    free_delay_min = 2;
    free_delay_max = 30;
    foreach (pool[i]) void'(send_task(pool[i]));
    wait_quiet();
    audit("after warm-up");

    // hits offered every cycle with task_out_ready held high
    ready_forced = 1;
    ready_forced_value = 1;
    free_delay_min = 6;
    free_delay_max = 6;
    @(negedge clk);
    issue_cycles.delete();
    issue_entries.delete();
    record_issues = 1;
    for (int i = 0; i < 400; i++) void'(send_task(pool[i % pool.size()]));
    wait_issued();
    record_issues = 0;
    window_issues = issue_cycles.size();
    rate = real'(window_issues - 1) / real'(issue_cycles[window_issues - 1] - issue_cycles[0]);
    srl_report::info($sformatf("hit window: %0d issues from cycle %0d to %0d", window_issues, issue_cycles[0],
                               issue_cycles[window_issues - 1]));
    wait_quiet();
    audit("after the hit window");

    // back-to-back issue of one entry against frees
    measure_refcount(pool[0], worst_gap);
    ready_forced = 0;

    // mixed traffic with reads on every port and store pressure
    for (int i = 0; i < 16; i++) pool.push_back(create_state(srl_random::range(0, 31), srl_random::range(1, 16), KIND_NORMAL));
    for (int i = 0; i < 4; i++) pool.push_back(create_state(srl_random::range(0, 31), 4, KIND_OVERLAP));
    traffic_pool = pool;
    traffic_task_percent = 60;
    traffic_read_percent = 40;
    ready_percent = 90;
    free_delay_min = 10;
    free_delay_max = 200;
    u_memory.latency_min = 2;
    u_memory.latency_max = 40;
    traffic_on = 1;
    wait_cycles(12000);
    traffic_on = 0;
    wait_quiet();
    audit("after mixed traffic");

    $display("FIGURE hit_issue_rate %0.3f", rate);
    $display("FIGURE refcount_update_cycles %0d", worst_gap);
    $display("FIGURE passthrough_cycles %0d", passthrough_delay);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 1.0) srl_report::fail($sformatf("hits issued at %0.3f per cycle", rate));
    if (worst_gap != 1) srl_report::fail($sformatf("one entry issued with gaps of up to %0d cycles against frees", worst_gap));
    if (passthrough_delay != 2) srl_report::fail($sformatf("pass-through takes %0d cycles", passthrough_delay));
  endtask

  // conflict-free latency of every port to every bank
  task automatic test_latency();
    int index = 0;
    int base = 0;
    int latency_max = 0;
    string line;
    int banks[4];
    int id = 0;

    auto_free = 0;
    index = create_state(3, 16, KIND_NORMAL);
    id = send_task(index);
    wait_issued();
    base = issue_log[id].base;

    for (int port = 0; port < 4; port++) begin
      for (int bank = 0; bank < num_banks; bank++) begin
        int row = base / (2 * num_banks) + srl_random::range(0, 15);
        @(negedge clk);
        push_read(port, bank_register(bank, row) + srl_random::range(0, 1), -1);
        wait_cycles(2);
        while (read_backlog(port) > 0) @(posedge clk);
        latency_table[port][bank] = read_last_latency(port);
        if (latency_table[port][bank] > latency_max) latency_max = latency_table[port][bank];
      end
    end

    // four ports on four different banks in one cycle
    for (int round = 0; round < 8; round++) begin
      for (int port = 0; port < 4; port++) banks[port] = (round * 4 + port) % num_banks;
      @(negedge clk);
      for (int port = 0; port < 4; port++) push_read(port, bank_register(banks[port], base / (2 * num_banks)), -1);
      wait_cycles(2);
      while (!reads_idle()) @(posedge clk);
      for (int port = 0; port < 4; port++) begin
        if (read_last_latency(port) != latency_table[port][banks[port]]) begin
          srl_report::fail($sformatf("port %0d bank %0d took %0d cycles with other ports busy, %0d alone", port,
                                     banks[port], read_last_latency(port), latency_table[port][banks[port]]));
        end
      end
    end

    $display("conflict-free read latency in cycles, port by bank");
    line = "port";
    for (int bank = 0; bank < num_banks; bank++) line = {line, $sformatf(" %3d", bank)};
    $display("%s", line);
    for (int port = 0; port < 4; port++) begin
      line = $sformatf("%4d", port);
      for (int bank = 0; bank < num_banks; bank++) line = {line, $sformatf(" %3d", latency_table[port][bank])};
      $display("%s", line);
    end
    $display("FIGURE read_latency_max_cycles %0d", latency_max);
    $display("FIGURE passthrough_cycles %0d", passthrough_delay);
    if (latency_max > 6) srl_report::fail($sformatf("read latency of %0d cycles", latency_max));
    for (int port = 0; port < 4; port++) begin
      for (int bank = 0; bank < num_banks; bank++) begin
        if (latency_table[port][bank] != 5) srl_report::fail($sformatf("port %0d bank %0d answers in %0d cycles, not 5", port, bank,
                                                                       latency_table[port][bank]));
      end
    end
    if (passthrough_delay != 2) srl_report::fail($sformatf("pass-through takes %0d cycles", passthrough_delay));
    free_task(id);
    auto_free = 1;
    wait_quiet();
    audit("after the latency table");
  endtask

  // reads of a running task's registers, spread over the ports
  task automatic wait_reads(int timeout = 5000);
    longint start = cycle;
    wait_cycles(2);
    while (!reads_idle()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        srl_report::fail($sformatf("read ports still busy: %0d/%0d, %0d/%0d, %0d/%0d, %0d/%0d requests waiting/in flight, ready %b%b%b%b",
                                   u_read0.requests.size(), u_read0.inflight.size(), u_read1.requests.size(), u_read1.inflight.size(),
                                   u_read2.requests.size(), u_read2.inflight.size(), u_read3.requests.size(), u_read3.inflight.size(),
                                   rp_ready[0], rp_ready[1], rp_ready[2], rp_ready[3]));
        finish_bench();
      end
    end
  endtask

  task automatic check_task_data(int id, int count);
    int registers;
    if (!model.task_active(id)) begin
      srl_report::fail($sformatf("bench reads the registers of task %0d after its free", id));
      return;
    end
    registers = 32 * (int'(model.tasks[id].granules_m1) + 1);
    @(negedge clk);
    for (int i = 0; i < count; i++) push_read(i % 4, issue_log[id].base + srl_random::range(0, registers - 1), id);
    wait_reads();
  endtask

  task automatic check_task_data_all(int id);
    int registers;
    if (!model.task_active(id)) begin
      srl_report::fail($sformatf("bench reads the registers of task %0d after its free", id));
      return;
    end
    registers = 32 * (int'(model.tasks[id].granules_m1) + 1);
    for (int r = 0; r < registers; r += 2) begin
      if (read_backlog((r / 2) % 4) > 4) @(negedge clk);
      push_read((r / 2) % 4, issue_log[id].base + r + srl_random::range(0, 1), id);
    end
    wait_reads();
  endtask

  function automatic int entry_of_state(int index);
    foreach (model.entries[e]) begin
      if (model.entries[e].valid && model.entries[e].state_ptr == states[index].state_ptr) return e;
    end
    return -1;
  endfunction

  function automatic int fetches_of(int index);
    return model.fetch_stamp(states[index].program_ptr);
  endfunction

  function automatic void free_all_running();
    int ids[$] = running;
    foreach (ids[i]) free_task(ids[i]);
  endfunction

  // least recently sent state that is resident with count zero
  function automatic int lru_resident();
    int best = -1;
    foreach (model.entries[e]) begin
      if (model.entries[e].valid && model.entries[e].count == 0 && !model.entries[e].error
          && state_by_pointer.exists(model.entries[e].state_ptr)) begin
        int index = state_by_pointer[model.entries[e].state_ptr];
        if (best < 0 || state_last_use[index] < state_last_use[best]) best = index;
      end
    end
    return best;
  endfunction

  // three tasks of a new state back to back in a full set, then a second new state
  task automatic case_same_set_misses();
    int filler[4];
    int filler_entry[4];
    int filler_ids[4];
    int first = 0;
    int second = 0;
    int ids[$];
    bit [31:0] stalls_before = 0;
    bit [31:0] stalls_after = 0;
    bit error = 0;

    // least recently used way first, all counts back to zero
    for (int way = 0; way < 4; way++) begin
      filler[way] = create_state(5, 1, KIND_NORMAL);
      filler_ids[way] = send_task(filler[way]);
      wait_quiet();
    end
    for (int way = 0; way < 4; way++) filler_entry[way] = entry_of_state(filler[way]);

    auto_free = 0;
    first = create_state(5, 2, KIND_NORMAL);
    second = create_state(5, 1, KIND_NORMAL);
    @(negedge clk);
    for (int i = 0; i < 3; i++) ids.push_back(send_task(first));
    ids.push_back(send_task(second));
    wait_issued();

    if (fetches_of(first) != 1 || fetches_of(second) != 1) begin
      srl_report::fail($sformatf("back-to-back misses loaded the states %0d and %0d times", fetches_of(first), fetches_of(second)));
    end
    for (int i = 1; i < 3; i++) begin
      if (issue_log[ids[i]].entry != issue_log[ids[0]].entry) srl_report::fail("tasks of one new state issued on two entries");
    end
    if (issue_log[ids[3]].entry == issue_log[ids[0]].entry) srl_report::fail("second state took the way just written");
    if (issue_log[ids[0]].entry != filler_entry[0]) begin
      srl_report::fail($sformatf("first miss took entry %0d, least recently used way is entry %0d", issue_log[ids[0]].entry,
                                 filler_entry[0]));
    end
    if (issue_log[ids[3]].entry != filler_entry[1]) begin
      srl_report::fail($sformatf("second miss took entry %0d, least recently used way is entry %0d", issue_log[ids[3]].entry,
                                 filler_entry[1]));
    end
    check_task_data_all(ids[0]);
    check_task_data_all(ids[3]);
    free_all_running();
    wait_quiet();

    // the second state finds no victim until a free
    for (int way = 0; way < 4; way++) begin
      filler[way] = create_state(6, 1, KIND_NORMAL);
      filler_ids[way] = send_task(filler[way]);
      wait_issued();
      if (way == 0) begin
        free_task(filler_ids[0]);
        wait_quiet();
      end
    end
    apb_read(REG_STALL_COUNT, stalls_before, error);
    ids.delete();
    first = create_state(6, 1, KIND_NORMAL);
    second = create_state(6, 1, KIND_NORMAL);
    @(negedge clk);
    ids.push_back(send_task(first));
    ids.push_back(send_task(first));
    ids.push_back(send_task(second));
    wait_cycles(300);
    if (issued(ids[2])) srl_report::fail("a miss issued in a set with no victim");
    apb_read(REG_STALL_COUNT, stalls_after, error);
    if (stalls_after - stalls_before < 200) srl_report::fail($sformatf("STALL_COUNT rose by %0d over a 300-cycle stall", stalls_after - stalls_before));
    filler_entry[1] = issue_log[filler_ids[1]].entry;
    free_task(filler_ids[1]);
    wait_issued();
    if (issue_log[ids[2]].entry != filler_entry[1]) srl_report::fail("second state did not take the way freed for it");
    if (issue_log[ids[2]].entry == issue_log[ids[0]].entry) srl_report::fail("second state took the way just written");
    if (fetches_of(first) != 1 || fetches_of(second) != 1) srl_report::fail("a state of the full set was loaded twice");
    check_task_data_all(ids[0]);
    check_task_data_all(ids[2]);
    free_all_running();
    wait_quiet();

    // alternating new states in a fresh set, with the issue side stalled
    ids.delete();
    first = create_state(7, 3, KIND_NORMAL);
    second = create_state(7, 2, KIND_NORMAL);
    ready_forced = 1;
    ready_forced_value = 0;
    @(negedge clk);
    for (int i = 0; i < 6; i++) ids.push_back(send_task(i % 2 == 0 ? first : second));
    wait_cycles(150);
    ready_forced = 0;
    wait_issued();
    if (fetches_of(first) != 1 || fetches_of(second) != 1) srl_report::fail("alternating states were loaded more than once");
    check_task_data(ids[0], 16);
    check_task_data(ids[1], 16);
    free_all_running();
    auto_free = 1;
    wait_quiet();
    audit("after back-to-back misses of one set");
  endtask

  // a hit on a loading entry from well before to after the end of its load. the second task is
  // timed from the program fetch, because a miss may first wait up to 17 cycles for the run search
  task automatic case_hit_around_load_end();
    int calibration = 0;
    int index = 0;
    int id = 0;
    int second = 0;
    longint fetched = 0;
    int duration = 0;

    u_memory.latency_min = 24;
    u_memory.latency_max = 24;
    u_memory.reorder = 0;
    ready_forced = 1;
    ready_forced_value = 1;
    calibration = create_state(9, 1, KIND_SINGLE);
    @(negedge clk);
    id = send_task(calibration);
    while (fetches_of(calibration) == 0) @(negedge clk);
    fetched = cycle;
    wait_issued();
    duration = int'(issue_log[id].cycle - fetched);
    wait_quiet();

    for (int offset = -16; offset <= 4; offset++) begin
      index = create_state(9 + (offset + 16) % 3, 1, KIND_SINGLE);
      @(negedge clk);
      id = send_task(index);
      while (fetches_of(index) == 0) @(negedge clk);
      repeat (duration + offset) @(negedge clk);
      second = send_task(index);
      wait_issued();
      if (issue_log[second].error || issue_log[id].error) srl_report::fail("task around a load end issued with error");
      if (issue_log[second].entry != issue_log[id].entry) begin
        srl_report::fail($sformatf("hit %0d cycles around the load end issued on entry %0d, the load's task on entry %0d", offset,
                                   issue_log[second].entry, issue_log[id].entry));
      end
      if (fetches_of(index) != 1) srl_report::fail($sformatf("hit %0d cycles around the load end loaded the state again", offset));
      wait_quiet();
    end
    ready_forced = 0;
    u_memory.reorder = 1;
    audit("after hits around the load end");
  endtask

  // two tasks of one new state 0 to 3 cycles apart share one allocation and one load
  task automatic case_new_state_pairs();
    int index = 0;
    int first = 0;
    int second = 0;

    for (int gap = 0; gap <= 3; gap++) begin
      index = create_state(12 + gap, srl_random::range(1, 6), KIND_NORMAL);
      @(negedge clk);
      first = send_task(index);
      repeat (gap + 1) @(negedge clk);
      second = send_task(index);
      wait_issued();
      if (fetches_of(index) != 1) srl_report::fail($sformatf("tasks %0d cycles apart loaded their new state %0d times", gap, fetches_of(index)));
      if (issue_log[first].entry != issue_log[second].entry || issue_log[first].base != issue_log[second].base) begin
        srl_report::fail($sformatf("tasks %0d cycles apart issued on entries %0d and %0d", gap, issue_log[first].entry,
                                   issue_log[second].entry));
      end
      if (issue_log[first].error || issue_log[second].error) srl_report::fail("a task of a new state issued with error");
      wait_quiet();
    end
    audit("after pairs of tasks of one new state");
  endtask

  // first fit for assorted run lengths in an empty map
  task automatic case_first_fit();
    int sizes[12] = '{7, 1, 7, 16, 3, 7, 2, 5, 12, 7, 9, 15};
    int index = 0;
    int id = 0;
    int expected = 0;

    pulse_core_reset();
    wait_cycles(8);
    foreach (sizes[i]) begin
      index = create_state(i, sizes[i], KIND_SINGLE);
      expected = model.lowest_free_start(sizes[i]);
      id = send_task(index);
      wait_issued();
      if (issue_log[id].base != 32 * expected) begin
        srl_report::fail($sformatf("a run of %0d granules got base %0d, the lowest free start is granule %0d", sizes[i],
                                   issue_log[id].base, expected));
      end
    end
    wait_quiet();
    audit("after first-fit allocations");
  endtask

  // a stray free against a hit, and a wait-buffer issue against a free
  task automatic case_issue_against_free();
    int index = 0;
    int id = 0;
    int entry = 0;
    bit [31:0] strays = 0;
    bit [31:0] info = 0;
    bit error = 0;
    bit was_stray = 0;
    bit seen_valid = 0;
    bit seen_stray = 0;
    longint free_edge = 0;
    int ids[$];

    ready_forced = 1;
    ready_forced_value = 1;
    index = create_state(12, 1, KIND_SINGLE);
    id = send_task(index);
    wait_quiet();
    entry = entry_of_state(index);

    auto_free = 0;
    for (int delay = 0; delay <= 10; delay++) begin
      @(negedge clk);
      id = send_task(index);
      repeat (delay) @(negedge clk);
      explicit_frees.push_back('{id: -2, entry: entry});
      wait_issued();
      wait_cycles(8);
      free_edge = explicit_free_cycle + 1;
      apb_read(REG_STRAY_FREE_COUNT, strays, error);
      was_stray = strays == model.stray_frees + 1;
      if (!was_stray && strays != model.stray_frees) srl_report::fail($sformatf("STRAY_FREE_COUNT %0d, model %0d", strays, model.stray_frees));
      if (was_stray && free_edge >= issue_log[id].cycle) srl_report::fail("a free after the issue was dropped as stray");
      if (!was_stray && free_edge <= issue_log[id].accepted) srl_report::fail("a free ahead of the hit took a reference");
      if (was_stray && seen_valid) srl_report::fail("a later free was dropped after an earlier one counted");
      seen_valid |= !was_stray;
      seen_stray |= was_stray;
      model.resolve_free(entry, was_stray);
      check_entry(entry, $sformatf("stray free %0d cycles after the hit was sent", delay));
      free_task(id);
      wait_quiet();
    end
    if (!seen_stray || !seen_valid) srl_report::fail("the free sweep did not cross the hit");

    // the first waiting task is freed as the next ones issue from the wait buffer
    auto_free = 1;
    for (int delay = 0; delay <= 3; delay++) begin
      ids.delete();
      index = create_state(13, 1, KIND_SINGLE);
      auto_free_budget = 1;
      free_delay_min = delay;
      free_delay_max = delay;
      @(negedge clk);
      for (int i = 0; i < 4; i++) ids.push_back(send_task(index));
      wait_issued();
      wait_cycles(12);
      entry = issue_log[ids[1]].entry;
      check_entry(entry, $sformatf("free %0d cycles after a wait-buffer issue", delay));
      for (int i = 1; i < 4; i++) free_task(ids[i]);
      wait_quiet();
      check_entry(entry, "wait-buffer tasks released");
    end
    auto_free_budget = -1;
    free_delay_min = 4;
    free_delay_max = 40;
    ready_forced = 0;
  endtask

  // a free that reaches an entry while it is still loading
  task automatic case_free_while_loading();
    int index;
    int ids[$];
    int entry = -1;
    bit [31:0] info;

    auto_free = 0;
    index = create_state(11, 2, KIND_SINGLE);
    memory.add_delay(states[index].region, states[index].region + 32'(DATA_LIMIT - 1), 1200);
    @(negedge clk);
    for (int i = 0; i < 3; i++) ids.push_back(send_task(index));
    wait_cycles(60);
    for (int way = 0; way < 4; way++) begin
      read_entry_info(44 + way, info);
      if (info[9:8] == 2'(STATE_LOADING)) entry = 44 + way;
    end
    if (entry < 0) begin
      srl_report::fail("no entry of set 11 is loading");
      return;
    end
    explicit_frees.push_back('{id: -2, entry: entry});
    wait_cycles(8);
    read_entry_info(entry, info);
    if (info[9:8] != 2'(STATE_LOADING) || info[7:0] != 2) begin
      srl_report::fail($sformatf("ENTRY_INFO %08h after a free on a loading entry with three tasks", info));
    end
    wait_issued(4000);
    model.resolve_free(entry, 0);
    wait_cycles(8);
    check_entry(entry, "after a free that reached it while loading");
    memory.clear_ranges();
    free_task(ids[0]);
    free_task(ids[1]);
    wait_cycles(8);
    check_entry(entry, "after the remaining frees");
    free_task(ids[2]);
    auto_free = 1;
    wait_quiet();
    audit("after a free on a loading entry");
  endtask

  // a hit on an entry at count 255 waits for a free
  task automatic case_count_limit();
    int index;
    int entry;
    int ids[$];
    int extra;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    bit error;

    auto_free = 0;
    ready_forced = 1;
    ready_forced_value = 1;
    index = create_state(15, 1, KIND_SINGLE);
    @(negedge clk);
    for (int i = 0; i < 255; i++) ids.push_back(send_task(index));
    wait_issued(4000);
    entry = issue_log[ids[0]].entry;
    apb_read(REG_STALL_COUNT, stalls_before, error);
    extra = send_task(index);
    wait_cycles(200);
    if (issued(extra)) srl_report::fail("a hit issued on an entry at count 255");
    apb_read(REG_STALL_COUNT, stalls_after, error);
    if (stalls_after - stalls_before < 150) srl_report::fail($sformatf("STALL_COUNT rose by %0d while a hit waited at count 255", stalls_after - stalls_before));
    check_entry(entry, "entry at count 255");
    free_task(ids[0]);
    wait_issued();
    wait_cycles(8);
    check_entry(entry, "entry back at count 255 after one free and the held hit");
    free_all_issued();
    auto_free = 1;
    ready_forced = 0;
    wait_quiet();
    check_entry(entry, "entry released from count 255");
  endtask

  // reclaims against a hit on their candidate, first with its task right behind
  task automatic case_reclaim();
    int fill[$];
    int ids[$];
    int newcomer = 0;
    int candidate = 0;
    int candidate_fetches = 0;
    int old_base = 0;
    int id = 0;
    bit seen_hit = 0;
    bit seen_reload = 0;

    pulse_core_reset();
    wait_cycles(8);
    auto_free = 0;
    for (int i = 0; i < 16; i++) fill.push_back(create_state(16 + i % 4, 16, KIND_SINGLE));
    @(negedge clk);
    foreach (fill[i]) ids.push_back(send_task(fill[i]));
    wait_issued();
    foreach (ids[i]) begin
      if (issue_log[ids[i]].base != 512 * i) begin
        srl_report::fail($sformatf("fill state %0d got base %0d, lowest free run starts at %0d", i, issue_log[ids[i]].base, 512 * i));
      end
    end
    free_all_running();
    wait_quiet();

    // a miss that needs a reclaim, with the candidate's own task right behind it
    auto_free = 0;
    candidate = lru_resident();
    old_base = model.entries[entry_of_state(candidate)].base_granule;
    candidate_fetches = fetches_of(candidate);
    newcomer = create_state(20, 16, KIND_SINGLE);
    @(negedge clk);
    ids.delete();
    ids.push_back(send_task(newcomer));
    ids.push_back(send_task(candidate));
    wait_issued(4000);
    if (issue_log[ids[0]].base != 32 * old_base) srl_report::fail("the reclaiming miss did not take the least recently used run");
    if (fetches_of(candidate) != candidate_fetches + 1) srl_report::fail("the task behind the reclaim was not looked up again");
    check_task_data(ids[0], 32);
    check_task_data(ids[1], 32);
    free_all_running();
    wait_quiet();

    // the candidate's hit arrives some cycles after the reclaiming miss
    for (int offset = 2; offset <= 8; offset++) begin
      candidate = lru_resident();
      candidate_fetches = fetches_of(candidate);
      newcomer = create_state(20 + offset % 4, 16, KIND_SINGLE);
      ids.delete();
      @(negedge clk);
      ids.push_back(send_task(newcomer));
      repeat (offset) @(negedge clk);
      ids.push_back(send_task(candidate));
      wait_issued(4000);
      if (fetches_of(candidate) == candidate_fetches) seen_hit = 1;
      else seen_reload = 1;
      srl_report::info($sformatf("reclaim against a hit %0d cycles later: the candidate %0s", offset,
                                 fetches_of(candidate) == candidate_fetches ? "hit" : "was loaded again"));
      check_task_data(ids[0], 16);
      check_task_data(ids[1], 16);
      free_all_running();
      wait_quiet();
    end
    if (!seen_hit || !seen_reload) srl_report::fail("the hit sweep did not cross the reclaim");

    // the map is full and no miss waits, so nothing is reclaimed
    wait_cycles(40);
    check_status_granules("full map at rest");
    auto_free = 1;
    audit("after reclaims against hits");

    // a miss whose only victim holds the top run of a full map
    pulse_core_reset();
    wait_cycles(8);
    auto_free = 0;
    fill.delete();
    ids.delete();
    for (int i = 0; i < 16; i++) fill.push_back(create_state(16 + i / 4, 16, KIND_SINGLE));
    @(negedge clk);
    foreach (fill[i]) ids.push_back(send_task(fill[i]));
    wait_issued();
    if (issue_log[ids[15]].base != 512 * 15) srl_report::fail($sformatf("the last of 16 runs got base %0d", issue_log[ids[15]].base));
    free_task(ids[15]);
    newcomer = create_state(19, 16, KIND_SINGLE);
    id = send_task(newcomer);
    wait_issued(4000);
    if (issue_log[id].entry != issue_log[ids[15]].entry || issue_log[id].base != 512 * 15) begin
      srl_report::fail($sformatf("the miss took entry %0d at base %0d, the only victim is entry %0d at base %0d", issue_log[id].entry,
                                 issue_log[id].base, issue_log[ids[15]].entry, 512 * 15));
    end
    check_task_data(id, 16);
    free_all_running();
    auto_free = 1;
    wait_quiet();
    audit("after a miss on the top run");
  endtask

  function automatic void rewrite_state_data(int index);
    bit [31:0] program_base = {states[index].program_ptr, 8'h00};
    bit [31:0] state_base = {states[index].state_ptr, 8'h00};
    for (int i = 0; i < 16; i++) begin
      bit [127:0] command = memory.read(program_base + 32'(16 * i));
      for (int beat = 0; beat <= int'(command[55:48]); beat++) begin
        memory.write(state_base + command[31:0] + 32'(16 * beat), {srl_random::next(), srl_random::next()});
      end
      if (command[63]) break;
    end
  endfunction

  // invalidate with tasks issued, waiting and in flight
  task automatic case_invalidate();
    int index = 0;
    int slow = 0;
    int old_ids[$];
    int slow_ids[$];
    int stream_ids[$];
    int late = 0;
    int old_entry = 0;
    bit [31:0] region = 0;

    auto_free = 0;
    index = create_state(24, 2, KIND_NORMAL);
    slow = create_state(25, 1, KIND_SINGLE);
    old_ids.push_back(send_task(index));
    old_ids.push_back(send_task(index));
    wait_issued();
    old_entry = issue_log[old_ids[0]].entry;

    region = states[slow].region;
    memory.add_delay(region, region + 32'h1_BFFF, 400);
    slow_ids.push_back(send_task(slow));
    slow_ids.push_back(send_task(slow));
    wait_cycles(60);
    rewrite_state_data(index);

    fork
      invalidate_all();
      begin
        for (int i = 0; i < 24; i++) begin
          stream_ids.push_back(send_task(index));
          wait_cycles(3);
        end
      end
    join
    late = send_task(index);
    wait_issued(4000);

    if (issue_log[late].entry == old_entry) srl_report::fail("a task after the invalidate hit the old entry");
    if (fetches_of(index) != 2) srl_report::fail($sformatf("the invalidated state was loaded %0d times, expected 2", fetches_of(index)));
    foreach (slow_ids[i]) if (issue_log[slow_ids[i]].error) srl_report::fail("a task waiting across the invalidate failed");
    check_task_data_all(old_ids[0]);
    check_task_data_all(late);
    check_task_data(slow_ids[0], 16);
    free_all_running();
    memory.clear_ranges();
    auto_free = 1;
    wait_quiet();
    audit("after the invalidate");
  endtask

  task automatic test_lookup_hazards();
    int worst_gap = 0;
    int index = 0;
    string only = "";

    // +case=NAME runs one directed case alone, so that a fault it targets is not hidden by an earlier case
    if ($value$plusargs("case=%s", only)) begin
      case (only)
        "same_set_misses": case_same_set_misses();
        "hit_around_load_end": case_hit_around_load_end();
        "new_state_pairs": case_new_state_pairs();
        "issue_against_free": case_issue_against_free();
        "count_limit": case_count_limit();
        "free_while_loading": case_free_while_loading();
        "invalidate": case_invalidate();
        "first_fit": case_first_fit();
        "reclaim": case_reclaim();
        default: srl_report::fail($sformatf("unknown case %s", only));
      endcase
      return;
    end

    case_same_set_misses();
    case_hit_around_load_end();
    case_new_state_pairs();
    case_issue_against_free();
    index = create_state(14, 2, KIND_NORMAL);
    void'(send_task(index));
    wait_quiet();
    measure_refcount(index, worst_gap);
    case_count_limit();
    case_free_while_loading();
    case_invalidate();
    case_first_fit();
    case_reclaim();
    $display("FIGURE refcount_update_cycles %0d", worst_gap);
    if (worst_gap != 1) srl_report::fail($sformatf("one entry issued with gaps of up to %0d cycles against frees", worst_gap));
  endtask
  task automatic check_status_granules(string what);
    bit [31:0] data = 0;
    bit error = 0;
    apb_read(REG_STATUS, data, error);
    if (error) srl_report::fail({what, ": STATUS read ended with PSLVERR"});
    else if (int'(data[8:0]) != model.granules_in_use()) begin
      srl_report::fail($sformatf("%s: STATUS granules in use %0d, model's live extents %0d", what, data[8:0], model.granules_in_use()));
    end
  endtask


  // each way of failing a load, with tasks waiting, then a miss in the same set
  task automatic test_load_errors();
    int kinds[7] = '{KIND_PROGRAM_SLVERR, KIND_COPY_SLVERR, KIND_SOURCE_MISALIGNED, KIND_DEST_MISALIGNED, KIND_OUT_OF_RANGE,
                     KIND_ERROR_HELD, KIND_ERROR_EARLY};
    int ids[$];
    int bad = 0;
    int good = 0;
    int entry = 0;
    int id = 0;
    int holders[3];
    longint start = 0;
    bit [31:0] region = 0;

    u_memory.latency_min = 2;
    u_memory.latency_max = 30;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (kinds[k]) begin
        int set = 2 + k + 8 * pass;
        auto_free = 0;
        ids.delete();
        u_memory.arready_percent = kinds[k] == KIND_ERROR_EARLY ? 20 : 100;
        bad = create_state(set, kinds[k] == KIND_ERROR_EARLY ? 16 : srl_random::range(1, 4), kinds[k]);
        @(negedge clk);
        for (int i = 0; i < 3; i++) ids.push_back(send_task(bad));
        wait_issued();
        foreach (ids[i]) if (!issue_log[ids[i]].error) srl_report::fail($sformatf("a task of a failing load (kind %0d) issued without error", kinds[k]));
        entry = issue_log[ids[0]].entry;
        wait_cycles(16);
        check_entry(entry, $sformatf("failed load of kind %0d with three tasks", kinds[k]));
        check_status_granules("failed entry held by three tasks");

        free_task(ids[0]);
        free_task(ids[1]);
        wait_cycles(16);
        check_entry(entry, "failed entry with one task left");
        free_task(ids[2]);
        wait_cycles(16);
        check_entry(entry, "failed entry released");
        check_status_granules("failed entry released");

        // the next miss in the set, with the first pass's failing tasks still held
        good = create_state(set, srl_random::range(1, 8), KIND_NORMAL);
        id = send_task(good);
        if (pass == 1) void'(send_task(bad));
        wait_issued();
        check_task_data_all(id);
        check_status_granules("miss after a failed load");
        free_all_issued();
        auto_free = 1;
        wait_quiet();
      end
    end
    u_memory.arready_percent = 100;
    audit("after failed loads");

    // a failing load whose first copy is slow, and its run loaded again
    pulse_core_reset();
    wait_cycles(8);
    auto_free = 0;
    bad = create_state(30, 4, KIND_COPY_SLVERR);
    region = states[bad].region;
    memory.add_delay(region, region + 32'(DATA_LIMIT - 1), 500);
    ids.delete();
    @(negedge clk);
    start = cycle;
    ids.push_back(send_task(bad));
    ids.push_back(send_task(bad));
    for (int i = 0; i < 3; i++) begin
      holders[i] = create_state(30, 1, KIND_NORMAL);
      void'(send_task(holders[i]));
    end
    wait_issued(4000);
    if (issue_log[ids[0]].cycle - start < 500) srl_report::fail("a failing load ended before its slow reads returned");
    entry = issue_log[ids[0]].entry;
    free_task(ids[0]);
    free_task(ids[1]);
    wait_cycles(20);
    good = create_state(30, 4, KIND_NORMAL);
    id = send_task(good);
    wait_issued();
    if (issue_log[id].entry != entry) srl_report::fail("the new state did not take the failed entry's way");
    if (issue_log[id].base != 0) srl_report::fail($sformatf("the new state got base %0d, the failed run starts at 0", issue_log[id].base));
    wait_cycles(600);
    check_task_data_all(id);
    memory.clear_ranges();
    free_all_running();
    auto_free = 1;
    wait_quiet();
    audit("after a failed load with slow reads");

    // a miss around the last free of a failed entry that is the only idle way of its set
    u_memory.latency_min = 2;
    u_memory.latency_max = 10;
    for (int offset = -4; offset <= 6; offset++) begin
      int set = 24 + (offset + 4) % 4;
      int failing = 0;
      auto_free = 0;
      for (int way = 0; way < 3; way++) void'(send_task(create_state(set, 1, KIND_NORMAL)));
      bad = create_state(set, srl_random::range(1, 4), KIND_COPY_SLVERR);
      failing = send_task(bad);
      wait_issued();
      if (!issue_log[failing].error) srl_report::fail("a task of a failing copy issued without error");
      entry = issue_log[failing].entry;
      good = create_state(set, srl_random::range(1, 4), KIND_NORMAL);
      @(negedge clk);
      if (offset < 0) begin
        id = send_task(good);
        repeat (-offset) @(negedge clk);
        free_task(failing);
      end else begin
        free_task(failing);
        repeat (offset) @(negedge clk);
        id = send_task(good);
      end
      wait_issued();
      if (issue_log[id].error) srl_report::fail($sformatf("a miss %0d cycles after the last free of a failed entry issued with error", offset));
      if (issue_log[id].entry != entry) srl_report::fail($sformatf("a miss %0d cycles after the last free of a failed entry took entry %0d, not %0d",
                                                                   offset, issue_log[id].entry, entry));
      if (fetches_of(good) != 1) srl_report::fail($sformatf("a miss %0d cycles after the last free of a failed entry loaded %0d times", offset,
                                                            fetches_of(good)));
      check_task_data_all(id);
      check_status_granules($sformatf("miss %0d cycles after the last free of a failed entry", offset));
      free_all_running();
      auto_free = 1;
      wait_quiet();
      check_status_granules("failed entry replaced and every task freed");
    end
    u_memory.latency_max = 10;
    audit("after misses around the last free of a failed entry");
  endtask

  // sixteen commands of eight beats, each across a 4 KB page, make 32 bursts
  function automatic int create_split_state(int set);
    int index = create_state(set, 16, KIND_NORMAL);
    bit [31:0] program_base = {states[index].program_ptr, 8'h00};
    for (int i = 0; i < 16; i++) begin
      memory.write(program_base + 32'(16 * i), command_word(source_offset(index, 4096 * (i + 1) - 64), 32 * i, 8, 0));
    end
    return index;
  endfunction

  task automatic test_load_pressure();
    int pool[$];
    int ids[$];
    int owner = 0;
    int index = 0;
    bit [31:0] data = 0;
    bit [31:0] program_base = 0;
    bit [127:0] command = 0;
    bit error = 0;
    int fill_max = 0;
    bit busy_seen = 0;

    // twelve misses to new states against slow memory
    u_memory.latency_min = 300;
    u_memory.latency_max = 400;
    for (int i = 0; i < 12; i++) pool.push_back(create_state(i, srl_random::range(1, 2), KIND_NORMAL));
    @(negedge clk);
    foreach (pool[i]) void'(send_task(pool[i]));
    for (int i = 0; i < 4; i++) void'(send_task(pool[i]));
    for (int i = 0; i < 8; i++) begin
      apb_read(REG_STATUS, data, error);
      if (int'(data[24:20]) > fill_max) fill_max = int'(data[24:20]);
      busy_seen |= data[16];
    end
    wait_issued(20000);
    foreach (pool[i]) if (fetches_of(pool[i]) != 1) srl_report::fail($sformatf("state %0d loaded %0d times", i, fetches_of(pool[i])));
    if (fill_max != 8) srl_report::fail($sformatf("STATUS showed at most %0d waiting tasks, expected a full wait buffer", fill_max));
    if (!busy_seen) srl_report::fail("STATUS never showed the DMA busy");
    wait_quiet();
    audit("after misses beyond the wait buffer");

    // one program, several state pointers
    u_memory.latency_min = 2;
    u_memory.latency_max = 60;
    auto_free = 0;
    owner = create_state(3, 4, KIND_NORMAL);
    pool.delete();
    pool.push_back(owner);
    pool.push_back(create_state_sharing(3, owner, 1));
    pool.push_back(create_state_sharing(3, owner, 2));
    pool.push_back(create_state_sharing(17, owner, 3));
    ids.delete();
    @(negedge clk);
    foreach (pool[i]) ids.push_back(send_task(pool[i]));
    wait_issued();
    foreach (ids[i]) check_task_data_all(ids[i]);
    free_all_running();
    auto_free = 1;
    wait_quiet();

    // overlapping copies whose first copy is slow
    for (int i = 0; i < 4; i++) begin
      auto_free = 0;
      index = create_state(20 + i, 4, KIND_OVERLAP);
      program_base = {states[index].program_ptr, 8'h00};
      command = memory.read(program_base);
      data = {states[index].state_ptr, 8'h00} + command[31:0];
      memory.add_delay(data, data + 32'(16 * (int'(command[55:48]) + 1) - 1), 150);
      ids.delete();
      ids.push_back(send_task(index));
      wait_issued();
      check_task_data_all(ids[0]);
      free_all_running();
      auto_free = 1;
      wait_quiet();
      memory.clear_ranges();
    end

    // 32 bursts outstanding from one load
    u_memory.latency_min = 200;
    u_memory.latency_max = 220;
    u_memory.outstanding_max = 0;
    auto_free = 0;
    index = create_split_state(26);
    ids.delete();
    ids.push_back(send_task(index));
    wait_issued();
    srl_report::info($sformatf("at most %0d bursts outstanding", u_memory.outstanding_max));
    if (u_memory.outstanding_max < 32) srl_report::fail($sformatf("only %0d bursts outstanding for 32 disjoint bursts", u_memory.outstanding_max));
    check_task_data_all(ids[0]);
    free_all_running();
    auto_free = 1;
    wait_quiet();

    // interleaved beats, address and data back-pressure, long programs
    u_memory.latency_min = 1;
    u_memory.latency_max = 40;
    u_memory.interleave = 1;
    u_memory.arready_percent = 40;
    u_memory.rvalid_percent = 60;
    pool.delete();
    for (int i = 0; i < 10; i++) pool.push_back(create_state(srl_random::range(0, 31), srl_random::range(4, 16), KIND_LONG));
    for (int i = 0; i < 4; i++) pool.push_back(create_state(srl_random::range(0, 31), srl_random::range(1, 8), KIND_OVERLAP));
    traffic_pool = pool;
    traffic_task_percent = 40;
    traffic_read_percent = 30;
    free_delay_min = 10;
    free_delay_max = 100;
    traffic_on = 1;
    wait_cycles(6000);
    traffic_on = 0;
    wait_quiet();
    u_memory.interleave = 0;
    u_memory.arready_percent = 100;
    u_memory.rvalid_percent = 100;
    audit("after load pressure");
  endtask
  task automatic read_counters(output bit [31:0] values[9]);
    bit error = 0;
    for (int i = 0; i < 9; i++) begin
      apb_read(12'(REG_HIT_COUNT + 4 * i), values[i], error);
      if (error) srl_report::fail($sformatf("counter at %03h ended with PSLVERR", REG_HIT_COUNT + 4 * i));
    end
  endtask

  task automatic test_apb_regs();
    bit [31:0] data = 0;
    bit [31:0] old_values[9];
    bit [31:0] new_values[9];
    bit error = 0;
    bit [31:0] selects[5] = '{32'h5A, 32'h7F, 32'hFFFF_FFFF, 32'h80, 32'h13};
    bit [11:0] unmapped[14] = '{12'h018, 12'h01C, 12'h044, 12'h048, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'hFFC,
                                12'h001, 12'h002, 12'h013, 12'h023};
    bit [31:0] config_value = 0;
    int pool[$];
    int ids[$];
    int index = 0;
    int slow = 0;
    int entry = 0;
    int low = 0;
    int high = 0;
    int id = 0;
    bit [31:0] info = 0;

    // fixed values and read-only registers
    apb_read(REG_CONFIG, config_value, error);
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CONTROL, 0, "CONTROL");
    apb_expect(REG_STATUS, 32'(256 - model.capacity_granules()), "STATUS after reset");
    apb_write(REG_ID, 32'h0, error);
    apb_write(REG_CONFIG, 32'h0, error);
    apb_write(REG_STATUS, 32'h1FF, error);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_CONFIG, config_value, "CONFIG after a write");
    apb_expect(REG_STATUS, 32'(256 - model.capacity_granules()), "STATUS after a write");
    foreach (selects[i]) begin
      apb_write_ok(REG_ENTRY_SELECT, selects[i]);
      apb_expect(REG_ENTRY_SELECT, selects[i] & 32'h7F, "ENTRY_SELECT");
    end
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error || data != 0) srl_report::fail($sformatf("unmapped offset %03h read %08h with PSLVERR %0d", unmapped[i], data, error));
      apb_write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error) srl_report::fail($sformatf("write to unmapped offset %03h ended without PSLVERR", unmapped[i]));
    end

    // every counter moves: hits, misses, frees, a stray free, a failed load
    for (int i = 0; i < 6; i++) pool.push_back(create_state(i, srl_random::range(1, 4), KIND_NORMAL));
    pool.push_back(create_state(6, 2, KIND_COPY_SLVERR));
    foreach (pool[i]) repeat (3) void'(send_task(pool[i]));
    wait_quiet();
    explicit_frees.push_back('{id: -1, entry: 127});
    explicit_frees.push_back('{id: -1, entry: 126});
    wait_quiet();
    audit("after counted traffic");

    // ENTRY_INFO and STATUS while a load waits on slow memory
    auto_free = 0;
    slow = create_state(8, 3, KIND_SINGLE);
    memory.add_delay(states[slow].region, states[slow].region + 32'(DATA_LIMIT - 1), 400);
    low = model.lowest_free_start(3);
    @(negedge clk);
    for (int i = 0; i < 3; i++) ids.push_back(send_task(slow));
    wait_cycles(80);
    apb_read(REG_STATUS, data, error);
    if (!data[16] || data[24:20] != 3) srl_report::fail($sformatf("STATUS %08h with three tasks waiting for a load", data));
    if (int'(data[8:0]) != model.granules_in_use() + 3) srl_report::fail($sformatf("STATUS %08h during a load of 3 granules", data));
    for (int way = 0; way < 4; way++) begin
      read_entry_info(32 + way, info);
      if (info[9:8] == 2'(STATE_LOADING)) begin
        entry = 32 + way;
        if (info[7:0] != 3 || !info[10] || info[27:24] != 2 || int'(info[23:16]) != low || info[15:11] != 0 || info[31:28] != 0) begin
          srl_report::fail($sformatf("ENTRY_INFO %08h of a loading entry, expected count 3, current, base %0d, 3 granules", info, low));
        end
      end
    end
    wait_issued(4000);
    memory.clear_ranges();

    // invalidate with one state held and one idle
    index = create_state(9, 2, KIND_NORMAL);
    void'(send_task(index));
    wait_issued();
    free_task(ids[0]);
    wait_quiet();
    apb_write_ok(REG_CONTROL, 0);
    check_entry(entry, "after a CONTROL write of 0");
    check_status_granules("after a CONTROL write of 0");
    invalidate_all();
    check_entry(entry, "held entry after invalidate");
    check_status_granules("after invalidate");
    free_all_issued();
    auto_free = 1;
    wait_quiet();
    check_entry(entry, "invalidated entry released");
    audit("after invalidate");

    // ENTRY_INFO follows a new allocation of the selected entry with no new write to ENTRY_SELECT
    auto_free = 0;
    index = create_state(11, 2, KIND_NORMAL);
    id = send_task(index);
    wait_issued();
    entry = issue_log[id].entry;
    free_task(id);
    for (int way = 0; way < 3; way++) void'(send_task(create_state(11, 1, KIND_NORMAL)));
    wait_quiet();
    read_entry_info(entry, info);
    model.check_entry_info(entry, info);
    index = create_state(11, 5, KIND_NORMAL);
    id = send_task(index);
    wait_issued();
    if (issue_log[id].entry != entry) srl_report::fail("the new state did not take the only idle way of its set");
    apb_read(REG_ENTRY_INFO, info, error);
    if (error) srl_report::fail("ENTRY_INFO read ended with PSLVERR");
    model.check_entry_info(entry, info);
    if (int'(info[23:16]) * 32 != issue_log[id].base || info[27:24] != 4) begin
      srl_report::fail($sformatf("ENTRY_INFO %08h after the selected entry was allocated again at base %0d with 5 granules", info,
                                 issue_log[id].base));
    end
    free_all_running();
    auto_free = 1;
    wait_quiet();

    // each counter clears alone, with back-to-back transfers
    u_apb.back_to_back = 1;
    read_counters(old_values);
    for (int i = 0; i < 9; i++) begin
      apb_write_ok(12'(REG_HIT_COUNT + 4 * i), srl_random::range(0, 1) ? 32'h0 : 32'(srl_random::next()));
      read_counters(new_values);
      for (int j = 0; j < 9; j++) begin
        bit [31:0] expected = j <= i ? 0 : old_values[j];
        if (new_values[j] != expected) srl_report::fail($sformatf("after clearing counter %0d, counter %0d reads %0d, expected %0d", i, j, new_values[j], expected));
      end
    end
    model.clear_counters();
    u_apb.back_to_back = 0;

    // a read and a clear taken while ISSUE_COUNT counts every cycle
    index = create_state(10, 1, KIND_SINGLE);
    void'(send_task(index));
    wait_quiet();
    ready_forced = 1;
    ready_forced_value = 1;
    free_delay_min = 3;
    free_delay_max = 3;
    @(negedge clk);
    for (int i = 0; i < 600; i++) void'(send_task(index));
    wait_cycles(60);
    low = model.issues;
    apb_read(REG_ISSUE_COUNT, data, error);
    high = model.issues;
    if (int'(data) < low || int'(data) > high) srl_report::fail($sformatf("ISSUE_COUNT read %0d while the count went from %0d to %0d", data, low, high));
    low = model.issues;
    apb_write_ok(REG_ISSUE_COUNT, 32'h1);
    high = model.issues;
    wait_quiet();
    apb_read(REG_ISSUE_COUNT, data, error);
    if (int'(data) > model.issues - low || int'(data) < model.issues - high) begin
      srl_report::fail($sformatf("ISSUE_COUNT %0d after a clear taken while %0d to %0d of %0d issues were done", data, low, high, model.issues));
    end
    ready_forced = 0;
    free_delay_min = 4;
    free_delay_max = 40;

    // STALL_COUNT counts held cycles only
    clear_counters();
    apb_read(REG_STALL_COUNT, data, error);
    if (data != 0) srl_report::fail($sformatf("STALL_COUNT %0d after a clear", data));
    ready_forced = 1;
    ready_forced_value = 0;
    @(negedge clk);
    for (int i = 0; i < 8; i++) void'(send_task(index));
    wait_cycles(200);
    apb_read(REG_STALL_COUNT, data, error);
    if (data < 150 || data > 260) srl_report::fail($sformatf("STALL_COUNT %0d after about 200 held cycles", data));
    ready_forced = 0;
    wait_quiet();
    apb_read(REG_STALL_COUNT, old_values[0], error);
    wait_cycles(100);
    apb_read(REG_STALL_COUNT, new_values[0], error);
    if (new_values[0] != old_values[0]) srl_report::fail("STALL_COUNT rose while idle");
    audit("after counter clears");
  endtask

  task automatic test_conflicts();
    int index = 0;
    int other = 0;
    int id = 0;
    int other_id = 0;
    int base = 0;
    int row = 0;
    int latency_max = 0;
    int entry = 0;

    auto_free = 0;
    index = create_state(3, 16, KIND_SINGLE);
    id = send_task(index);
    wait_issued();
    base = issue_log[id].base;

    // round robin per bank: the port that won alone goes last in the next round, also after idle
    // cycles, and the ports after it come first in index order
    for (int bank = 0; bank < num_banks; bank++) begin
      for (int winner = 0; winner < 4; winner++) begin
        row = base / (2 * num_banks) + srl_random::range(0, 15);
        @(negedge clk);
        push_read(winner, bank_register(bank, row), id);
        wait_reads();
        wait_cycles(srl_random::range(0, 6));
        @(negedge clk);
        for (int port = 0; port < 4; port++) push_read(port, bank_register(bank, row) + 1, id);
        wait_reads();
        for (int port = 0; port < 4; port++) begin
          int expected = 5 + (port - winner + 3) % 4;
          if (read_last_latency(port) != expected) begin
            srl_report::fail($sformatf("port %0d took %0d cycles on bank %0d after port %0d had it, round robin gives %0d", port,
                                       read_last_latency(port), bank, winner, expected));
          end
        end
      end
    end

    // every port on one bank, then on one pair, in one cycle
    for (int bank = 0; bank < num_banks; bank++) begin
      row = base / (2 * num_banks) + srl_random::range(0, 15);
      @(negedge clk);
      for (int port = 0; port < 4; port++) push_read(port, bank_register(bank, row) + srl_random::range(0, 1), id);
      wait_reads();
      for (int port = 0; port < 4; port++) begin
        if (read_last_latency(port) > 9 || read_last_latency(port) < 5) begin
          srl_report::fail($sformatf("port %0d took %0d cycles with four ports on bank %0d", port, read_last_latency(port), bank));
        end
        if (read_last_latency(port) > latency_max) latency_max = read_last_latency(port);
      end
      @(negedge clk);
      for (int port = 0; port < 4; port++) push_read(port, bank_register(bank, row) + 1, id);
      wait_reads();
    end
    srl_report::info($sformatf("four ports on one bank: at most %0d cycles", latency_max));

    // streams from every port into one bank
    for (int bank = 0; bank < num_banks; bank += 5) begin
      @(negedge clk);
      for (int i = 0; i < 48; i++) begin
        for (int port = 0; port < 4; port++) push_read(port, bank_register(bank, base / (2 * num_banks) + i % 16), id);
      end
      wait_reads(20000);
    end

    // the write lane against reads of every bank
    u_memory.latency_min = 1;
    u_memory.latency_max = 2;
    u_memory.reorder = 0;
    other = create_state(4, 16, KIND_LONG);
    other_id = send_task(other);
    while (!issued(other_id)) begin
      @(negedge clk);
      for (int port = 0; port < 4; port++) begin
        if (read_backlog(port) < 8) push_read(port, base + srl_random::range(0, 511), id);
      end
    end
    wait_reads();
    check_task_data_all(other_id);
    u_memory.reorder = 1;
    u_memory.latency_max = 10;

    // stray frees on a free entry and on an idle ready entry
    free_all_issued();
    wait_quiet();
    entry = entry_of_state(index);
    for (int i = 0; i < 6; i++) begin
      explicit_frees.push_back('{id: -1, entry: 127});
      explicit_frees.push_back('{id: -1, entry: entry});
    end
    wait_quiet();
    check_entry(127, "stray frees on a free entry");
    check_entry(entry, "stray frees on an idle entry");

    // registers beyond a smaller store
    if (num_banks < 16) begin
      @(negedge clk);
      for (int port = 0; port < 4; port++) push_read(port, num_banks * 512 + srl_random::range(0, 8191 - num_banks * 512), -1);
      wait_reads();
    end else begin
      srl_report::info("every register is in range with 16 banks, so no out-of-range read is made");
    end
    auto_free = 1;
    wait_quiet();
    audit("after conflicts");
  endtask
  // a pool of states for background traffic, a few of them failing
  function automatic void make_traffic_pool(int count);
    traffic_pool.delete();
    for (int i = 0; i < count; i++) begin
      int kind = srl_random::chance(85) ? KIND_NORMAL : KIND_COPY_SLVERR + srl_random::range(0, 1);
      traffic_pool.push_back(create_state(srl_random::range(0, 31), srl_random::range(1, 8), kind));
    end
  endfunction

  function automatic void randomize_traffic();
    u_memory.latency_min = srl_random::range(1, 10);
    u_memory.latency_max = u_memory.latency_min + srl_random::range(0, 80);
    u_memory.reorder = srl_random::chance(70);
    u_memory.interleave = srl_random::chance(40);
    u_memory.arready_percent = srl_random::range(40, 100);
    u_memory.rvalid_percent = srl_random::range(40, 100);
    ready_percent = srl_random::range(50, 100);
    traffic_task_percent = srl_random::range(20, 80);
    traffic_read_percent = srl_random::range(0, 60);
    task_valid_percent = srl_random::range(50, 100);
    free_delay_min = srl_random::range(1, 20);
    free_delay_max = free_delay_min + srl_random::range(0, 300);
  endfunction

  // loads cut short by a core reset leave the store contents unknown to the model
  function automatic void forget_store();
    foreach (model.store_known[r]) model.store_known[r] = 0;
  endfunction

  // the APB slave answers PSLVERR until its own copy of the core reset has fallen
  task automatic wait_apb_out_of_core_reset();
    repeat (4) @(posedge pclk);
  endtask

  // a task, a read on every port and an APB read in the first cycle after a core reset
  task automatic access_after_core_reset(int index);
    int id = 0;
    bit [31:0] data = 0;
    bit error = 0;
    longint start = cycle;
    int responses = u_read0.responses + u_read1.responses + u_read2.responses + u_read3.responses;
    int read_percent = traffic_read_percent;

    traffic_read_percent = 0;
    id = send_task(index);
    for (int port = 0; port < 4; port++) push_read(port, srl_random::range(0, 8191), -1);
    apb_read(REG_ID, data, error);
    if (!error && data != ID_VALUE) srl_report::fail($sformatf("ID read %08h with OKAY just after a core reset", data));
    if (error) begin
      wait_apb_out_of_core_reset();
      apb_expect(REG_ID, ID_VALUE, "read after the APB slave left the core reset");
    end
    wait_reads();
    if (u_read0.responses + u_read1.responses + u_read2.responses + u_read3.responses != responses + 4) begin
      srl_report::fail("reads sent in the first cycle after a core reset were not all answered");
    end
    while (!issued(id)) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        srl_report::fail("the task sent in the first cycle after a core reset did not issue");
        break;
      end
    end
    traffic_read_percent = read_percent;
  endtask

  // a core reset at every cycle of an APB read and of an APB write
  task automatic sweep_core_reset_over_apb();
    bit [31:0] data = 0;
    bit error = 0;
    bit aborted = 0;
    bit [31:0] select = 0;
    bit [31:0] unused = 0;
    bit write_error = 0;

    for (int offset = 0; offset < 56; offset++) begin
      fork
        begin
          u_apb.access(0, REG_ID, 0, data, error, aborted);
          if (aborted) srl_report::fail("APB read aborted without an APB reset");
          else if (!error && data != ID_VALUE) begin
            srl_report::fail($sformatf("ID read %08h with OKAY across a core reset %0d cycles in", data, offset));
          end else if (error && data != 0) begin
            srl_report::fail($sformatf("ID read %08h with PSLVERR across a core reset %0d cycles in", data, offset));
          end
        end
        begin
          wait_cycles(offset);
          pulse_core_reset();
        end
      join
      wait_cycles(4);
    end

    wait_apb_out_of_core_reset();
    for (int offset = 0; offset < 56; offset += 2) begin
      apb_write_ok(REG_ENTRY_SELECT, 32'h11);
      fork
        begin
          u_apb.access(1, REG_ENTRY_SELECT, 32'h55, unused, write_error, aborted);
          if (unused != 0) srl_report::fail($sformatf("write across a core reset %0d cycles in returned data %08h", offset, unused));
        end
        begin
          wait_cycles(offset);
          pulse_core_reset();
        end
      join
      wait_apb_out_of_core_reset();
      apb_read(REG_ENTRY_SELECT, select, error);
      if (error) srl_report::fail("ENTRY_SELECT read ended with PSLVERR after the core reset");
      // these core resets are shorter than the minimum, so a write set up after the core has left
      // reset, before the slave's copy of the reset has risen, can take effect and still be refused
      if (write_error && select != 0 && select != 32'h55) begin
        srl_report::fail($sformatf("ENTRY_SELECT %02h after a write refused for a core reset %0d cycles in", select, offset));
      end
      if (!write_error && select != 0 && select != 32'h55) begin
        srl_report::fail($sformatf("ENTRY_SELECT %02h after a write that ended OKAY across a core reset %0d cycles in", select,
                                   offset));
      end
    end
    forget_store();
  endtask

  // A core reset around the end of a load, one cycle later in each pass, for a load that
  // succeeds and one that fails: the reset of every counter must win over the load's end
  // event, so all nine counters read 0 after the reset. Each pass loads the same state from
  // an idle core just out of reset, with fixed memory timing, so that every load takes as
  // long as a calibration load of that state. The passes begin the reset 16 cycles before
  // down to 0 cycles before the calibrated issue of the load's task, so that the
  // synchronised reset meets each of the cycles in which the load's end reaches the counters.
  task automatic sweep_core_reset_over_load_end();
    string names[9] = '{"HIT_COUNT", "MISS_COUNT", "ISSUE_COUNT", "FREE_COUNT", "STRAY_FREE_COUNT", "LOAD_COUNT",
                        "LOAD_ERROR_COUNT", "RANGE_READ_COUNT", "STALL_COUNT"};
    int kinds[2] = '{KIND_SINGLE, KIND_COPY_SLVERR};
    bit [31:0] values[9];
    int index = 0;
    int id = 0;
    int fetches = 0;
    longint fetched = 0;
    int duration = 0;

    u_memory.latency_min = 24;
    u_memory.latency_max = 24;
    u_memory.reorder = 0;
    u_memory.interleave = 0;
    u_memory.arready_percent = 100;
    u_memory.rvalid_percent = 100;
    task_valid_percent = 100;
    ready_forced = 1;
    ready_forced_value = 1;
    foreach (kinds[k]) begin
      string outcome = kinds[k] == KIND_SINGLE ? "good" : "failing";
      index = create_state(13, 1, kinds[k]);
      for (int lead = -1; lead <= 16; lead++) begin
        pulse_core_reset();
        forget_store();
        wait_apb_out_of_core_reset();
        fetches = fetches_of(index);
        @(negedge clk);
        id = send_task(index);
        while (fetches_of(index) == fetches) @(negedge clk);
        // the first pass calibrates
        if (lead < 0) begin
          fetched = cycle;
          wait_issued();
          duration = int'(issue_log[id].cycle - fetched);
          if (issue_log[id].error != (kinds[k] == KIND_COPY_SLVERR)) begin
            srl_report::fail($sformatf("the calibration load of a %s state issued its task with the wrong error flag", outcome));
          end
          wait_quiet();
          continue;
        end
        fetched = cycle;
        repeat (duration - lead) @(negedge clk);
        pulse_core_reset();
        // the load's task issues at its calibrated cycle or is dropped by the reset
        if (issued(id) ? issue_log[id].cycle != fetched + duration : lead == 0) begin
          srl_report::fail($sformatf("a %s load's task %0s, its calibration load's %0d cycles after the program fetch", outcome,
                                     issued(id) ? $sformatf("issued %0d cycles", issue_log[id].cycle - fetched) : "never issued",
                                     duration));
        end
        forget_store();
        wait_apb_out_of_core_reset();
        read_counters(values);
        foreach (values[i]) begin
          if (values[i] != 0) begin
            srl_report::fail($sformatf("%s reads %0d after a core reset begun %0d cycles before a %s load's task would issue",
                                       names[i], values[i], lead, outcome));
          end
        end
      end
    end
    ready_forced = 0;
    u_memory.reorder = 1;
  endtask

  // an access set up on a given pclk edge after rst_n rises, counting the first edge after the rise as 1
  task automatic access_on_edge_after_core_reset(int edge_number, bit write, real rise_delay);
    bit [31:0] data = 0;
    bit [31:0] select = 0;
    bit error = 0;
    bit select_error = 0;
    bit aborted = 0;
    realtime rise_time = 0;
    realtime release_time = 0;
    realtime first_pclk_time = 0;
    int fall_edge = 0;
    bit expect_error = 0;
    string kind = write ? "write" : "read";
    string access = $sformatf("APB %s set up on pclk edge %0d after rst_n rises %0.1f ns after a pclk edge", kind,
                              edge_number, rise_delay);

    core_reset_request = 1;
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 0;

    // long enough for the slave's copy of the reset to have risen before the edges are counted
    repeat (RESET_CORE_CYCLES + 40) @(posedge clk);
    @(posedge pclk);
    fork
      begin
        #(rise_delay);
        rst_n = 1;
        core_reset_request = 0;
        rise_time = $realtime;
        fork
          begin
            repeat (2) @(posedge clk);
            release_time = $realtime;
          end
          begin
            @(posedge pclk);
            first_pclk_time = $realtime;
          end
        join
      end
      begin
        repeat (edge_number - 1) @(posedge pclk);
        #0.05;
        u_apb.start_now = 1;
        u_apb.access(write, write ? REG_ENTRY_SELECT : REG_ID, 32'h2A, data, error, aborted);
      end
    join
    forget_store();

    // the core leaves reset on the second clk edge after the rise. the slave's copy falls on the
    // third pclk edge if the first one still samples the core in reset, else on the second
    fall_edge = first_pclk_time < release_time ? 3 : 2;
    expect_error = edge_number <= fall_edge;
    srl_report::info($sformatf("%s: core out of reset %0.3f ns after the rise, first pclk edge at %0.3f ns, copy falls on edge %0d",
                               access, release_time - rise_time, first_pclk_time - rise_time, fall_edge));

    if (aborted) srl_report::fail({access, " aborted"});
    if (expect_error && !error) srl_report::fail({access, " ended without PSLVERR"});
    if (!expect_error && error) srl_report::fail({access, " ended with PSLVERR"});
    if (error && u_apb.last_wait != 0) srl_report::fail($sformatf("%s ended with PSLVERR after %0d wait states", access, u_apb.last_wait));
    if (!write && error && data != 0) srl_report::fail($sformatf("%s read %08h with PSLVERR", access, data));
    if (!write && !error && data != ID_VALUE) srl_report::fail($sformatf("%s read ID %08h", access, data));

    wait_apb_out_of_core_reset();
    apb_read(REG_ENTRY_SELECT, select, select_error);
    if (select_error) srl_report::fail("ENTRY_SELECT read after the core reset ended with PSLVERR");
    if (write && select != (error ? 0 : 32'h2A)) srl_report::fail($sformatf("%s left ENTRY_SELECT %02h", access, select));
    if (!write && select != 0) srl_report::fail($sformatf("ENTRY_SELECT %02h after a core reset", select));
  endtask

  task automatic test_reset_core();
    bit [31:0] data = 0;
    bit error = 0;
    int fresh = 0;

    // every counter reads 0 after the first reset, whatever its registers held before it
    for (int offset = REG_HIT_COUNT; offset <= REG_STALL_COUNT; offset += 4) begin
      apb_expect(12'(offset), 0, "counter after the first reset");
    end

    make_traffic_pool(20);
    for (int round = 0; round < 4; round++) begin
      randomize_traffic();
      traffic_on = 1;
      wait_cycles(srl_random::range(300, 1500));
      pulse_core_reset();
      forget_store();
      fresh = traffic_pool[srl_random::range(0, traffic_pool.size() - 1)];
      access_after_core_reset(fresh);
      wait_cycles(300);
      traffic_on = 0;
      wait_quiet();
      audit($sformatf("after core reset %0d in traffic", round));
    end

    // every access ends with PSLVERR while the core is held in reset, and a write has no effect
    traffic_on = 1;
    wait_cycles(200);
    fork
      pulse_core_reset(400);
      begin
        wait_cycles(40);
        for (int i = 0; i < 4; i++) begin
          apb_read(REG_ID, data, error);
          if (!error) srl_report::fail("a read in a long core reset ended without PSLVERR");
          if (u_apb.last_wait != 0) srl_report::fail($sformatf("a read in a long core reset took %0d wait states", u_apb.last_wait));
          apb_write(REG_ENTRY_SELECT, 32'h33 + i, error);
          if (!error) srl_report::fail("a write in a long core reset ended without PSLVERR");
          if (u_apb.last_wait != 0) srl_report::fail($sformatf("a write in a long core reset took %0d wait states", u_apb.last_wait));
        end
      end
    join
    forget_store();
    access_after_core_reset(traffic_pool[0]);
    apb_expect(REG_ENTRY_SELECT, 0, "ENTRY_SELECT after writes refused in a long core reset");
    traffic_on = 0;
    wait_quiet();

    sweep_core_reset_over_apb();
    // a rise at least 8.8 ns after a pclk edge lets the next edge see the core in reset, and one at
    // most 7.3 ns after it never does, so edge 3 is taken once each way
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      for (int write = 0; write < 2; write++) begin
        real rise_delay = 0.4 + 0.3 * srl_random::range(0, 30);
        if (edge_number == 3) rise_delay = write ? 8.8 + 0.3 * srl_random::range(0, 2) : 0.4 + 0.3 * srl_random::range(0, 23);
        access_on_edge_after_core_reset(edge_number, write, rise_delay);
      end
    end
    audit("after core resets across APB accesses");
    sweep_core_reset_over_load_end();
    audit("after core resets around the end of a load");
  endtask

  task automatic test_reset_apb();
    bit [31:0] data = 0;
    bit [31:0] unused = 0;
    bit error = 0;
    bit aborted = 0;
    int normal_wait = 0;
    int ready_seen = 0;

    apb_read(REG_ID, data, error);
    normal_wait = u_apb.last_wait;
    make_traffic_pool(16);
    randomize_traffic();
    traffic_on = 1;

    // an APB reset at each cycle of a read and of a write, the core busy throughout
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset < 10; offset++) begin
        bit [31:0] previous;
        apb_read(REG_ENTRY_SELECT, previous, error);
        fork
          begin
            if (pass == 0) u_apb.access(0, REG_ID, 0, data, error, aborted);
            else u_apb.access(1, REG_ENTRY_SELECT, 32'(offset + 32), unused, error, aborted);
            if (!aborted && pass == 0 && (error || data != ID_VALUE)) begin
              srl_report::fail($sformatf("ID read %08h, PSLVERR %0d, across an APB reset", data, error));
            end
          end
          begin
            repeat (offset) @(posedge pclk);
            pulse_apb_reset();
          end
        join
        apb_read(REG_ID, data, error);
        if (error || data != ID_VALUE) srl_report::fail($sformatf("ID read %08h, PSLVERR %0d, first after an APB reset", data, error));
        if (u_apb.last_wait > normal_wait + 1) begin
          srl_report::fail($sformatf("first access after an APB reset waited %0d cycles, normally %0d", u_apb.last_wait, normal_wait));
        end
        if (pass == 1) begin
          apb_read(REG_ENTRY_SELECT, data, error);
          if (data != previous && data != 32'(offset + 32)) srl_report::fail($sformatf("ENTRY_SELECT %0d after a write cut by an APB reset", data));
        end
      end
    end

    // an access driven through the APB reset is never taken
    fork
      pulse_apb_reset(8);
      begin
        repeat (3) @(posedge pclk);
        u_apb.hold_access_in_reset(REG_ID, 4, ready_seen);
      end
    join
    if (ready_seen != 0) srl_report::fail("an access was taken during the APB reset");
    apb_expect(REG_ID, ID_VALUE, "first read after an APB reset with an access held");

    traffic_on = 0;
    wait_quiet();
    audit("after APB resets");
  endtask

  task automatic test_reset_both();
    bit [31:0] data = 0;
    bit error = 0;
    bit aborted = 0;

    make_traffic_pool(20);
    for (int round = 0; round < 6; round++) begin
      randomize_traffic();
      traffic_on = 1;
      wait_cycles(srl_random::range(200, 1200));
      fork
        begin
          if (round % 3 == 1) repeat (2) @(posedge pclk);
          pulse_core_reset();
        end
        begin
          if (round % 3 == 2) wait_cycles(5);
          pulse_apb_reset();
        end
      join
      forget_store();
      access_after_core_reset(traffic_pool[srl_random::range(0, traffic_pool.size() - 1)]);
      traffic_on = 0;
      wait_quiet();
      audit($sformatf("after both resets, round %0d", round));
    end

    // both resets at each pclk cycle of an APB read
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          u_apb.access(0, REG_CONFIG, 0, data, error, aborted);
          if (!aborted && !error && data[4:0] != 5'(num_banks)) srl_report::fail($sformatf("CONFIG read %08h across both resets", data));
        end
        begin
          repeat (offset) @(posedge pclk);
          fork
            pulse_core_reset();
            pulse_apb_reset();
          join
        end
      join
      apb_read(REG_ID, data, error);
      if (error) begin
        wait_apb_out_of_core_reset();
        apb_read(REG_ID, data, error);
      end
      if (error || data != ID_VALUE) srl_report::fail("ID read failed after both resets");
    end
    forget_store();
    audit("after both resets across APB reads");

    test_reset_held_access();
  endtask

  // the pclk edge that samples the setup phase of the access just started
  task automatic wait_setup_phase_sampled();
    do @(posedge pclk); while (!(apb_psel && !apb_penable));
  endtask

  // a write of 5e to ENTRY_SELECT, which holds 11, set up on the pclk edge Ps; delay_ns after Ps
  // both reset pins fall, apart_ns apart (positive: presetn falls later). Whether the core
  // performed the write before its reset or not, the core reset leaves ENTRY_SELECT at 0
  task automatic write_held_across_both_resets(real core_ns, real apb_ns, real apart_ns, real delay_ns);
    bit [31:0] unused = 0;
    bit [31:0] select = 0;
    bit error = 0;
    bit aborted = 0;
    string what = $sformatf("write of 5e to ENTRY_SELECT across both resets (rst_n low %0.2f ns, presetn low %0.2f ns, %0.2f ns after the setup edge, presetn %0.1f ns after rst_n)",
                            core_ns, apb_ns, delay_ns, apart_ns);

    apb_write_ok(REG_ENTRY_SELECT, 32'h11);
    fork
      u_apb.access(1, REG_ENTRY_SELECT, 32'h5e, unused, error, aborted);
      begin
        wait_setup_phase_sampled();
        #(delay_ns);
        fork
          begin
            if (apart_ns < 0) #(-apart_ns);
            core_reset_request = 1;
            rst_n = 0;
            #(core_ns);
            rst_n = 1;
            core_reset_request = 0;
          end
          begin
            if (apart_ns > 0) #(apart_ns);
            presetn = 0;
            #(apb_ns);
            presetn = 1;
          end
        join
      end
    join
    forget_store();
    if (!aborted) srl_report::fail({what, ": the master did not abandon it"});

    repeat (6) @(posedge pclk);
    apb_read(REG_ENTRY_SELECT, select, error);
    if (error) srl_report::fail({what, ": ENTRY_SELECT read after both resets ended with PSLVERR"});
    else if (select != 0) srl_report::fail($sformatf("%s: ENTRY_SELECT reads %02h after both resets", what, select));
  endtask

  // a read of ENTRY_SELECT, which holds 6d, set up on the pclk edge Ps; rst_n falls fall_ns after Ps.
  // It ends OKAY with 6d or PSLVERR with 0, never OKAY with what the core reads after its reset
  task automatic read_held_across_core_reset(real core_ns, real fall_ns);
    bit [31:0] data = 0;
    bit error = 0;
    bit aborted = 0;
    string what = $sformatf("read of ENTRY_SELECT holding 6d across a core reset (rst_n low %0.2f ns from %0.2f ns after the setup edge)",
                            core_ns, fall_ns);

    apb_write_ok(REG_ENTRY_SELECT, 32'h6d);
    fork
      u_apb.access(0, REG_ENTRY_SELECT, 0, data, error, aborted);
      begin
        wait_setup_phase_sampled();
        #(fall_ns);
        core_reset_request = 1;
        rst_n = 0;
        #(core_ns);
        rst_n = 1;
        core_reset_request = 0;
      end
    join
    forget_store();
    if (aborted) srl_report::fail({what, ": aborted without an APB reset"});
    else if (!error && data != 32'h6d) srl_report::fail($sformatf("%s: ended OKAY with %08h", what, data));
    else if (error && data != 0) srl_report::fail($sformatf("%s: ended with PSLVERR and %08h", what, data));

    wait_apb_out_of_core_reset();
    apb_expect(REG_ENTRY_SELECT, 0, {what, ": ENTRY_SELECT after the reset"});
  endtask

  // a core reset shorter than the minimum, which no pclk edge samples, just after the slave
  // has raised its request: the slave never sees it, and the access still ends
  task automatic read_across_missed_core_reset(int cycles, real fall_ns);
    bit [31:0] data = 0;
    bit error = 0;
    bit aborted = 0;
    string what = $sformatf("read of ENTRY_SELECT holding 6d across a core reset of %0d cycles from %0.2f ns after the setup edge",
                            cycles, fall_ns);

    apb_write_ok(REG_ENTRY_SELECT, 32'h6d);
    fork
      u_apb.access(0, REG_ENTRY_SELECT, 0, data, error, aborted);
      begin
        wait_setup_phase_sampled();
        #(fall_ns);
        core_reset_request = 1;
        rst_n = 0;
        #(clk_period_ns * cycles);
        rst_n = 1;
        core_reset_request = 0;
      end
    join
    forget_store();
    if (aborted) srl_report::fail({what, ": did not end"});
    else if (!error && data != 32'h6d && data != 0) srl_report::fail($sformatf("%s: ended OKAY with %08h", what, data));
    else if (error && data != 0) srl_report::fail($sformatf("%s: ended with PSLVERR and %08h", what, data));
    wait_apb_out_of_core_reset();
  endtask

  // APB accesses held by the slave across resets at the minimum lengths and one edge short,
  // and across core resets of 10 and 11 cycles, shorter than the minimum but seen by the slave.
  // The core never performs after its reset a request that the slave raised before it ended
  task automatic test_reset_held_access();
    int core_cycles[4] = '{10, 11, 19, 20};
    int apb_cycles[2] = '{3, 4};
    real apart[5] = '{-10.0, -5.0, 0.0, 5.0, 10.0};
    string only = "";

    // +case=write, read or missed runs one part alone
    void'($value$plusargs("case=%s", only));
    if (only != "" && only != "write" && only != "read" && only != "missed") srl_report::fail($sformatf("unknown case %s", only));
    if (only == "" || only == "write") begin
      foreach (core_cycles[c]) begin
        foreach (apb_cycles[a]) begin
          foreach (apart[p]) begin
            write_held_across_both_resets(clk_period_ns * core_cycles[c], pclk_period_ns * apb_cycles[a], apart[p],
                                          0.2 + 0.1 * srl_random::range(0, 30));
          end
        end
      end
    end
    if (only == "" || only == "read") begin
      foreach (core_cycles[c]) begin
        for (int step = 0; step <= 16; step++) begin
          read_held_across_core_reset(clk_period_ns * core_cycles[c], 6.0 + 0.5 * step);
        end
      end
    end
    if (only == "" || only == "missed") begin
      for (int step = 0; step < 4; step++) begin
        read_across_missed_core_reset(3, 0.2 + 0.25 * step);
      end
    end
    audit("after accesses held across resets");
  endtask

  // random traffic against the model, with APB reads and invalidates on the side
  task automatic test_random();
    bit [31:0] data = 0;
    bit [31:0] previous_issues = 0;
    bit error = 0;
    int pool[$];
    int owner = 0;

    for (int i = 0; i < 36; i++) begin
      int kind;
      int roll = srl_random::range(0, 99);
      if (roll < 50) kind = KIND_NORMAL;
      else if (roll < 65) kind = KIND_LONG;
      else if (roll < 75) kind = KIND_OVERLAP;
      else if (roll < 85) kind = KIND_SINGLE;
      else kind = KIND_SOURCE_MISALIGNED + srl_random::range(0, 4);
      pool.push_back(create_state(srl_random::range(0, 31), srl_random::range(1, 16), kind));
    end
    owner = create_state(srl_random::range(0, 31), srl_random::range(1, 6), KIND_NORMAL);
    pool.push_back(owner);
    for (int i = 0; i < 3; i++) pool.push_back(create_state_sharing(srl_random::range(0, 31), owner, i + 1));
    traffic_pool = pool;

    for (int phase = 0; phase < 5; phase++) begin
      randomize_traffic();
      u_apb.back_to_back = srl_random::chance(50);
      traffic_on = 1;
      previous_issues = 0;
      repeat (srl_random::range(8, 14)) begin
        wait_cycles(srl_random::range(50, 300));
        apb_read(REG_STATUS, data, error);
        if (error || data[24:20] > 8 || data[8:0] > 256) srl_report::fail($sformatf("STATUS %08h in traffic", data));
        apb_read(REG_ISSUE_COUNT, data, error);
        if (data < previous_issues) srl_report::fail("ISSUE_COUNT went down without a clear");
        previous_issues = data;
        if (phase % 2 == 1 && srl_random::chance(15)) invalidate_all();
      end
      traffic_on = 0;
      wait_quiet();
      audit($sformatf("after random phase %0d", phase));
    end
  endtask

  initial begin
    memory = new();
    model = new(memory);
    u_memory.memory = memory;
    u_memory.model = model;
    u_read0.model = model;
    u_read1.model = model;
    u_read2.model = model;
    u_read3.model = model;
    u_read0.port = 0;
    u_read1.port = 1;
    u_read2.port = 2;
    u_read3.port = 3;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    srl_random::seed(seed * 1000 + test_name.len() * 17 + int'(test_name.getc(0)));
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period_ns, pclk_period_ns);

    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "lookup_hazards": test_lookup_hazards();
      "load_errors": test_load_errors();
      "load_pressure": test_load_pressure();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_held_access": test_reset_held_access();
      "apb_regs": test_apb_regs();
      "conflicts": test_conflicts();
      "random": test_random();
      default: srl_report::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
