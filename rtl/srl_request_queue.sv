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

  localparam int BACKING = DEPTH - 1;
  localparam int POINTER_BITS = BACKING > 1 ? $clog2(BACKING) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [BACKING-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0]       read_pointer;
  logic [POINTER_BITS-1:0]       write_pointer;
  logic [COUNT_BITS-1:0]         count;
  logic [COUNT_BITS-1:0]         count_next;
  logic [COUNT_BITS-1:0]         occupancy_kept;
  logic                          backing_empty;
  logic                          head_free;
  logic                          refill;
  logic                          enqueue;
  logic                          head_gated_clk;

  // the head register is the port input register while nothing waits behind it
  assign backing_empty = count == '0;
  assign head_free = ~head_valid | head_take;
  assign refill = head_free & ~backing_empty;
  assign enqueue = push & ~(head_free & backing_empty);

  // head register
  srl_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_free),
    .test_enable(scan_en),
    .gated_clk  (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    if (backing_empty) begin
      head_data <= push_data;
    end else begin
      head_data <= storage[read_pointer];
    end
  end

  // entries behind the head
  // every push is written at the write pointer, which is free whenever a push is taken, so the gate does not wait for the grant
  for (genvar i = 0; i < BACKING; i++) begin : gen_entry
    logic             entry_gated_clk;
    logic [WIDTH-1:0] entry_data;

    srl_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push & (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      entry_data <= push_data;
    end

    assign storage[i] = entry_data;
  end

  // fill level
  always_comb begin
    count_next = count;
    if (enqueue & ~refill) begin
      count_next = count + 1'b1;
    end else if (refill & ~enqueue) begin
      count_next = count - 1'b1;
    end
  end

  // the grant arrives late, so it only chooses between the two ready values
  assign occupancy_kept = COUNT_BITS'(head_valid) + count + COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~head_take) | ~backing_empty | push;
      if (refill) begin
        read_pointer <= read_pointer == POINTER_BITS'(BACKING - 1) ? '0 : read_pointer + 1'b1;
      end
      if (enqueue) begin
        write_pointer <= write_pointer == POINTER_BITS'(BACKING - 1) ? '0 : write_pointer + 1'b1;
      end
      count <= count_next;
      if (head_take) begin
        ready <= occupancy_kept <= COUNT_BITS'(DEPTH);
      end else begin
        ready <= occupancy_kept < COUNT_BITS'(DEPTH);
      end
    end
  end

endmodule
