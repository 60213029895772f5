module srl_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_PENDING,
    APB_REQUEST,
    APB_RESPOND
  } apb_state_t;

  apb_state_t state;
  logic ack_seen;
  logic core_reset_seen;
  logic start;
  logic may_request;
  logic respond_ok;
  logic respond_reset;

  // the synchronisers have no reset, so that a slave reset never hides an
  // acknowledge that the core still holds high
  srl_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk     (pclk),
    .rst     (1'b0),
    .async_in(ack),
    .sync_out(ack_seen)
  );

  srl_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk     (pclk),
    .rst     (1'b0),
    .async_in(core_in_reset),
    .sync_out(core_reset_seen)
  );

  assign start = state == APB_IDLE && apb_psel;

  // an access dropped for a core reset may still be acknowledged by a core
  // that has just left reset. that stale acknowledge reaches ack_seen no later
  // than the idle cycle after the response, so checking ack_seen here is enough
  assign may_request = ~ack_seen;

  assign respond_ok = state == APB_REQUEST && ack_seen;
  assign respond_reset = core_reset_seen && !respond_ok && (start || state == APB_PENDING || state == APB_REQUEST);

  // access state
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= APB_IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b0;

      case (state)
        APB_IDLE: begin
          if (start && may_request) begin
            req <= 1'b1;
            state <= APB_REQUEST;
          end else if (start) begin
            state <= APB_PENDING;
          end
        end

        APB_PENDING: begin
          if (may_request) begin
            req <= 1'b1;
            state <= APB_REQUEST;
          end
        end

        APB_REQUEST: begin
          if (ack_seen) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            state <= APB_RESPOND;
          end
        end

        APB_RESPOND: begin
          if (apb_psel && apb_penable) begin
            state <= APB_IDLE;
          end else begin
            apb_pready <= 1'b1;
          end
        end

        default: begin
          state <= APB_IDLE;
        end
      endcase

      if (respond_reset) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        state <= APB_RESPOND;
      end
    end
  end

  // request fields, held while req is high
  logic request_clk;

  srl_clock_gate u_request_gate (
    .clk        (pclk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= apb_pwrite;
    req_addr <= apb_paddr;
    req_wdata <= apb_pwdata;
  end

  // response
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pslverr <= 1'b0;
    end else if (respond_reset) begin
      apb_pslverr <= 1'b1;
    end else if (respond_ok) begin
      apb_pslverr <= ack_error;
    end
  end

  logic response_clk;

  srl_clock_gate u_response_gate (
    .clk        (pclk),
    .enable     (respond_reset || respond_ok),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (respond_reset) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= ack_rdata;
    end
  end

endmodule
