`timescale 1ns / 1ps

module store_tb #(
  parameter int NUM_BANKS = 16
);

  localparam int PORTS = 4;
  localparam int PAIRS = NUM_BANKS * 256;
  localparam int TEX_BITS = 272;
  localparam int CONFLICT_WAIT = 4;
  localparam int LATENCY = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.625 clk = ~clk;

  logic [PORTS-1:0]       rp_valid = '0;
  logic [PORTS-1:0]       rp_ready;
  logic [PORTS-1:0][12:0] rp_addr = '0;
  logic [PORTS-1:0]       rp_rvalid;
  logic [PORTS-1:0][63:0] rp_rdata;
  logic                   wr_valid = 1'b0;
  logic                   wr_ready;
  logic [11:0]            wr_pair = '0;
  logic [127:0]           wr_data = '0;
  logic                   wr_idle;
  logic [PORTS-1:0]       ev_range_read;
  logic [TEX_BITS-1:0]    tex_in = '0;
  logic [TEX_BITS-1:0]    tex_out;

  srl_store #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rp0_valid    (rp_valid[0]),
    .rp0_ready    (rp_ready[0]),
    .rp0_addr     (rp_addr[0]),
    .rp0_rvalid   (rp_rvalid[0]),
    .rp0_rdata    (rp_rdata[0]),
    .rp1_valid    (rp_valid[1]),
    .rp1_ready    (rp_ready[1]),
    .rp1_addr     (rp_addr[1]),
    .rp1_rvalid   (rp_rvalid[1]),
    .rp1_rdata    (rp_rdata[1]),
    .rp2_valid    (rp_valid[2]),
    .rp2_ready    (rp_ready[2]),
    .rp2_addr     (rp_addr[2]),
    .rp2_rvalid   (rp_rvalid[2]),
    .rp2_rdata    (rp_rdata[2]),
    .rp3_valid    (rp_valid[3]),
    .rp3_ready    (rp_ready[3]),
    .rp3_addr     (rp_addr[3]),
    .rp3_rvalid   (rp_rvalid[3]),
    .rp3_rdata    (rp_rdata[3]),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_pair      (wr_pair),
    .wr_data      (wr_data),
    .wr_idle      (wr_idle),
    .ev_range_read(ev_range_read)
  );

  logic [11:0] decode_pair;
  logic        decode_half;
  logic [2:0]  decode_slot;
  logic [7:0]  decode_row;
  logic        decode_outside;

  srl_pair_decode #(
    .NUM_BANKS(NUM_BANKS)
  ) u_decode (
    .pair        (decode_pair),
    .half        (decode_half),
    .slot        (decode_slot),
    .out_of_range(decode_outside)
  );

  srl_row_decode #(
    .NUM_BANKS(NUM_BANKS)
  ) u_row_decode (
    .span(decode_pair[11:1]),
    .row (decode_row)
  );

  srl_feedthrough u_feedthrough (
    .clk    (clk),
    .tex_in (tex_in),
    .tex_out(tex_out)
  );

  typedef struct packed {
    int          addr;
    int          accept_cycle;
    logic [63:0] old_value;
  } read_t;

  typedef struct packed {
    int           pair;
    logic [127:0] data;
  } beat_t;

  int          cycle = 0;
  int          errors = 0;
  logic [63:0] contents [PAIRS];
  logic [63:0] contents_before [PAIRS];
  read_t       pending [PORTS][$];
  int          send_queue [PORTS][$];
  beat_t       beat_queue [$];
  int          rate [PORTS];
  int          write_rate = 100;
  bit          accepted [PORTS];
  bit          beat_accepted = 1'b0;
  int          last_response [PORTS];
  int          last_latency [PORTS];
  int          range_expected [PORTS];
  int          range_seen [PORTS];
  int          max_wait = 0;
  int          max_latency = 0;
  int          responses = 0;
  int          stalled_cycles = 0;
  logic [TEX_BITS-1:0] tex_previous [2];
  int          tex_checked = 0;

  function automatic logic [63:0] pattern(int pair);
    return {16'hA5C3, 16'(pair), 16'(pair * 7 + 3), 16'(~pair)};
  endfunction

  function automatic logic [63:0] expected(int addr);
    int pair = addr >> 1;
    if (pair >= PAIRS) begin
      return '0;
    end
    return contents[pair];
  endfunction

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst) begin
      if (rp_ready !== '0 || rp_rvalid !== '0 || wr_ready !== 1'b0) begin
        fail($sformatf("port active in reset: ready %b rvalid %b wr_ready %b", rp_ready, rp_rvalid, wr_ready));
      end
      for (int p = 0; p < PORTS; p++) begin
        pending[p].delete();
        accepted[p] = 1'b0;
        last_response[p] = -100;
      end
      beat_accepted = 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        accepted[p] = rp_valid[p] && rp_ready[p];
        if (rp_valid[p] && !rp_ready[p]) begin
          stalled_cycles++;
        end
        if (accepted[p]) begin
          read_t request;
          request = '0;
          request.addr = int'(rp_addr[p]);
          request.accept_cycle = cycle;
          request.old_value = expected(request.addr);
          pending[p].push_back(request);
          if ((request.addr >> 1) >= PAIRS) begin
            range_expected[p]++;
          end
        end
        if (ev_range_read[p] === 1'b1) begin
          range_seen[p]++;
        end
        if (rp_rvalid[p] === 1'b1) begin
          if (pending[p].size() == 0) begin
            fail($sformatf("port %0d response without a request", p));
          end else begin
            read_t       request;
            int          latency;
            int          head_edge;
            int          wait_cycles;
            logic [63:0] now_value;
            logic [63:0] before_value;
            request = pending[p].pop_front();
            latency = cycle - request.accept_cycle;
            head_edge = max_of(request.accept_cycle, last_response[p] - (LATENCY - 1));
            wait_cycles = cycle - (LATENCY - 1) - head_edge - 1;
            now_value = expected(request.addr);
            before_value = (request.addr >> 1) < PAIRS ? contents_before[request.addr >> 1] : '0;
            if (rp_rdata[p] !== request.old_value && rp_rdata[p] !== now_value && rp_rdata[p] !== before_value) begin
              fail($sformatf("port %0d addr %h data %h expected %h", p, request.addr, rp_rdata[p], now_value));
            end
            if (latency < LATENCY) begin
              fail($sformatf("port %0d latency %0d below %0d", p, latency, LATENCY));
            end
            if (wait_cycles > CONFLICT_WAIT) begin
              fail($sformatf("port %0d addr %h waited %0d cycles for its bank", p, request.addr, wait_cycles));
            end
            max_wait = max_of(max_wait, wait_cycles);
            max_latency = max_of(max_latency, latency);
            last_latency[p] = latency;
            last_response[p] = cycle;
            responses++;
          end
        end else if (rp_rvalid[p] !== 1'b0) begin
          fail($sformatf("port %0d rvalid unknown", p));
        end
      end

      if (beat_accepted && wr_idle) begin
        fail("wr_idle high in the cycle after a beat was taken");
      end
      beat_accepted = wr_valid && wr_ready;
      if (beat_accepted) begin
        if (int'(wr_pair) < PAIRS) begin
          contents_before[wr_pair] = contents[wr_pair];
          contents_before[wr_pair + 1] = contents[wr_pair + 1];
          contents[wr_pair] = wr_data[63:0];
          contents[wr_pair + 1] = wr_data[127:64];
        end
      end
    end

    // pass-through, checked every cycle including reset
    if (cycle >= 2) begin
      if (tex_out !== tex_previous[1]) begin
        fail("pass-through output is not the input of two cycles before");
      end
      tex_checked++;
    end
    tex_previous[1] = tex_previous[0];
    tex_previous[0] = tex_in;
  end

  // drivers
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rp_valid[p] && accepted[p]) begin
        void'(send_queue[p].pop_front());
        rp_valid[p] = 1'b0;
        accepted[p] = 1'b0;
      end
      if (!rp_valid[p] && send_queue[p].size() > 0 && $urandom_range(99) < rate[p]) begin
        rp_valid[p] = 1'b1;
        rp_addr[p] = 13'(send_queue[p][0]);
      end
    end
    if (wr_valid && beat_accepted) begin
      void'(beat_queue.pop_front());
      wr_valid = 1'b0;
    end
    if (!wr_valid && beat_queue.size() > 0 && $urandom_range(99) < write_rate) begin
      wr_valid = 1'b1;
      wr_pair = 12'(beat_queue[0].pair);
      wr_data = beat_queue[0].data;
    end
    for (int i = 0; i < TEX_BITS; i += 32) begin
      tex_in[i +: 16] = 16'($urandom);
      tex_in[i + 16 +: 16] = 16'($urandom);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while (waited < limit) begin
      bit busy = beat_queue.size() > 0 || !wr_idle || wr_valid;
      for (int p = 0; p < PORTS; p++) begin
        busy |= send_queue[p].size() > 0 || pending[p].size() > 0 || rp_valid[p];
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("traffic did not drain");
    end
    wait_cycles(2);
  endtask

  function automatic int bank_addr(int bank, int row, int odd);
    return ((row * NUM_BANKS + bank) << 1) | odd;
  endfunction

  task automatic write_beat(int pair, logic [127:0] data);
    beat_t beat;
    beat.pair = pair;
    beat.data = data;
    beat_queue.push_back(beat);
  endtask

  task automatic set_rates(int read_percent, int write_percent);
    for (int p = 0; p < PORTS; p++) begin
      rate[p] = read_percent;
    end
    write_rate = write_percent;
  endtask

  // tests
  initial begin
    int latency_table [PORTS][NUM_BANKS];
    int race_pair;
    logic [63:0] race_old;
    logic [63:0] race_new;

    for (int p = 0; p < PORTS; p++) begin
      last_response[p] = -100;
      range_expected[p] = 0;
      range_seen[p] = 0;
    end
    // bank and row of every pair
    for (int pair = 0; pair < 4096; pair++) begin
      int bank;
      decode_pair = 12'(pair);
      #1;
      bank = decode_half ? NUM_BANKS / 2 + int'(decode_slot) : int'(decode_slot);
      if (decode_outside !== (pair >= PAIRS)) begin
        fail($sformatf("pair %0d range flag %b", pair, decode_outside));
      end else if (pair < PAIRS && (bank != pair % NUM_BANKS || int'(decode_row) != pair / NUM_BANKS)) begin
        fail($sformatf("pair %0d decoded to bank %0d row %0d", pair, bank, decode_row));
      end
    end

    set_rates(100, 100);
    wait_cycles(10);
    @(negedge clk);
    rst = 1'b0;

    // fill through the write lane
    for (int pair = 0; pair < PAIRS; pair += 2) begin
      write_beat(pair, {pattern(pair + 1), pattern(pair)});
    end
    if (PAIRS < 4096) begin
      write_beat(PAIRS, {64'hDEAD_0000_0000_0001, 64'hDEAD_0000_0000_0000});
      write_beat(4094, {64'hDEAD_0000_0000_0003, 64'hDEAD_0000_0000_0002});
    end
    drain(20000);
    $display("fill: %0d pairs written", PAIRS);

    // wr_idle stays low until the edge that writes the beat has passed
    begin
      logic [2:0] idle_trace;
      write_beat(6, {pattern(7), pattern(6)});
      while (!(wr_valid && wr_ready)) begin
        @(posedge clk);
      end
      for (int i = 0; i < 3; i++) begin
        @(posedge clk);
        idle_trace[i] = wr_idle;
      end
      if (idle_trace !== 3'b100) begin
        fail($sformatf("wr_idle after a lone beat was %b, edges three to one", idle_trace));
      end
      drain(100);
    end

    // conflict-free latency, every port to every bank
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        send_queue[p].push_back(bank_addr(b, $urandom_range(255), $urandom_range(1)));
        drain(100);
        latency_table[p][b] = last_latency[p];
        if (last_latency[p] != LATENCY) begin
          fail($sformatf("port %0d bank %0d latency %0d", p, b, last_latency[p]));
        end
      end
    end
    $display("latency table (cycles), port by bank:");
    for (int p = 0; p < PORTS; p++) begin
      string line;
      line = $sformatf("  port %0d:", p);
      for (int b = 0; b < NUM_BANKS; b++) begin
        line = {line, $sformatf(" %0d", latency_table[p][b])};
      end
      $display("%s", line);
    end

    // back-to-back conflict-free stream on every port
    for (int i = 0; i < 64; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send_queue[p].push_back(bank_addr((i + p * (NUM_BANKS / 4)) % NUM_BANKS, $urandom_range(255), i % 2));
      end
    end
    max_latency = 0;
    drain(1000);
    if (max_latency != LATENCY) begin
      fail($sformatf("streaming latency reached %0d", max_latency));
    end
    $display("stream: 256 reads, latency %0d", max_latency);

    // four ports on one bank
    max_wait = 0;
    max_latency = 0;
    stalled_cycles = 0;
    for (int b = 0; b < NUM_BANKS; b += NUM_BANKS / 2 - 1) begin
      for (int i = 0; i < 12; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          send_queue[p].push_back(bank_addr(b, (p * 16 + i) % 256, i % 2));
        end
      end
      drain(1000);
    end
    if (max_wait != PORTS - 1 || stalled_cycles == 0) begin
      fail($sformatf("one-bank run: wait %0d, %0d stalled cycles", max_wait, stalled_cycles));
    end
    $display("one bank, four ports: longest bank wait %0d cycles, latency up to %0d, %0d cycles of ready low", max_wait, max_latency, stalled_cycles);

    // write lane against four ports on one bank
    max_wait = 0;
    for (int i = 0; i < 40; i++) begin
      write_beat(bank_addr(2, 100 + i, 0) >> 1, {pattern(i + 9000), pattern(i + 8000)});
      for (int p = 0; p < PORTS; p++) begin
        send_queue[p].push_back(bank_addr(2, p * 20 + i % 20, p % 2));
      end
    end
    drain(2000);
    for (int i = 0; i < 40; i++) begin
      send_queue[i % PORTS].push_back(bank_addr(2 + i % 2, 100 + i, i % 2));
    end
    drain(1000);
    if (max_wait != PORTS) begin
      fail($sformatf("lane run: longest wait %0d, expected %0d", max_wait, PORTS));
    end
    $display("write lane against ports: longest bank wait %0d cycles", max_wait);

    // a read racing a write to one pair sees the old or the new word
    race_pair = bank_addr(5, 77, 0) >> 1;
    race_old = contents[race_pair];
    race_new = ~race_old;
    write_beat(race_pair - (race_pair % 2), race_pair % 2 ? {race_new, contents[race_pair - 1]} : {contents[race_pair + 1], race_new});
    for (int i = 0; i < 10; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        send_queue[p].push_back(race_pair << 1);
      end
    end
    drain(500);
    if (contents[race_pair] !== race_new) begin
      fail("race write not recorded");
    end

    // out-of-range reads return zero and are counted
    if (PAIRS < 4096) begin
      for (int i = 0; i < 32; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          if ((i + p) % 3 == 0) begin
            send_queue[p].push_back($urandom_range(2 * PAIRS, 8191));
          end else begin
            send_queue[p].push_back($urandom_range(0, 2 * PAIRS - 1));
          end
        end
      end
      send_queue[0].push_back(0);
      send_queue[1].push_back(4094 << 1);
      drain(1000);
      for (int p = 0; p < PORTS; p++) begin
        if (range_seen[p] != range_expected[p]) begin
          fail($sformatf("port %0d counted %0d out-of-range reads, expected %0d", p, range_seen[p], range_expected[p]));
        end
      end
      $display("out of range: %0d reads counted on port 0", range_seen[0]);
    end else begin
      $display("out of range: no address lies beyond %0d banks", NUM_BANKS);
    end

    // random traffic with writes to distinct pairs
    begin
      int order [];
      order = new[PAIRS / 2];
      foreach (order[i]) begin
        order[i] = 2 * i;
      end
      order.shuffle();
      for (int i = 0; i < 600; i++) begin
        write_beat(order[i], {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)});
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 1200; i++) begin
          if ($urandom_range(3) == 0) begin
            send_queue[p].push_back(order[$urandom_range(599)] * 2 + $urandom_range(3));
          end else begin
            send_queue[p].push_back($urandom_range(8191));
          end
        end
      end
      max_wait = 0;
      for (int phase = 0; phase < 6; phase++) begin
        for (int p = 0; p < PORTS; p++) begin
          rate[p] = $urandom_range(20, 100);
        end
        write_rate = $urandom_range(20, 100);
        wait_cycles(300);
      end
      set_rates(100, 100);
      drain(5000);
      $display("random: %0d responses so far, longest bank wait %0d", responses, max_wait);
    end

    // core reset in mid-traffic, then reads in the first cycles after it
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 200; i++) begin
        send_queue[p].push_back($urandom_range(2 * PAIRS - 1));
      end
    end
    wait_cycles(37);
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    rst = 1'b0;
    drain(3000);
    for (int p = 0; p < PORTS; p++) begin
      if (range_seen[p] != range_expected[p]) begin
        fail($sformatf("port %0d range events %0d expected %0d", p, range_seen[p], range_expected[p]));
      end
    end
    $display("reset in traffic: store answered %0d reads in all", responses);

    if (tex_checked < 100) begin
      fail("pass-through barely checked");
    end
    $display("pass-through: output matched the input of two cycles before in %0d cycles", tex_checked);
    if (errors == 0) begin
      $display("STORE TB PASS (NUM_BANKS %0d)", NUM_BANKS);
    end else begin
      $display("STORE TB FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("STORE TB FAIL (watchdog)");
    $finish;
  end

endmodule
