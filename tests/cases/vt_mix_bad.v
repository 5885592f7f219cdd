// Netlist with one SLVT cell, which scripts/vt_mix.py must reject
module vt_mix_bad (input a, input b, output y, output z);
  wire n1;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
  BUFx2_ASAP7_75t_L u_buf (.A(n1), .Y(z));
endmodule
