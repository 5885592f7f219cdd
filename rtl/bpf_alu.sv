// Single-cycle ALU for every eBPF ALU operation except multiply, divide and modulo.
// The result select arrives one-hot from issue so the output mux stays two levels deep, and
// 32-bit operations clear the upper half at the very end. NEG reaches us as 0 - b.
module bpf_alu
  import bpf_pipe_pkg::*;
(
  input  alu_ctrl_t   ctrl,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] result
);

  logic [63:0] addend;
  logic [64:0] sum;
  logic [5:0]  amount;
  logic [63:0] left;
  logic [63:0] right_in;
  logic [63:0] right;
  logic [63:0] moved;
  logic [63:0] swapped;
  logic [63:0] full;

  // add and subtract, carry in through the extra low bit
  assign addend = b ^ {64{ctrl.subtract}};
  assign sum = {a, 1'b1} + {addend, ctrl.subtract};

  // shifts
  assign amount = ctrl.word ? {1'b0, b[4:0]} : b[5:0];
  assign left = a << amount;
  assign right_in = ctrl.word ? {{32{ctrl.arith & a[31]}}, a[31:0]} : a;
  assign right = 64'($signed({ctrl.arith & right_in[63], right_in}) >>> amount);

  // MOV and MOVSX
  always_comb begin
    case (ctrl.extend)
      EXT_BYTE: moved = {{56{b[7]}}, b[7:0]};
      EXT_HALF: moved = {{48{b[15]}}, b[15:0]};
      EXT_WORD: moved = {{32{b[31]}}, b[31:0]};
      default: moved = b;
    endcase
  end

  // END and BSWAP
  always_comb begin
    case (ctrl.width)
      SWAP_16: swapped = ctrl.reverse ? {48'b0, a[7:0], a[15:8]} : {48'b0, a[15:0]};
      SWAP_32: swapped = ctrl.reverse ? {32'b0, a[7:0], a[15:8], a[23:16], a[31:24]} : {32'b0, a[31:0]};
      default: swapped = ctrl.reverse ? {a[7:0], a[15:8], a[23:16], a[31:24], a[39:32], a[47:40], a[55:48], a[63:56]} : a;
    endcase
  end

  // result select
  assign full = ({64{ctrl.sel.add}} & sum[64:1])
              | ({64{ctrl.sel.bit_and}} & (a & b))
              | ({64{ctrl.sel.bit_or}} & (a | b))
              | ({64{ctrl.sel.bit_xor}} & (a ^ b))
              | ({64{ctrl.sel.shift_left}} & left)
              | ({64{ctrl.sel.shift_right}} & right)
              | ({64{ctrl.sel.move}} & moved)
              | ({64{ctrl.sel.swap}} & swapped);

  assign result = {full[63:32] & {32{~ctrl.word}}, full[31:0]};

endmodule
