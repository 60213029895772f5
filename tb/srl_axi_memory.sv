module srl_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [4:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [4:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import srl_ref_model_pkg::*;

  typedef struct {
    bit [4:0] id;
    bit [31:0] address;
    int beats;
    int beat;
    longint ready_cycle;
  } burst_t;

  srl_memory memory;
  srl_ref_model model;

  // behaviour knobs
  int latency_min = 2;
  int latency_max = 10;
  int arready_percent = 100;
  int rvalid_percent = 100;
  bit reorder = 1;
  bit interleave = 0;

  // statistics
  longint cycle = 0;
  longint last_beat_cycle = 0;
  int bursts_accepted = 0;
  int beats_returned = 0;
  int outstanding_max = 0;

  burst_t bursts[$];
  bit id_busy[32] = '{default: 0};
  int locked_id = -1;

  bit previous_arvalid = 0;
  bit previous_arready = 0;
  bit [31:0] previous_araddr = 0;
  bit [4:0] previous_arid = 0;
  bit [7:0] previous_arlen = 0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    foreach (id_busy[i]) id_busy[i] = 0;
  end

  function automatic bit idle();
    return bursts.size() == 0 && !rvalid;
  endfunction

  function automatic int find_burst(int id);
    foreach (bursts[i]) begin
      if (bursts[i].id == id) return i;
    end
    return -1;
  endfunction

  function automatic void accept_request();
    burst_t burst;
    int beats = int'(arlen) + 1;
    bit [31:0] last_address = araddr + 32'(16 * beats - 1);

    if (arsize != 3'b100) srl_report::fail($sformatf("AR size %0d, expected 16-byte beats", arsize));
    if (arburst != 2'b01) srl_report::fail($sformatf("AR burst type %0d, expected INCR", arburst));
    if (beats > 16) srl_report::fail($sformatf("AR burst of %0d beats at %08h", beats, araddr));
    if (araddr[3:0] != 0) srl_report::fail($sformatf("AR address %08h not 16-byte aligned", araddr));
    if (araddr[31:12] != last_address[31:12]) begin
      srl_report::fail($sformatf("AR burst %08h+%0d crosses a 4 KB boundary", araddr, beats));
    end
    if (id_busy[arid]) srl_report::fail($sformatf("AR id %0d reused while its burst is outstanding", arid));
    for (int beat = 0; beat < beats; beat++) begin
      if (memory.is_poison(araddr + 32'(16 * beat))) begin
        srl_report::fail($sformatf("AR %08h+%0d reads a command that must not be issued", araddr, beats));
        break;
      end
    end

    model.axi_request(araddr, beats);
    burst.id = arid;
    burst.address = araddr;
    burst.beats = beats;
    burst.beat = 0;
    burst.ready_cycle = cycle + srl_random::range(latency_min, latency_max)
                        + memory.extra_delay(araddr, last_address);
    bursts.push_back(burst);
    id_busy[arid] = 1;
    bursts_accepted++;
    if (bursts.size() > outstanding_max) outstanding_max = bursts.size();
    if (bursts.size() > 32) srl_report::fail("more than 32 bursts outstanding");
  endfunction

  function automatic int choose_burst();
    int eligible[$];
    if (!interleave && locked_id >= 0) return find_burst(locked_id);
    foreach (bursts[i]) begin
      if (bursts[i].ready_cycle <= cycle) eligible.push_back(i);
    end
    if (eligible.size() == 0) return -1;
    if (!reorder) return eligible[0];
    return eligible[srl_random::range(0, eligible.size() - 1)];
  endfunction

  always @(posedge clk) begin
    int index = 0;
    cycle++;

    if (!rst_n) begin
      // the interconnect shares the core reset, so outstanding reads are dropped
      bursts.delete();
      foreach (id_busy[i]) id_busy[i] = 0;
      locked_id = -1;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      previous_arvalid = 0;
    end else begin
      // address channel
      if (previous_arvalid && !previous_arready) begin
        if (!arvalid) srl_report::fail("arvalid dropped before arready");
        else if (araddr != previous_araddr || arid != previous_arid || arlen != previous_arlen) begin
          srl_report::fail("AR payload changed while waiting for arready");
        end
      end
      if (arvalid && arready) accept_request();
      previous_arvalid = arvalid;
      previous_arready = arready;
      previous_araddr = araddr;
      previous_arid = arid;
      previous_arlen = arlen;

      // data channel
      if (rvalid && rready) begin
        index = find_burst(int'(rid));
        bursts[index].beat++;
        beats_returned++;
        if (bursts[index].beat == bursts[index].beats) begin
          id_busy[bursts[index].id] = 0;
          bursts.delete(index);
          locked_id = -1;
          last_beat_cycle = cycle;
        end
      end

      if (!(rvalid && !rready)) begin
        index = choose_burst();
        if (index >= 0 && bursts[index].ready_cycle <= cycle && srl_random::chance(rvalid_percent)) begin
          automatic bit [31:0] address = bursts[index].address + 32'(16 * bursts[index].beat);
          rvalid <= 1;
          rid <= bursts[index].id;
          rdata <= memory.read(address);
          rresp <= memory.is_error(address) ? 2'b10 : 2'b00;
          rlast <= bursts[index].beat == bursts[index].beats - 1;
          locked_id = int'(bursts[index].id);
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      arready <= srl_random::chance(arready_percent);
    end
  end

endmodule
