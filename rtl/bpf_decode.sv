// Decode stage D: forms a group of up to two instructions from the fetched pair and predicts branches.
// An LD_IMM64 whose first half sits in slot 1 is carried over and joined with slot 0 of the next pair,
// so the pair alignment never costs a bubble. A predicted-taken branch redirects fetch, and EXIT or a
// fault stops fetch until the next redirect. The group is registered for rename (R).
module bpf_decode
  import bpf_pipe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // from fetch
  input  logic         f1_valid,
  input  logic [11:0]  f1_pc,
  input  logic [127:0] f1_pair,

  // pipeline control
  input  logic         hold,
  input  logic         kill,
  input  logic         replay_mark,
  output logic         replay_taken,

  // to fetch
  output logic         d_redirect,
  output logic         d_stop,
  output logic [11:0]  d_target,

  // rename stage registers
  output logic [1:0]   r_valid,
  output insn_t        r_insn [2]
);

  logic         d_valid;
  logic [11:0]  d_pc;
  logic [127:0] d_pair;

  logic         carry_valid;
  logic [63:0]  carry_raw;
  logic [11:0]  carry_pc;

  logic [63:0]  raw0;
  logic [31:0]  high0;
  logic [11:0]  pc0;
  logic [63:0]  raw1;
  logic [11:0]  pc1;
  insn_t        insn0;
  insn_t        insn1;

  logic         ends0;
  logic         wide0;
  logic         wide1;
  logic         slot1_valid;
  logic         carry_next;
  logic         advance;

  // D stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_pc <= '0;
      d_pair <= '0;
    end else if (kill) begin
      d_valid <= 1'b0;
    end else if (!hold) begin
      d_valid <= f1_valid & ~d_redirect & ~d_stop;
      d_pc <= f1_pc;
      d_pair <= f1_pair;
    end
  end

  // slot contents
  assign raw0 = carry_valid ? carry_raw : d_pair[63:0];
  assign pc0 = carry_valid ? carry_pc : d_pc;
  assign high0 = carry_valid ? d_pair[63:32] : d_pair[127:96];
  assign raw1 = d_pair[127:64];
  assign pc1 = d_pc + 12'd1;

  bpf_predecode u_slot0 (
    .raw      (raw0),
    .imm_high (high0),
    .pc       (pc0),
    .insn     (insn0)
  );

  bpf_predecode u_slot1 (
    .raw      (raw1),
    .imm_high (32'b0),
    .pc       (pc1),
    .insn     (insn1)
  );

  // group formation
  assign wide0 = (raw0[7:0] == 8'h18);
  assign wide1 = (raw1[7:0] == 8'h18);
  assign ends0 = insn0.taken | insn0.exit | insn0.fault;
  assign advance = d_valid & ~hold & ~kill;

  always_comb begin
    slot1_valid = ~ends0 & (carry_valid | ~wide0);
    carry_next = slot1_valid & wide1 & ~pc1[11];
    if (carry_next) slot1_valid = 1'b0;
  end

  // prediction and fetch steering
  always_comb begin
    d_redirect = 1'b0;
    d_stop = 1'b0;
    d_target = insn0.target;
    if (advance) begin
      if (insn0.taken) begin
        d_redirect = 1'b1;
      end else if (insn0.exit | insn0.fault) begin
        d_stop = 1'b1;
      end else if (slot1_valid && insn1.taken) begin
        d_redirect = 1'b1;
        d_target = insn1.target;
      end else if (slot1_valid && (insn1.exit | insn1.fault)) begin
        d_stop = 1'b1;
      end
    end
  end

  assign replay_taken = advance & replay_mark;

  // carried LD_IMM64 first half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      carry_raw <= '0;
      carry_pc <= '0;
    end else if (kill) begin
      carry_valid <= 1'b0;
    end else if (advance) begin
      carry_valid <= carry_next;
      carry_raw <= raw1;
      carry_pc <= pc1;
    end
  end

  // rename stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= '0;
      r_insn[0] <= '0;
      r_insn[1] <= '0;
    end else if (kill) begin
      r_valid <= '0;
    end else if (!hold) begin
      r_valid <= {advance & slot1_valid, advance};
      r_insn[0] <= insn0;
      r_insn[0].serial <= insn0.serial | replay_mark;
      r_insn[1] <= insn1;
    end
  end

endmodule
