`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 10;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CYCLES_AFTER_RESET = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // the clocks are offset so that their edges never coincide
  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #5 pclk = ~pclk;
  end

  logic         task_in_ready;
  logic         task_out_valid;
  logic [11:0]  task_out_id;
  logic [12:0]  task_out_base;
  logic [6:0]   task_out_entry;
  logic         task_out_error;
  logic         axi_arvalid;
  logic [31:0]  axi_araddr;
  logic [4:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic         rp0_ready;
  logic         rp0_rvalid;
  logic [63:0]  rp0_rdata;
  logic         rp1_ready;
  logic         rp1_rvalid;
  logic [63:0]  rp1_rdata;
  logic         rp2_ready;
  logic         rp2_rvalid;
  logic [63:0]  rp2_rdata;
  logic         rp3_ready;
  logic         rp3_rvalid;
  logic [63:0]  rp3_rdata;
  logic [271:0] tex_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  ivrea_srl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .task_in_valid  (1'b0),
    .task_in_ready  (task_in_ready),
    .task_in_data   (64'd0),
    .task_out_valid (task_out_valid),
    .task_out_ready (1'b0),
    .task_out_id    (task_out_id),
    .task_out_base  (task_out_base),
    .task_out_entry (task_out_entry),
    .task_out_error (task_out_error),
    .task_free_valid(1'b0),
    .task_free_entry(7'd0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (128'd0),
    .axi_rid        (5'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .rp0_valid      (1'b0),
    .rp0_ready      (rp0_ready),
    .rp0_addr       (13'd0),
    .rp0_rvalid     (rp0_rvalid),
    .rp0_rdata      (rp0_rdata),
    .rp1_valid      (1'b0),
    .rp1_ready      (rp1_ready),
    .rp1_addr       (13'd0),
    .rp1_rvalid     (rp1_rvalid),
    .rp1_rdata      (rp1_rdata),
    .rp2_valid      (1'b0),
    .rp2_ready      (rp2_ready),
    .rp2_addr       (13'd0),
    .rp2_rvalid     (rp2_rvalid),
    .rp2_rdata      (rp2_rdata),
    .rp3_valid      (1'b0),
    .rp3_ready      (rp3_ready),
    .rp3_addr       (13'd0),
    .rp3_rvalid     (rp3_rvalid),
    .rp3_rdata      (rp3_rdata),
    .tex_in         (272'd0),
    .tex_out        (tex_out),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // control outputs by clock
  wire [12:0] core_controls = {task_in_ready, task_out_valid, task_out_error, axi_arvalid, axi_rready,
                               rp0_ready, rp0_rvalid, rp1_ready, rp1_rvalid,
                               rp2_ready, rp2_rvalid, rp3_ready, rp3_rvalid};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};

  string core_names [13] = '{"task_in_ready", "task_out_valid", "task_out_error", "axi_arvalid", "axi_rready",
                             "rp0_ready", "rp0_rvalid", "rp1_ready", "rp1_rvalid",
                             "rp2_ready", "rp2_rvalid", "rp3_ready", "rp3_rvalid"};
  string apb_names [2] = '{"apb_pready", "apb_pslverr"};

  bit core_checked = 0;
  bit apb_checked = 0;
  int errors = 0;
  int checks = 0;
  bit [12:0] core_reported = '0;
  bit [1:0] apb_reported = '0;

  // resets at their minimum lengths
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_checked = 1;
  end

  // Outputs are sampled at the falling edge of their own clock from the
  // release of their reset pin on, so the reset must already have acted.
  always @(negedge clk) begin
    if (core_checked) begin
      checks++;
      for (int i = 0; i < 13; i++) begin
        if (core_controls[12 - i] !== 1'b0 && core_controls[12 - i] !== 1'b1) begin
          errors++;
          if (!core_reported[i]) begin
            $display("unknown: %s is %b at %0.3f ns", core_names[i], core_controls[12 - i], $realtime);
            core_reported[i] = 1;
          end
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      checks++;
      for (int i = 0; i < 2; i++) begin
        if (apb_controls[1 - i] !== 1'b0 && apb_controls[1 - i] !== 1'b1) begin
          errors++;
          if (!apb_reported[i]) begin
            $display("unknown: %s is %b at %0.3f ns", apb_names[i], apb_controls[1 - i], $realtime);
            apb_reported[i] = 1;
          end
        end
      end
    end
  end

  // data outputs are listed, not judged
  task automatic note_data(string name, logic [271:0] value, int width);
    int unknown;
    unknown = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        unknown++;
      end
    end
    if (unknown > 0) begin
      $display("note: data output %s has %0d of %0d bits unknown", name, unknown, width);
    end
  endtask

  initial begin
    wait (core_checked && apb_checked);
    repeat (CYCLES_AFTER_RESET) @(posedge clk);
    @(negedge pclk);
    #1;
    note_data("task_out_id", task_out_id, 12);
    note_data("task_out_base", task_out_base, 13);
    note_data("task_out_entry", task_out_entry, 7);
    note_data("axi_araddr", axi_araddr, 32);
    note_data("axi_arid", axi_arid, 5);
    note_data("axi_arlen", axi_arlen, 8);
    note_data("axi_arsize", axi_arsize, 3);
    note_data("axi_arburst", axi_arburst, 2);
    note_data("rp0_rdata", rp0_rdata, 64);
    note_data("rp1_rdata", rp1_rdata, 64);
    note_data("rp2_rdata", rp2_rdata, 64);
    note_data("rp3_rdata", rp3_rdata, 64);
    note_data("apb_prdata", apb_prdata, 32);
    note_data("tex_out", tex_out, 272);
    $display("RESULT %0d unknown samples in %0d checked cycles", errors, checks);
    $finish;
  end

endmodule
