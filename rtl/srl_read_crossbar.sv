module srl_read_crossbar
  import srl_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [READ_PORTS-1:0]               read_valid,
  input  logic [READ_PORTS-1:0]               read_outside,
  input  logic [READ_PORTS-1:0]               read_half,
  input  logic [READ_PORTS-1:0][2:0]          read_slot,
  input  logic [NUM_BANKS-1:0][63:0]          bank_read_data,
  output logic [READ_PORTS-1:0]               response_valid,
  output logic [READ_PORTS-1:0][63:0]         response_data
);

  localparam int HALF_BANKS = NUM_BANKS / 2;

  logic [READ_PORTS-1:0]      sram_valid;
  logic [READ_PORTS-1:0]      sram_outside;
  logic [READ_PORTS-1:0]      sram_half;
  logic [READ_PORTS-1:0][2:0] sram_slot;
  logic [READ_PORTS-1:0]      select_valid;
  logic [READ_PORTS-1:0]      select_outside;
  logic [READ_PORTS-1:0]      select_half;
  logic [READ_PORTS-1:0][63:0] west_data;
  logic [READ_PORTS-1:0][63:0] east_data;

  // tracking while the macros read
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= '0;
    end else begin
      sram_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_outside <= read_outside;
    sram_half <= read_half;
    sram_slot <= read_slot;
  end

  // half select
  srl_half_select #(
    .NUM_BANKS(NUM_BANKS),
    .EAST     (1'b0)
  ) u_half_west (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_valid    (sram_valid & ~sram_outside),
    .read_half     (sram_half),
    .read_slot     (sram_slot),
    .bank_read_data(bank_read_data[HALF_BANKS-1:0]),
    .half_data     (west_data)
  );

  srl_half_select #(
    .NUM_BANKS(NUM_BANKS),
    .EAST     (1'b1)
  ) u_half_east (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_valid    (sram_valid & ~sram_outside),
    .read_half     (sram_half),
    .read_slot     (sram_slot),
    .bank_read_data(bank_read_data[NUM_BANKS-1:HALF_BANKS]),
    .half_data     (east_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
    end else begin
      select_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_outside <= sram_outside;
    select_half <= sram_half;
  end

  // port output
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= '0;
    end else begin
      response_valid <= select_valid;
    end
  end

  for (genvar p = 0; p < READ_PORTS; p++) begin : gen_port
    logic        data_gated_clk;
    logic [63:0] data_register;

    srl_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (select_valid[p]),
      .test_enable(scan_en),
      .gated_clk  (data_gated_clk)
    );

    // masked rather than branched, since with 16 banks no address is out of range and the branch would never be taken
    always_ff @(posedge data_gated_clk) begin
      if (select_half[p]) begin
        data_register <= east_data[p] & {64{~select_outside[p]}};
      end else begin
        data_register <= west_data[p] & {64{~select_outside[p]}};
      end
    end

    assign response_data[p] = data_register;
  end

endmodule
