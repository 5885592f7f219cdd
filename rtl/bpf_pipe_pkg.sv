// Instruction and control types shared by the pipeline modules
package bpf_pipe_pkg;

  import bpf_pkg::*;

  // physical register tags, wide enough for 32 registers and the constants
  localparam int TAG_W = 6;
  localparam logic [TAG_W-1:0] TAG_ZERO = 6'd0;
  localparam logic [TAG_W-1:0] TAG_CTX = 6'd1;
  localparam logic [TAG_W-1:0] TAG_STACK = 6'd2;
  localparam int CONST_REGS = 3;

  // map checkpoints for conditional branches
  localparam int CKPT_COUNT = 4;
  localparam int CKPT_W = 2;

  // architectural registers
  localparam int ARCH_REGS = 11;

  typedef enum logic [1:0] {
    UNIT_ALU = 2'd0,
    UNIT_MULDIV = 2'd1,
    UNIT_BRANCH = 2'd2,
    UNIT_MEM = 2'd3
  } unit_t;

  // ALU result select, one-hot
  typedef struct packed {
    logic add;
    logic bit_and;
    logic bit_or;
    logic bit_xor;
    logic shift_left;
    logic shift_right;
    logic move;
    logic swap;
  } alu_sel_t;

  typedef struct packed {
    alu_sel_t sel;
    logic subtract;
    logic arith;
    logic word;
    logic [1:0] extend;
    logic [1:0] width;
    logic reverse;
    logic [1:0] muldiv;
    logic sign;
    logic [3:0] cond;
  } alu_ctrl_t;

  // MOVSX source width (extend)
  localparam logic [1:0] EXT_NONE = 2'd0;
  localparam logic [1:0] EXT_BYTE = 2'd1;
  localparam logic [1:0] EXT_HALF = 2'd2;
  localparam logic [1:0] EXT_WORD = 2'd3;

  // END width
  localparam logic [1:0] SWAP_16 = 2'd0;
  localparam logic [1:0] SWAP_32 = 2'd1;
  localparam logic [1:0] SWAP_64 = 2'd2;

  // multiply and divide operation
  localparam logic [1:0] MD_MUL = 2'd0;
  localparam logic [1:0] MD_DIV = 2'd1;
  localparam logic [1:0] MD_MOD = 2'd2;

  // decoded instruction, from decode to rename
  typedef struct packed {
    logic [11:0] pc;
    logic [7:0] opcode;
    logic [15:0] off;
    logic [63:0] imm;
    logic use_a;
    logic [3:0] reg_a;
    logic use_b;
    logic [3:0] reg_b;
    logic use_c;
    logic b_imm;
    logic wr;
    logic [3:0] reg_d;
    logic issue;
    unit_t unit;
    logic store;
    logic serial;
    logic cond;
    logic taken;
    logic [11:0] target;
    logic exit;
    logic fault;
    alu_ctrl_t ctrl;
  } insn_t;

  // renamed instruction, from rename to issue
  typedef struct packed {
    logic [CB_W-1:0] cb;
    logic [CKPT_W-1:0] ckpt;
    unit_t unit;
    logic store;
    logic serial;
    logic use_a;
    logic [TAG_W-1:0] tag_a;
    logic use_b;
    logic [TAG_W-1:0] tag_b;
    logic use_c;
    logic [TAG_W-1:0] tag_c;
    logic b_imm;
    logic wr;
    logic [TAG_W-1:0] tag_d;
    logic [63:0] imm;
    logic [15:0] off;
    logic [7:0] opcode;
    logic [11:0] pc;
    logic taken;
    logic [11:0] target;
    alu_ctrl_t ctrl;
  } uop_t;

  // commit-buffer entry written at rename
  typedef struct packed {
    logic wr;
    logic [3:0] reg_d;
    logic [TAG_W-1:0] tag_d;
    logic [TAG_W-1:0] tag_old;
    logic [11:0] pc;
    logic exit;
    logic done;
    logic fault;
  } cb_entry_t;

endpackage
