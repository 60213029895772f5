module srl_feedthrough
  import srl_pkg::*;
(
  input  logic                clk,
  input  logic [TEX_BITS-1:0] tex_in,
  output logic [TEX_BITS-1:0] tex_out
);

  // the bus has no qualifier, so neither stage is reset or gated
  logic [TEX_BITS-1:0] tex_west;

  always_ff @(posedge clk) begin
    tex_west <= tex_in;
    tex_out <= tex_west;
  end

endmodule
