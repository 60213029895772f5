module srl_flop_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] fill;
  logic [POINTER_BITS:0] fill_next;
  logic push;
  logic pop;
  logic [WIDTH-1:0] entry_data [DEPTH];

  assign push = push_valid & push_ready;
  assign pop = pop_valid & pop_ready;

  always_comb begin
    fill_next = fill;
    if (push & ~pop) begin
      fill_next = fill + 1'b1;
    end else if (pop & ~push) begin
      fill_next = fill - 1'b1;
    end
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      push_ready <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill_next;
      push_ready <= fill_next != DEPTH[POINTER_BITS:0];
      pop_valid <= fill_next != '0;
    end
  end

  // storage, one gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    srl_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == index[POINTER_BITS-1:0]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry_data[index] = value;
  end

  assign pop_data = entry_data[read_pointer];

endmodule
