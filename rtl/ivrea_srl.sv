module ivrea_srl #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // task link
  input  logic         task_in_valid,
  output logic         task_in_ready,
  input  logic [63:0]  task_in_data,
  output logic         task_out_valid,
  input  logic         task_out_ready,
  output logic [11:0]  task_out_id,
  output logic [12:0]  task_out_base,
  output logic [6:0]   task_out_entry,
  output logic         task_out_error,
  input  logic         task_free_valid,
  input  logic [6:0]   task_free_entry,

  // axi read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [4:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [4:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // read ports
  input  logic         rp0_valid,
  output logic         rp0_ready,
  input  logic [12:0]  rp0_addr,
  output logic         rp0_rvalid,
  output logic [63:0]  rp0_rdata,
  input  logic         rp1_valid,
  output logic         rp1_ready,
  input  logic [12:0]  rp1_addr,
  output logic         rp1_rvalid,
  output logic [63:0]  rp1_rdata,
  input  logic         rp2_valid,
  output logic         rp2_ready,
  input  logic [12:0]  rp2_addr,
  output logic         rp2_rvalid,
  output logic [63:0]  rp2_rdata,
  input  logic         rp3_valid,
  output logic         rp3_ready,
  input  logic [12:0]  rp3_addr,
  output logic         rp3_rvalid,
  output logic [63:0]  rp3_rdata,

  // texture pass-through
  input  logic [271:0] tex_in,
  output logic [271:0] tex_out,

  // apb slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst;
  logic prst;

  srl_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .rst       (rst)
  );

  srl_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n_in(presetn),
    .rst       (prst)
  );

  // task queue
  logic        head_valid;
  logic        head_ready;
  logic [63:0] head_data;

  srl_task_queue u_task_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .task_in_valid(task_in_valid),
    .task_in_ready(task_in_ready),
    .task_in_data (task_in_data),
    .head_valid   (head_valid),
    .head_ready   (head_ready),
    .head_data    (head_data)
  );

  // lookup, counts and allocation
  logic        load_valid;
  logic        load_ready;
  logic [6:0]  load_entry;
  logic [23:0] load_program_ptr;
  logic [23:0] load_state_ptr;
  logic [7:0]  load_base_granule;
  logic [3:0]  load_granules_m1;
  logic        done_valid;
  logic [6:0]  done_entry;
  logic        done_error;
  logic        invalidate;
  logic [6:0]  entry_select;
  logic [31:0] entry_info;
  logic        ev_hit;
  logic        ev_miss;
  logic        ev_issue;
  logic        ev_free;
  logic        ev_stray_free;
  logic        ev_stall;
  logic [8:0]  granules_used;
  logic [4:0]  wait_fill;

  srl_lookup #(
    .NUM_BANKS(NUM_BANKS)
  ) u_lookup (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_ready       (head_ready),
    .head_data        (head_data),
    .task_out_valid   (task_out_valid),
    .task_out_ready   (task_out_ready),
    .task_out_id      (task_out_id),
    .task_out_base    (task_out_base),
    .task_out_entry   (task_out_entry),
    .task_out_error   (task_out_error),
    .task_free_valid  (task_free_valid),
    .task_free_entry  (task_free_entry),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_entry       (load_entry),
    .load_program_ptr (load_program_ptr),
    .load_state_ptr   (load_state_ptr),
    .load_base_granule(load_base_granule),
    .load_granules_m1 (load_granules_m1),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_error       (done_error),
    .invalidate       (invalidate),
    .entry_select     (entry_select),
    .entry_info       (entry_info),
    .ev_hit           (ev_hit),
    .ev_miss          (ev_miss),
    .ev_issue         (ev_issue),
    .ev_free          (ev_free),
    .ev_stray_free    (ev_stray_free),
    .ev_stall         (ev_stall),
    .granules_used    (granules_used),
    .wait_fill        (wait_fill)
  );

  // load engine
  logic         wr_valid;
  logic         wr_ready;
  logic [11:0]  wr_pair;
  logic [127:0] wr_data;
  logic         wr_idle;
  logic         ev_load;
  logic         ev_load_error;
  logic         dma_busy;

  srl_dma u_dma (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_entry       (load_entry),
    .load_program_ptr (load_program_ptr),
    .load_state_ptr   (load_state_ptr),
    .load_base_granule(load_base_granule),
    .load_granules_m1 (load_granules_m1),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_error       (done_error),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_pair          (wr_pair),
    .wr_data          (wr_data),
    .wr_idle          (wr_idle),
    .ev_load          (ev_load),
    .ev_load_error    (ev_load_error),
    .busy             (dma_busy)
  );

  // register store
  logic [3:0] ev_range_read;

  srl_store #(
    .NUM_BANKS(NUM_BANKS)
  ) u_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rp0_valid    (rp0_valid),
    .rp0_ready    (rp0_ready),
    .rp0_addr     (rp0_addr),
    .rp0_rvalid   (rp0_rvalid),
    .rp0_rdata    (rp0_rdata),
    .rp1_valid    (rp1_valid),
    .rp1_ready    (rp1_ready),
    .rp1_addr     (rp1_addr),
    .rp1_rvalid   (rp1_rvalid),
    .rp1_rdata    (rp1_rdata),
    .rp2_valid    (rp2_valid),
    .rp2_ready    (rp2_ready),
    .rp2_addr     (rp2_addr),
    .rp2_rvalid   (rp2_rvalid),
    .rp2_rdata    (rp2_rdata),
    .rp3_valid    (rp3_valid),
    .rp3_ready    (rp3_ready),
    .rp3_addr     (rp3_addr),
    .rp3_rvalid   (rp3_rvalid),
    .rp3_rdata    (rp3_rdata),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_pair      (wr_pair),
    .wr_data      (wr_data),
    .wr_idle      (wr_idle),
    .ev_range_read(ev_range_read)
  );

  // texture pass-through
  srl_feedthrough u_feedthrough (
    .clk    (clk),
    .tex_in (tex_in),
    .tex_out(tex_out)
  );

  // apb slave and its crossing
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  srl_apb u_apb (
    .pclk         (pclk),
    .prst         (prst),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .core_in_reset(rst)
  );

  // registers and counters
  srl_regs #(
    .NUM_BANKS(NUM_BANKS)
  ) u_regs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .invalidate   (invalidate),
    .entry_select (entry_select),
    .entry_info   (entry_info),
    .granules_used(granules_used),
    .wait_fill    (wait_fill),
    .dma_busy     (dma_busy),
    .ev_hit       (ev_hit),
    .ev_miss      (ev_miss),
    .ev_issue     (ev_issue),
    .ev_free      (ev_free),
    .ev_stray_free(ev_stray_free),
    .ev_stall     (ev_stall),
    .ev_load      (ev_load),
    .ev_load_error(ev_load_error),
    .ev_range_read(ev_range_read)
  );

endmodule
