module srl_overlap_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       record,
  input  logic [6:0] record_low,
  input  logic [6:0] record_high,
  input  logic       reads_idle,
  input  logic       check,
  input  logic [3:0] check_copy,
  input  logic [6:0] check_low,
  input  logic [6:0] check_high,
  output logic [3:0] query_copy,
  input  logic       query_busy,
  input  logic [6:0] query_low,
  input  logic [6:0] query_high,
  output logic       hold
);

  // span of every copy started since the reads last drained, a superset of
  // the span of the copies with reads outstanding
  logic span_valid;
  logic [6:0] span_low;
  logic [6:0] span_high;
  logic span_hit;
  logic span_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else if (record) begin
      span_valid <= 1'b1;
    end else if (reads_idle) begin
      span_valid <= 1'b0;
    end
  end

  srl_clock_gate u_span_gate (
    .clk        (clk),
    .enable     (record),
    .test_enable(scan_en),
    .gated_clk  (span_clk)
  );

  always_ff @(posedge span_clk) begin
    span_low <= (!span_valid || reads_idle || record_low < span_low) ? record_low : span_low;
    span_high <= (!span_valid || reads_idle || record_high > span_high) ? record_high : span_high;
  end

  assign span_hit = span_valid && !reads_idle && check_low <= span_high && check_high >= span_low;

  // when the superset is hit, the exact span is rebuilt from one earlier copy
  // per cycle. copies only leave the outstanding set while a copy waits, which
  // means a busy flag seen during the scan can widen the span but never narrow it
  logic [3:0] scan_index;
  logic scan_valid;
  logic [6:0] scan_low;
  logic [6:0] scan_high;
  logic scan_done;
  logic scan_take;
  logic exact_hit;
  logic scan_clk;

  assign query_copy = scan_index;
  assign scan_done = scan_index == check_copy;
  assign scan_take = !scan_done && query_busy;
  assign exact_hit = scan_valid && check_low <= scan_high && check_high >= scan_low;

  always_ff @(posedge clk) begin
    if (rst || !check || !span_hit || scan_done) begin
      scan_index <= '0;
      scan_valid <= 1'b0;
    end else begin
      scan_index <= scan_index + 1'b1;
      if (scan_take) begin
        scan_valid <= 1'b1;
      end
    end
  end

  srl_clock_gate u_scan_gate (
    .clk        (clk),
    .enable     (scan_take),
    .test_enable(scan_en),
    .gated_clk  (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_low <= (!scan_valid || query_low < scan_low) ? query_low : scan_low;
    scan_high <= (!scan_valid || query_high > scan_high) ? query_high : scan_high;
  end

  assign hold = span_hit && !(scan_done && !exact_hit);

endmodule
