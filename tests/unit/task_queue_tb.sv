module task_queue_tb;

  localparam int PERIOD = 1250;
  localparam int DEPTH = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic task_in_valid = 1'b0;
  logic task_in_ready;
  logic [63:0] task_in_data = '0;
  logic head_valid;
  logic head_ready = 1'b0;
  logic [63:0] head_data;

  always #(PERIOD / 2) clk = ~clk;

  srl_task_queue u_dut (.*);

  int errors = 0;
  int cycle = 0;
  int pushed = 0;
  int popped = 0;
  int push_percent = 50;
  int pop_percent = 50;
  int full_cycles = 0;
  logic [63:0] model [$];
  logic rst_seen = 1'b1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL task_queue_tb: too many errors");
      $finish;
    end
  endfunction

  // stimulus, checks against the model
  always @(posedge clk) begin
    int queued;
    cycle <= cycle + 1;
    rst_seen <= rst;
    queued = model.size();

    // flags follow the fill level left by the previous edge
    if (!rst && !rst_seen) begin
      if (task_in_ready != (queued < DEPTH)) fail($sformatf("task_in_ready %0d with %0d queued", task_in_ready, queued));
      if (head_valid != (queued > 0)) fail($sformatf("head_valid %0d with %0d queued", head_valid, queued));
      if (queued == DEPTH) full_cycles++;
    end

    if (rst) begin
      model.delete();
      if (rst_seen && (task_in_ready || head_valid)) fail("queue active in reset");
    end else begin
      if (task_in_valid && task_in_ready) begin
        model.push_back(task_in_data);
        pushed++;
      end
      if (head_valid && head_ready) begin
        if (model.size() == 0) begin
          fail("pop from an empty queue");
        end else begin
          logic [63:0] expected;
          expected = model.pop_front();
          if (head_data !== expected) fail($sformatf("head %h, expected %h", head_data, expected));
        end
        popped++;
      end
    end

    if (!task_in_valid || task_in_ready || rst) begin
      task_in_valid <= $urandom_range(99) < push_percent;
      task_in_data <= {$urandom, $urandom};
    end
    head_ready <= $urandom_range(99) < pop_percent;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    for (int phase = 0; phase < 12; phase++) begin
      push_percent = $urandom_range(10, 100);
      pop_percent = $urandom_range(10, 100);
      repeat ($urandom_range(200, 2000)) @(posedge clk);
      // core reset of minimum length in mid-traffic, traffic offered in the first cycle after it
      rst <= 1'b1;
      repeat (10) @(posedge clk);
      rst <= 1'b0;
    end

    $display("pushed %0d, popped %0d, cycles full %0d", pushed, popped, full_cycles);
    if (errors == 0 && full_cycles > 0 && popped > 1000) begin
      $display("PASS task_queue_tb");
    end else begin
      $display("FAIL task_queue_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
