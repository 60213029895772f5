module dma_tb;

  localparam int REGISTERS = 8192;
  localparam int PERIOD = 1250;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic         load_valid;
  logic         load_ready;
  logic [6:0]   load_entry;
  logic [23:0]  load_program_ptr;
  logic [23:0]  load_state_ptr;
  logic [7:0]   load_base_granule;
  logic [3:0]   load_granules_m1;
  logic         done_valid;
  logic [6:0]   done_entry;
  logic         done_error;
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
  logic         wr_valid;
  logic         wr_ready;
  logic [11:0]  wr_pair;
  logic [127:0] wr_data;
  logic         wr_idle;
  logic         ev_load;
  logic         ev_load_error;
  logic         busy;

  srl_dma u_dut (.*);

  // test knobs
  int seed;
  int errors = 0;
  int cycle = 0;
  int min_latency = 1;
  int max_latency = 8;
  int arready_percent = 80;
  int rvalid_percent = 80;
  int wready_percent = 80;
  int error_percent = 0;
  int overlap_percent = 0;
  int bad_command_percent = 0;
  int store_delay = 4;
  int max_outstanding_seen = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL dma_tb: too many errors");
      $finish;
    end
  endfunction

  // memory
  bit error_words [bit [27:0]];
  logic [127:0] program_words [bit [27:0]];

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85EB_CA6B;
    return mixed ^ (mixed >> 13);
  endfunction

  function automatic logic [127:0] memory_word(input logic [27:0] word);
    if (program_words.exists(word)) begin
      return program_words[word];
    end
    return {scramble({word, 4'd3}), scramble({word, 4'd2}), scramble({word, 4'd1}), scramble({word, 4'd0})};
  endfunction

  // loads
  class load_request;
    int entry;
    logic [23:0] program_ptr;
    logic [23:0] state_ptr;
    int base;
    int granules_m1;
    logic [127:0] commands [16];
    bit expect_fail;
    int expect_beats;
    int requested_beats;
    int program_beats;
  endclass

  load_request to_send [$];
  load_request in_flight [$];

  logic [31:0] actual_regs [REGISTERS];
  logic [31:0] expected_regs [REGISTERS];
  bit known [REGISTERS];

  int loads_done = 0;
  int loads_failed = 0;

  function automatic bit command_bad(load_request load, logic [127:0] command);
    int dest;
    int beats;
    dest = int'(command[44:32]);
    beats = int'(command[55:48]) + 1;
    return command[3:0] != 0 || command[33:32] != 0 || dest + 4 * beats > (load.granules_m1 + 1) * 32;
  endfunction

  // expected outcome of a load
  function automatic void predict(load_request load);
    logic [31:0] source;
    int beats;
    load.expect_fail = 0;
    load.expect_beats = 0;
    for (int k = 0; k < 16; k++) begin
      if (error_words.exists({load.program_ptr, 4'(k)})) begin
        load.expect_fail = 1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (command_bad(load, load.commands[i])) begin
        load.expect_fail = 1;
        break;
      end
      beats = int'(load.commands[i][55:48]) + 1;
      load.expect_beats += beats;
      for (int b = 0; b < beats; b++) begin
        source = {load.state_ptr, 8'h00} + load.commands[i][31:0] + 32'(16 * b);
        if (error_words.exists(source[31:4])) begin
          load.expect_fail = 1;
        end
      end
      if (load.commands[i][63]) begin
        break;
      end
    end
  endfunction

  function automatic void apply_expected(load_request load);
    logic [31:0] source;
    logic [127:0] word;
    int beats;
    int first;
    for (int i = 0; i < 16; i++) begin
      beats = int'(load.commands[i][55:48]) + 1;
      first = load.base * 32 + int'(load.commands[i][44:32]);
      for (int b = 0; b < beats; b++) begin
        source = {load.state_ptr, 8'h00} + load.commands[i][31:0] + 32'(16 * b);
        word = memory_word(source[31:4]);
        for (int r = 0; r < 4; r++) begin
          expected_regs[first + 4 * b + r] = word[32 * r +: 32];
          known[first + 4 * b + r] = 1;
        end
      end
      if (load.commands[i][63]) begin
        break;
      end
    end
  endfunction

  function automatic void forget(load_request load);
    for (int r = load.base * 32; r < (load.base + load.granules_m1 + 1) * 32; r++) begin
      known[r] = 0;
    end
  endfunction

  function automatic void compare_allocation(load_request load);
    for (int r = load.base * 32; r < (load.base + load.granules_m1 + 1) * 32; r++) begin
      if (known[r] && actual_regs[r] !== expected_regs[r]) begin
        if ($test$plusargs("trace")) begin
          for (int i = 0; i < 16; i++) $display("  command %0d: %h", i, load.commands[i]);
          $display("  base %0d size %0d state %h", load.base, load.granules_m1 + 1, load.state_ptr);
        end
        fail($sformatf("entry %0d register %0d holds %h, expected %h", load.entry, r, actual_regs[r], expected_regs[r]));
        return;
      end
    end
  endfunction

  // random program
  function automatic load_request make_load(input int entry);
    load_request load;
    int size;
    int commands;
    int dest;
    int beats;
    int space;
    logic [31:0] source;
    load = new();
    load.entry = entry;
    load.granules_m1 = $urandom_range(15);
    load.base = $urandom_range(255 - load.granules_m1);
    load.state_ptr = 24'($urandom);
    load.program_ptr = 24'($urandom);
    size = (load.granules_m1 + 1) * 32;
    commands = ($urandom_range(3) == 0) ? 16 : $urandom_range(1, 16);
    for (int i = 0; i < 16; i++) begin
      logic [127:0] command;
      command = {$urandom, $urandom, $urandom, $urandom};
      dest = 4 * $urandom_range(size / 4 - 1);
      space = (size - dest) / 4;
      if (overlap_percent > 0 && i > 0 && $urandom_range(99) < overlap_percent) begin
        dest = int'(load.commands[i - 1][44:32]) & ~3;
        if (dest >= size) begin
          dest = 0;
        end
        space = (size - dest) / 4;
      end
      beats = $urandom_range(1, (space > 40) ? 40 : space);
      if ($urandom_range(9) == 0) begin
        beats = space > 256 ? 256 : space;
      end
      case ($urandom_range(3))
        0: source = 32'(16 * $urandom_range(300));
        1: source = 32'h0000_1000 - 32'(16 * $urandom_range(20));
        2: source = 32'($urandom) & ~32'hF;
        default: source = 32'h0001_0000 + 32'(16 * $urandom_range(4096));
      endcase
      command[31:0] = source;
      command[44:32] = 13'(dest);
      command[55:48] = 8'(beats - 1);
      if (i == commands - 1 && commands != 16) begin
        command[63] = 1'b1;
      end else begin
        command[63] = 1'b0;
      end
      if (bad_command_percent > 0 && $urandom_range(99) < bad_command_percent) begin
        case ($urandom_range(2))
          0: command[3:0] = 4'(1 + $urandom_range(14));
          1: command[33:32] = 2'(1 + $urandom_range(2));
          default: begin
            command[44:32] = 13'(size - 4 * $urandom_range(1, 8));
            command[55:48] = 8'(8 + $urandom_range(8));
          end
        endcase
      end
      load.commands[i] = command;
      program_words[{load.program_ptr, 4'(i)}] = command;
    end
    if (error_percent > 0 && $urandom_range(99) < error_percent) begin
      logic [31:0] victim;
      if ($urandom_range(2) == 0) begin
        error_words[{load.program_ptr, 4'($urandom_range(15))}] = 1;
      end else begin
        victim = {load.state_ptr, 8'h00} + load.commands[$urandom_range(commands - 1)][31:0];
        error_words[victim[31:4]] = 1;
      end
    end
    return load;
  endfunction

  // load request driver
  always @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      if (load_valid && load_ready) begin
        if ($test$plusargs("trace")) $display("  load entry %0d program %h state %h base %0d size %0d", to_send[0].entry, to_send[0].program_ptr, to_send[0].state_ptr, to_send[0].base, to_send[0].granules_m1 + 1);
        in_flight.push_back(to_send.pop_front());
      end
      if (to_send.size() > 0 && $urandom_range(3) != 0) begin
        load_valid <= 1'b1;
        load_entry <= 7'(to_send[0].entry);
        load_program_ptr <= to_send[0].program_ptr;
        load_state_ptr <= to_send[0].state_ptr;
        load_base_granule <= 8'(to_send[0].base);
        load_granules_m1 <= 4'(to_send[0].granules_m1);
      end else begin
        load_valid <= 1'b0;
      end
    end
  end

  // axi read slave
  class burst;
    logic [4:0] id;
    logic [27:0] word;
    int beats;
    int sent;
    int due;
  endclass

  burst outstanding [$];
  bit id_busy [32];
  int current = -1;

  always @(posedge clk) begin
    if (rst) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      outstanding.delete();
      current = -1;
      for (int i = 0; i < 32; i++) id_busy[i] = 0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        burst request;
        request = new();
        request.id = axi_arid;
        request.word = axi_araddr[31:4];
        request.beats = int'(axi_arlen) + 1;
        request.sent = 0;
        request.due = cycle + $urandom_range(min_latency, max_latency);
        if (axi_araddr[3:0] != 0) fail("unaligned burst address");
        if (axi_arlen > 15) fail("burst longer than 16 beats");
        if (int'(axi_araddr[11:4]) + request.beats > 256) fail($sformatf("burst at %h crosses 4 KB", axi_araddr));
        if (axi_arsize != 3'b100 || axi_arburst != 2'b01) fail("wrong burst size or type");
        if (id_busy[axi_arid]) fail($sformatf("id %0d reused while outstanding", axi_arid));
        if (in_flight.size() == 0) begin
          fail("read request without a load");
        end else if (in_flight[0].program_beats == 0) begin
          if (axi_araddr != {in_flight[0].program_ptr, 8'h00} || axi_arlen != 8'd15) fail("first read is not the program fetch");
          in_flight[0].program_beats = 16;
        end else begin
          in_flight[0].requested_beats += request.beats;
        end
        if ($test$plusargs("trace")) $display("  read id %0d address %h beats %0d", axi_arid, axi_araddr, request.beats);
        id_busy[axi_arid] = 1;
        outstanding.push_back(request);
        if (outstanding.size() > max_outstanding_seen) max_outstanding_seen = outstanding.size();
      end
      axi_arready <= $urandom_range(99) < arready_percent;

      if (axi_rvalid && axi_rready) begin
        outstanding[current].sent++;
        if (outstanding[current].sent == outstanding[current].beats) begin
          id_busy[outstanding[current].id] = 0;
          outstanding.delete(current);
        end
        current = -1;
      end
      if (current < 0 || !axi_rvalid) begin
        int ready [$];
        ready.delete();
        current = -1;
        foreach (outstanding[i]) begin
          if (outstanding[i].due <= cycle) ready.push_back(i);
        end
        if (ready.size() > 0 && $urandom_range(99) < rvalid_percent) begin
          current = ready[$urandom_range(ready.size() - 1)];
        end
      end
      if (current >= 0) begin
        logic [27:0] word;
        word = outstanding[current].word + 28'(outstanding[current].sent);
        axi_rvalid <= 1'b1;
        axi_rid <= outstanding[current].id;
        axi_rdata <= memory_word(word);
        axi_rresp <= error_words.exists(word) ? 2'b10 : 2'b00;
        axi_rlast <= outstanding[current].sent == outstanding[current].beats - 1;
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // store write lane
  typedef struct {
    logic [11:0] pair;
    logic [127:0] data;
    int due;
  } store_write_t;

  store_write_t store_queue [$];
  logic store_empty_late;

  always @(posedge clk) begin
    if (rst) begin
      store_queue.delete();
      wr_ready <= 1'b0;
      wr_idle <= 1'b1;
      store_empty_late <= 1'b1;
    end else begin
      if (wr_valid && wr_ready) begin
        if (in_flight.size() == 0) begin
          fail("write beat without a load");
        end else if (int'(wr_pair) < in_flight[0].base * 16 || int'(wr_pair) + 1 >= (in_flight[0].base + in_flight[0].granules_m1 + 1) * 16 || wr_pair[0]) begin
          fail($sformatf("write to pair %0d outside the allocation of entry %0d", wr_pair, in_flight[0].entry));
        end
        if ($test$plusargs("trace")) $display("  write pair %0d data %h", wr_pair, wr_data);
        store_queue.push_back('{wr_pair, wr_data, cycle + $urandom_range(store_delay)});
      end
      while (store_queue.size() > 0 && store_queue[0].due <= cycle) begin
        for (int r = 0; r < 4; r++) begin
          actual_regs[2 * int'(store_queue[0].pair) + r] = store_queue[0].data[32 * r +: 32];
        end
        void'(store_queue.pop_front());
      end
      // wr_idle lags the lane by one cycle, as a registered flag would
      store_empty_late <= store_queue.size() == 0;
      wr_idle <= store_empty_late && store_queue.size() == 0;
      wr_ready <= $urandom_range(99) < wready_percent;
    end
  end

  // end of load
  always @(posedge clk) begin
    if (!rst && done_valid) begin
      load_request load;
      if ($test$plusargs("trace")) $display("  done entry %0d error %0d", done_entry, done_error);
      if (in_flight.size() == 0) begin
        fail("done without a load");
      end else begin
        load = in_flight.pop_front();
        if (int'(done_entry) != load.entry) fail($sformatf("done entry %0d, expected %0d", done_entry, load.entry));
        if (outstanding.size() != 0) fail($sformatf("done for entry %0d with %0d bursts outstanding", load.entry, outstanding.size()));
        if (store_queue.size() != 0 || wr_valid) fail($sformatf("done for entry %0d before its writes landed", load.entry));
        if (done_error != load.expect_fail) begin
          fail($sformatf("entry %0d done_error %0d, expected %0d", load.entry, done_error, load.expect_fail));
        end
        if (!ev_load || ev_load_error != done_error) fail("load events disagree with done");
        if (load.requested_beats > load.expect_beats) fail($sformatf("entry %0d requested %0d beats, program allows %0d", load.entry, load.requested_beats, load.expect_beats));
        if (!load.expect_fail && load.requested_beats != load.expect_beats) fail($sformatf("entry %0d requested %0d beats, expected %0d", load.entry, load.requested_beats, load.expect_beats));
        if (load.expect_fail || done_error) begin
          forget(load);
          loads_failed++;
        end else begin
          apply_expected(load);
          compare_allocation(load);
        end
        loads_done++;
      end
    end
  end

  // nothing is accepted or driven in reset
  logic rst_seen;
  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst_seen && rst) begin
      if (load_ready || axi_rready || axi_arvalid || wr_valid || done_valid) fail("port active in reset");
    end
  end

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while ((to_send.size() != 0 || in_flight.size() != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (to_send.size() != 0 || in_flight.size() != 0) begin
      fail($sformatf("%0d loads still pending after %0d cycles", to_send.size() + in_flight.size(), limit));
      to_send.delete();
      in_flight.delete();
    end
  endtask

  task automatic queue_loads(input int count);
    for (int n = 0; n < count; n++) begin
      load_request load;
      load = make_load(n % 128);
      predict(load);
      to_send.push_back(load);
    end
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    rst <= 1'b1;
    repeat (length) @(posedge clk);
    foreach (in_flight[i]) forget(in_flight[i]);
    in_flight.delete();
    rst <= 1'b0;
  endtask

  // overlapping copies
  task automatic overlap_case();
    load_request load;
    load = new();
    load.entry = 5;
    load.base = 20;
    load.granules_m1 = 3;
    load.state_ptr = 24'h00_1234;
    load.program_ptr = 24'h0F_0001;
    for (int i = 0; i < 16; i++) load.commands[i] = '0;
    load.commands[0][31:0] = 32'h0000_0000;
    load.commands[0][44:32] = 13'd0;
    load.commands[0][55:48] = 8'd31;
    load.commands[1][31:0] = 32'h0000_4000;
    load.commands[1][44:32] = 13'd64;
    load.commands[1][55:48] = 8'd15;
    load.commands[2][31:0] = 32'h0000_8000;
    load.commands[2][44:32] = 13'd4;
    load.commands[2][55:48] = 8'd0;
    load.commands[2][63] = 1'b1;
    for (int i = 0; i < 16; i++) program_words[{load.program_ptr, 4'(i)}] = load.commands[i];
    predict(load);
    to_send.push_back(load);
  endtask

  // copy outside the allocation behind a long copy
  task automatic outside_case();
    load_request load;
    load = new();
    load.entry = 6;
    load.base = 40;
    load.granules_m1 = 1;
    load.state_ptr = 24'h00_2000;
    load.program_ptr = 24'h0F_0002;
    for (int i = 0; i < 16; i++) load.commands[i] = '0;
    load.commands[0][55:48] = 8'd15;
    load.commands[1][31:0] = 32'h0000_0100;
    load.commands[1][44:32] = 13'd60;
    load.commands[1][55:48] = 8'd1;
    load.commands[1][63] = 1'b1;
    for (int i = 0; i < 16; i++) program_words[{load.program_ptr, 4'(i)}] = load.commands[i];
    predict(load);
    to_send.push_back(load);
  endtask

  // sixteen disjoint copies, each split at a 4 KB boundary
  task automatic fanout_case();
    load_request load;
    load = new();
    load.entry = 7;
    load.base = 64;
    load.granules_m1 = 15;
    load.state_ptr = 24'h00_3000;
    load.program_ptr = 24'h0F_0003;
    for (int i = 0; i < 16; i++) begin
      load.commands[i] = '0;
      load.commands[i][31:0] = 32'(i * 32'h1000 + 32'h0FC0);
      load.commands[i][44:32] = 13'(32 * i);
      load.commands[i][55:48] = 8'd7;
      program_words[{load.program_ptr, 4'(i)}] = load.commands[i];
    end
    predict(load);
    to_send.push_back(load);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int r = 0; r < REGISTERS; r++) begin
      actual_regs[r] = '0;
      expected_regs[r] = '0;
      known[r] = 1;
    end

    repeat (10) @(posedge clk);
    rst <= 1'b0;

    $display("phase 1: clean loads, short latency");
    queue_loads(30);
    wait_idle(200000);

    $display("phase 2: long latency, out of order, back-pressure");
    max_latency = 120;
    arready_percent = 50;
    rvalid_percent = 60;
    wready_percent = 40;
    store_delay = 9;
    queue_loads(30);
    wait_idle(400000);

    $display("phase 3: overlapping copies");
    overlap_percent = 60;
    max_latency = 200;
    queue_loads(20);
    overlap_case();
    wait_idle(400000);

    $display("phase 3a: every id outstanding");
    min_latency = 300;
    max_latency = 400;
    arready_percent = 100;
    fanout_case();
    wait_idle(400000);
    min_latency = 1;
    max_latency = 200;
    arready_percent = 50;
    overlap_percent = 0;

    $display("phase 4: error beats with reads outstanding");
    error_percent = 40;
    queue_loads(20);
    wait_idle(400000);
    error_percent = 0;

    $display("phase 4a: bad commands with reads outstanding");
    bad_command_percent = 8;
    queue_loads(20);
    outside_case();
    wait_idle(400000);
    bad_command_percent = 0;

    $display("phase 5: core reset in mid-traffic");
    for (int n = 0; n < 6; n++) begin
      queue_loads(4);
      repeat ($urandom_range(20, 800)) @(posedge clk);
      core_reset(10);
    end
    wait_idle(400000);

    $display("phase 6: full load queue");
    max_latency = 4;
    arready_percent = 100;
    rvalid_percent = 100;
    wready_percent = 100;
    store_delay = 1;
    queue_loads(40);
    wait_idle(400000);

    $display("loads %0d, failed %0d, most bursts outstanding %0d", loads_done, loads_failed, max_outstanding_seen);
    if (max_outstanding_seen != 32) fail($sformatf("at most %0d bursts were outstanding, expected 32", max_outstanding_seen));
    if (errors == 0 && loads_done > 160) begin
      $display("PASS dma_tb");
    end else begin
      $display("FAIL dma_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 64'd3000000);
    $display("FAIL dma_tb: time-out");
    $finish;
  end

endmodule
