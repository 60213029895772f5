module srl_regs #(
  parameter int NUM_BANKS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        invalidate,
  output logic [6:0]  entry_select,
  input  logic [31:0] entry_info,
  input  logic [8:0]  granules_used,
  input  logic [4:0]  wait_fill,
  input  logic        dma_busy,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_issue,
  input  logic        ev_free,
  input  logic        ev_stray_free,
  input  logic        ev_stall,
  input  logic        ev_load,
  input  logic        ev_load_error,
  input  logic [3:0]  ev_range_read
);

  localparam int COUNTERS = 9;
  localparam int RANGE_COUNTER = 7;
  localparam logic [31:0] BLOCK_ID = 32'h5352_4C01;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_ENTRY_SELECT = 10'h004;
  localparam logic [9:0] WORD_ENTRY_INFO = 10'h005;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h008;

  localparam int STALE_LIMIT = 63;

  logic request_seen;
  logic request_fresh;
  logic [5:0] stale_count;
  logic access;
  logic [9:0] word;
  logic aligned;
  logic register_write;
  logic [11:0] event_seen;
  logic [31:0] counter_value [COUNTERS];
  logic [31:0] read_value;
  logic read_error;

  // request crossing. The synchroniser resets to a held request, so that its
  // own reset never hides a request that the slave still holds
  srl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk     (clk),
    .rst     (rst),
    .async_in(req),
    .sync_out(request_seen)
  );

  // after a core reset a request is taken only once req has been seen low, so
  // that a request that the slave raised before the reset ended is never
  // performed after it. A request still held STALE_LIMIT cycles after the
  // reset is taken all the same: the slave drops a held request across a core
  // reset of the minimum length long before, so this serves only a shorter
  // reset that the slave missed, whose access would otherwise never end
  always_ff @(posedge clk) begin
    if (rst) begin
      request_fresh <= 1'b0;
      stale_count <= '0;
    end else if (!request_fresh) begin
      if (!request_seen || stale_count == 6'(STALE_LIMIT)) begin
        request_fresh <= 1'b1;
      end
      stale_count <= stale_count + 6'd1;
    end
  end

  assign access = request_seen & request_fresh & ~ack;
  assign word = req_addr[11:2];
  assign aligned = req_addr[1:0] == 2'b00;
  assign register_write = access & req_write & aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    read_error = 1'b0;

    case (word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CONFIG: read_value = {8'd0, 8'(srl_pkg::WAIT_DEPTH), 8'(srl_pkg::ENTRIES - 1), 3'd0, 5'(NUM_BANKS)};
      WORD_CONTROL: read_value = '0;
      WORD_STATUS: read_value = {7'd0, wait_fill, 3'd0, dma_busy, 7'd0, granules_used};
      WORD_ENTRY_SELECT: read_value = {25'd0, entry_select};
      WORD_ENTRY_INFO: read_value = entry_info;
      default: begin
        if (word >= WORD_FIRST_COUNTER && word < WORD_FIRST_COUNTER + 10'(COUNTERS)) begin
          read_value = counter_value[4'(word - WORD_FIRST_COUNTER)];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase

    if (!aligned) begin
      read_value = '0;
      read_error = 1'b1;
    end
  end

  // the response holding register has no reset because an acknowledge already
  // on its way to the slave when the core is reset must still find the value read
  logic response_clk;

  srl_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ack_rdata <= req_write ? '0 : read_value;
    ack_error <= read_error;
  end

  // control and entry select
  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate <= 1'b0;
      entry_select <= '0;
    end else begin
      invalidate <= register_write && word == WORD_CONTROL && req_wdata[0];
      if (register_write && word == WORD_ENTRY_SELECT) begin
        entry_select <= req_wdata[6:0];
      end
    end
  end

  // events are registered once to keep the counters off the lookup's critical paths
  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
    end else begin
      event_seen <= {ev_stall, ev_range_read, ev_load_error, ev_load, ev_stray_free, ev_free, ev_issue, ev_miss, ev_hit};
    end
  end

  // counters
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic clear;
    logic [2:0] step;
    logic counter_clk;
    logic [31:0] value;

    assign clear = register_write && word == WORD_FIRST_COUNTER + 10'(index);

    if (index < RANGE_COUNTER) begin : gen_single
      assign step = {2'b00, event_seen[index]};
    end else if (index == RANGE_COUNTER) begin : gen_range
      assign step = 3'(event_seen[7]) + 3'(event_seen[8]) + 3'(event_seen[9]) + 3'(event_seen[10]);
    end else begin : gen_stall
      assign step = {2'b00, event_seen[11]};
    end

    srl_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst || clear || step != 3'd0),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst | clear) begin
        value <= '0;
      end else begin
        value <= value + {29'd0, step};
      end
    end

    assign counter_value[index] = value;
  end

endmodule
