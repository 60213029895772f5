`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // shift mode runs both clocks at 10 ns
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  ivrea_srl dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .task_in_valid  (1'b0),
    .task_in_ready  (),
    .task_in_data   (64'd0),
    .task_out_valid (),
    .task_out_ready (1'b0),
    .task_out_id    (),
    .task_out_base  (),
    .task_out_entry (),
    .task_out_error (),
    .task_free_valid(1'b0),
    .task_free_entry(7'd0),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_araddr     (),
    .axi_arid       (),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .axi_rdata      (128'd0),
    .axi_rid        (5'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .rp0_valid      (1'b0),
    .rp0_ready      (),
    .rp0_addr       (13'd0),
    .rp0_rvalid     (),
    .rp0_rdata      (),
    .rp1_valid      (1'b0),
    .rp1_ready      (),
    .rp1_addr       (13'd0),
    .rp1_rvalid     (),
    .rp1_rdata      (),
    .rp2_valid      (1'b0),
    .rp2_ready      (),
    .rp2_addr       (13'd0),
    .rp2_rvalid     (),
    .rp2_rdata      (),
    .rp3_valid      (1'b0),
    .rp3_ready      (),
    .rp3_addr       (13'd0),
    .rp3_rvalid     (),
    .rp3_rdata      (),
    .tex_in         (272'd0),
    .tex_out        (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failed;

  initial begin
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("ERROR chain %0d has no length", i);
        $finish;
      end
      length[i] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), value)) begin
        $display("ERROR chain %0d has no inversion", i);
        $finish;
      end
      invert[i] = value[0];
      if (length[i] + EXTRA_BITS > cycles) begin
        cycles = length[i] + EXTRA_BITS;
      end
      lfsr[i] = 32'h1234_5677 + 32'h0101_0101 * i;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR a chain is longer than %0d flops", MAX_CYCLES - EXTRA_BITS);
      $finish;
    end

    // Each falling edge first compares what the chain returns with the bit
    // sent its length earlier, then drives the next pseudo-random bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (sent[i][cycle - length[i]] ^ invert[i])) begin
            mismatches[i]++;
            if (mismatches[i] <= 3) begin
              $display("mismatch: chain %0d at cycle %0d returned %b, sent %b", i, cycle, scan_out[i],
                       sent[i][cycle - length[i]] ^ invert[i]);
            end
          end
        end
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        sent[i][cycle] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("RESULT chain %0d length %0d compared %0d mismatches %0d", i, length[i], compared[i], mismatches[i]);
      if (mismatches[i] > 0 || compared[i] < EXTRA_BITS) begin
        failed++;
      end
    end
    $display("RESULT %0d chains failed", failed);
    $finish;
  end

endmodule
