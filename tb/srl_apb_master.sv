module srl_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  import srl_ref_model_pkg::*;

  int timeout_cycles = 200;
  bit back_to_back = 0;
  realtime last_end = -1.0;
  longint cycle = 0;
  int accesses = 0;
  int wait_cycles_max = 0;
  int last_wait = 0;
  bit start_now = 0;

  // outputs change shortly after the edge. verilator lets a nonblocking assignment made
  // in a resumed task reach the dut at that same edge, which would move every phase one cycle early
  realtime drive_delay = 0.1;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  always @(posedge pclk) begin
    cycle++;
  end

  // one APB3 transfer, aborted when presetn cuts it short
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit error, output bit aborted);
    int waited = 0;
    read_data = '0;
    error = 0;
    aborted = 0;

    // a transfer called in the cycle the last one ended goes straight to its setup phase
    if (start_now) start_now = 0;
    else if (!back_to_back || $realtime != last_end) @(posedge pclk);
    while (!presetn) @(posedge pclk);
    psel <= #(drive_delay) 1;
    penable <= #(drive_delay) 0;
    pwrite <= #(drive_delay) write;
    paddr <= #(drive_delay) address;
    pwdata <= #(drive_delay) data;

    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
    end else begin
      penable <= #(drive_delay) 1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (pready) begin
          read_data = prdata;
          error = pslverr;
          break;
        end
        waited++;
        if (waited > timeout_cycles) begin
          srl_report::fail($sformatf("APB %s of %03h got no pready in %0d cycles", write ? "write" : "read",
                                     address, timeout_cycles));
          aborted = 1;
          break;
        end
      end
    end

    psel <= #(drive_delay) 0;
    penable <= #(drive_delay) 0;
    last_end = $realtime;
    accesses++;
    last_wait = waited;
    if (waited > wait_cycles_max) wait_cycles_max = waited;
  endtask

  // drives a transfer through presetn to check that nothing is accepted in reset
  task automatic hold_access_in_reset(input bit [11:0] address, input int cycles, output int ready_seen);
    ready_seen = 0;
    @(posedge pclk);
    psel <= #(drive_delay) 1;
    penable <= #(drive_delay) 0;
    pwrite <= #(drive_delay) 0;
    paddr <= #(drive_delay) address;
    @(posedge pclk);
    penable <= #(drive_delay) 1;
    repeat (cycles) begin
      @(posedge pclk);
      if (pready) ready_seen++;
    end
    psel <= #(drive_delay) 0;
    penable <= #(drive_delay) 0;
  endtask

endmodule
