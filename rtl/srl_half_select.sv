module srl_half_select
  import srl_pkg::*;
#(
  parameter int NUM_BANKS = 16,
  parameter bit EAST = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic [READ_PORTS-1:0]                read_valid,
  input  logic [READ_PORTS-1:0]                read_half,
  input  logic [READ_PORTS-1:0][2:0]           read_slot,
  input  logic [NUM_BANKS/2-1:0][63:0]         bank_read_data,
  output logic [READ_PORTS-1:0][63:0]          half_data
);

  localparam int HALF_BANKS = NUM_BANKS / 2;

  for (genvar p = 0; p < READ_PORTS; p++) begin : gen_port
    logic [63:0] selected;
    logic [63:0] data_register;
    logic        data_gated_clk;

    // bank select
    always_comb begin
      selected = '0;
      for (int s = 0; s < HALF_BANKS; s++) begin
        selected |= bank_read_data[s] & {64{read_slot[p] == 3'(s)}};
      end
    end

    srl_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (read_valid[p] & (read_half[p] == EAST)),
      .test_enable(scan_en),
      .gated_clk  (data_gated_clk)
    );

    always_ff @(posedge data_gated_clk) begin
      data_register <= selected;
    end

    assign half_data[p] = data_register;
  end

endmodule
