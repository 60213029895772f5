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

  // a node is {valid, stamp, entry}
  localparam int NODE_BITS = 1 + STAMP_BITS + ENTRY_BITS;
  localparam int REGISTERED_LEVEL = 3;
  localparam int MIDDLE = ENTRIES >> REGISTERED_LEVEL;

  // stamps stay within half their range of the current time, so the sign of
  // the difference orders them across a wrap
  function automatic logic [NODE_BITS-1:0] older(logic [NODE_BITS-1:0] first, logic [NODE_BITS-1:0] second);
    logic [STAMP_BITS-1:0] difference;
    difference = second[ENTRY_BITS +: STAMP_BITS] - first[ENTRY_BITS +: STAMP_BITS];
    if (first[NODE_BITS-1] && (!second[NODE_BITS-1] || !difference[STAMP_BITS-1])) begin
      return first;
    end
    return second;
  endfunction

  // eligibility is registered to keep the count decode off the first levels;
  // it settles to zero within a cycle of reset, so it needs no reset of its own
  logic [ENTRIES-1:0] eligible_q;

  always_ff @(posedge clk) begin
    eligible_q <= eligible;
  end

  // leaves to the registered level
  logic [ENTRIES*NODE_BITS-1:0] leaves;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_leaf
    assign leaves[e*NODE_BITS +: NODE_BITS] = {eligible_q[e], stamps[e*STAMP_BITS +: STAMP_BITS], ENTRY_BITS'(e)};
  end

  for (genvar level = 1; level <= REGISTERED_LEVEL; level++) begin : gen_lower
    localparam int NODES = ENTRIES >> level;
    logic [2*NODES*NODE_BITS-1:0] below;
    logic [NODES*NODE_BITS-1:0]   nodes;

    if (level == 1) begin : gen_first
      assign below = leaves;
    end else begin : gen_next
      assign below = gen_lower[level-1].nodes;
    end

    for (genvar n = 0; n < NODES; n++) begin : gen_node
      assign nodes[n*NODE_BITS +: NODE_BITS] = older(below[2*n*NODE_BITS +: NODE_BITS], below[(2*n+1)*NODE_BITS +: NODE_BITS]);
    end
  end

  logic [MIDDLE*NODE_BITS-1:0] middle;

  for (genvar m = 0; m < MIDDLE; m++) begin : gen_middle
    always_ff @(posedge clk) begin
      middle[m*NODE_BITS +: NODE_BITS-1] <= gen_lower[REGISTERED_LEVEL].nodes[m*NODE_BITS +: NODE_BITS-1];
      if (rst) begin
        middle[(m+1)*NODE_BITS-1] <= 1'b0;
      end else begin
        middle[(m+1)*NODE_BITS-1] <= gen_lower[REGISTERED_LEVEL].nodes[(m+1)*NODE_BITS-1];
      end
    end
  end

  // registered level to the root
  for (genvar level = 1; level <= ENTRY_BITS - REGISTERED_LEVEL; level++) begin : gen_upper
    localparam int NODES = MIDDLE >> level;
    logic [2*NODES*NODE_BITS-1:0] below;
    logic [NODES*NODE_BITS-1:0]   nodes;

    if (level == 1) begin : gen_first
      assign below = middle;
    end else begin : gen_next
      assign below = gen_upper[level-1].nodes;
    end

    for (genvar n = 0; n < NODES; n++) begin : gen_node
      assign nodes[n*NODE_BITS +: NODE_BITS] = older(below[2*n*NODE_BITS +: NODE_BITS], below[(2*n+1)*NODE_BITS +: NODE_BITS]);
    end
  end

  logic [NODE_BITS-1:0] root;

  assign root = gen_upper[ENTRY_BITS-REGISTERED_LEVEL].nodes;

  always_ff @(posedge clk) begin
    candidate_entry <= root[ENTRY_BITS-1:0];
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= root[NODE_BITS-1];
    end
  end

endmodule
