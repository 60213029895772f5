module srl_run_search
  import srl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [GRANULES-1:0]             used,
  input  logic                            restart,
  output logic                            valid,
  output logic [GRANULE_PAIRS-1:0]        found,
  output logic [GRANULE_PAIRS*GRANULE_BITS-1:0] start
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = GRANULES / GROUP_SIZE;
  localparam int MAX_RUN = 16;
  localparam int WINDOW = GROUP_SIZE + MAX_RUN - 1;

  logic                    sweeping;
  logic [3:0]              group;
  logic [GRANULES+MAX_RUN-2:0] free_padded;
  logic [WINDOW-1:0]       window;

  // granules past the top read as used, so no run wraps
  assign free_padded = {{(MAX_RUN - 1){1'b0}}, ~used};
  assign window = free_padded[group*GROUP_SIZE +: WINDOW];

  // runs of 1, 2, 4, 8 and 16 granules at every window position
  logic [WINDOW-1:0] span [5];

  always_comb begin
    span[0] = window;
    for (int level = 1; level < 5; level++) begin
      span[level] = '0;
      for (int i = 0; i <= WINDOW - (1 << level); i++) begin
        span[level][i] = span[level-1][i] & span[level-1][i + (1 << (level - 1))];
      end
    end
  end

  // lowest start in this group for every run length
  logic [MAX_RUN-1:0] hit;
  logic [3:0]         offset [MAX_RUN];

  always_comb begin
    for (int length = 1; length <= MAX_RUN; length++) begin
      int level;
      int power;
      logic [GROUP_SIZE-1:0] fits;

      level = $clog2(length + 1) - 1;
      power = 1 << level;
      for (int o = 0; o < GROUP_SIZE; o++) begin
        fits[o] = span[level][o] & span[level][o + length - power];
      end

      hit[length-1] = |fits;
      offset[length-1] = '0;
      for (int o = GROUP_SIZE - 1; o >= 0; o--) begin
        if (fits[o]) begin
          offset[length-1] = 4'(o);
        end
      end
    end
  end

  // sweep control
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      sweeping <= 1'b1;
      group <= '0;
      valid <= 1'b0;
    end else if (sweeping) begin
      group <= group + 1'b1;
      if (group == 4'(GROUPS - 1)) begin
        sweeping <= 1'b0;
        valid <= 1'b1;
      end
    end
  end

  // answers
  logic answer_clk;

  srl_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (sweeping | restart | rst),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst || restart) begin
      found <= '0;
    end else begin
      for (int length = 0; length < MAX_RUN; length++) begin
        if (!found[length] && hit[length]) begin
          found[length] <= 1'b1;
          start[length*GRANULE_BITS +: GRANULE_BITS] <= {group, offset[length]};
        end
      end
    end
  end

endmodule
