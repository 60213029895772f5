module srl_burst_split (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [27:0] start_beat_address,
  input  logic [7:0]  start_beats,
  input  logic [6:0]  start_dest_beat,
  input  logic        abort,
  output logic        burst_valid,
  input  logic        burst_ready,
  output logic [31:0] burst_address,
  output logic [3:0]  burst_length_m1,
  output logic [6:0]  burst_dest_beat,
  output logic        busy
);

  logic active;
  logic planned;
  logic final_burst;
  logic [27:0] beat_address;
  logic [7:0] remaining;
  logic [6:0] dest_beat;
  logic [4:0] length;
  logic [8:0] low_sum;
  logic [8:0] to_boundary;
  logic [4:0] limit;
  logic [4:0] plan_length;
  logic issue;
  logic plan;
  logic plan_clk;
  logic advance_clk;

  // burst length is the least of the remaining beats, 16 and the beats left before the 4 KB boundary
  assign to_boundary = 9'd256 - {1'b0, beat_address[7:0]};
  assign limit = (to_boundary < 9'd16) ? to_boundary[4:0] : 5'd16;
  assign plan_length = (remaining < {3'd0, limit}) ? remaining[4:0] : limit;

  assign issue = planned & burst_ready;
  assign plan = active & ~planned;

  // sequencing
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      active <= 1'b0;
      planned <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      planned <= 1'b0;
    end else if (issue) begin
      active <= ~final_burst;
      planned <= 1'b0;
    end else if (active) begin
      planned <= 1'b1;
    end
  end

  // plan of the next burst, with the low address byte already advanced so
  // that the issue cycle only carries into the upper bits
  srl_clock_gate u_plan_gate (
    .clk        (clk),
    .enable     (plan),
    .test_enable(scan_en),
    .gated_clk  (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    length <= plan_length;
    final_burst <= {3'd0, plan_length} == remaining;
    low_sum <= {1'b0, beat_address[7:0]} + {4'd0, plan_length};
  end

  // source and destination cursors
  srl_clock_gate u_advance_gate (
    .clk        (clk),
    .enable     (start | issue),
    .test_enable(scan_en),
    .gated_clk  (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    if (start) begin
      beat_address <= start_beat_address;
      remaining <= start_beats;
      dest_beat <= start_dest_beat;
    end else begin
      beat_address <= {beat_address[27:8] + {19'd0, low_sum[8]}, low_sum[7:0]};
      remaining <= remaining - {3'd0, length};
      dest_beat <= dest_beat + {2'd0, length};
    end
  end

  assign burst_valid = planned;
  assign burst_address = {beat_address, 4'b0000};
  assign burst_length_m1 = length[3:0] - 4'd1;
  assign burst_dest_beat = dest_beat;
  assign busy = active;

endmodule
