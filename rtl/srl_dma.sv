module srl_dma (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [6:0]   load_entry,
  input  logic [23:0]  load_program_ptr,
  input  logic [23:0]  load_state_ptr,
  input  logic [7:0]   load_base_granule,
  input  logic [3:0]   load_granules_m1,
  output logic         done_valid,
  output logic [6:0]   done_entry,
  output logic         done_error,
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
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [11:0]  wr_pair,
  output logic [127:0] wr_data,
  input  logic         wr_idle,
  output logic         ev_load,
  output logic         ev_load_error,
  output logic         busy
);

  typedef enum logic [2:0] {
    DMA_IDLE,
    DMA_PROGRAM,
    DMA_FETCH,
    DMA_HOLD,
    DMA_RUN,
    DMA_DRAIN
  } dma_state_t;

  localparam int REQUEST_BITS = 67;
  localparam int BEAT_BITS = 135;

  dma_state_t state;
  logic load_end;
  logic failed;

  // the head of the load queue is the load being run
  logic request_valid;
  logic [REQUEST_BITS-1:0] request_data;
  logic [6:0] entry;
  logic [23:0] program_ptr;
  logic [23:0] state_ptr;
  logic [7:0] base_granule;
  logic [3:0] granules_m1;

  srl_flop_fifo #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(srl_pkg::LOAD_FIFO_DEPTH)
  ) u_load_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push_valid(load_valid),
    .push_ready(load_ready),
    .push_data ({load_entry, load_program_ptr, load_state_ptr, load_base_granule, load_granules_m1}),
    .pop_valid (request_valid),
    .pop_ready (load_end),
    .pop_data  (request_data)
  );

  assign {entry, program_ptr, state_ptr, base_granule, granules_m1} = request_data;

  // r channel buffer
  logic beat_valid;
  logic beat_take;
  logic [BEAT_BITS-1:0] beat_data;
  logic [4:0] beat_id;
  logic beat_bad;
  logic beat_space;
  logic ar_valid;
  logic beat_last;
  logic [127:0] beat_payload;

  srl_flop_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(2)
  ) u_beat_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push_valid(axi_rvalid && !rst),
    .push_ready(beat_space),
    .push_data ({axi_rid, axi_rresp != 2'b00, axi_rlast, axi_rdata}),
    .pop_valid (beat_valid),
    .pop_ready (beat_take),
    .pop_data  (beat_data)
  );

  // the buffer register clears one edge after reset rises, so the port is masked
  assign axi_rready = beat_space && !rst;

  assign {beat_id, beat_bad, beat_last, beat_payload} = beat_data;
  assign beat_take = ~wr_valid | wr_ready;

  // outstanding reads
  logic beat;
  logic beat_known;
  logic beat_program;
  logic [6:0] beat_dest_beat;
  logic tracker_idle;
  logic data_idle;
  logic free_found;
  logic [4:0] free_id;
  logic ar_program;
  logic ar_data;
  logic ar_load;
  logic [4:0] ar_id_next;
  logic [3:0] command_index;
  logic [3:0] query_copy;
  logic query_busy;
  logic split_valid;
  logic [31:0] split_address;
  logic [3:0] split_length_m1;
  logic [6:0] split_dest_beat;
  logic split_busy;

  assign beat = beat_valid & beat_take;

  srl_read_tracker u_read_tracker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .allocate          (ar_load),
    .allocate_program  (ar_program),
    .allocate_id       (ar_id_next),
    .allocate_dest_beat(split_dest_beat),
    .allocate_copy     (command_index),
    .free_found        (free_found),
    .free_id           (free_id),
    .beat              (beat),
    .beat_id           (beat_id),
    .beat_last         (beat_last),
    .beat_known        (beat_known),
    .beat_program      (beat_program),
    .beat_dest_beat    (beat_dest_beat),
    .query_copy        (query_copy),
    .query_busy        (query_busy),
    .data_idle         (data_idle),
    .idle              (tracker_idle)
  );

  // beat routing
  logic program_write;
  logic data_write;
  logic beat_error;
  logic [3:0] program_index;

  assign program_write = beat & beat_known & beat_program;
  assign data_write = beat & beat_known & ~beat_program & ~beat_bad;
  assign beat_error = beat & beat_known & beat_bad;

  always_ff @(posedge clk) begin
    if (rst || state == DMA_IDLE) begin
      program_index <= '0;
    end else if (program_write) begin
      program_index <= program_index + 1'b1;
    end
  end

  // program commands are checked on arrival. a command that passes the checks
  // lies inside an allocation of at most 128 beats, which lets its destination
  // and length be kept in 7 bits
  logic [7:0] write_last_beat;
  logic write_outside;
  logic write_error;
  logic command_valid;
  logic [27:0] command_source_beat;
  logic [6:0] command_dest_beat;
  logic [6:0] command_length_m1;
  logic command_last_field;
  logic command_error_field;
  logic [6:0] query_dest_beat;
  logic [6:0] query_length_m1;

  // the copy fits when its last destination beat lies below (granules_m1 + 1) * 8
  assign write_last_beat = {1'b0, beat_payload[40:34]} + {1'b0, beat_payload[54:48]};
  assign write_outside = beat_payload[44:41] != 4'd0 || beat_payload[55] || write_last_beat > {1'b0, granules_m1, 3'b111};
  assign write_error = beat_payload[3:0] != 4'd0 || beat_payload[33:32] != 2'd0 || write_outside;

  srl_program_buffer u_program_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .clear             (state == DMA_IDLE),
    .write             (program_write),
    .write_index       (program_index),
    .write_ok          (~beat_bad),
    .write_source_beat (beat_payload[31:4]),
    .write_dest_beat   (beat_payload[40:34]),
    .write_length_m1   (beat_payload[54:48]),
    .write_last        (beat_payload[63]),
    .write_error       (write_error),
    .read_index        (command_index),
    .read_valid        (command_valid),
    .read_source_beat  (command_source_beat),
    .read_dest_beat    (command_dest_beat),
    .read_length_m1    (command_length_m1),
    .read_last         (command_last_field),
    .read_error        (command_error_field),
    .query_index       (query_copy),
    .query_dest_beat   (query_dest_beat),
    .query_length_m1   (query_length_m1)
  );

  // command decode
  logic fetch_take;
  logic fetch_clk;
  logic [27:0] copy_source_beat;
  logic [6:0] copy_low;
  logic [6:0] copy_high;
  logic command_last;
  logic command_error;

  assign fetch_take = state == DMA_FETCH && command_valid;

  srl_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (fetch_take),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    copy_source_beat <= {state_ptr + command_source_beat[27:4], command_source_beat[3:0]};
    copy_low <= command_dest_beat;
    copy_high <= command_dest_beat + command_length_m1;
    command_last <= command_last_field;
    command_error <= command_error_field;
  end

  // overlap with copies still in flight
  logic overlap_hold;
  logic copy_check;
  logic copy_start;

  assign copy_check = state == DMA_HOLD && !failed && !command_error;
  assign copy_start = copy_check && !overlap_hold;

  srl_overlap_check u_overlap_check (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .record     (copy_start),
    .record_low (copy_low),
    .record_high(copy_high),
    .reads_idle (data_idle & ~split_busy),
    .check      (copy_check),
    .check_copy (command_index),
    .check_low  (copy_low),
    .check_high (copy_high),
    .query_copy (query_copy),
    .query_busy (query_busy),
    .query_low  (query_dest_beat),
    .query_high (query_dest_beat + query_length_m1),
    .hold       (overlap_hold)
  );

  // bursts of the running copy
  srl_burst_split u_burst_split (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (copy_start),
    .start_beat_address(copy_source_beat),
    .start_beats       ({1'b0, command_length_m1} + 8'd1),
    .start_dest_beat   (command_dest_beat),
    .abort             (failed),
    .burst_valid       (split_valid),
    .burst_ready       (ar_data & ~ar_valid),
    .burst_address     (split_address),
    .burst_length_m1   (split_length_m1),
    .burst_dest_beat   (split_dest_beat),
    .busy              (split_busy)
  );

  // read address channel
  logic ar_clk;

  assign ar_program = state == DMA_PROGRAM;
  assign ar_data = state == DMA_RUN && split_valid && free_found && !failed;
  assign ar_load = ~ar_valid & (ar_program | ar_data);
  assign ar_id_next = ar_program ? 5'd0 : free_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  assign axi_arvalid = ar_valid && !rst;

  srl_clock_gate u_ar_gate (
    .clk        (clk),
    .enable     (ar_load),
    .test_enable(scan_en),
    .gated_clk  (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_araddr <= ar_program ? {program_ptr, 8'h00} : split_address;
    axi_arid <= ar_id_next;
    axi_arlen <= ar_program ? 8'd15 : {4'd0, split_length_m1};
  end

  assign axi_arsize = 3'b100;
  assign axi_arburst = 2'b01;

  // write lane register
  logic write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (data_write) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  srl_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (data_write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_pair <= {base_granule, 4'b0000} + {4'b0000, beat_dest_beat, 1'b0};
    wr_data <= beat_payload;
  end

  // end of load
  logic quiet;
  logic [1:0] settle;

  assign quiet = tracker_idle & ~wr_valid & ~ar_valid;
  assign load_end = state == DMA_DRAIN && settle == 2'd3 && wr_idle;

  // wait for three quiet cycles before trusting wr_idle, so a beat handed over
  // in the last cycle has reached the store's lane queues
  always_ff @(posedge clk) begin
    if (rst || state != DMA_DRAIN || !quiet) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 1'b1;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DMA_IDLE;
      failed <= 1'b0;
      command_index <= '0;
    end else begin
      case (state)
        DMA_IDLE: begin
          failed <= 1'b0;
          command_index <= '0;
          if (request_valid) begin
            state <= DMA_PROGRAM;
          end
        end

        DMA_PROGRAM: begin
          if (ar_load) begin
            state <= DMA_FETCH;
          end
        end

        DMA_FETCH: begin
          if (failed) begin
            state <= DMA_DRAIN;
          end else if (command_valid) begin
            state <= DMA_HOLD;
          end
        end

        DMA_HOLD: begin
          if (failed) begin
            state <= DMA_DRAIN;
          end else if (command_error) begin
            failed <= 1'b1;
            state <= DMA_DRAIN;
          end else if (!overlap_hold) begin
            state <= DMA_RUN;
          end
        end

        DMA_RUN: begin
          if (failed) begin
            state <= DMA_DRAIN;
          end else if (!split_busy) begin
            if (command_last || command_index == 4'd15) begin
              state <= DMA_DRAIN;
            end else begin
              command_index <= command_index + 1'b1;
              state <= DMA_FETCH;
            end
          end
        end

        DMA_DRAIN: begin
          if (load_end) begin
            state <= DMA_IDLE;
          end
        end

        default: begin
          state <= DMA_IDLE;
        end
      endcase

      if (beat_error) begin
        failed <= 1'b1;
      end
    end
  end

  // completion
  logic done_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= load_end;
    end
  end

  srl_clock_gate u_done_gate (
    .clk        (clk),
    .enable     (load_end),
    .test_enable(scan_en),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_entry <= entry;
    done_error <= failed;
  end

  assign ev_load = done_valid;
  assign ev_load_error = done_valid & done_error;
  assign busy = request_valid;

endmodule
