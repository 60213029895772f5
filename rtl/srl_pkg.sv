package srl_pkg;

  // task word
  localparam int TASK_ID_BITS = 12;
  localparam int GRANULE_COUNT_BITS = 4;
  localparam int POINTER_BITS = 24;
  localparam int TASK_BITS = 64;

  // table
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int ENTRIES = SETS * WAYS;
  localparam int ENTRY_BITS = 7;
  localparam int SET_BITS = 5;
  localparam int TAG_BITS = 19;
  localparam int TAG_WORD_BITS = 46;
  localparam int COUNT_BITS = 8;
  localparam int WAIT_DEPTH = 8;
  localparam int LOAD_FIFO_DEPTH = 8;

  // store
  localparam int REGISTER_ADDR_BITS = 13;
  localparam int PAIR_BITS = 12;
  localparam int ROW_BITS = 8;
  localparam int GRANULES = 256;
  localparam int GRANULE_BITS = 8;
  localparam int GRANULE_PAIRS = 16;
  localparam int READ_PORTS = 4;

  // axi
  localparam int AXI_ID_BITS = 5;
  localparam int AXI_DATA_BITS = 128;
  localparam int AXI_IDS = 32;

  // pass-through
  localparam int TEX_BITS = 272;

  // entry states
  typedef enum logic [1:0] {
    ENTRY_FREE = 2'd0,
    ENTRY_LOADING = 2'd1,
    ENTRY_READY = 2'd2,
    ENTRY_FAILED = 2'd3
  } entry_state_t;

endpackage
