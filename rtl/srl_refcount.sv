module srl_refcount
  import srl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          increment_valid,
  input  logic [ENTRY_BITS-1:0]         increment_entry,
  input  logic                          free_valid,
  input  logic [ENTRY_BITS-1:0]         free_entry,
  output logic                          free_taken,
  output logic [ENTRIES-1:0]            zero,
  output logic [ENTRIES-1:0]            full,
  output logic [ENTRIES*COUNT_BITS-1:0] counts
);

  logic [ENTRIES-1:0] free_hit;

  // the set of an increment comes from a register and its way late in the
  // cycle, so the two are decoded apart and the way meets the set last
  localparam int WAY_BITS = ENTRY_BITS - SET_BITS;

  logic [SETS-1:0] increment_set;
  logic [WAYS-1:0] increment_way;

  for (genvar s = 0; s < SETS; s++) begin : gen_set
    assign increment_set[s] = increment_entry[ENTRY_BITS-1 -: SET_BITS] == SET_BITS'(s);
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign increment_way[w] = increment_valid && increment_entry[WAY_BITS-1:0] == WAY_BITS'(w);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic [COUNT_BITS-1:0] count;
    logic                  increment;
    logic                  decrement;
    logic                  gated_clk;

    assign increment = increment_set[e / WAYS] && increment_way[e % WAYS];
    assign free_hit[e] = free_valid && free_entry == ENTRY_BITS'(e);

    // a free that finds the count at zero is dropped
    assign decrement = free_hit[e] && count != '0;

    srl_clock_gate u_gate (
      .clk        (clk),
      .enable     (increment ? rst || !decrement : rst || decrement),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    // a bit toggles when all lower bits are one going up or zero going down,
    // so only a select and an exclusive-or follow the late increment, and the
    // gate opens only for reset or for exactly one of the two changes
    logic [COUNT_BITS-1:0] ones_below;
    logic [COUNT_BITS-1:0] zeros_below;
    logic [COUNT_BITS-1:0] toggle;

    assign ones_below[0] = 1'b1;
    assign zeros_below[0] = 1'b1;

    for (genvar i = 1; i < COUNT_BITS; i++) begin : gen_bit
      assign ones_below[i] = &count[i-1:0];
      assign zeros_below[i] = ~|count[i-1:0];
    end

    assign toggle = increment ? ones_below : zeros_below;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count ^ toggle;
      end
    end

    assign zero[e] = count == '0;
    assign full[e] = &count;
    assign counts[e*COUNT_BITS +: COUNT_BITS] = count;
  end

  assign free_taken = |(free_hit & ~zero);

endmodule
