module srl_lru_tree
  import srl_pkg::*;
#(
  parameter int STAMP_BITS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [ENTRIES-1:0]            eligible,
  input  logic [ENTRIES*STAMP_BITS-1:0] stamps,
  output logic                          candidate_valid,
  output logic [ENTRY_BITS-1:0]         candidate_entry
);

  localparam int LEVELS = ENTRY_BITS;
  localparam int REGISTERED_LEVEL = 3;
  localparam int MIDDLE = ENTRIES >> REGISTERED_LEVEL;

  typedef struct packed {
    logic                  valid;
    logic [STAMP_BITS-1:0] stamp;
    logic [ENTRY_BITS-1:0] entry;
  } node_t;

  // stamps stay within half their range of the current time, so the sign of
  // the difference orders them across a wrap
  function automatic node_t older(node_t first, node_t second);
    logic [STAMP_BITS-1:0] difference;
    difference = second.stamp - first.stamp;
    if (first.valid && (!second.valid || !difference[STAMP_BITS-1])) begin
      return first;
    end
    return second;
  endfunction

  // leaves to the registered level
  node_t leaf [ENTRIES];
  node_t lower [REGISTERED_LEVEL+1][ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      leaf[e].valid = eligible[e];
      leaf[e].stamp = stamps[e*STAMP_BITS +: STAMP_BITS];
      leaf[e].entry = ENTRY_BITS'(e);
    end
  end

  always_comb begin
    lower[0] = leaf;
    for (int level = 1; level <= REGISTERED_LEVEL; level++) begin
      lower[level] = lower[level-1];
      for (int n = 0; n < (ENTRIES >> level); n++) begin
        lower[level][n] = older(lower[level-1][2*n], lower[level-1][2*n+1]);
      end
    end
  end

  node_t middle [MIDDLE];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MIDDLE; m++) begin
      middle[m].stamp <= lower[REGISTERED_LEVEL][m].stamp;
      middle[m].entry <= lower[REGISTERED_LEVEL][m].entry;
      if (rst) begin
        middle[m].valid <= 1'b0;
      end else begin
        middle[m].valid <= lower[REGISTERED_LEVEL][m].valid;
      end
    end
  end

  // registered level to the root
  node_t upper [LEVELS-REGISTERED_LEVEL+1][MIDDLE];

  always_comb begin
    upper[0] = middle;
    for (int level = 1; level <= LEVELS - REGISTERED_LEVEL; level++) begin
      upper[level] = upper[level-1];
      for (int n = 0; n < (MIDDLE >> level); n++) begin
        upper[level][n] = older(upper[level-1][2*n], upper[level-1][2*n+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_entry <= upper[LEVELS-REGISTERED_LEVEL][0].entry;
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= upper[LEVELS-REGISTERED_LEVEL][0].valid;
    end
  end

endmodule
