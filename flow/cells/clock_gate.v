// clock gate wrapper as an ICG cell; its RTL model serves simulation only
(* blackbox *)
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
endmodule
