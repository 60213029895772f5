module srl_store
  import srl_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      rp0_valid,
  output logic                      rp0_ready,
  input  logic [12:0]               rp0_addr,
  output logic                      rp0_rvalid,
  output logic [63:0]               rp0_rdata,
  input  logic                      rp1_valid,
  output logic                      rp1_ready,
  input  logic [12:0]               rp1_addr,
  output logic                      rp1_rvalid,
  output logic [63:0]               rp1_rdata,
  input  logic                      rp2_valid,
  output logic                      rp2_ready,
  input  logic [12:0]               rp2_addr,
  output logic                      rp2_rvalid,
  output logic [63:0]               rp2_rdata,
  input  logic                      rp3_valid,
  output logic                      rp3_ready,
  input  logic [12:0]               rp3_addr,
  output logic                      rp3_rvalid,
  output logic [63:0]               rp3_rdata,

  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [11:0]               wr_pair,
  input  logic [127:0]              wr_data,
  output logic                      wr_idle,

  output logic [READ_PORTS-1:0]     ev_range_read
);

  localparam int SPAN_BITS = PAIR_BITS - 1;
  localparam int PORT_WIDTH = 1 + 1 + 3 + SPAN_BITS;
  localparam int LANE_WIDTH = PORT_WIDTH + 64;
  localparam int PORT_DEPTH = 4;
  localparam int LANE_DEPTH = 2;

  logic [READ_PORTS-1:0]                 port_request;
  logic [READ_PORTS-1:0][12:0]           port_addr;
  logic [READ_PORTS-1:0]                 port_ready;
  logic [READ_PORTS-1:0]                 port_valid;
  logic [READ_PORTS-1:0]                 port_outside;
  logic [READ_PORTS-1:0]                 port_half;
  logic [READ_PORTS-1:0][2:0]            port_slot;
  logic [READ_PORTS-1:0][ROW_BITS-1:0]   port_row;
  logic [READ_PORTS-1:0]                 port_take;

  logic [1:0]                            lane_ready;
  logic [1:0]                            lane_valid;
  logic [1:0]                            lane_outside;
  logic [1:0]                            lane_half;
  logic [1:0][2:0]                       lane_slot;
  logic [1:0][ROW_BITS-1:0]              lane_row;
  logic [1:0][63:0]                      lane_data;
  logic [1:0]                            lane_take;

  logic [NUM_BANKS-1:0]                  bank_enable;
  logic [NUM_BANKS-1:0]                  bank_write;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]    bank_row;
  logic [NUM_BANKS-1:0][63:0]            bank_data;
  logic [NUM_BANKS-1:0][63:0]            bank_read_data;

  logic [READ_PORTS-1:0]                 read_valid;
  logic [READ_PORTS-1:0]                 read_outside;
  logic [READ_PORTS-1:0]                 read_half;
  logic [READ_PORTS-1:0][2:0]            read_slot;
  logic [READ_PORTS-1:0]                 response_valid;
  logic [READ_PORTS-1:0][63:0]           response_data;

  assign port_request = {rp3_valid, rp2_valid, rp1_valid, rp0_valid};
  assign port_addr = {rp3_addr, rp2_addr, rp1_addr, rp0_addr};
  // ready and response valid drop in the first cycle of a reset, one cycle ahead of their registers
  assign rp0_ready = port_ready[0] & ~rst;
  assign rp1_ready = port_ready[1] & ~rst;
  assign rp2_ready = port_ready[2] & ~rst;
  assign rp3_ready = port_ready[3] & ~rst;

  // read port queues
  // the bank is decoded ahead of the queue and the row behind it, where it has until the end of arbitration
  for (genvar p = 0; p < READ_PORTS; p++) begin : gen_port
    logic                 outside;
    logic                 half;
    logic [2:0]           slot;
    logic [SPAN_BITS-1:0] head_span;

    srl_pair_decode #(
      .NUM_BANKS(NUM_BANKS)
    ) u_decode (
      .pair        (port_addr[p][12:1]),
      .half        (half),
      .slot        (slot),
      .out_of_range(outside)
    );

    srl_request_queue #(
      .WIDTH(PORT_WIDTH),
      .DEPTH(PORT_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (port_request[p] & port_ready[p]),
      .push_data ({outside, half, slot, port_addr[p][12:2]}),
      .ready     (port_ready[p]),
      .head_valid(port_valid[p]),
      .head_data ({port_outside[p], port_half[p], port_slot[p], head_span}),
      .head_take (port_take[p])
    );

    srl_row_decode #(
      .NUM_BANKS(NUM_BANKS)
    ) u_row (
      .span(head_span),
      .row (port_row[p])
    );
  end

  // write lanes, even pair then odd pair of one beat
  assign wr_ready = &lane_ready & ~rst;

  for (genvar l = 0; l < 2; l++) begin : gen_lane
    logic                 outside;
    logic                 half;
    logic [2:0]           slot;
    logic [SPAN_BITS-1:0] head_span;

    srl_pair_decode #(
      .NUM_BANKS(NUM_BANKS)
    ) u_decode (
      .pair        ({wr_pair[11:1], 1'(l)}),
      .half        (half),
      .slot        (slot),
      .out_of_range(outside)
    );

    srl_request_queue #(
      .WIDTH(LANE_WIDTH),
      .DEPTH(LANE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (wr_valid & wr_ready),
      .push_data ({outside, half, slot, wr_pair[11:1], wr_data[l*64 +: 64]}),
      .ready     (lane_ready[l]),
      .head_valid(lane_valid[l]),
      .head_data ({lane_outside[l], lane_half[l], lane_slot[l], head_span, lane_data[l]}),
      .head_take (lane_take[l])
    );

    srl_row_decode #(
      .NUM_BANKS(NUM_BANKS)
    ) u_row (
      .span(head_span),
      .row (lane_row[l])
    );
  end

  assign wr_idle = ~|lane_valid & ~|bank_write;

  // arbitration and request register
  srl_bank_arbiter #(
    .NUM_BANKS(NUM_BANKS)
  ) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .port_valid  (port_valid),
    .port_outside(port_outside),
    .port_half   (port_half),
    .port_slot   (port_slot),
    .port_row    (port_row),
    .port_take   (port_take),
    .lane_valid  (lane_valid),
    .lane_outside(lane_outside),
    .lane_half   (lane_half),
    .lane_slot   (lane_slot),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_take   (lane_take),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_data   (bank_data),
    .read_valid  (read_valid),
    .read_outside(read_outside),
    .read_half   (read_half),
    .read_slot   (read_slot)
  );

  assign ev_range_read = read_valid & read_outside;

  // banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    srl_bank_ram u_bank (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .row       (bank_row[b]),
      .write_data(bank_data[b]),
      .read_data (bank_read_data[b])
    );
  end

  // read crossbar
  srl_read_crossbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_crossbar (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_outside  (read_outside),
    .read_half     (read_half),
    .read_slot     (read_slot),
    .bank_read_data(bank_read_data),
    .response_valid(response_valid),
    .response_data (response_data)
  );

  // responses
  assign rp0_rvalid = response_valid[0] & ~rst;
  assign rp1_rvalid = response_valid[1] & ~rst;
  assign rp2_rvalid = response_valid[2] & ~rst;
  assign rp3_rvalid = response_valid[3] & ~rst;
  assign rp0_rdata = response_data[0];
  assign rp1_rdata = response_data[1];
  assign rp2_rdata = response_data[2];
  assign rp3_rdata = response_data[3];

endmodule
