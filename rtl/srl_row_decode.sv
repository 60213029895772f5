module srl_row_decode
  import srl_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic [PAIR_BITS-2:0] span,
  output logic [ROW_BITS-1:0]  row
);

  localparam int HALF_BANKS = NUM_BANKS / 2;
  localparam int SPAN_BITS = PAIR_BITS - 1;

  // smallest shift for which the rounded-up reciprocal divides every span exactly
  function automatic int reciprocal_shift(int divisor);
    for (int shift = 0; shift < 24; shift++) begin
      int multiplier = ((1 << shift) + divisor - 1) / divisor;
      int excess = multiplier * divisor - (1 << shift);
      if (excess * ((1 << SPAN_BITS) - 1) < (1 << shift)) begin
        return shift;
      end
    end
    return 24;
  endfunction

  localparam int SHIFT = reciprocal_shift(HALF_BANKS);
  localparam int MULTIPLIER = ((1 << SHIFT) + HALF_BANKS - 1) / HALF_BANKS;
  localparam int PRODUCT_BITS = SPAN_BITS + SHIFT + 1;

  // row by reciprocal
  assign row = ROW_BITS'((PRODUCT_BITS'(span) * PRODUCT_BITS'(MULTIPLIER)) >> SHIFT);

endmodule
