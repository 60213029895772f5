module srl_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic rst
);

  // the pin is sampled as data: no scan flop in the kit has an asynchronous reset
  logic stage;

  always_ff @(posedge clk) begin
    stage <= ~reset_n_in;
    rst <= stage;
  end

endmodule
