module srl_task_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        task_in_valid,
  output logic        task_in_ready,
  input  logic [63:0] task_in_data,
  output logic        head_valid,
  input  logic        head_ready,
  output logic [63:0] head_data
);

  logic space;

  // the fill flags clear one edge after reset rises, so the port is masked
  assign task_in_ready = space && !rst;

  srl_flop_fifo #(
    .WIDTH(srl_pkg::TASK_BITS),
    .DEPTH(16)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push_valid(task_in_valid && !rst),
    .push_ready(space),
    .push_data (task_in_data),
    .pop_valid (head_valid),
    .pop_ready (head_ready),
    .pop_data  (head_data)
  );

endmodule
