module srl_wait_buffer
  import srl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      push_valid,
  input  logic [TASK_ID_BITS-1:0]   push_id,
  input  logic [ENTRY_BITS-1:0]     push_entry,
  input  logic [GRANULE_BITS-1:0]   push_base,
  input  logic                      push_waiting,
  input  logic                      push_failed,

  input  logic                      done_valid,
  input  logic [ENTRY_BITS-1:0]     done_entry,
  input  logic                      done_error,

  output logic                      ready_any,
  input  logic                      pop,
  output logic [TASK_ID_BITS-1:0]   pop_id,
  output logic [ENTRY_BITS-1:0]     pop_entry,
  output logic [GRANULE_BITS-1:0]   pop_base,
  output logic                      pop_failed,

  output logic [4:0]                fill,
  output logic                      space
);

  typedef struct packed {
    logic [TASK_ID_BITS-1:0] id;
    logic [ENTRY_BITS-1:0]   entry;
    logic [GRANULE_BITS-1:0] base;
  } slot_t;

  // slot 0 is the oldest
  slot_t                 slot [WAIT_DEPTH];
  logic [ENTRY_BITS-1:0] slot_entry [WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0] occupied;
  logic [WAIT_DEPTH-1:0] waiting;
  logic [WAIT_DEPTH-1:0] failed;
  logic [3:0]            count;

  assign fill = {1'b0, count};
  assign space = count < 4'(WAIT_DEPTH);

  // oldest ready slot
  logic [WAIT_DEPTH-1:0] ready;
  logic [2:0]            pop_index;

  assign ready = occupied & ~waiting;
  assign ready_any = |ready;

  always_comb begin
    pop_index = '0;
    for (int i = WAIT_DEPTH - 1; i >= 0; i--) begin
      if (ready[i]) begin
        pop_index = 3'(i);
      end
    end
  end

  slot_t oldest_ready;

  assign oldest_ready = slot[pop_index];
  assign pop_id = oldest_ready.id;
  assign pop_entry = oldest_ready.entry;
  assign pop_base = oldest_ready.base;
  assign pop_failed = failed[pop_index];

  // load ends seen by each slot
  logic [WAIT_DEPTH-1:0] wake;

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : gen_wake
    assign wake[i] = done_valid && waiting[i] && slot_entry[i] == done_entry;
  end

  // slots above the popped one move down by one
  logic [3:0]            tail;
  logic [WAIT_DEPTH-1:0] shift;
  logic [WAIT_DEPTH-1:0] load;

  assign tail = count - 4'(pop);
  assign shift = pop ? ~((WAIT_DEPTH'(1) << pop_index) - 1'b1) : '0;

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : gen_slot
    logic  slot_clk;
    slot_t above;
    logic  above_occupied;
    logic  above_waiting;
    logic  above_failed;

    assign load[i] = push_valid && tail == 4'(i);

    if (i == WAIT_DEPTH - 1) begin : gen_top
      assign above = '0;
      assign above_occupied = 1'b0;
      assign above_waiting = 1'b0;
      assign above_failed = 1'b0;
    end else begin : gen_below
      assign above = slot[i+1];
      assign above_occupied = occupied[i+1];
      assign above_waiting = waiting[i+1] && !wake[i+1];
      assign above_failed = wake[i+1] ? done_error : failed[i+1];
    end

    srl_clock_gate u_gate (
      .clk        (clk),
      .enable     (shift[i] | load[i]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    slot_t content;

    always_ff @(posedge slot_clk) begin
      if (load[i]) begin
        content <= {push_id, push_entry, push_base};
      end else begin
        content <= above;
      end
    end

    assign slot[i] = content;
    assign slot_entry[i] = content.entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        occupied[i] <= 1'b0;
        waiting[i] <= 1'b0;
        failed[i] <= 1'b0;
      end else if (load[i]) begin
        occupied[i] <= 1'b1;
        waiting[i] <= push_waiting;
        failed[i] <= push_failed;
      end else if (shift[i]) begin
        occupied[i] <= above_occupied;
        waiting[i] <= above_waiting;
        failed[i] <= above_failed;
      end else if (wake[i]) begin
        waiting[i] <= 1'b0;
        failed[i] <= done_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 4'(push_valid) - 4'(pop);
    end
  end

endmodule
