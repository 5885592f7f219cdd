// Bad input for the X check: the read-valid flop of the AXI4-Lite slave held at X after reset
`timescale 1ns/1ps

module xcheck_x_flop;
  initial begin
    wait (xcheck_tb.rst_cfg_n === 1'b1);
    force xcheck_tb.dut.\cfg.r_valid$_SDFF_PN0_ .QN = 1'bx;
    $display("xcheck_x_flop: QN of cfg.r_valid$_SDFF_PN0_ held at X from %0d ns", $time);
  end
endmodule
