module srl_request_queue #(
  parameter int WIDTH = 13,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    staged_valid;
  logic [WIDTH-1:0]        staged_data;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    queue_empty;
  logic                    enqueue;
  logic                    dequeue;
  logic                    staged_gated_clk;

  // head bypasses the queue when it is empty
  assign queue_empty = count == '0;
  assign head_valid = staged_valid | ~queue_empty;
  assign head_data = queue_empty ? staged_data : storage[read_pointer];

  assign dequeue = head_take & ~queue_empty;
  assign enqueue = staged_valid & ~(queue_empty & head_take);

  always_comb begin
    count_next = count;
    if (enqueue & ~dequeue) begin
      count_next = count + 1'b1;
    end else if (dequeue & ~enqueue) begin
      count_next = count - 1'b1;
    end
  end

  // input stage
  srl_clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (staged_gated_clk)
  );

  always_ff @(posedge staged_gated_clk) begin
    staged_data <= push_data;
  end

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_gated_clk;
    logic [WIDTH-1:0] entry_data;

    srl_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (enqueue & (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      entry_data <= staged_data;
    end

    assign storage[i] = entry_data;
  end

  // ready counts the request that may still arrive behind the staged one
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      staged_valid <= push;
      if (dequeue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (enqueue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count_next;
      ready <= (POINTER_BITS + 2)'(count_next) + (POINTER_BITS + 2)'(push) < (POINTER_BITS + 2)'(DEPTH);
    end
  end

endmodule
