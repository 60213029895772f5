module srl_bank_arbiter
  import srl_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,

  input  logic [READ_PORTS-1:0]                      port_valid,
  input  logic [READ_PORTS-1:0]                      port_outside,
  input  logic [READ_PORTS-1:0]                      port_half,
  input  logic [READ_PORTS-1:0][2:0]                 port_slot,
  input  logic [READ_PORTS-1:0][ROW_BITS-1:0]        port_row,
  output logic [READ_PORTS-1:0]                      port_take,

  input  logic [1:0]                                 lane_valid,
  input  logic [1:0]                                 lane_outside,
  input  logic [1:0]                                 lane_half,
  input  logic [1:0][2:0]                            lane_slot,
  input  logic [1:0][ROW_BITS-1:0]                   lane_row,
  input  logic [1:0][63:0]                           lane_data,
  output logic [1:0]                                 lane_take,

  output logic [NUM_BANKS-1:0]                       bank_enable,
  output logic [NUM_BANKS-1:0]                       bank_write,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]         bank_row,
  output logic [NUM_BANKS-1:0][63:0]                 bank_data,

  output logic [READ_PORTS-1:0]                      read_valid,
  output logic [READ_PORTS-1:0]                      read_outside,
  output logic [READ_PORTS-1:0]                      read_half,
  output logic [READ_PORTS-1:0][2:0]                 read_slot
);

  localparam int HALF_BANKS = NUM_BANKS / 2;
  localparam int REQUESTERS = READ_PORTS + 1;
  localparam int LANE = READ_PORTS;

  logic [NUM_BANKS-1:0][REQUESTERS-1:0] grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    localparam logic BANK_HALF = b >= HALF_BANKS;
    localparam logic [2:0] BANK_SLOT = 3'(b >= HALF_BANKS ? b - HALF_BANKS : b);
    localparam int BANK_LANE = b % 2;

    logic [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0] eligible;
    logic [REQUESTERS-1:0] candidates;
    logic [ROW_BITS-1:0]   granted_row;
    logic [ROW_BITS-1:0]   row_register;
    logic [63:0]           data_register;
    logic                  row_gated_clk;
    logic                  data_gated_clk;

    // requests for this bank
    always_comb begin
      for (int p = 0; p < READ_PORTS; p++) begin
        request[p] = port_valid[p] & ~port_outside[p] & (port_half[p] == BANK_HALF) & (port_slot[p] == BANK_SLOT);
      end
      request[LANE] = lane_valid[BANK_LANE] & ~lane_outside[BANK_LANE] & (lane_half[BANK_LANE] == BANK_HALF) & (lane_slot[BANK_LANE] == BANK_SLOT);
    end

    // round robin
    always_comb begin
      if (|(request & eligible)) begin
        candidates = request & eligible;
      end else begin
        candidates = request;
      end
      grant[b] = candidates & (~candidates + 1'b1);
    end

    // row of the winner
    always_comb begin
      granted_row = '0;
      for (int p = 0; p < READ_PORTS; p++) begin
        granted_row |= port_row[p] & {ROW_BITS{grant[b][p]}};
      end
      granted_row |= lane_row[BANK_LANE] & {ROW_BITS{grant[b][LANE]}};
    end

    // the winner drops to lowest priority
    always_ff @(posedge clk) begin
      if (rst) begin
        eligible <= '1;
      end else if (|grant[b]) begin
        for (int r = 0; r < REQUESTERS; r++) begin
          eligible[r] <= |(grant[b] & REQUESTERS'((1 << r) - 1));
        end
      end
    end

    // request register, placed to drive the macro pins with no logic between
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= |grant[b];
        bank_write[b] <= grant[b][LANE];
      end
    end

    srl_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (|grant[b]),
      .test_enable(scan_en),
      .gated_clk  (row_gated_clk)
    );

    always_ff @(posedge row_gated_clk) begin
      row_register <= granted_row;
    end

    assign bank_row[b] = row_register;

    // write data
    srl_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (request[LANE]),
      .test_enable(scan_en),
      .gated_clk  (data_gated_clk)
    );

    // loaded on the request rather than the grant, which keeps the round robin off the gate enable
    always_ff @(posedge data_gated_clk) begin
      data_register <= lane_data[BANK_LANE];
    end

    assign bank_data[b] = data_register;
  end

  // requests leave their queues on a grant, out-of-range reads at once
  logic [READ_PORTS-1:0][NUM_BANKS-1:0] port_grants;
  logic [1:0][HALF_BANKS-1:0]           lane_grants;
  logic [READ_PORTS-1:0]                port_granted;
  logic [1:0]                           lane_granted;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_grant
    for (genvar p = 0; p < READ_PORTS; p++) begin : gen_port
      assign port_grants[p][b] = grant[b][p];
    end
    assign lane_grants[b % 2][b / 2] = grant[b][LANE];
  end

  for (genvar p = 0; p < READ_PORTS; p++) begin : gen_port_take
    assign port_granted[p] = |port_grants[p];
  end

  assign lane_granted[0] = |lane_grants[0];
  assign lane_granted[1] = |lane_grants[1];
  assign port_take = port_valid & (port_outside | port_granted);
  assign lane_take = lane_valid & (lane_outside | lane_granted);

  // read tracking alongside the request register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    read_outside <= port_outside;
    read_half <= port_half;
    read_slot <= port_slot;
  end

endmodule
