module srl_pair_decode
  import srl_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic [PAIR_BITS-1:0] pair,
  output logic                 half,
  output logic [2:0]           slot,
  output logic [ROW_BITS-1:0]  row,
  output logic                 out_of_range
);

  localparam int HALF_BANKS = NUM_BANKS / 2;
  localparam int PAIRS = NUM_BANKS * (1 << ROW_BITS);

  logic [PAIR_BITS-1:0] bank;

  // bank and row
  always_comb begin
    bank = pair % PAIR_BITS'(NUM_BANKS);
    row = ROW_BITS'(pair / PAIR_BITS'(NUM_BANKS));
  end

  // west half holds the lower banks
  always_comb begin
    half = bank >= PAIR_BITS'(HALF_BANKS);
    if (half) begin
      slot = 3'(bank - PAIR_BITS'(HALF_BANKS));
    end else begin
      slot = 3'(bank);
    end
  end

  assign out_of_range = {1'b0, pair} >= (PAIR_BITS + 1)'(PAIRS);

endmodule
