module srl_pair_decode
  import srl_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic [PAIR_BITS-1:0] pair,
  output logic                 half,
  output logic [2:0]           slot,
  output logic                 out_of_range
);

  localparam int HALF_BANKS = NUM_BANKS / 2;
  localparam int PAIRS = NUM_BANKS * (1 << ROW_BITS);
  localparam int SPAN_BITS = PAIR_BITS - 1;
  localparam int CHUNKS = (SPAN_BITS + 3) / 4;
  localparam int SUM_BITS = 5;

  // the bank is 2 * (span % HALF_BANKS) + parity, summed from the residues of 4-bit chunks to keep a divider off the input path
  localparam int RESIDUE_TABLE_BITS = CHUNKS * 16 * 3;
  localparam int BANK_TABLE_BITS = (1 << (SUM_BITS + 1)) * 4;

  // residue tables
  function automatic logic [RESIDUE_TABLE_BITS-1:0] residues();
    logic [RESIDUE_TABLE_BITS-1:0] table_out;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      for (int value = 0; value < 16; value++) begin
        table_out[(chunk * 16 + value) * 3 +: 3] = 3'((value * ((1 << (4 * chunk)) % HALF_BANKS)) % HALF_BANKS);
      end
    end
    return table_out;
  endfunction

  function automatic logic [BANK_TABLE_BITS-1:0] banks();
    logic [BANK_TABLE_BITS-1:0] table_out;
    for (int sum = 0; sum < (1 << SUM_BITS); sum++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int bank;
        bank = 2 * (sum % HALF_BANKS) + parity;
        if (bank >= HALF_BANKS) begin
          table_out[(2 * sum + parity) * 4 +: 4] = {1'b1, 3'(bank - HALF_BANKS)};
        end else begin
          table_out[(2 * sum + parity) * 4 +: 4] = {1'b0, 3'(bank)};
        end
      end
    end
    return table_out;
  endfunction

  localparam logic [RESIDUE_TABLE_BITS-1:0] RESIDUE_TABLE = residues();
  localparam logic [BANK_TABLE_BITS-1:0] BANK_TABLE = banks();

  logic [CHUNKS*4-1:0]    span_chunks;
  logic [SUM_BITS-1:0]    residue_sum;

  assign span_chunks = (CHUNKS * 4)'(pair[PAIR_BITS-1:1]);

  // bank from the residue sum
  always_comb begin
    residue_sum = '0;
    for (int j = 0; j < CHUNKS; j++) begin
      residue_sum = residue_sum + SUM_BITS'(RESIDUE_TABLE[(j * 16 + int'(span_chunks[j*4 +: 4])) * 3 +: 3]);
    end
  end

  assign {half, slot} = BANK_TABLE[{residue_sum, pair[0]} * 4 +: 4];

  assign out_of_range = {1'b0, pair} >= (PAIR_BITS + 1)'(PAIRS);

endmodule
