// Decode of one instruction slot into the pipeline's control fields.
// The branch target is formed here, and bit 11 of a target outside the program store is set,
// so a jump there faults. LD_IMM64 takes its upper immediate from the following slot.
module bpf_predecode
  import bpf_pipe_pkg::*;
(
  input  logic [63:0] raw,
  input  logic [31:0] imm_high,
  input  logic [11:0] pc,
  output insn_t       insn
);

  logic [7:0]  opcode;
  logic [2:0]  class_code;
  logic [3:0]  op;
  logic        source_reg;
  logic [3:0]  dst;
  logic [3:0]  src;
  logic [15:0] off;
  logic [31:0] imm;
  logic [63:0] imm_sext;
  logic [33:0] jump_offset;
  logic [33:0] target_sum;

  assign opcode = raw[7:0];
  assign class_code = opcode[2:0];
  assign op = opcode[7:4];
  assign source_reg = opcode[3];
  assign dst = raw[11:8];
  assign src = raw[15:12];
  assign off = raw[31:16];
  assign imm = raw[63:32];
  assign imm_sext = {{32{imm[31]}}, imm};

  // branch target, pc + 1 + offset (gotol takes imm)
  assign jump_offset = (class_code == 3'h6 && op == 4'h0) ? {{2{imm[31]}}, imm} : {{18{off[15]}}, off};
  assign target_sum = {22'b0, pc} + 34'd1 + jump_offset;

  always_comb begin
    insn = '0;
    insn.pc = pc;
    insn.opcode = opcode;
    insn.off = off;
    insn.imm = imm_sext;
    insn.reg_a = dst;
    insn.reg_b = src;
    insn.reg_d = dst;
    insn.unit = UNIT_ALU;
    insn.target = {(target_sum[33:11] != '0), target_sum[10:0]};

    case (class_code)
      // ALU and ALU64
      3'h4, 3'h7: begin
        insn.issue = 1'b1;
        insn.wr = 1'b1;
        insn.use_a = 1'b1;
        insn.use_b = source_reg;
        insn.b_imm = ~source_reg;
        insn.ctrl.word = (class_code == 3'h4);
        case (op)
          4'h0: insn.ctrl.sel.add = 1'b1;
          4'h1: begin
            insn.ctrl.sel.add = 1'b1;
            insn.ctrl.subtract = 1'b1;
          end
          4'h2, 4'h3, 4'h9: begin
            insn.unit = UNIT_MULDIV;
            insn.ctrl.muldiv = (op == 4'h2) ? MD_MUL : (op == 4'h3) ? MD_DIV : MD_MOD;
            insn.ctrl.sign = (op != 4'h2) && (off == 16'd1);
          end
          4'h4: insn.ctrl.sel.bit_or = 1'b1;
          4'h5: insn.ctrl.sel.bit_and = 1'b1;
          4'h6: insn.ctrl.sel.shift_left = 1'b1;
          4'h7: insn.ctrl.sel.shift_right = 1'b1;
          // NEG is 0 - dst with dst on operand B
          4'h8: begin
            insn.ctrl.sel.add = 1'b1;
            insn.ctrl.subtract = 1'b1;
            insn.use_a = 1'b0;
            insn.use_b = 1'b1;
            insn.b_imm = 1'b0;
            insn.reg_b = dst;
          end
          4'ha: insn.ctrl.sel.bit_xor = 1'b1;
          4'hb: begin
            insn.ctrl.sel.move = 1'b1;
            insn.use_a = 1'b0;
            case (off)
              16'd8: insn.ctrl.extend = EXT_BYTE;
              16'd16: insn.ctrl.extend = EXT_HALF;
              16'd32: insn.ctrl.extend = EXT_WORD;
              default: insn.ctrl.extend = EXT_NONE;
            endcase
          end
          4'hc: begin
            insn.ctrl.sel.shift_right = 1'b1;
            insn.ctrl.arith = 1'b1;
          end
          // END: ALU class converts to or from little endian, ALU64 swaps
          4'hd: begin
            insn.ctrl.sel.swap = 1'b1;
            insn.ctrl.word = 1'b0;
            insn.use_b = 1'b0;
            insn.b_imm = 1'b0;
            insn.ctrl.reverse = (class_code == 3'h7) | source_reg;
            insn.ctrl.width = (imm == 32'd16) ? SWAP_16 : (imm == 32'd32) ? SWAP_32 : SWAP_64;
          end
          default: begin
            insn.issue = 1'b0;
            insn.wr = 1'b0;
            insn.use_a = 1'b0;
            insn.use_b = 1'b0;
          end
        endcase
      end

      // JMP and JMP32
      3'h5, 3'h6: begin
        insn.ctrl.word = (class_code == 3'h6);
        insn.ctrl.cond = op;
        case (op)
          4'h0: begin
            insn.taken = 1'b1;
            insn.fault = insn.target[11];
          end
          4'h9: insn.exit = (class_code == 3'h5);
          4'h8, 4'he, 4'hf: ;
          default: begin
            insn.issue = 1'b1;
            insn.unit = UNIT_BRANCH;
            insn.cond = 1'b1;
            insn.use_a = 1'b1;
            insn.use_b = source_reg;
            insn.b_imm = ~source_reg;
            insn.taken = off[15];
          end
        endcase
      end

      // LD: LD_IMM64, LD_ABS, LD_IND
      3'h0: begin
        if (opcode == 8'h18) begin
          insn.issue = 1'b1;
          insn.wr = 1'b1;
          insn.b_imm = 1'b1;
          insn.imm = {imm_high, imm};
          insn.ctrl.sel.move = 1'b1;
        end else if ((opcode[7:5] == 3'b001 || opcode[7:5] == 3'b010) && opcode[4:3] != 2'b11) begin
          insn.issue = 1'b1;
          insn.unit = UNIT_MEM;
          insn.wr = 1'b1;
          insn.reg_d = 4'd0;
          insn.use_a = (opcode[7:5] == 3'b010);
          insn.reg_a = src;
        end
      end

      // LDX, plain and sign-extending
      3'h1: begin
        if (opcode[7:5] == 3'b011 || opcode[7:5] == 3'b100) begin
          insn.issue = 1'b1;
          insn.unit = UNIT_MEM;
          insn.wr = 1'b1;
          insn.use_a = 1'b1;
          insn.reg_a = src;
        end
      end

      // ST
      3'h2: begin
        if (opcode[7:5] == 3'b011) begin
          insn.issue = 1'b1;
          insn.unit = UNIT_MEM;
          insn.store = 1'b1;
          insn.use_a = 1'b1;
          insn.b_imm = 1'b1;
        end
      end

      // STX and atomics
      default: begin
        if (opcode[7:5] == 3'b011 || opcode[7:5] == 3'b110) begin
          insn.issue = 1'b1;
          insn.unit = UNIT_MEM;
          insn.store = 1'b1;
          insn.use_a = 1'b1;
          insn.use_b = 1'b1;
          if (opcode[7:5] == 3'b110) begin
            insn.serial = 1'b1;
            insn.wr = imm[0];
            insn.use_c = (imm[7:4] == 4'hf);
            insn.reg_d = (imm[7:4] == 4'hf) ? 4'd0 : src;
          end
        end
      end
    endcase

    // A register number above r10 never reaches the map.
    if (insn.reg_a > 4'd10) insn.use_a = 1'b0;
    if (insn.reg_b > 4'd10) insn.use_b = 1'b0;
    if (insn.reg_d > 4'd10) insn.wr = 1'b0;

    // instruction past the end of the program store
    if (pc[11]) begin
      insn.issue = 1'b0;
      insn.wr = 1'b0;
      insn.cond = 1'b0;
      insn.taken = 1'b0;
      insn.exit = 1'b0;
      insn.fault = 1'b1;
    end
  end

endmodule
