package bpf_pkg;

  // sizes
  localparam int INSN_COUNT = 2048;
  localparam int PC_W = 11;
  localparam int CB_ENTRIES = 12;
  localparam int CB_W = 4;
  localparam int SLOT_COUNT = 4;
  localparam int SLOT_BYTES = 2048;
  localparam int PKT_LEN_W = 12;

  // address spaces
  localparam logic [63:0] CTX_BASE = 64'h0000_0000_0000_1000;
  localparam int CTX_BYTES = 192;
  localparam logic [63:0] PKT_BASE = 64'h0000_0000_0001_0000;
  localparam logic [63:0] STACK_BASE = 64'h0000_0000_0002_0000;
  localparam logic [63:0] STACK_TOP = 64'h0000_0000_0002_0200;
  localparam int STACK_BYTES = 512;
  localparam logic [16:0] MAP_SPACE_TAG = 17'h0_0001;

  // map cache geometry
  localparam int MAP_TAG_W = 34;
  localparam int MAP_LINES = 256;
  localparam int MAP_LINE_BYTES = 32;

  // completion status from the load/store pipe
  typedef enum logic [1:0] {
    DONE_OK = 2'd0,
    DONE_REPLAY = 2'd1,
    DONE_WINDOW_FAULT = 2'd2,
    DONE_ACCESS_FAULT = 2'd3
  } done_status_t;

  // program end cause
  typedef enum logic [1:0] {
    END_EXIT = 2'd0,
    END_WINDOW_FAULT = 2'd1,
    END_OTHER_FAULT = 2'd2
  } end_cause_t;

  // configuration registers (byte addresses)
  localparam logic [31:0] BLOCK_ID = 32'h4250_4601;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_LOAD_STATUS = 16'h000C;
  localparam logic [15:0] REG_MAX_OFFSET = 16'h0010;
  localparam logic [15:0] REG_INSN_LIMIT = 16'h0014;
  localparam logic [15:0] REG_COUNTER_FIRST = 16'h0020;
  localparam logic [15:0] REG_COUNTER_LAST = 16'h004C;
  localparam int COUNTER_COUNT = 6;
  localparam logic [11:0] MAX_OFFSET_RESET = 12'h800;
  localparam logic [15:0] INSN_LIMIT_RESET = 16'h1000;

  // loader rejection codes
  localparam logic [3:0] LOAD_HELPER_CALL = 4'd1;
  localparam logic [3:0] LOAD_LOCAL_CALL = 4'd2;
  localparam logic [3:0] LOAD_OTHER_CALL = 4'd3;
  localparam logic [3:0] LOAD_TAIL_CALL = 4'd4;
  localparam logic [3:0] LOAD_BAD_OPCODE = 4'd5;
  localparam logic [3:0] LOAD_BAD_IMM64 = 4'd6;
  localparam logic [3:0] LOAD_NO_LOWER = 4'd7;

endpackage
