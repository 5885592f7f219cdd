// Branch resolution in X on the ALU1 operands.
// The condition is compared against the static prediction, and a mispredict gives the
// redirect PC. A taken branch whose target lies outside the program store faults.
module bpf_branch
  import bpf_pipe_pkg::*;
(
  input  logic        valid,
  input  logic [3:0]  cond,
  input  logic        word,
  input  logic        predicted,
  input  logic [11:0] pc,
  input  logic [11:0] target,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic        mispredict,
  output logic        fault,
  output logic [11:0] redirect_pc
);

  logic equal;
  logic below;
  logic less;
  logic any_set;
  logic taken;

  always_comb begin
    if (word) begin
      equal = (a[31:0] == b[31:0]);
      below = (a[31:0] < b[31:0]);
      less = ($signed(a[31:0]) < $signed(b[31:0]));
      any_set = |(a[31:0] & b[31:0]);
    end else begin
      equal = (a == b);
      below = (a < b);
      less = ($signed(a) < $signed(b));
      any_set = |(a & b);
    end
  end

  always_comb begin
    case (cond)
      4'h1: taken = equal;
      4'h2: taken = ~below & ~equal;
      4'h3: taken = ~below;
      4'h4: taken = any_set;
      4'h5: taken = ~equal;
      4'h6: taken = ~less & ~equal;
      4'h7: taken = ~less;
      4'ha: taken = below;
      4'hb: taken = below | equal;
      4'hc: taken = less;
      4'hd: taken = less | equal;
      default: taken = 1'b0;
    endcase
  end

  assign mispredict = valid & (taken != predicted);
  assign fault = valid & taken & target[11];
  assign redirect_pc = taken ? target : pc + 12'd1;

endmodule
