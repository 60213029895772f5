module srl_program_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic        write_ok,
  input  logic [27:0] write_source_beat,
  input  logic [6:0]  write_dest_beat,
  input  logic [6:0]  write_length_m1,
  input  logic        write_last,
  input  logic        write_error,
  input  logic [3:0]  read_index,
  output logic        read_valid,
  output logic [27:0] read_source_beat,
  output logic [6:0]  read_dest_beat,
  output logic [6:0]  read_length_m1,
  output logic        read_last,
  output logic        read_error,
  input  logic [3:0]  query_index,
  output logic [6:0]  query_dest_beat,
  output logic [6:0]  query_length_m1
);

  localparam int COMMANDS = 16;
  localparam int FIELD_BITS = 44;

  logic [COMMANDS-1:0] command_valid;
  logic [FIELD_BITS-1:0] command_fields [COMMANDS];

  // arrival flags
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      command_valid <= '0;
    end else if (write & write_ok) begin
      command_valid[write_index] <= 1'b1;
    end
  end

  // decoded commands
  for (genvar index = 0; index < COMMANDS; index++) begin : gen_command
    logic command_clk;
    logic [FIELD_BITS-1:0] value;

    srl_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_index == index[3:0]),
      .test_enable(scan_en),
      .gated_clk  (command_clk)
    );

    always_ff @(posedge command_clk) begin
      value <= {write_error, write_last, write_length_m1, write_dest_beat, write_source_beat};
    end

    assign command_fields[index] = value;
  end

  assign read_valid = command_valid[read_index];
  assign {read_error, read_last, read_length_m1, read_dest_beat, read_source_beat} = command_fields[read_index];

  // second read port for the overlap scan
  assign query_dest_beat = command_fields[query_index][34:28];
  assign query_length_m1 = command_fields[query_index][41:35];

endmodule
