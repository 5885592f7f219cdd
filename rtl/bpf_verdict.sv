// Verdict port
module bpf_verdict
  import bpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        prog_end,
  input  end_cause_t  prog_end_cause,
  input  logic [63:0] prog_end_value,

  output logic [63:0] verdict_data,
  output logic        verdict_valid,
  input  logic        verdict_ready,

  output logic        verdict_taken
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_taken <= 1'b0;
    end else begin
      verdict_valid <= prog_end | (verdict_valid & !verdict_ready);
      verdict_taken <= verdict_valid & verdict_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (prog_end) begin
      verdict_data <= (prog_end_cause == END_EXIT) ? prog_end_value : 64'h0;
    end
  end

endmodule
