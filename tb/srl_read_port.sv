module srl_read_port (
  input  logic        clk,
  input  logic        flush,
  output logic        valid,
  input  logic        ready,
  output logic [12:0] address,
  input  logic        rvalid,
  input  logic [63:0] rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import srl_ref_model_pkg::*;

  typedef struct {
    int address;
    bit [63:0] value;
    bit [63:0] mask;
    int task_id;
    longint accepted_cycle;
  } read_t;

  srl_ref_model model;
  int port = 0;

  int valid_percent = 100;
  longint cycle = 0;
  int last_latency = 0;
  int latency_max = 0;
  int responses = 0;
  int checked = 0;

  read_t requests[$];
  read_t inflight[$];

  initial begin
    valid = 0;
    address = '0;
  end

  function automatic void push(int register_address, int task_id);
    read_t request;
    request.address = register_address;
    request.task_id = task_id;
    model.expected_pair(register_address, request.value, request.mask);
    model.read_requested(register_address, task_id);
    requests.push_back(request);
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && inflight.size() == 0 && !valid;
  endfunction

  function automatic int backlog();
    return requests.size() + inflight.size();
  endfunction

  always @(posedge clk) begin
    read_t request;
    cycle++;

    if (flush) begin
      foreach (requests[i]) model.read_finished(requests[i].task_id);
      foreach (inflight[i]) model.read_finished(inflight[i].task_id);
      requests.delete();
      inflight.delete();
      valid <= 0;
    end else begin
      if (valid && ready) begin
        request = requests.pop_front();
        request.accepted_cycle = cycle;
        inflight.push_back(request);
      end

      if (rvalid) begin
        if (inflight.size() == 0) begin
          srl_report::fail($sformatf("read port %0d returned data with no request outstanding", port));
        end else begin
          request = inflight.pop_front();
          last_latency = int'(cycle - request.accepted_cycle);
          if (last_latency > latency_max) latency_max = last_latency;
          responses++;
          if ((rdata & request.mask) != (request.value & request.mask)) begin
            srl_report::fail($sformatf("read port %0d register %0d returned %016h, expected %016h (mask %016h), %0s",
                                       port, request.address, rdata, request.value, request.mask,
                                       model.describe_task(request.task_id)));
          end
          if (request.mask != 0) checked++;
          model.read_finished(request.task_id);
        end
      end

      if (valid && !ready) begin
        valid <= 1;
      end else if (requests.size() > 0 && srl_random::chance(valid_percent)) begin
        valid <= 1;
        address <= 13'(requests[0].address);
      end else begin
        valid <= 0;
      end
    end
  end

endmodule
