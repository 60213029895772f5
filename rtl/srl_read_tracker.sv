module srl_read_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        allocate,
  input  logic        allocate_program,
  input  logic [4:0]  allocate_id,
  input  logic [6:0]  allocate_dest_beat,
  input  logic [3:0]  allocate_copy,
  output logic        free_found,
  output logic [4:0]  free_id,
  input  logic        beat,
  input  logic [4:0]  beat_id,
  input  logic        beat_last,
  output logic        beat_known,
  output logic        beat_program,
  output logic [6:0]  beat_dest_beat,
  input  logic [3:0]  query_copy,
  output logic        query_busy,
  output logic        data_idle,
  output logic        idle
);

  localparam int IDS = srl_pkg::AXI_IDS;

  logic [IDS-1:0] busy;
  logic program_pending;
  logic [IDS-1:0] data_busy;
  logic [6:0] id_dest_beat [IDS];
  logic [3:0] id_copy [IDS];
  logic [6:0] beat_dest_next;
  logic beat_accepted;

  assign beat_known = busy[beat_id];
  assign beat_program = program_pending && beat_id == 5'd0;
  assign beat_accepted = beat & beat_known;
  assign beat_dest_beat = id_dest_beat[beat_id];
  assign beat_dest_next = beat_dest_beat + 7'd1;

  // the program fetch always takes id 0, which is free whenever a load starts
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      program_pending <= 1'b0;
    end else begin
      if (beat_accepted & beat_last) begin
        busy[beat_id] <= 1'b0;
        if (beat_program) begin
          program_pending <= 1'b0;
        end
      end
      if (allocate) begin
        busy[allocate_id] <= 1'b1;
        if (allocate_program) begin
          program_pending <= 1'b1;
        end
      end
    end
  end

  // destination cursor and copy of every id
  for (genvar id = 0; id < IDS; id++) begin : gen_id
    logic allocate_here;
    logic beat_here;
    logic cursor_clk;
    logic [6:0] dest_beat;
    logic [3:0] copy;

    assign allocate_here = allocate && allocate_id == id[4:0];
    assign beat_here = beat_accepted && beat_id == id[4:0];

    srl_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate_here | beat_here),
      .test_enable(scan_en),
      .gated_clk  (cursor_clk)
    );

    always_ff @(posedge cursor_clk) begin
      if (allocate_here) begin
        dest_beat <= allocate_dest_beat;
        copy <= allocate_copy;
      end else begin
        dest_beat <= beat_dest_next;
      end
    end

    assign id_dest_beat[id] = dest_beat;
    assign id_copy[id] = copy;
  end

  // lowest free id
  always_comb begin
    free_found = 1'b0;
    free_id = '0;
    for (int id = IDS - 1; id >= 0; id--) begin
      if (!busy[id]) begin
        free_found = 1'b1;
        free_id = id[4:0];
      end
    end
  end

  // reads outstanding per copy
  assign data_busy = busy & ~{{(IDS - 1){1'b0}}, program_pending};

  always_comb begin
    query_busy = 1'b0;
    for (int id = 0; id < IDS; id++) begin
      if (data_busy[id] && id_copy[id] == query_copy) begin
        query_busy = 1'b1;
      end
    end
  end

  assign data_idle = ~|data_busy;

  assign idle = ~|busy;

endmodule
